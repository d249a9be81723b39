# ============================================================================
# round_2.tcl : SLVT swaps for a margin on the setup paths
# ============================================================================

# Round 1 left the ECO revision of release 1.1's base at +0.3 ps at SS in the flow's timing
# (102 failing endpoints and -28.6 ps before it, 449 cells swapped). Every path at SS is now
# brought to 5 ps, as release 1.0's revision had, so that a difference between the flow's
# timing and sign-off's does not decide the verdict. Cells already in their SLVT flavour
# have no twin and are left as they are.
set target_ps  5.0
set swap_share 0.01
source $::env(ECO_SCRIPTS)/slvt_swaps.tcl

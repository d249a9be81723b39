# ============================================================================
# round_1.tcl : SLVT swaps on the failing setup paths
# ============================================================================

# Every path at SS is brought to 0 ps of slack at 1.1765 ns, within two thirds of the ECO's
# 4% of cells, leaving the rest for later rounds.
set target_ps  0.0
set swap_share 0.027
source $::env(ECO_SCRIPTS)/slvt_swaps.tcl

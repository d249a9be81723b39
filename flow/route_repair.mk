# ============================================================================
# route_repair.mk : repair settings on the routed database
# ============================================================================

# Sign-off's bar for clock-pin slew in this kit, taken at the slow corner for margin.
CLOCK_SLEW_PS      = 60
# Buffer that takes the far pins of a leaf over that bar, of the tree's own list and Vt
CLOCK_SPLIT_BUFFER = BUFx4_ASAP7_75t_L
# Off: in run 2026-12-23-route-7 the split buffers brought every leaf under the bar at the
# slow corner, but the 23 hold buffers that the hold pass then needed on the split pins left
# 11 shorts in the crowded ring channel that three routing attempts did not remove.
CLOCK_SPLIT        = 0

# A standard cell on a net named in a router violation within this distance of the net's
# macro pin is moved out in front of that pin (route_repair.tcl, pull_macro_loads) ...
MACRO_PIN_WINDOW_UM = 0.5
# ... to the free site nearest to this distance from the macro's edge (halo 1.08 um)
MACRO_PIN_PULL_UM   = 1.5
# Rows and sites searched for a free site round that point
MACRO_PIN_SEARCH_UM = 6.0

# Detailed-routing attempts of each repair pass, each in an openroad process of its own
# (route_attempt.tcl)
ROUTE_MAX_ATTEMPTS = 6

# ============================================================================
# route_repair.mk : repair settings on the routed database
# ============================================================================

# Sign-off's bar for clock-pin slew in this kit, taken at the slow corner for margin.
CLOCK_SLEW_PS = 60

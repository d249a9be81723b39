# ============================================================================
# congestion.tcl : global-route estimate of a placed database
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $::env(CONGESTION_DB)
source $::env(FLOW_DIR)/setup.tcl

# The platform's own adjustment; the estimate judges placement, not a final route
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25

global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt -verbose

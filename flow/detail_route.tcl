# ============================================================================
# detail_route.tcl : detailed routing on M1 to M7
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/5_1_global_route.odb
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(ROUTE_THREADS)

set report_dir $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The guides come from the global route that the previous stage saved, and the layers
# from set_routing_layers in setup.tcl.
detailed_route \
  -output_drc           $report_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1

check_antennas -report_file $report_dir/5_2_antennas.rpt
if {![grt::have_routes]} {
  error "global routes are missing"
}

write_db $::env(BUILD_DIR)/5_route.odb

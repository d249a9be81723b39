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
# The router stops after 30 optimisation iterations (its own default is 64), so that a run
# whose violations no longer fall still writes its database; violations left over are
# counted by the sign-off run's design-rule check. In run 2026-12-21-route-1 one iteration
# took up to 48 minutes.
detailed_route \
  -droute_end_iter      30 \
  -output_drc           $report_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1

check_antennas -report_file $report_dir/5_2_antennas.rpt
if {![grt::have_routes]} {
  error "global routes are missing"
}

write_db $::env(BUILD_DIR)/5_route.odb

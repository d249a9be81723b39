# ============================================================================
# global_route.tcl : global routing and repair on its parasitics
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/4_cts.odb
source $::env(FLOW_DIR)/setup.tcl

# The SDC chooses its port reference registers from the arrivals when it is read, so the
# parasitics come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set report_dir $::env(BUILD_DIR)/reports
source $::env(FLOW_DIR)/paths.tcl

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The tree's double-spacing rule on its 509 nets took horizontal tracks in the centre
# column, where the crossbar and return wires meet, and left 433 gcells of overflow there.
# The router drops the rule one net at a time on overflow, so the rule is taken off first.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Clock nets without their spacing rule: $ndr_nets"

# M2 loses most to pin access and the M1 rails' vias, so it keeps the most in reserve. At
# 0.30 on M2 detailed routing met 28,832 violations there in its first iteration.
# M4 to M7 keep 0.10. The trace FIFO macros block M1 to M4 and have all their pins on M4
# along one edge, so every horizontal route past them climbs to M6 and their pin edges are
# the narrowest gcells of the design. At 0.20 the routing after the repair ended with 38
# edges of horizontal overflow, one or two tracks each, all on those edges and in the
# channel below the macros (run 2026-12-21-route-2), while M5 to M7 were under half used.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10

# Routing blockages over the abstract's pin channels (pin_channels.tcl), kept in the database
# through every later routing
source $::env(FLOW_DIR)/pin_channels.tcl
pin_channel_blockages

global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_slack $report_dir/5_1_before_repair_slack.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
set start_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# Detailed routing left 58 pins over the 320 ps slew limit at the slow corner in run
# 2026-12-22-route-4, on 18 nets of 70 to 150 um from single-drive flops and gates, which
# the global-route estimate put at 229 to 314 ps. The margins buffer such nets here.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -repair_tns 100 -max_passes 10 -setup_margin $::env(SETUP_MARGIN_PS)
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -repair_tns 100 -max_buffer_percent 5
set_case_analysis 0 [get_ports {scan_en scan_mode}]
source $::env(FLOW_DIR)/port_buffers.tcl
buffer_bare_ports route_port_buffer

# Cells that the repairs did not add or resize are locked, so that legalisation moves only
# the new ones and the repaired paths keep their placement.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]] &&
      [dict get $start_cells [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Checkpoint of the repaired placement, so that the routing after it can be judged again
# without the first routing and the repair.
write_db $::env(BUILD_DIR)/5_1_repaired.odb

# The incremental router had not rerouted the nets of the legalised cells after an hour,
# even with congestion allowed, while a full routing takes about 15 minutes. The design is
# therefore routed again in full.
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_congestion_repair.rpt -verbose
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/5_1_global_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_clock_slack $report_dir/5_1_global_route_slack.rpt
report_stage_paths $report_dir/5_1_global_route_stages.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/5_1_global_route_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/5_1_global_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_1_global_route_electrical.rpt
sta::redirect_file_begin $report_dir/5_1_global_route_summary.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
sta::redirect_file_end

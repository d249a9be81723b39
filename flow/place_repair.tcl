# ============================================================================
# place_repair.tcl : electrical repair, legal placement and setup repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/3_1_global_place.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(SDC_FILE)

set report_dir $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------------------
# Port buffers, slew, capacitance and fanout
# ----------------------------------------------------------------------------
# Case analysis holds the test controls in both timing modes, which hides their nets from
# buffer_ports and repair_design. They are freed for these two steps, so that the scan
# enable gets a port buffer and a buffer tree to its 12,700 loads, and set back to the
# functional values after.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs

# Synthesis leaves one tie cell of each kind for the whole block; each load gets its own.
foreach {cell pin} [concat $::env(TIE_HI) $::env(TIE_LO)] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$pin
}
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

global_connect
write_db $::env(BUILD_DIR)/3_2_repair_design.odb

detailed_placement
optimize_mirroring
write_db $::env(BUILD_DIR)/3_3_detail_place.odb

# ----------------------------------------------------------------------------
# Setup, worst at the slow corner
# ----------------------------------------------------------------------------
# A second round recovers what legalisation takes back from the first.
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 20 -max_passes 20
  detailed_placement
}
source $::env(FLOW_DIR)/port_buffers.tcl
buffer_bare_ports place_port_buffer
detailed_placement
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/3_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/paths.tcl
estimate_parasitics -placement
report_clock_slack $report_dir/3_place_slack.rpt
report_stage_paths $report_dir/3_place_stages.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt
sta::redirect_file_begin $report_dir/3_place_area.rpt
report_design_area
sta::redirect_file_end

# Standard cells by kind and threshold voltage
set kinds {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr kinds macro
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr kinds tap
    continue
  }
  dict incr kinds cell
  regexp {_ASAP7_75t_(\w+)$} $name -> vt
  dict incr kinds "cell $vt"
  if {[string match SDF* $name]} { dict incr kinds "scan flop" }
  if {[string match ICG* $name]} { dict incr kinds "clock gate" }
  if {[regexp {^(BUF|INV)} $name]} { dict incr kinds "buffer or inverter" }
}
set file [open $report_dir/3_place_cells.rpt w]
foreach key [lsort [dict keys $kinds]] {
  puts $file [format "%-20s %7d" $key [dict get $kinds $key]]
}
close $file


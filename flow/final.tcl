# ============================================================================
# final.tcl : fill, final database, netlists and parasitics
# ============================================================================

read_db $::env(BUILD_DIR)/$::env(FINAL_START).odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Database, DEF and netlists
# ----------------------------------------------------------------------------
write_db  $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def

# Cells without signal pins (fill, taps) have no model for gate simulation.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v
write_verilog -include_pwr_gnd $::env(BUILD_DIR)/6_final_physical.v

# ----------------------------------------------------------------------------
# Area and utilization
# ----------------------------------------------------------------------------
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

proc area_um2 {box} {
  global dbu
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set areas  [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- [$master getType] {
    BLOCK*        { set kind macro }
    CORE_WELLTAP  { set kind tap }
    CORE_SPACER   { set kind fill }
    default       { set kind cell }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
  if {$kind ne "cell"} continue
  regexp {_ASAP7_75t_(\w+)$} $name -> vt
  dict incr counts "cell $vt"
  if {[string match SDF* $name]} { dict incr counts "scan flop" }
  if {[string match ICG* $name]} { dict incr counts "clock gate" }
  if {[regexp {^(BUF|INV)} $name]} { dict incr counts "buffer or inverter" }
}

set core_area [area_um2 [$block getCoreArea]]
set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
set file [open $report_dir/6_final_area.rpt w]
puts $file [format "%-24s %12.1f um2" "die" [area_um2 [$block getDieArea]]]
puts $file [format "%-24s %12.1f um2" "core" $core_area]
foreach kind {cell tap macro fill} {
  puts $file [format "%-24s %12.1f um2  %5.1f%%" $kind [dict get $areas $kind] \
    [expr {100.0 * [dict get $areas $kind] / $core_area}]]
}
puts $file [format "%-24s %12.1f um2  %5.1f%%" "cells, taps and macros" $used [expr {100.0 * $used / $core_area}]]
close $file

set file [open $report_dir/6_final_cells.rpt w]
foreach key [lsort [dict keys $counts]] {
  puts $file [format "%-20s %7d" $key [dict get $counts $key]]
}
close $file

# ----------------------------------------------------------------------------
# Parasitics for the layout checks
# ----------------------------------------------------------------------------
# The router's patches are dropped by extraction, so it runs only after every file is written.
set spef $::env(BUILD_DIR)/6_final.spef
file delete $spef
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
if {![file exists $spef]} {
  error "extraction found no routed net"
}

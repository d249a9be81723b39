# ============================================================================
# utilization.tcl : core utilization by cells, taps and macros
# ============================================================================

read_db $::env(CHECK_DB)
set limit 70.0
if {[info exists ::env(UTILIZATION_LIMIT)]} {
  if {$::env(UTILIZATION_LIMIT) > $limit} {
    error "UTILIZATION_LIMIT above $limit%"
  }
  set limit $::env(UTILIZATION_LIMIT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {box} {
  global dbu
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Areas by kind
# ----------------------------------------------------------------------------
set areas  [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0]
set counts [dict create cell 0 tap 0 macro 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getType] {
    BLOCK*        { set kind macro }
    CORE_WELLTAP  { set kind tap }
    CORE_SPACER   { set kind fill }
    default       { set kind cell }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $kind
}
if {[dict get $counts cell] == 0} {
  error "no standard cells in $::env(CHECK_DB)"
}

set core_area [area_um2 [$block getCoreArea]]
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [area_um2 [$row getBBox]]}]
}

foreach kind {cell tap macro fill} {
  puts [format "%-6s %7d instances %10.1f um2 %6.1f%% of the core" $kind [dict get $counts $kind] \
    [dict get $areas $kind] [expr {100.0 * [dict get $areas $kind] / $core_area}]]
}
set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%% of %.1f um2 by cells, taps and macros (limit %.0f%%)" $utilization $core_area $limit]

# ----------------------------------------------------------------------------
# Rows filled
# ----------------------------------------------------------------------------
# The ASAP7 deck needs every site of the final rows filled.
set empty_area [expr {round(10 * ($row_area - [dict get $areas cell] - [dict get $areas tap] - [dict get $areas fill])) / 10.0}]
set site       [[lindex [$block getRows] 0] getSite]
set site_area  [expr {double([$site getWidth]) * [$site getHeight] / $dbu / $dbu}]
puts [format "rows %.1f um2, empty %.1f um2" $row_area $empty_area]

set failed 0
if {$utilization > $limit} {
  puts "FAIL utilization above the limit"
  incr failed
}
if {[info exists ::env(CHECK_FILL)] && $::env(CHECK_FILL)} {
  if {$empty_area > $site_area / 2} {
    puts [format "FAIL %.0f empty sites in the rows" [expr {$empty_area / $site_area}]]
    incr failed
  }
} else {
  puts "rows are not required to be filled in this database"
}
if {$failed} {
  exit 1
}

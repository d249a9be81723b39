# ============================================================================
# eco_budget.tcl : ECO cell changes and SLVT share against limits
# ============================================================================

set change_limit_pct [expr {[info exists ::env(ECO_CHANGE_LIMIT_PCT)] ? $::env(ECO_CHANGE_LIMIT_PCT) : 4.0}]
set slvt_limit_pct   [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 32.0}]

# Fill is placed again after every ECO, so it is left out on both sides.
proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Base and ECO databases
# ----------------------------------------------------------------------------
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_DB)
set base_block [[$base_db getChip] getBlock]
set base [placed_cells $base_block]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set eco [placed_cells $block]
if {[dict size $base] == 0 || [dict size $eco] == 0} {
  puts "ERROR no placed cells in $::env(ECO_BASE_DB) or $::env(CHECK_DB)"
  exit 1
}

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------
set counts [dict create added 0 removed 0 resized 0 swapped 0 moved 0]
set vt_pattern {_ASAP7_75t_(L|R|SL)$}
dict for {name cell} $eco {
  if {![dict exists $base $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $base $name] base_master base_location base_orient
  lassign $cell master location orient
  if {$master ne $base_master} {
    if {[regsub $vt_pattern $master {}] eq [regsub $vt_pattern $base_master {}]} {
      dict incr counts swapped
    } else {
      dict incr counts resized
    }
  } elseif {$location ne $base_location || $orient ne $base_orient} {
    dict incr counts moved
  }
}
dict for {name cell} $base {
  if {![dict exists $eco $name]} {
    dict incr counts removed
  }
}

# Changes of any instance count against the base's standard cells, taps and macros aside.
set base_cells 0
foreach inst [$base_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr base_cells
  }
}
set changed 0
dict for {kind count} $counts {
  incr changed $count
  puts [format "%-8s %7d" $kind $count]
}
set change_pct [expr {100.0 * $changed / $base_cells}]
puts [format "Changed cells %d of %d, %.2f%% (limit %.2f%%)" $changed $base_cells $change_pct $change_limit_pct]

# ----------------------------------------------------------------------------
# SLVT share of the standard cells
# ----------------------------------------------------------------------------
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells %d of %d, %.2f%% (limit %.2f%%)" $slvt $cells $slvt_pct $slvt_limit_pct]

set failed 0
if {$change_pct > $change_limit_pct} {
  puts "FAIL ECO changes above the limit"
  set failed 1
}
if {$slvt_pct > $slvt_limit_pct} {
  puts "FAIL SLVT share above the limit"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS"

# ============================================================================
# eco_frozen.tcl : ECO macros and supply wiring against the base
# ============================================================================

proc macro_places {block} {
  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    dict set macros [$inst getName] [list [$master getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $macros
}

# A via box is named by its via, since its layer and size follow from the via.
proc supply_shapes {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        set layer [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
        set via -
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set via [$via getName]
        }
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$box getWireShapeType] $via]
      }
    }
    dict set nets [$net getName] [lsort $shapes]
  }
  return $nets
}

proc report_difference {kind text} {
  global differences
  dict incr differences $kind
  if {[dict get $differences $kind] <= 10} {
    puts "DIFF $text"
  }
}

# ----------------------------------------------------------------------------
# Base and ECO databases
# ----------------------------------------------------------------------------
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_DB)
set base_block [[$base_db getChip] getBlock]
set base_macros [macro_places $base_block]
set base_nets   [supply_shapes $base_block]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set macros [macro_places $block]
set nets   [supply_shapes $block]

set differences [dict create macro 0 supply 0]
set empty 0
foreach {side side_macros side_nets} [list base $base_macros $base_nets eco $macros $nets] {
  set shapes 0
  dict for {name net_shapes} $side_nets {
    incr shapes [llength $net_shapes]
  }
  if {[dict size $side_macros] == 0 || $shapes == 0} {
    puts "ERROR $side database has [dict size $side_macros] macros and $shapes supply shapes"
    set empty 1
  }
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
dict for {name place} $base_macros {
  if {![dict exists $macros $name]} {
    report_difference macro "macro $name missing from the ECO"
  } elseif {[dict get $macros $name] ne $place} {
    report_difference macro "macro $name base {$place} ECO {[dict get $macros $name]}"
  }
}
dict for {name place} $macros {
  if {![dict exists $base_macros $name]} {
    report_difference macro "macro $name not in the base"
  }
}
puts [format "Macros compared %d, differences %d" [dict size $base_macros] [dict get $differences macro]]

# ----------------------------------------------------------------------------
# Supply net wiring
# ----------------------------------------------------------------------------
dict for {name base_shapes} $base_nets {
  if {![dict exists $nets $name]} {
    report_difference supply "supply net $name missing from the ECO"
    continue
  }
  set shapes [dict get $nets $name]
  puts [format "Supply net %-8s shapes base %7d ECO %7d" $name [llength $base_shapes] [llength $shapes]]
  if {$shapes eq $base_shapes} continue

  # Shape counts, base minus ECO, left nonzero only where the lists differ
  set balance [dict create]
  foreach shape $base_shapes {
    dict incr balance $shape
  }
  foreach shape $shapes {
    dict incr balance $shape -1
  }
  dict for {shape count} $balance {
    if {$count > 0} {
      report_difference supply "$name shape {$shape} missing from the ECO"
    } elseif {$count < 0} {
      report_difference supply "$name shape {$shape} not in the base"
    }
  }
}
dict for {name shapes} $nets {
  if {![dict exists $base_nets $name]} {
    report_difference supply "supply net $name not in the base"
  }
}
puts [format "Supply nets compared %d, differences %d" [dict size $base_nets] [dict get $differences supply]]

if {$empty || [dict get $differences macro] || [dict get $differences supply]} {
  puts "FAIL frozen macros or supply wiring differ from the base, or are absent"
  exit 1
}
puts "PASS"

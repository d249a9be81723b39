# ============================================================================
# floorplan_targets.tcl : placed design against floorplan and scan targets
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set middle_x [expr {($core_lx + $core_ux) / 2}]
set middle_y [expr {($core_ly + $core_uy) / 2}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The start utilization counts the synthesised cells; the placed one adds taps, scan and repair.
set start_area  0.0
set placed_area 0.0
set macro_area  0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set placed_area [expr {$placed_area + $area}]
  if {[$master getType] eq "CORE" && ![string match {*_repair*} [$inst getName]] && ![string match {*split*} [$inst getName]]} {
    set start_area [expr {$start_area + $area}]
  }
}
set placed_utilization [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
puts [format "utilization placed %.1f%%, core %.1f x %.1f um" $placed_utilization \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
if {$placed_utilization > 70.0} {
  fail [format "placed utilization %.1f%% above 70%%" $placed_utilization]
}
# The outline is fixed: core and die as planned, die area within the outline goal.
if {abs(($core_ux - $core_lx) - $::env(CORE_WIDTH)) > 0.001 || abs(($core_uy - $core_ly) - $::env(CORE_HEIGHT)) > 0.001} {
  fail [format "core %.3f x %.3f um, planned %.3f x %.3f um" [expr {$core_ux - $core_lx}] \
    [expr {$core_uy - $core_ly}] $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
}
set die_box [$block getDieArea]
set die_w [um [expr {[$die_box xMax] - [$die_box xMin]}]]
set die_h [um [expr {[$die_box yMax] - [$die_box yMin]}]]
set margin_um $::env(CORE_MARGIN)
if {abs($die_w - $::env(CORE_WIDTH) - 2 * $margin_um) > 0.001 || abs($die_h - $::env(CORE_HEIGHT) - 2 * $margin_um) > 0.001} {
  fail [format "die %.3f x %.3f um, planned the core with a %.2f um margin" $die_w $die_h $margin_um]
}
if {$die_w * $die_h > 33650.0} {
  fail [format "die area %.1f um2 above the outline goal of 33,650 um2" [expr {$die_w * $die_h}]]
}

# ----------------------------------------------------------------------------
# Macros: corners, orientation and keep-outs
# ----------------------------------------------------------------------------
set halo $::env(MACRO_HALO)

# The signal pins of every macro lie on its west edge in R0 and MX.
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

set banks {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set lx [um [$box xMin]]; set ux [um [$box xMax]]; set ly [um [$box yMin]]; set uy [um [$box yMax]]
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    if {abs(($lx + $ux) / 2 - $middle_x) > 40.0 || $uy > $middle_y} {
      fail "FIFO macro $name is not at the south centre"
    }
    continue
  }
  if {![regexp {bank\D*(\d+)} $name -> bank]} {
    fail "macro $name has no bank number"
    continue
  }
  dict lappend banks $bank $inst
  set east  [expr {$bank % 2}]
  set north [expr {$bank / 2}]
  if {(($lx + $ux) / 2 > $middle_x) != $east || (($ly + $uy) / 2 > $middle_y) != $north} {
    fail "macro $name lies outside the corner of bank $bank"
  }
}

foreach {bank members} $banks {
  set data {}
  set tags {}
  foreach inst $members {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend data $inst } else { lappend tags $inst }
  }
  if {[llength $data] != 2 || [llength $tags] != 2} {
    fail "bank $bank has [llength $data] data and [llength $tags] tag macros"
    continue
  }
  set data [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $data]
  lassign $data left right
  if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
    fail "bank $bank data macros do not face their column"
  }
  set outer [expr {$bank % 2 ? [um [[$right getBBox] xMax]] : [um [[$left getBBox] xMin]]}]
  set edge  [expr {$bank % 2 ? $core_ux : $core_lx}]
  set vertical [expr {$bank / 2 ? $core_uy - [um [[$left getBBox] yMax]] : [um [[$left getBBox] yMin]] - $core_ly}]
  if {abs($outer - $edge) > 0.05 || abs($vertical) > 0.05} {
    fail "bank $bank is not flush with the core corner"
  }
  foreach tag $tags {
    set side [pin_side $tag]
    set toward [expr {$bank % 2 ? "east" : "west"}]
    if {$side ne $toward} {
      fail "bank $bank tag macro [$tag getName] pins face $side"
    }
    set gap [expr {$bank % 2 ? [um [[$left getBBox] xMin]] - [um [[$tag getBBox] xMax]] \
                             : [um [[$tag getBBox] xMin]] - [um [[$right getBBox] xMax]]}]
    if {$gap < 5.0} {
      fail [format "bank %s tag channel %.2f um, below 5 um" $bank $gap]
    }
  }
}
if {[dict size $banks] != 4} {
  fail "found [dict size $banks] banks, expected 4"
}

# Halos, and no row inside a macro or its halo
foreach inst $macros {
  set halo_box [$inst getHalo]
  if {$halo_box eq "NULL" || [um [$halo_box xMin]] < $halo - 0.001} {
    fail "macro [$inst getName] has no halo of $halo um"
  }
}
set margin [expr {round($halo * $dbu) - 1}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
        [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      fail "row [$row getName] enters the keep-out of [$macro getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Pins by interface and edge
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set die_lx [um [$die xMin]]; set die_ux [um [$die xMax]]; set die_ly [um [$die yMin]]; set die_uy [um [$die yMax]]
set rules {
  trc_*        south {0.15 0.85}
  trp_*        south {0.15 0.85}
  clk_mon      south {0.15 0.85}
  rst_mon_n    south {0.15 0.85}
  apb_*        south {0.0 0.4}
  clk_apb      south {0.0 0.4}
  rst_apb_n    south {0.0 0.4}
  scan_*       south {0.6 1.0}
  l2_*         north {0.15 0.85}
  fab_ring_in* west  {0.35 0.65}
  clk_fab      west  {0.35 0.65}
  rst_fab_n    west  {0.35 0.65}
  fab_ring_out* east {0.35 0.65}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y < $die_ly + 0.5} { set edge south; set along [expr {($x - $die_lx) / ($die_ux - $die_lx)}] } \
  elseif {$y > $die_uy - 0.5} { set edge north; set along [expr {($x - $die_lx) / ($die_ux - $die_lx)}] } \
  elseif {$x < $die_lx + 0.5} { set edge west; set along [expr {($y - $die_ly) / ($die_uy - $die_ly)}] } \
  else { set edge east; set along [expr {($y - $die_ly) / ($die_uy - $die_ly)}] }
  set matched 0
  foreach {pattern side range} $rules {
    if {![string match $pattern $name]} continue
    set matched 1
    lassign $range low high
    if {$edge ne $side || $along < $low || $along > $high} {
      fail [format "port %s on the %s edge at %.2f, planned %s %s" $name $edge $along $side $range]
    }
    break
  }
  if {!$matched} {
    fail "port $name has no planned edge"
  }
  if {[string match fab_ring* $name] && $layer ni {M4 M6}} {
    fail "port $name on $layer, planned M4 or M6"
  }
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    fail "port $name on $layer, above the signal layers"
  }

  # No pin in front of a macro within 5 um of its edge
  foreach macro $macros {
    set m [$macro getBBox]
    set mlx [um [$m xMin]]; set mux [um [$m xMax]]; set mly [um [$m yMin]]; set muy [um [$m yMax]]
    set front [switch $edge {
      south { expr {$mly - $die_ly < 5.0 + $core_ly - $die_ly && $x > $mlx && $x < $mux} }
      north { expr {$die_uy - $muy < 5.0 + $die_uy - $core_uy && $x > $mlx && $x < $mux} }
      west  { expr {$mlx - $die_lx < 5.0 + $core_lx - $die_lx && $y > $mly && $y < $muy} }
      east  { expr {$die_ux - $mux < 5.0 + $die_ux - $core_ux && $y > $mly && $y < $muy} }
    }]
    if {$front} {
      fail "port $name stands in front of macro [$macro getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan flops and chains by clock domain
# ----------------------------------------------------------------------------
set planned {}
foreach item $::env(SCAN_CHAINS) {
  lassign [split $item :] clock count
  dict set planned $clock $count
}
set chain_total [tcl::mathop::+ {*}[dict values $planned]]
set scan_ports [llength [get_ports scan_in*]]
if {$chain_total != 16 || $scan_ports != $chain_total || [llength [get_ports scan_out*]] != $chain_total} {
  fail "$chain_total chains planned for $scan_ports scan inputs, 16 in the plan"
}
foreach {clock count} {clk_mon 14 clk_fab 1 clk_apb 1} {
  if {![dict exists $planned $clock] || [dict get $planned $clock] != $count} {
    fail "clock $clock needs $count chains"
  }
}

set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFH* $master] || [string match DFFL* $master]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain flops without scan"
}
set domain_of {}
dict for {clock count} $planned {
  set flops 0
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set master [get_property [get_cells [get_full_name $register]] ref_name]
    if {![string match SDFH* $master]} continue
    set name [get_full_name $register]
    if {[dict exists $domain_of $name]} {
      fail "scan flop $name sits in two clock domains"
    }
    dict set domain_of $name $clock
    incr flops
  }
  puts [format "scan %-8s %6d flops in %2d chains, %d a chain" $clock $flops $count \
    [expr {$count ? ($flops + $count - 1) / $count : 0}]]
  if {$flops < $count} {
    fail "clock $clock has $flops scan flops for $count chains"
  }
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total }
}
if {[dict size $domain_of] != $scan_total} {
  fail "[expr {$scan_total - [dict size $domain_of]}] scan flops belong to no planned domain"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
if {$::env(MAX_LAYER) ne "M7" || $::env(MIN_LAYER) ni {M1 M2}} {
  fail "signal layers $::env(MIN_LAYER) to $::env(MAX_LAYER), planned within M1 to M7"
}
if {$::env(CLOCK_MIN_LAYER) ni {M2 M3 M4 M5}} {
  fail "clock layers from $::env(CLOCK_MIN_LAYER)"
}

if {[llength $failures]} {
  puts "[llength $failures] floorplan or scan targets missed"
  exit 1
}
puts "floorplan and scan targets met"

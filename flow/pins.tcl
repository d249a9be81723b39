# ============================================================================
# pins.tcl : port placement by interface and edge
# ============================================================================

read_db $::env(BUILD_DIR)/2_1_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Free windows between the cache banks
# ----------------------------------------------------------------------------
# The ring channel lies between the south and north banks, and the south and north windows
# between the west and east banks. The trace FIFO stands clear of the south edge.
set ring_low   $core_ly
set ring_high  $core_uy
set south_low  $core_lx
set south_high $core_ux
set north_low  $core_lx
set north_high $core_ux
set middle_x [expr {($core_lx + $core_ux) / 2}]
set middle_y [expr {($core_ly + $core_uy) / 2}]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  set edge [expr {($ly + $uy) / 2 < $middle_y ? "south" : "north"}]
  if {$edge eq "south"} {
    set ring_low [expr {max($ring_low, $uy)}]
  } else {
    set ring_high [expr {min($ring_high, $ly)}]
  }
  if {($lx + $ux) / 2 < $middle_x} {
    set ${edge}_low [expr {max([set ${edge}_low], $ux)}]
  } else {
    set ${edge}_high [expr {min([set ${edge}_high], $lx)}]
  }
}
set ring_low   [expr {$ring_low + 2 * $halo}]
set ring_high  [expr {$ring_high - 2 * $halo}]
set south_low  [expr {$south_low + 2 * $halo}]
set south_high [expr {$south_high - 2 * $halo}]
set north_low  [expr {$north_low + 2 * $halo}]
set north_high [expr {$north_high - 2 * $halo}]
puts [format "Pin windows: ring %.2f to %.2f, south %.2f to %.2f, north %.2f to %.2f um" \
  $ring_low $ring_high $south_low $south_high $north_low $north_high]

# ----------------------------------------------------------------------------
# Ring pass-through on M4 and M6 at mid-height
# ----------------------------------------------------------------------------
# Even bits go on M4 and odd bits on M6, every second track, centred in the ring channel.
set middle [expr {($ring_low + $ring_high) / 2}]
set ring_bits [llength [get_ports fab_ring_in*]]
foreach {layer_name parity} {M4 0 M6 1} {
  set layer  [$tech findLayer $layer_name]
  set ys     [[$block findTrackGrid $layer] getGridY]
  set pitch  [expr {([lindex $ys 1] - [lindex $ys 0]) / double($dbu)}]
  set offset [expr {[lindex $ys 0] / double($dbu)}]
  set width  [expr {[$layer getWidth] / double($dbu)}]
  set step   [expr {2 * $pitch}]
  set count  [expr {$ring_bits / 2}]
  set first  [expr {$middle - ($count - 1) * $step / 2}]
  set first  [expr {$offset + round(($first - $offset) / $pitch) * $pitch}]
  if {$first < $ring_low || $first + ($count - 1) * $step > $ring_high} {
    error "fab_ring pins on $layer_name do not fit the ring channel"
  }
  for {set k 0} {$k < $count} {incr k} {
    set bit [expr {2 * $k + $parity}]
    set y [expr {$first + $k * $step}]
    place_pin -pin_name "fab_ring_in\[$bit\]" -layer $layer_name -location [list $die_lx $y] \
      -pin_size [list 0.2 $width] -force_to_die_boundary
    place_pin -pin_name "fab_ring_out\[$bit\]" -layer $layer_name -location [list $die_ux $y] \
      -pin_size [list 0.2 $width] -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------------
# Interfaces by edge
# ----------------------------------------------------------------------------
proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc window {edge low high} {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

set south_span [expr {$south_high - $south_low}]
set apb_end    [expr {$south_low + 0.16 * $south_span}]
set scan_start [expr {$south_high - 0.16 * $south_span}]

# Clock fabric reset and clock beside the ring inputs, above the M6 column.
set_io_pin_constraint -region [window left [expr {$ring_high - 3.0}] $ring_high] \
  -pin_names [ports clk_fab rst_fab_n]

set_io_pin_constraint -region [window bottom $south_low $apb_end] \
  -pin_names [ports apb_* clk_apb rst_apb_n]
set_io_pin_constraint -region [window bottom $apb_end $scan_start] \
  -pin_names [ports trc_* trp_* clk_mon rst_mon_n]
set_io_pin_constraint -region [window bottom $scan_start $south_high] \
  -pin_names [ports scan_*]
set_io_pin_constraint -region [window top $north_low $north_high] \
  -pin_names [ports l2_*]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

write_db $::env(BUILD_DIR)/2_2_pins.odb

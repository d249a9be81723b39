# ============================================================================
# floorplan.tcl : core outline, macro placement and rows
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design rtm

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------
# The outline is fixed at the figures of the frozen netlist at 52% starting utilization
# (specification, Floorplan), so that a later netlist change moves the utilization and never
# the outline. The cell and macro areas are printed for the record.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Row count is 4 modulo 8, so that mirrored macros flush with the top edge sit on M4 tracks.
set row_height  0.27
set site_width  0.054
set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set rows  [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || $rows % 8 != 4} {
  error [format "core height %.3f um is not 4 modulo 8 rows of %.3f um" $core_height $row_height]
}
if {abs($sites * $site_width - $core_width) > 1e-6} {
  error [format "core width %.3f um is not a whole number of %.3f um sites" $core_width $site_width]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set margin $::env(CORE_MARGIN)
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

puts [format "Core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, starting utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(TRACKS_TCL)
source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------
set data_macros {}
set tag_macros  {}
set fifo_macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 -
    fakeram7_64x28 {
      if {![regexp {bank\D*(\d+)} $name -> bank]} {
        error "macro $name carries no bank number in its name"
      }
      if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        dict lappend data_macros $bank $inst
      } else {
        dict lappend tag_macros $bank $inst
      }
    }
    fakeregfile_64x64 {
      lappend fifo_macros $inst
    }
  }
}

foreach bank {0 1 2 3} {
  foreach {kind macros} [list data $data_macros tag $tag_macros] {
    if {![dict exists $macros $bank] || [llength [dict get $macros $bank]] != 2} {
      error "bank $bank needs two $kind macros"
    }
  }
}
if {[llength $fifo_macros] != 4} {
  error "the trace FIFO needs four macros, found [llength $fifo_macros]"
}

# ----------------------------------------------------------------------------
# Placement on M4 tracks
# ----------------------------------------------------------------------------
set m4_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_ys     [$m4_grid getGridY]
set m4_offset [lindex $m4_ys 0]
set m4_pitch  [expr {[lindex $m4_ys 1] - $m4_offset}]

# Lowest signal pin of a master, from its bottom edge, in DBU.
proc first_pin_y {master} {
  set lowest ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$lowest eq "" || $centre < $lowest} { set lowest $centre }
      }
    }
  }
  return $lowest
}

# Places a macro with its lower left corner at (x, y) in um and moves it down (or up for
# direction 1) until its signal pins lie on M4 tracks.
proc place_on_track {inst x y orient direction} {
  global dbu m4_offset m4_pitch
  set master [$inst getMaster]
  set pin_y  [first_pin_y $master]
  if {$orient in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  set origin [expr {round($y * $dbu)}]
  set off    [expr {($origin + $pin_y - $m4_offset) % $m4_pitch}]
  if {$off != 0} {
    set origin [expr {$direction > 0 ? $origin + $m4_pitch - $off : $origin - $off}]
  }
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {round($x * $dbu) / double($dbu)}] [expr {$origin / double($dbu)}]]
  $inst setPlacementStatus FIRM
}

# Mirror an orientation about the vertical or horizontal axis.
proc flip {orient axis} {
  set table [dict create \
    y {R0 MY MY R0 MX R180 R180 MX} \
    x {R0 MX MX R0 MY R180 R180 MY}]
  return [dict get [dict get $table $axis] $orient]
}

# ----------------------------------------------------------------------------
# Cache banks in the corners
# ----------------------------------------------------------------------------
# Each bank is laid out for the south-west corner and mirrored into the others: the data
# macros face a central column of bank logic, and the tag macros stand beside the pair toward
# the die centre with their pins facing a channel.
set data_width  [expr {[[[lindex [dict get $data_macros 0] 0] getMaster] getWidth] / double($dbu)}]
set data_height [expr {[[[lindex [dict get $data_macros 0] 0] getMaster] getHeight] / double($dbu)}]
set tag_width   [expr {[[[lindex [dict get $tag_macros 0] 0] getMaster] getWidth] / double($dbu)}]
set tag_height  [expr {[[[lindex [dict get $tag_macros 0] 0] getMaster] getHeight] / double($dbu)}]

set column   $::env(BANK_COLUMN)
set channel  $::env(TAG_CHANNEL)
set halo     $::env(MACRO_HALO)
set tag_gap  [expr {2 * $halo}]
set column_x [expr {$data_width}]
set data1_x  [expr {$data_width + $column}]
set tag_x    [expr {2 * $data_width + $column + $channel}]
set tag_y    [expr {($data_height - 2 * $tag_height - $tag_gap) / 2}]
set bank_width [expr {$tag_x + $tag_width}]

set ring_channel [expr {$core_height - 2 * $data_height}]
if {$ring_channel < $::env(RING_CHANNEL_MIN)} {
  error [format "ring channel of %.1f um is below %.1f um" $ring_channel $::env(RING_CHANNEL_MIN)]
}
puts [format "Bank %.2f x %.2f um, ring channel %.2f um" $bank_width $data_height $ring_channel]

# Local layout: {instance x y width height orientation}
proc bank_layout {bank} {
  global data_macros tag_macros column_x data1_x tag_x tag_y tag_height tag_gap
  global data_width data_height tag_width
  lassign [dict get $data_macros $bank] data0 data1
  lassign [dict get $tag_macros $bank] tag0 tag1
  return [list \
    [list $data0 0.0 0.0 $data_width $data_height MY] \
    [list $data1 $data1_x 0.0 $data_width $data_height R0] \
    [list $tag0 $tag_x $tag_y $tag_width $tag_height R0] \
    [list $tag1 $tag_x [expr {$tag_y + $tag_height + $tag_gap}] $tag_width $tag_height R0]]
}

# Bank 0 south-west, 1 south-east, 2 north-west, 3 north-east.
foreach {bank east north} {0 0 0  1 1 0  2 0 1  3 1 1} {
  foreach item [bank_layout $bank] {
    lassign $item inst x y width height orient
    if {$east} {
      set x [expr {$core_ux - $x - $width}]
      set orient [flip $orient y]
    } else {
      set x [expr {$core_lx + $x}]
    }
    if {$north} {
      set y [expr {$core_uy - $y - $height}]
      set orient [flip $orient x]
    } else {
      set y [expr {$core_ly + $y}]
    }
    place_on_track $inst $x $y $orient [expr {$north ? -1 : 1}]
  }
}

# ----------------------------------------------------------------------------
# Trace FIFO at the south centre
# ----------------------------------------------------------------------------
# Two facing pairs, each pair sharing one pin channel.
set fifo_width   [expr {[[[lindex $fifo_macros 0] getMaster] getWidth] / double($dbu)}]
set fifo_height  [expr {[[[lindex $fifo_macros 0] getMaster] getHeight] / double($dbu)}]
set fifo_channel 8.1
set fifo_gap     4.32
set fifo_lift    8.1
set fifo_span    [expr {4 * $fifo_width + 2 * $fifo_channel + $fifo_gap}]
set fifo_x       [expr {($core_lx + $core_ux - $fifo_span) / 2}]
set fifo_y       [expr {$core_ly + $fifo_lift}]
set pair_width   [expr {2 * $fifo_width + $fifo_channel}]
foreach inst $fifo_macros offset [list 0.0 [expr {$fifo_width + $fifo_channel}] \
    [expr {$pair_width + $fifo_gap}] [expr {$pair_width + $fifo_gap + $fifo_width + $fifo_channel}]] \
    orient {MY R0 MY R0} {
  place_on_track $inst [expr {$fifo_x + $offset}] $fifo_y $orient 1
}

# ----------------------------------------------------------------------------
# Legal macro placement
# ----------------------------------------------------------------------------
set grid [[ord::get_db_tech] getManufacturingGrid]
set core_box [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is not placed"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $placed {
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend placed $inst
}

# ----------------------------------------------------------------------------
# Halos, rows and soft blockages
# ----------------------------------------------------------------------------
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo -endcap_master $::env(TAP_CELL)

# Soft blockages keep global placement out of the channel mouths, where the wires to the
# macro pins enter.
proc soft_blockage {x1 y1 x2 y2} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

set mouth 3.24
foreach {east north} {0 0  1 0  0 1  1 1} {
  foreach {x1 y1 x2 y2} [list \
      $column_x [expr {$data_height - $mouth}] $data1_x $data_height \
      [expr {$data1_x + $data_width}] $tag_y $tag_x [expr {$tag_y + 2 * $tag_height + $tag_gap}]] {
    if {$east} {
      lassign [list [expr {$core_ux - $x2}] [expr {$core_ux - $x1}]] x1 x2
    } else {
      lassign [list [expr {$core_lx + $x1}] [expr {$core_lx + $x2}]] x1 x2
    }
    if {$north} {
      lassign [list [expr {$core_uy - $y2}] [expr {$core_uy - $y1}]] y1 y2
    } else {
      lassign [list [expr {$core_ly + $y1}] [expr {$core_ly + $y2}]] y1 y2
    }
    soft_blockage $x1 $y1 $x2 $y2
  }
}

foreach channel_x [list [expr {$fifo_x + $fifo_width}] [expr {$fifo_x + $pair_width + $fifo_gap + $fifo_width}]] {
  soft_blockage $channel_x [expr {$fifo_y + $fifo_height}] [expr {$channel_x + $fifo_channel}] \
    [expr {$fifo_y + $fifo_height + $mouth}]
  soft_blockage $channel_x [expr {$fifo_y - $mouth}] [expr {$channel_x + $fifo_channel}] $fifo_y
}

write_db $::env(BUILD_DIR)/2_1_floorplan.odb

# ============================================================================
# view_lef.tcl : abstract LEF of the final block
# ============================================================================

read_db $::env(VIEW_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [[$block getDieArea] xMax]
set die_height [[$block getDieArea] yMax]

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------
# The signal layers are blocked over the whole die but for the pin channels below. The
# default abstract follows the block's own wires and leaves gaps between them, through
# which the chip could route and change the coupling that the block's timing was signed
# off with.
set solid_layers {M1 M2 M3 M4 M5 M6 M7}

# The routing blockages over the pin channels (pin_channels.tcl) kept the block's wires out
# of the channels; they are no metal, and the abstract writer would give them as
# obstructions, so they are removed here, in this session only.
set channel_blockages 0
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr channel_blockages
}
puts "Routing blockages left out of the abstract: $channel_blockages"
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE).solid

# M8 and M9 carry only the supply grid, so they keep its exact shapes. The default bloat
# factor would merge each VDD and VSS strap pair into one rectangle over both M9 pins.
set exact_layers {M8 M9}
write_abstract_lef -bloat_factor 0 $::env(VIEW_FILE).exact

# A chip router reaches each signal pin from outside the die on the pin's layer, or by a
# via from the layer above, so both are left open over the pin and a few tracks around it,
# from the die edge to a few tracks past the pin's inner end.
set channel_tracks 3
set band 0
foreach layer $solid_layers {
  set band [expr {max($band, 2 * $channel_tracks * [[$tech findLayer $layer] getPitch])}]
}

proc dbu_rect {rect} {
  lmap value $rect { expr {round($value * $::dbu)} }
}

proc micron_rect {rect} {
  join [lmap value $rect { format %g [expr {$value / double($::dbu)}] }]
}

set near_low    [expr {($band + $dbu) / double($dbu)}]
set near_east  [expr {$die_width / double($dbu) - $near_low}]
set near_north [expr {$die_height / double($dbu) - $near_low}]

proc near_edge {rect} {
  lassign $rect x1 y1 x2 y2
  expr {$x1 < $::near_low || $y1 < $::near_low || $x2 > $::near_east || $y2 > $::near_north}
}

# Text ahead of OBS, pin rectangles and the obstruction rectangles of LAYERS, by layer. Of
# the layers in NEAR only the rectangles close to the die edge are kept.
proc read_abstract {path layers {near {}}} {
  set head {}
  set shapes {pin {} obs {}}
  set section {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^  (PIN|OBS)\M} $line -> kind]} {
      set section [string tolower $kind]
    }
    if {$section ne "obs"} {
      append head $line \n
    }
    regexp {^\s+LAYER (\S+) ;} $line -> layer
    if {[regexp {^\s+RECT\s+(.+) ;} $line -> rect]
        && ($section eq "pin" || ($section eq "obs" && $layer in $layers))} {
      if {$section eq "obs" && $layer in $near && ![near_edge $rect]} continue
      dict update shapes $section by_layer { dict lappend by_layer $layer $rect }
    }
  }
  close $stream
  file delete $path
  return [list $head [dict get $shapes pin] [dict get $shapes obs]]
}

proc layer_rects {shapes layer} {
  if {[dict exists $shapes $layer]} { return [dict get $shapes $layer] }
  return {}
}

proc inside {rect others} {
  lassign $rect x1 y1 x2 y2
  foreach other $others {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2} { return 1 }
  }
  return 0
}

lassign [read_abstract $::env(VIEW_FILE).solid $solid_layers] head pins solid_obs
lassign [read_abstract $::env(VIEW_FILE).exact [concat $solid_layers $exact_layers] $solid_layers] \
  - - exact_obs

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------
proc layer_above {layer} {
  lindex $::solid_layers [expr {[lsearch $::solid_layers $layer] + 1}]
}

# Channels by layer, as {edge depth low high}: the depth from the edge and the span along it
set channels {}
foreach layer $solid_layers {
  foreach rect [layer_rects $pins $layer] {
    lassign [dbu_rect $rect] x1 y1 x2 y2
    foreach open_layer [list $layer [layer_above $layer]] {
      if {$open_layer eq ""} continue
      set margin [expr {$channel_tracks * [[$tech findLayer $open_layer] getPitch]}]
      if {$x1 == 0} {
        set channel [list west [expr {$x2 + $margin}] [expr {$y1 - $margin}] [expr {$y2 + $margin}]]
      } elseif {$x2 == $die_width} {
        set channel [list east [expr {$die_width - $x1 + $margin}] [expr {$y1 - $margin}] [expr {$y2 + $margin}]]
      } elseif {$y1 == 0} {
        set channel [list south [expr {$y2 + $margin}] [expr {$x1 - $margin}] [expr {$x2 + $margin}]]
      } elseif {$y2 == $die_height} {
        set channel [list north [expr {$die_height - $y1 + $margin}] [expr {$x1 - $margin}] [expr {$x2 + $margin}]]
      } else {
        error "pin rectangle $rect on $layer lies on no edge of the die"
      }
      dict lappend channels $open_layer $channel
    }
  }
}

# Channels of one edge and depth that overlap along the edge become one.
proc merge {channels} {
  set merged {}
  foreach channel [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $channels]]] {
    lassign $channel edge depth low high
    lassign [lindex $merged end] last_edge last_depth last_low last_high
    if {$edge eq $last_edge && $depth == $last_depth && $low <= $last_high} {
      lset merged end 3 [expr {max($high, $last_high)}]
    } else {
      lappend merged $channel
    }
  }
  return $merged
}

proc channel_rect {channel} {
  lassign $channel edge depth low high
  switch $edge {
    west  { list 0 $low $depth $high }
    east  { list [expr {$::die_width - $depth}] $low $::die_width $high }
    south { list $low 0 $high $depth }
    north { list $low [expr {$::die_height - $depth}] $high $::die_height }
  }
}

# Rectangles of FROM less the rectangle CUT
proc subtract {from cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set pieces {}
  foreach rect $from {
    lassign $rect x1 y1 x2 y2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
      lappend pieces $rect
      continue
    }
    set low  [expr {max($y1, $cy1)}]
    set high [expr {min($y2, $cy2)}]
    if {$cy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
    if {$cy2 < $y2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
    if {$cx1 > $x1} { lappend pieces [list $x1 $low $cx1 $high] }
    if {$cx2 < $x2} { lappend pieces [list $cx2 $low $x2 $high] }
  }
  return $pieces
}

proc touches {rect others} {
  lassign $rect x1 y1 x2 y2
  foreach other $others {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} { return 1 }
  }
  return 0
}

proc clip {rect window} {
  lassign $rect x1 y1 x2 y2
  lassign $window wx1 wy1 wx2 wy2
  set x1 [expr {max($x1, $wx1)}]
  set y1 [expr {max($y1, $wy1)}]
  set x2 [expr {min($x2, $wx2)}]
  set y2 [expr {min($y2, $wy2)}]
  if {$x1 >= $x2 || $y1 >= $y2} { return {} }
  return [list $x1 $y1 $x2 $y2]
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# The tool writes none on cut layers, and the implant layers are left out. A shape that
# lies inside a pin is the pin itself, and as an obstruction it would cover the M9 supply
# pins that the chip must connect to.
set obs {}
set channel_count 0
foreach layer $solid_layers {
  set rects [lmap rect [layer_rects $solid_obs $layer] { dbu_rect $rect }]
  set windows {}
  if {[dict exists $channels $layer]} {
    set windows [lmap channel [merge [dict get $channels $layer]] { channel_rect $channel }]
  }
  foreach window $windows {
    set rects [subtract $rects $window]
  }
  incr channel_count [llength $windows]

  # Inside a channel the block's own shapes stay obstructions, apart from those that touch
  # a pin, which are on the pin's net.
  set layer_pins [lmap rect [layer_rects $pins $layer] { dbu_rect $rect }]
  foreach rect [layer_rects $exact_obs $layer] {
    set rect [dbu_rect $rect]
    if {[touches $rect $layer_pins]} continue
    foreach window $windows {
      set piece [clip $rect $window]
      if {[llength $piece]} { lappend rects $piece }
    }
  }
  foreach rect $rects { dict lappend obs $layer [micron_rect $rect] }
}
foreach layer $exact_layers {
  foreach rect [layer_rects $exact_obs $layer] {
    if {![inside $rect [layer_rects $pins $layer]]} { dict lappend obs $layer $rect }
  }
}
puts "pin channels: $channel_count on [dict size $channels] layers"

set stream [open $::env(VIEW_FILE) w]
puts -nonewline $stream $head
puts $stream "  OBS"
dict for {layer rects} $obs {
  puts $stream "    LAYER $layer ;"
  foreach rect $rects { puts $stream "     RECT  $rect ;" }
}
puts $stream "  END"
puts $stream "END [$block getName]"
puts $stream "END LIBRARY"
close $stream

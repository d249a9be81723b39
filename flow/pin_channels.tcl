# ============================================================================
# pin_channels.tcl : routing blockages over the abstract's pin channels
# ============================================================================

# The abstract opens a channel at each signal pin on the pin's layer and the layer above
# (view_lef.tcl), and the chip's pin-access check needs those channels free of the block's
# own metal. In release 1.1 (run 2026-12-24-release-1.1b, Section 4) 534 of the 1,557 pins
# failed it, their channels closed by the routes of 40 neighbouring port nets that run along
# the die edge. Before global routing, each channel therefore gets a routing blockage on
# both layers, as deep as the abstract's channel (PIN_CHANNEL_TRACKS past the pin's inner end
# and to either side), less a strip on every pin's own track on its own layer, through which
# the pin's net leaves the edge straight inwards. The strip reaches one pitch less half a
# wire width to each side of the track's centre, to the next track's wire, and it is cut
# across the whole depth of every channel on that edge and layer, so that a neighbour's
# deeper channel does not close it. view_lef.tcl leaves the blockages out of the abstract.

proc pin_channel_blockages {} {
  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set die    [$block getDieArea]
  set width  [$die xMax]
  set height [$die yMax]
  set tracks $::env(PIN_CHANNEL_TRACKS)
  set layers {}
  for {set level [[$tech findLayer $::env(MIN_LAYER)] getRoutingLevel]} \
      {$level <= [[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel]} {incr level} {
    lappend layers [[$tech findRoutingLayer $level] getName]
  }

  # Channels and strips by layer and edge: {x1 y1 x2 y2}
  set channels [dict create]
  set strips   [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$x1 == 0} {
          set edge west
        } elseif {$x2 == $width} {
          set edge east
        } elseif {$y1 == 0} {
          set edge south
        } elseif {$y2 == $height} {
          set edge north
        } else {
          error "pin_channels: pin [$bterm getName] lies on no edge of the die"
        }
        set above [lindex $layers [expr {[lsearch $layers $layer] + 1}]]
        foreach open_layer [list $layer $above] {
          if {$open_layer eq ""} continue
          set pitch  [[$tech findLayer $open_layer] getPitch]
          set margin [expr {$tracks * $pitch}]
          switch $edge {
            west  { set channel [list 0 [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] }
            east  { set channel [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] $width [expr {$y2 + $margin}]] }
            south { set channel [list [expr {$x1 - $margin}] 0 [expr {$x2 + $margin}] [expr {$y2 + $margin}]] }
            north { set channel [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] $height] }
          }
          dict lappend channels "$open_layer $edge" $channel
        }
        # The pin's own track: one pitch less the wire's half width either side of its centre
        set tech_layer [$tech findLayer $layer]
        set half [expr {[$tech_layer getPitch] - [$tech_layer getWidth] / 2}]
        if {$edge in {west east}} {
          set centre [expr {($y1 + $y2) / 2}]
          dict lappend strips "$layer $edge" [list [expr {$centre - $half}] [expr {$centre + $half}]]
        } else {
          set centre [expr {($x1 + $x2) / 2}]
          dict lappend strips "$layer $edge" [list [expr {$centre - $half}] [expr {$centre + $half}]]
        }
      }
    }
  }

  # Each channel less the strips across it, cut along the edge. Channels overlap, so the
  # blockages are gathered first, each once.
  set shapes [dict create]
  dict for {key rects} $channels {
    lassign $key layer edge
    set tech_layer [$tech findLayer $layer]
    set cuts {}
    if {[dict exists $strips $key]} {
      set cuts [lsort -integer -index 0 [dict get $strips $key]]
    }
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      # The interval along the edge, and the cuts that cross it
      if {$edge in {west east}} {
        set low $y1
        set high $y2
      } else {
        set low $x1
        set high $x2
      }
      set pieces {}
      set start $low
      foreach cut $cuts {
        lassign $cut cut_low cut_high
        if {$cut_high <= $start || $cut_low >= $high} continue
        if {$cut_low > $start} {
          lappend pieces [list $start $cut_low]
        }
        set start [expr {max($start, $cut_high)}]
      }
      if {$start < $high} {
        lappend pieces [list $start $high]
      }
      # On a layer with pins on this edge, each piece becomes one blockage of wire width on
      # each routing track that lies wholly inside it: the detailed router gives a blockage
      # the spacing of its own width, and a wide one would stand 72 nm from the pins' wires
      # beside it on M4 to M7, twice to three times a minimum-width wire's spacing. Between
      # two such tracks lies less than a wire's width, so the channel stays closed to other
      # nets.
      foreach piece $pieces {
        lassign $piece a b
        if {[llength $cuts]} {
          set half [expr {[$tech_layer getWidth] / 2}]
          foreach track [channel_tracks $block $tech_layer $edge] {
            if {$track - $half < $a || $track + $half > $b} continue
            if {$edge in {west east}} {
              dict set shapes [list $tech_layer $x1 [expr {$track - $half}] $x2 [expr {$track + $half}]] 1
            } else {
              dict set shapes [list $tech_layer [expr {$track - $half}] $y1 [expr {$track + $half}] $y2] 1
            }
          }
        } elseif {$edge in {west east}} {
          dict set shapes [list $tech_layer $x1 $a $x2 $b] 1
        } else {
          dict set shapes [list $tech_layer $a $y1 $b $y2] 1
        }
      }
    }
  }
  set count 0
  set thin 0
  foreach shape [dict keys $shapes] {
    lassign $shape tech_layer x1 y1 x2 y2
    odb::dbObstruction_create $block $tech_layer $x1 $y1 $x2 $y2
    incr count
    if {min($x2 - $x1, $y2 - $y1) <= [$tech_layer getWidth]} { incr thin }
  }
  puts "Pin channels: $count routing blockages ($thin of wire width) on\
    [dict size $channels] layer and edge groups"
  return $count
}

# Track centres of LAYER along EDGE, with pins on the edge running across it
proc channel_tracks {block tech_layer edge} {
  set grid [$block findTrackGrid $tech_layer]
  if {$grid eq "NULL"} {
    error "pin_channels: layer [$tech_layer getName] has no tracks"
  }
  if {$edge in {west east}} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

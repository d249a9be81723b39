# ============================================================================
# route_procs.tcl : procedures of the repair passes' routing
# ============================================================================

# Sourced by route_repair.tcl and route_attempt.tcl. Each procedure reads the block from
# the global variable block.

# ----------------------------------------------------------------------------
# Router violations at macro pins
# ----------------------------------------------------------------------------
# The detailed router's report names, for each violation, its nets and its box.
proc drc_nets {report} {
  if {![file exists $report]} {
    error "router report $report is missing"
  }
  set nets [dict create]
  set boxes {}
  set count 0
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          dict set nets [string range $source 4 end] 1
        }
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  if {$count != [llength $boxes]} {
    error "router report $report: $count violations but [llength $boxes] boxes read"
  }
  return [list $count [dict keys $nets] $boxes]
}

# A violation between a wire and a macro pin can stay through every attempt when the wire
# is the route of a neighbouring pin of the same macro that has to turn round the macro's
# corner to reach a load placed under it. In run 2026-12-23-route-9 an end-of-line keep-out
# on M4 stayed through three attempts between the pin rdata_out[5] of a FIFO macro and the
# route of rdata_out[8] (fifo_out_data[200]), which ran down the macro's pin edge, through
# the column of the pins below, to its one load, a decode register placed under the
# macro's lower left corner. Such a load is moved out in front of its macro pin, to the
# free site nearest to the point MACRO_PIN_PULL_UM from the macro's edge (beyond its halo),
# so that its route leaves the pin straight out. Only standard cells
# on a signal net named in a violation whose box lies within MACRO_PIN_WINDOW_UM of the
# net's macro pin are moved.
# The free site nearest to (x, y) for the cell, on the macro's side of that point and no
# nearer to the macro than (x, y): the legaliser alone put the register of run route-9 back
# under the macro, the nearest free site to the point in front of the pin. Sites are taken
# from the rows within MACRO_PIN_SEARCH_UM of the point (or the distance given); every
# placed cell and placement blockage there counts as taken. A side other than left, right,
# bottom or top searches all round the point.
proc free_site {inst x y side macro {search_um ""}} {
  global block
  if {$search_um eq ""} {
    set search_um $::env(MACRO_PIN_SEARCH_UM)
  }
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr {round($search_um * $dbu)}]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  # Search box, kept on the far side of (x, y) from the macro
  set x0 [expr {$x - $reach}]
  set x1 [expr {$x + $width + $reach}]
  set y0 [expr {$y - $reach}]
  set y1 [expr {$y + $height + $reach}]
  switch $side {
    left   { set x1 [expr {$x + $width}] }
    right  { set x0 $x }
    bottom { set y1 [expr {$y + $height}] }
    top    { set y0 $y }
  }
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMin] + $height > $y1 || [$box yMax] - [$box yMin] != $height} {
      continue
    }
    set row_y [$box yMin]
    set step  [[$row getSite] getWidth]
    set intervals {}
    foreach other $taken {
      lassign $other ox0 oy0 ox1 oy1
      if {$oy1 > $row_y && $oy0 < $row_y + $height} {
        lappend intervals [list $ox0 $ox1]
      }
    }
    set start [expr {max([$box xMin], $x0)}]
    set start [expr {[$box xMin] + (($start - [$box xMin] + $step - 1) / $step) * $step}]
    for {set site_x $start} {$site_x + $width <= min([$box xMax], $x1)} {incr site_x $step} {
      set free 1
      foreach interval $intervals {
        lassign $interval ox0 ox1
        if {$ox1 > $site_x && $ox0 < $site_x + $width} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $site_x $row_y [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc pull_macro_loads {report} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set window [expr {round($::env(MACRO_PIN_WINDOW_UM) * $dbu)}]
  set pull   [expr {round($::env(MACRO_PIN_PULL_UM) * $dbu)}]
  lassign [drc_nets $report] count names boxes
  set moved {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set macro_pin NULL
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        if {$found && $x >= $x0 - $window && $x <= $x1 + $window &&
            $y >= $y0 - $window && $y <= $y1 + $window} {
          set macro_pin $iterm
        }
      }
    }
    if {$macro_pin eq "NULL"} {
      continue
    }
    set macro [[$macro_pin getInst] getBBox]
    lassign [$macro_pin getAvgXY] found pin_x pin_y
    # The side of the macro that the pin lies on, and the point in front of it
    set sides [list \
      [list [expr {abs($pin_x - [$macro xMin])}] left] \
      [list [expr {abs([$macro xMax] - $pin_x)}] right] \
      [list [expr {abs($pin_y - [$macro yMin])}] bottom] \
      [list [expr {abs([$macro yMax] - $pin_y)}] top]]
    set side [lindex [lsort -real -index 0 $sides] 0 1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} {
        continue
      }
      set width  [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      switch $side {
        left   { set x [expr {[$macro xMin] - $pull - $width}]; set y [expr {$pin_y - $height / 2}] }
        right  { set x [expr {[$macro xMax] + $pull}];          set y [expr {$pin_y - $height / 2}] }
        bottom { set x [expr {$pin_x - $width / 2}];            set y [expr {[$macro yMin] - $pull - $height}] }
        top    { set x [expr {$pin_x - $width / 2}];            set y [expr {[$macro yMax] + $pull}] }
      }
      set site [free_site $inst $x $y $side $macro]
      lassign [$inst getLocation] old_x old_y
      if {$site eq ""} {
        puts [format "Macro pin %s/%s (%s side): no free site in front of it for %s, not moved" \
          [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName] $side [$inst getName]]
        continue
      }
      lassign $site x y orient
      $inst setLocation $x $y
      $inst setOrient $orient
      puts [format "Macro pin %s/%s (%s side): %s moved from (%.3f, %.3f) to (%.3f, %.3f)" \
        [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName] $side [$inst getName] \
        [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      lappend moved $inst
    }
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Nets that lose their wires
# ----------------------------------------------------------------------------
proc destroy_net_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# The signal nets (clock nets excepted) of every pin that lies within window um of one of the
# violation boxes. The pins are sorted once into square bins of NETS_NEAR_BIN_UM, so that
# each box reads only the bins that it and its margin touch. The earlier search read all
# 92,488 instances for each of the 4,128 boxes of run 2026-12-24-pin-channels-2.
proc nets_near {boxes window} {
  global block
  set dbu    [$block getDbUnitsPerMicron]
  set bin    [expr {round(5.0 * $dbu)}]
  set margin [expr {round($window * $dbu)}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y $net]
    }
  }
  set nets [dict create]
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins "$bx,$by"]} {
          continue
        }
        foreach pin [dict get $bins "$bx,$by"] {
          lassign $pin x y net
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            dict set nets $net 1
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

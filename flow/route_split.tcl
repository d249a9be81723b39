# ============================================================================
# route_split.tcl : split of the nets whose extracted slew misses at far loads
# ============================================================================

# Sourced by route_repair.tcl in its second pass, with the first pass's extracted parasitics
# and the constraints read, and free_site defined. The resizer times the nets that it
# repairs on its own estimate, so a net that the router drew longer than the estimate can
# miss the slew limit when extracted and look clean to repair_design (net17633 in run
# 2026-12-24-release-1.1: 359.6 ps at SS at two loads 120 um from a BUFx3). Each such net is
# split here on the extracted figures: its loads at least half as far from the driver as
# its farthest missing load move to a ROUTE_SPLIT_BUFFER placed half way between the driver
# and those loads, on the nearest free site. The wire's delay grows with the square of its
# length, so two halves switch in about a quarter of the wire's share of the slew each.
# Nets whose missing loads lie within ROUTE_SPLIT_MIN_UM of the driver are left to
# repair_design, since their slew is the driver's.

# The pins over the slew limit, from the timer's violator report on the current parasitics.
# A line that is neither the report's heading nor a violation stops the flow.
proc slew_violators {} {
  sta::with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] ||
        [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    error "route_split: unparsed line in the slew violator report: $line"
  }
  return $pins
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "route_split: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list $x $y]
}

# The input port that drives a net, or "" for a net that a cell drives
proc input_port {db_net} {
  foreach bterm [$db_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc port_xy {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "route_split: port [$bterm getName] has no shape"
}

proc split_slow_nets {} {
  global block
  set dbu       [$block getDbUnitsPerMicron]
  set min_dist  [expr {round($::env(ROUTE_SPLIT_MIN_UM) * $dbu)}]
  set buffer    [get_lib_cells */$::env(ROUTE_SPLIT_BUFFER)]
  if {[llength $buffer] == 0} {
    error "route_split: buffer $::env(ROUTE_SPLIT_BUFFER) not found in the libraries"
  }
  set buffer [lindex $buffer 0]

  # Missing pins by net. Clock nets are the tree's and are left as built, but for the net
  # from a clock port to the tree's root buffer, which the tree does not build: the chip's
  # driver of the port sees the whole wire to the root (clk_fab/A 347.9 ps at SS, 135 um
  # from its port, in run 2026-12-25-release-1.2b).
  set missing [dict create]
  foreach pin_name [slew_violators] {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" && [input_port $db_net] eq ""} {
      puts "Split: $pin_name is on clock net [$db_net getName], left as built"
      continue
    }
    dict lappend missing [$db_net getName] $pin_name
  }
  puts "Split: [dict size $missing] nets with pins over the slew limit on extracted parasitics"

  set count 0
  dict for {net_name pin_names} $missing {
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $pin_names 0]]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } elseif {[$iterm getIoType] eq "INPUT"} {
        lappend loads [list $pin $iterm]
      }
    }
    set port [input_port [$block findNet $net_name]]
    if {$driver ne ""} {
      lassign [iterm_xy $driver] dx dy
      set driver_name [[$driver getInst] getName]
    } elseif {$port ne ""} {
      lassign [port_xy $port] dx dy
      set driver_name "port [$port getName]"
    } else {
      puts "Split: net $net_name has no driver, not split"
      continue
    }
    set far 0
    foreach pin_name $pin_names {
      lassign [iterm_xy [sta::sta_to_db_pin [get_pins $pin_name]]] x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$far < $min_dist} {
      puts [format "Split: net %s misses within %.1f um of its driver, left to repair_design" \
        $net_name [expr {double($far) / $dbu}]]
      continue
    }
    # The far loads and their centre
    set far_pins {}
    set cx 0.0
    set cy 0.0
    foreach load $loads {
      lassign $load pin iterm
      lassign [iterm_xy $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) >= $far / 2} {
        lappend far_pins $pin
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      }
    }
    set cx [expr {$cx / [llength $far_pins]}]
    set cy [expr {$cy / [llength $far_pins]}]
    incr count
    set name route_split_$count
    set made [insert_buffer -buffer_cell $buffer -net [get_nets $net_name] -load_pins $far_pins \
      -location [list [expr {($dx + $cx) / 2.0 / $dbu}] [expr {($dy + $cy) / 2.0 / $dbu}]] \
      -buffer_name $name -net_name route_split_net_$count]
    set inst [sta::sta_to_db_inst $made]
    if {$inst eq "NULL" || $inst eq ""} {
      error "route_split: buffer $name was not inserted on $net_name"
    }
    set name [$inst getName]
    # Half way first, then nearer either end
    set site ""
    foreach share {0.5 0.4 0.6 0.3 0.7} {
      set px [expr {round($dx + $share * ($cx - $dx))}]
      set py [expr {round($dy + $share * ($cy - $dy))}]
      set site [free_site $inst $px $py any {} $::env(ROUTE_SPLIT_SEARCH_UM)]
      if {$site ne ""} {
        break
      }
    }
    if {$site eq ""} {
      error "route_split: no free site for $name between the driver of $net_name and its far loads"
    }
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "Split: net %s, %d of %d loads up to %.1f um from %s moved to %s at (%.2f, %.2f), %.0f%% of the way" \
      $net_name [llength $far_pins] [llength $loads] [expr {double($far) / $dbu}] \
      $driver_name $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {100.0 * $share}]]
  }
  puts "Split: $count nets split"
  return $count
}

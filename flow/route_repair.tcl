# ============================================================================
# route_repair.tcl : timing repair on the routed database
# ============================================================================

# Two passes use this script. The first (REPAIR_PASS full) starts from detailed routing and
# repairs slew, setup and hold. The second (REPAIR_PASS hold) starts from the first pass's
# routed result with its own extracted parasitics and repairs hold, and setup where those
# parasitics show a miss, since the nets that the first pass routed again come out of the
# detailed router longer or shorter than the estimate on which it repaired them.
source $::env(FLOW_DIR)/load.tcl
set start_stage $::env(REPAIR_START)
set out_stage   $::env(REPAIR_OUT)
set pass        $::env(REPAIR_PASS)
if {$pass ni {full hold}} {
  error "REPAIR_PASS is $pass, not full or hold"
}
read_db $::env(BUILD_DIR)/$start_stage.odb
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(ROUTE_THREADS)

set block      [ord::get_db_block]
set report_dir $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------------------
# Routed parasitics, then constraints
# ----------------------------------------------------------------------------
# The kit has one extraction rule set, so every corner reads the same SPEF. The SDC picks
# its port reference registers from the arrivals as it is read, so it comes after the
# parasitics. Read before them, its reference stood 14 ps later than sign-off's at the fast
# corner in run 2026-12-22-route-4 and hid the hold misses at the L2 response inputs.
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/$start_stage.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/paths.tcl

proc repair_summary {file} {
  sta::redirect_file_begin $file
  foreach corner {slow typical fast} {
    puts "Corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout
  report_checks -path_delay min -from [all_inputs] -group_path_count 10 -format end
  sta::redirect_file_end
}

report_clock_slack $report_dir/${out_stage}_before_slack.rpt
repair_summary $report_dir/${out_stage}_before_summary.rpt

# ----------------------------------------------------------------------------
# Placement before the repair
# ----------------------------------------------------------------------------
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc unchanged {inst} {
  global start_cells
  set name [$inst getName]
  return [expr {[dict exists $start_cells $name] &&
    [dict get $start_cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------
# A leaf driver is never resized here: in run 2026-12-22-route-5 an upsized leaf driver lost
# its net's wires, the router routed the net longer than the estimate, and its 26 registers
# missed hold at TT and FF with clock pins at up to 77 ps. The pins over the bar sit far out
# on leaves whose driver already switches fast (in run 2026-12-23-route-6 two pins of a BUFx24
# leaf saw 66 ps where the driver gave 20), so those pins alone get a buffer of their own
# placed among them, in the first pass only. The hold pass then sees the changed clock
# arrivals on extracted parasitics. The split is off (CLOCK_SPLIT in route_repair.mk): its
# hold buffers did not route clean in run 2026-12-23-route-7.
set clock_slew_ps $::env(CLOCK_SLEW_PS)
set slow_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $clock_slew_ps} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
puts "Clock leaves with pins over $clock_slew_ps ps at the slow corner: [dict size $slow_pins]"

if {$pass eq "full" && $::env(CLOCK_SPLIT)} {
  set split_buffer [lindex [get_lib_cells */$::env(CLOCK_SPLIT_BUFFER)] 0]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  dict for {net_name pins} $slow_pins {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
      set x [expr {$x + double($pin_x) / $dbu / [llength $pins]}]
      set y [expr {$y + double($pin_y) / $dbu / [llength $pins]}]
    }
    incr split
    insert_buffer -buffer_cell $split_buffer -net [get_nets $net_name] -load_pins $pins \
      -location [list $x $y] -buffer_name clock_split_$split -net_name clock_split_net_$split
    puts [format "Leaf %s: %d pins moved to clock_split_%d at (%.2f, %.2f)" $net_name [llength $pins] $split $x $y]
  }
  foreach net [$block getNets] {
    if {[string match clock_split_net_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
}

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

global_route -start_incremental

# The violations that the start stage's routing left (the detailed router's report for the
# first pass). Each moved cell counts as changed below, so it is legalised and its nets
# are routed again.
set pulled [pull_macro_loads $::env(BUILD_DIR)/reports/$::env(REPAIR_START_DRC).rpt]
puts "Loads moved out in front of macro pins: [llength $pulled]"

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------
# The second pass repairs setup only where the extracted parasitics show a miss at some
# corner. In the repair of run route-9's routed database (run 2026-12-24-release-1.1) the
# first pass left a wire buffer (BUFx2) near the start of a 121 um connection to bank 1's
# write data, whose route came out at 223 um, and clk_mon read -39.1 ps at SS on the first
# pass's own parasitics against +12.8 ps on its estimate.
#
# The same first pass left 12 pins over the 320 ps slew limit at SS (up to 675 ps), on nets
# that its own wire buffers (BUFx2) drive and that the router then drew longer than the
# estimate; no stage after the first pass repaired slew, and sign-off's electrical check
# failed on them. repair_design places its buffers along the net's Steiner estimate: on that
# database it repaired 4 of the 5 nets and left net17633 (two loads 120 um from a BUFx3,
# 359.6 ps at SS extracted, 290 ps even with a BUFx16f driver), on whose estimate the loads
# met the limit. The second pass therefore first splits each net whose extracted slew misses
# at loads far from its driver, with a buffer half way (route_split.tcl), and then repairs
# slew and capacitance with repair_design. The -39.1 ps setup miss above lay on one of the
# split nets (net26528), and repair_timing found no setup miss after the split (run
# 2026-12-24-release-1.1b).
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
puts [format "Worst setup slack over the corners: %.1f ps" $worst_setup]
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
puts "Slew misses: $slew_misses, capacitance misses: $cap_misses"
if {$pass eq "full"} {
  repair_design
} elseif {$slew_misses > 0 || $cap_misses > 0} {
  source $::env(FLOW_DIR)/route_split.tcl
  split_slow_nets
  repair_design
}
# The second pass keeps its split buffers: the resizer's setup repair could otherwise remove
# them on its estimate, which reads the split nets as short.
if {$pass eq "full"} {
  repair_timing -setup -repair_tns 100 -max_passes 10 -setup_margin $::env(SETUP_MARGIN_PS)
} elseif {$worst_setup < 0.0} {
  repair_timing -setup -repair_tns 100 -max_passes 10 -setup_margin $::env(SETUP_MARGIN_PS) \
    -skip_buffer_removal
}

# The test controls are freed so that shift paths get the same hold repair. The hold pass
# repairs only where extracted parasitics show a miss at some corner, since each of its
# buffers costs another detailed route.
unset_case_analysis [get_ports {scan_en scan_mode}]
set worst_hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts [format "Worst hold slack over the corners: %.1f ps" $worst_hold]
if {$pass eq "full" || $worst_hold < 0.0} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -repair_tns 100 -max_buffer_percent 5
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The setup and hold repairs resize drivers, which left one slew and one capacitance miss of
# the first pass on a trial of run 2026-12-22-route-4's database. The hold pass leaves this
# out, since hold repair keeps to the slew and capacitance limits, and repair_design on the
# first pass's routed result stopped on a net whose global route no longer reached its pins
# (RSZ-0074).
if {$pass eq "full"} {
  repair_design
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/port_buffers.tcl
buffer_bare_ports port_buffer
repair_summary $report_dir/${out_stage}_after_summary.rpt

set changed_count 0
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    incr changed_count
  }
}
puts "Pass $pass: $changed_count cells added, resized or moved"
if {$changed_count == 0} {
  puts "Pass $pass changed no cell: wires kept, no routing"
  check_antennas -report_file $report_dir/${out_stage}_antennas.rpt
  write_db $::env(BUILD_DIR)/$out_stage.odb
  exit
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that legalisation moves only new and resized cells, and
# only their nets lose their wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets routed again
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

set touched [dict create]
foreach inst [$block getInsts] {
  if {[unchanged $inst]} continue
  foreach net [inst_nets $inst] {
    dict set touched [$net getName] $net
  }
}
destroy_net_wires [dict values $touched]
puts "Nets routed again: [dict size $touched]"

# With overflow anywhere, the incremental router would rip up every net through the
# overflowed gcells for up to 31 rounds. The few nets routed again here are left to the
# detailed router instead.
grt::set_allow_congestion 1
global_route -end_incremental -congestion_report_file $report_dir/${out_stage}_congestion.rpt
grt::set_allow_congestion 0
global_connect


# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router can lose the access point of a pin on a net that the repair did not touch
# (DRT-1231). In run 2026-12-22-route-3 it met three, each a scan flop's scan enable on an
# untouched scan-enable net, and routing the nets of the changed cells' neighbours again did
# not prevent it. The error's Tcl result holds only its code, so the router's messages are
# copied into a string and every pin named there is read. The nets of those pins' cells lose
# their wires, and the router runs again.
#
# The router can also end with shorts between a rerouted net and its neighbours' old wires:
# on a trial of the hold pass on run 2026-12-22-route-5's database, 26 stayed through 60
# iterations. Its iterations are therefore capped, and the signal nets that the report
# names lose their wires for another attempt. Clock nets keep theirs.
#
# A violation between two nets at adjacent pins can come back on every attempt, since the
# neighbours' wires hold the same tracks: in run 2026-12-23-route-9 one end-of-line keep-out
# between two FIFO macro outputs on M4 stayed through three attempts. From each attempt on,
# the signal nets of every pin within half a micron times the attempt number of a violation
# lose their wires too.
proc nets_near {boxes window} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set margin [expr {round($window * $dbu)}]
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          dict set nets $net 1
        }
      }
    }
  }
  return [dict keys $nets]
}

set max_attempts 6
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc           $report_dir/${out_stage}_drc.rpt \
      -drc_report_iter_step 5 \
      -droute_end_iter      24 \
      -verbose              1
  } message]
  set router_log [utl::teeStringEnd]
  if {!$failed} {
    lassign [drc_nets $report_dir/${out_stage}_drc.rpt] violations names boxes
    if {$violations == 0} {
      break
    }
    set nets [nets_near $boxes [expr {0.5 * $attempt}]]
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && $net ni $nets} {
        lappend nets $net
      }
    }
    if {$attempt == $max_attempts || [llength $nets] == 0} {
      # The routed state is kept for a look at the violations; no stage reads it.
      write_db $::env(BUILD_DIR)/${out_stage}_failed.odb
      error "detailed routing ended with $violations violations"
    }
    # From the second attempt on, loads under a macro pin that a violation names are
    # moved out in front of it, as before the first attempt.
    set pulled {}
    if {$attempt >= 2} {
      global_route -start_incremental
      set pulled [pull_macro_loads $report_dir/${out_stage}_drc.rpt]
      if {[llength $pulled] > 0} {
        set locked {}
        foreach inst [$block getInsts] {
          if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $pulled} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
          }
        }
        detailed_placement
        foreach inst $locked {
          $inst setPlacementStatus PLACED
        }
        check_placement -verbose
        foreach inst $pulled {
          foreach net [inst_nets $inst] {
            if {$net ni $nets} {
              lappend nets $net
            }
          }
        }
      }
    }
    puts "Attempt $attempt: $violations violations, [llength $pulled] loads moved, routing again without the wires of [llength $nets] nets"
    destroy_net_wires $nets
    if {$attempt >= 2} {
      grt::set_allow_congestion 1
      global_route -end_incremental
      grt::set_allow_congestion 0
      global_connect
    }
    continue
  }
  set pins [lsort -unique [regexp -all -inline -- {Pin \S+ does not have access point} $router_log]]
  if {$attempt == $max_attempts || [llength $pins] == 0} {
    error $message
  }
  foreach line $pins {
    set pin_name [lindex [split $line " "] 1]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "DRT-1231 names $pin_name, which the database does not hold"
    }
    puts "Attempt $attempt: routing again without the wires of [[$iterm getInst] getName]"
    destroy_net_wires [inst_nets [$iterm getInst]]
  }
}

check_antennas -report_file $report_dir/${out_stage}_antennas.rpt
write_db $::env(BUILD_DIR)/$out_stage.odb

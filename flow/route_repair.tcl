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

source $::env(FLOW_DIR)/route_procs.tcl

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
  set status [open $::env(BUILD_DIR)/${out_stage}_route.status w]
  puts $status "routed"
  close $status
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
# Each routing attempt runs in an openroad process of its own (route_attempt.tcl, driven
# by route_attempts.sh). The detailed router reads the database only on its first call in a
# process and keeps its own copy of the routing after that: the wires that the script
# destroys between two calls stay in that copy, and so does the partial routing of a call
# that stopped on DRT-1231. In run 2026-12-24-pin-channels-2 four such stops were followed
# by 4,128 violations, which stayed through 20 iterations, and 4,130 again after the wires
# of the 51,654 nets near them were destroyed in the database.
write_db $::env(BUILD_DIR)/${out_stage}_route_in.odb
set status [open $::env(BUILD_DIR)/${out_stage}_route.status w]
puts $status "route 1"
close $status

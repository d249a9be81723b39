# ============================================================================
# route_repair.tcl : timing repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/5_route.odb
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
  read_spef -corner $corner $::env(BUILD_DIR)/5_route.spef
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

report_clock_slack $report_dir/5_3_before_repair_slack.rpt
repair_summary $report_dir/5_3_before_repair_summary.rpt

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
# The tree builder sized its leaf buffers on placement estimates. A leaf whose sinks see
# more than the sign-off bar on routed wires takes the next drive strength. This comes
# before the first repair: once the resizer has run, it refuses nets changed outside it
# (EST-0104), and a leaf resized after hold repair cost 27 ps of hold on a trial.
set clock_slew_ps $::env(CLOCK_SLEW_PS)
set upsize {
  BUFx2_ASAP7_75t_L   BUFx4_ASAP7_75t_L
  BUFx3_ASAP7_75t_L   BUFx4_ASAP7_75t_L
  BUFx4_ASAP7_75t_L   BUFx8_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L  BUFx8_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L  BUFx10_ASAP7_75t_L
  BUFx8_ASAP7_75t_L   BUFx12_ASAP7_75t_L
  BUFx10_ASAP7_75t_L  BUFx12f_ASAP7_75t_L
  BUFx12_ASAP7_75t_L  BUFx16f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  ICGx2_ASAP7_75t_R   ICGx3_ASAP7_75t_R
  ICGx3_ASAP7_75t_R   ICGx4_ASAP7_75t_R
  ICGx4_ASAP7_75t_R   ICGx5_ASAP7_75t_R
}

set slow_pins 0
set leaf_drivers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $clock_slew_ps} continue
  incr slow_pins
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set leaf_drivers [get_cells -of_objects $driver] 1
  }
}

set resized 0
foreach cell [dict keys $leaf_drivers] {
  set master [get_property $cell ref_name]
  if {![dict exists $upsize $master]} {
    puts "Clock driver [get_full_name $cell] ($master) has no larger size in the list"
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */[dict get $upsize $master]] 0]
  incr resized
}
puts "Clock pins over $clock_slew_ps ps: $slow_pins, leaf drivers resized: $resized"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10 -setup_margin $::env(SETUP_MARGIN_PS)

# The test controls are freed so that shift paths get the same hold repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -repair_tns 100 -max_buffer_percent 5
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The setup and hold repairs resize drivers, which left one slew and one capacitance miss of
# the first pass on a trial of run 2026-12-22-route-4's database.
repair_design

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/port_buffers.tcl
buffer_bare_ports port_buffer
repair_summary $report_dir/5_3_after_repair_summary.rpt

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
global_route -end_incremental -congestion_report_file $report_dir/5_3_repair_congestion.rpt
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
set max_attempts 6
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc           $report_dir/5_3_repair_drc.rpt \
      -drc_report_iter_step 5 \
      -verbose              1
  } message]
  set router_log [utl::teeStringEnd]
  if {!$failed} {
    break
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

check_antennas -report_file $report_dir/5_3_antennas.rpt
write_db $::env(BUILD_DIR)/5_3_repair.odb

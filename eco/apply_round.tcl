# ============================================================================
# apply_round.tcl : one ECO round and its routing
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $::env(ECO_START_DB)
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(ROUTE_THREADS)

set block      [ord::get_db_block]
set round      $::env(ECO_ROUND)
set report_dir $::env(ECO_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Parasitics of the start, then constraints
# ----------------------------------------------------------------------------
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

source $::env(ECO_SCRIPTS)/timing_summary.tcl
check_mon_period
timing_summary "Round $round start" $report_dir/eco_round_${round}_start.rpt

# ----------------------------------------------------------------------------
# Placement at the start
# ----------------------------------------------------------------------------
remove_fillers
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

# The Vt flavours of a cell share its footprint and pin shapes, so a Vt swap keeps its wires.
proc keeps_wires {inst} {
  global start_cells
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    return 0
  }
  lassign [dict get $start_cells $name] location master
  set vt_pattern {_ASAP7_75t_(L|R|SL)$}
  return [expr {$location eq [$inst getLocation] &&
    [regsub $vt_pattern $master {}] eq [regsub $vt_pattern [[$inst getMaster] getName] {}]}]
}

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------
global_route -start_incremental
source $::env(ECO_SCRIPTS)/round_${round}.tcl

set changed {}
set rewired {}
foreach inst [$block getInsts] {
  if {[unchanged $inst]} continue
  lappend changed $inst
  if {![keeps_wires $inst]} {
    lappend rewired $inst
  }
}
puts "Round $round: [llength $changed] cells changed, [llength $rewired] of them moved, resized or added"
timing_summary "Round $round after its changes, start parasitics" $report_dir/eco_round_${round}_estimate.rpt

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
# Unchanged and Vt-swapped cells are locked, so that only new and resized cells move.
# inst_nets and destroy_net_wires come from the repair passes' routing procedures.
source $::env(FLOW_DIR)/route_procs.tcl

if {[llength $rewired]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [keeps_wires $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[keeps_wires $inst]} continue
    foreach net [inst_nets $inst] {
      dict set touched [$net getName] $net
    }
  }
  destroy_net_wires [dict values $touched]
  puts "Nets routed again: [dict size $touched]"

  # With overflow anywhere, the incremental router would rip up every net through the
  # overflowed gcells. The few nets routed again are left to the detailed router instead.
  grt::set_allow_congestion 1
  global_route -end_incremental -congestion_report_file $report_dir/eco_round_${round}_congestion.rpt
  grt::set_allow_congestion 0
  global_connect

  # --------------------------------------------------------------------------
  # Detailed routing
  # --------------------------------------------------------------------------
  # The routing attempts run as the repair passes' do, each in an openroad process of its
  # own (flow/route_attempt.tcl, driven by flow/route_attempts.sh), since the detailed
  # router reads the database only on its first call in a process. They retry after
  # DRT-1231 and after routing violations, and their last attempt writes the round's
  # database.
  write_db $::env(ECO_DIR)/eco_round_${round}_route_in.odb
  set status "route 1"
} else {
  puts "Round $round moved, resized and added no cell: wires kept, no routing"
  write_db $::env(ECO_DIR)/eco_round_${round}.odb
  set status "routed"
}

set status_file [open $::env(ECO_DIR)/eco_round_${round}_route.status w]
puts $status_file $status
close $status_file

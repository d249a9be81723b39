# ============================================================================
# route_attempt.tcl : one detailed-routing attempt of a repair pass
# ============================================================================

# route_attempts.sh runs this script once for each attempt, each time in an openroad
# process of its own, since the detailed router reads the database only on its first call
# in a process (route_repair.tcl, Detailed routing). The attempt reads
# <stage>_route_in.odb, which the repair pass or the previous attempt wrote, and ends in
# one of three ways:
#   - no violation: the routed database is written as <stage>.odb, status "routed";
#   - violations or DRT-1231 with attempts left: the nets named below lose their wires,
#     <stage>_route_in.odb is written again, status "route <next attempt>";
#   - otherwise the routed state is written as <stage>_failed.odb and the script stops
#     with an error.
#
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
# lose their wires too. From the second attempt on, loads under a macro pin that a violation
# names are moved out in front of it, as the repair pass does before the first.
source $::env(FLOW_DIR)/load.tcl
set out_stage    $::env(REPAIR_OUT)
set attempt      $::env(ROUTE_ATTEMPT)
set max_attempts $::env(ROUTE_MAX_ATTEMPTS)
read_db $::env(BUILD_DIR)/${out_stage}_route_in.odb
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(ROUTE_THREADS)
source $::env(FLOW_DIR)/route_procs.tcl

set block      [ord::get_db_block]
set report_dir $::env(BUILD_DIR)/reports
set status_file $::env(BUILD_DIR)/${out_stage}_route.status
file delete -force $status_file

proc write_status {text} {
  global status_file
  set file [open $status_file w]
  puts $file $text
  close $file
}

# Every signal net that lacks wires needs its global route in the database, since this
# process routes from the guides that the database holds.
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    incr unguided
    if {$unguided <= 10} {
      puts "Net [$net getName] has neither wires nor a global route"
    }
  }
}
if {$unguided > 0} {
  error "attempt $attempt: $unguided nets have neither wires nor a global route"
}

utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc           $report_dir/${out_stage}_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter      24 \
    -verbose              1
} message]
set router_log [utl::teeStringEnd]

if {$failed} {
  # The router stopped before writing its routing, so the database holds the attempt's
  # starting state.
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
  write_db $::env(BUILD_DIR)/${out_stage}_route_in.odb
  write_status "route [expr {$attempt + 1}]"
  exit
}

lassign [drc_nets $report_dir/${out_stage}_drc.rpt] violations names boxes
if {$violations == 0} {
  puts "Attempt $attempt: no violation"
  check_antennas -report_file $report_dir/${out_stage}_antennas.rpt
  write_db $::env(BUILD_DIR)/$out_stage.odb
  write_status "routed"
  exit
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
write_db $::env(BUILD_DIR)/${out_stage}_route_in.odb
write_status "route [expr {$attempt + 1}]"

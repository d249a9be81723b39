# ============================================================================
# port_clocks.tcl : clock arrival at port registers against the mean
# ============================================================================

# ----------------------------------------------------------------------------
# One corner, database, constraints and parasitics
# ----------------------------------------------------------------------------
# Each corner is timed in a session of its own, as at sign-off. With both corners loaded,
# a clock arrival that is reported for one can carry delays of the other.
suppress_message STA 1212

set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
  error "CHECK_CORNER is $corner, not slow or fast"
}
define_corners $corner
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# Ideal clocks serve only a database without a tree, where every arrival is zero.
set clocks_mode [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "propagated"}]
if {$clocks_mode ni {propagated ideal}} {
  error "CHECK_CLOCKS is $clocks_mode, not propagated or ideal"
}
set ::clock_tree_built [expr {$clocks_mode eq "propagated"}]
read_sdc $::env(SDC_FILE)

# Placement estimates serve only a database without routing.
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "placement"} {
  source $::env(FLOW_DIR)/setup.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  report_parasitic_annotation
}

# ----------------------------------------------------------------------------
# Bar
# ----------------------------------------------------------------------------
# Sign-off holds each port register within 5% of the clock period or 30 ps of the mean
# arrival over all registers of its clock, whichever is larger. A test may only tighten it.
set share    0.05
set floor_ps 30.0
if {[info exists ::env(PORT_CLOCK_SHARE)]} {
  if {$::env(PORT_CLOCK_SHARE) > $share} { error "PORT_CLOCK_SHARE above the sign-off share $share" }
  set share $::env(PORT_CLOCK_SHARE)
}
if {[info exists ::env(PORT_CLOCK_FLOOR_PS)]} {
  if {$::env(PORT_CLOCK_FLOOR_PS) > $floor_ps} { error "PORT_CLOCK_FLOOR_PS above the sign-off floor $floor_ps ps" }
  set floor_ps $::env(PORT_CLOCK_FLOOR_PS)
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Port registers capture from an input port on a timed path, bounded delays aside, or start
# a path to an output port.
set port_pins {}
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $sources} { lappend inputs $port }
}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1] {
  if {[$path_end is_path_delay] || !([$path_end is_check] || [$path_end is_latch_check])} continue
  dict set port_pins [get_full_name [[$path_end target_clk_path] pin]] input
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[get_property $pin is_register_clock]} {
    dict set port_pins [get_full_name $pin] output
  }
}

# ----------------------------------------------------------------------------
# Register clock arrivals by clock
# ----------------------------------------------------------------------------
# The arrival of a register is midway between its early and late rising edge, as at sign-off.
# Macro clock pins are no sinks of the register tree and are left out.
if {[llength [all_registers -fall_clock [all_clocks]]]} {
  error "registers on a falling clock edge, which this check does not measure"
}
# In shift mode scan_en holds every clock gate's test enable at 1, and OpenSTA then passes
# no rising edge through the gate, so the registers behind it have no arrival. The gate's
# clock arc does not depend on its enables, so the arrivals are measured with scan_en free;
# the port registers above were found with the mode's own case analysis.
if {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set arrival 0.0
  if {$::clock_tree_built} {
    if {[sta::is_ideal_clock $pin]} {
      error "the clock at [get_full_name $pin] is ideal"
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e9 || abs($late) > 1e9} {
      error "no clock arrival at [get_full_name $pin] (early $early, late $late)"
    }
    set arrival [expr {($early + $late) / 2.0}]
  }
  foreach clock [get_property $pin clocks] {
    dict set arrivals [get_name $clock] [get_full_name $pin] $arrival
  }
}
if {[dict size $arrivals] == 0} {
  error "no register clock pin has a clock"
}

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------
puts "corner $corner, mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}], clocks $clocks_mode, parasitics [file tail $parasitics]"
puts [format "%-8s %9s %6s %9s %9s %9s %8s %9s %9s %8s  %s" clock registers ports "mean ps" \
  "min ps" "max ps" "skew ps" "port skew" "worst off" "bar ps" "worst port register"]
set failed 0
set port_total 0
foreach clock [lsort [dict keys $arrivals]] {
  set pins [dict get $arrivals $clock]
  set values [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set bar  [expr {max($share * [get_property [get_clocks $clock] period], $floor_ps)}]

  set ports {}
  set worst 0.0
  set worst_pin -
  set over 0
  dict for {pin arrival} $pins {
    if {![dict exists $port_pins $pin]} continue
    lappend ports $arrival
    set offset [expr {abs($arrival - $mean)}]
    if {$offset > $bar} { incr over }
    if {$offset >= $worst} {
      set worst $offset
      set worst_pin $pin
    }
  }
  incr port_total [llength $ports]
  set port_skew [expr {[llength $ports] ? [tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports] : 0.0}]
  puts [format "%-8s %9d %6d %9.1f %9.1f %9.1f %8.1f %9.1f %9.1f %8.1f  %s" $clock [llength $values] \
    [llength $ports] $mean $low $high [expr {$high - $low}] $port_skew $worst $bar $worst_pin]
  if {$over} {
    puts [format "FAIL %s: %d of %d port registers more than %.1f ps from the mean" $clock $over \
      [llength $ports] $bar]
    incr failed
  }
}
if {$port_total == 0} {
  error "no port register found"
}
if {$failed} {
  puts "port register clock arrivals missed at the $corner corner"
  exit 1
}
puts "port register clock arrivals met at the $corner corner"

# ============================================================================
# timing_summary.tcl : setup and hold figures of an ECO database
# ============================================================================

# Setup at the slow corner and hold at the fast one, each over every endpoint with its worst path.
proc endpoint_slacks {delay scene} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0.0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack]
  }
  return [list $worst $total $failing]
}

proc timing_summary {title {file_name ""}} {
  set period [get_property [get_clocks clk_mon] period]
  set lines [list "$title, clk_mon at $period ps"]
  foreach {check delay scene} {setup max slow hold min fast} {
    lassign [endpoint_slacks $delay $scene] worst total failing
    lappend lines [format "%-5s %-4s  wns %8.1f ps  tns %10.1f ps  failing endpoints %d" \
      $check $scene $worst $total $failing]
  }
  puts [join $lines \n]
  if {$file_name ne ""} {
    set file [open $file_name w]
    puts $file [join $lines \n]
    close $file
  }
}

# An SDC without the period variable would time the base revision's period instead.
proc check_mon_period {} {
  set period [get_property [get_clocks clk_mon] period]
  if {abs($period - $::env(MON_PERIOD_PS)) > 0.05} {
    error "clk_mon period $period ps, not MON_PERIOD_PS $::env(MON_PERIOD_PS) ps: the SDC ignores MON_PERIOD_PS"
  }
}

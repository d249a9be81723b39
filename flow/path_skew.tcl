# ============================================================================
# path_skew.tcl : clock skew on the worst setup paths
# ============================================================================

package require json

# One corner a session, as sign-off times it, with the final parasitics.
define_corners $::env(SKEW_CORNER)
foreach lib [concat $::env($::env(SKEW_LIBS)) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

sta::redirect_string_begin
report_checks -path_delay max -path_group clk_mon -group_path_count [expr {4 * $::env(SKEW_PATHS)}] -format json
set text [sta::redirect_string_end]
set checks [dict get [json::json2dict [string range $text [string first "\{" $text] end]] checks]

# Skew is the capture register's clock latency less the launch register's, each from the
# clock port; a positive skew helps setup.
proc latency {points} {
  return [expr {1e12 * ([dict get [lindex $points end] arrival] - [dict get [lindex $points 0] arrival])}]
}

set skews {}
puts [format "%9s %9s  %s" "slack ps" "skew ps" "start -> end"]
foreach check $checks {
  set slack [expr {1e12 * [dict get $check slack]}]
  set route "[dict get $check startpoint] -> [dict get $check endpoint]"
  if {[dict get $check type] ne "check" || ![dict exists $check target_clock_path]
      || ![dict exists $check source_clock_path]} {
    continue
  }
  if {[llength $skews] == $::env(SKEW_PATHS)} {
    break
  }
  set skew [expr {[latency [dict get $check target_clock_path]] - [latency [dict get $check source_clock_path]]}]
  lappend skews $skew
  puts [format "%9.1f %9.1f  %s" $slack $skew $route]
}
if {![llength $skews]} {
  error "no register-to-register path among the [llength $checks] worst paths"
}
set sorted [lsort -real $skews]
puts [format "Skew on the %d worst register-to-register setup paths at %s: least %.1f ps, median %.1f ps, most %.1f ps, mean %.1f ps" \
  [llength $skews] $::env(SKEW_CORNER) [lindex $sorted 0] \
  [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] \
  [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]]

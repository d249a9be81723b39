# ============================================================================
# slvt_swaps.tcl : SLVT swaps on the setup paths below a target slack
# ============================================================================

# Sourced by the SLVT rounds (round_1.tcl, round_2.tcl), which set target_ps and
# swap_share first. The failing paths at the ECO period miss by tens of ps spread over many
# gates, and SLVT flavours of those gates recover that in the same footprints, without new
# wires.

# ----------------------------------------------------------------------------
# Limits of the round
# ----------------------------------------------------------------------------
# The round sets target_ps (the slack that every path at SS is brought to) and swap_share
# (the share of the block's cells that it may swap).
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
set swap_limit    [expr {int($swap_share * $cells)}]

# A swap speeds up the early paths through the cell too, so a cell with little hold slack
# keeps its flavour.
set hold_floor_ps 10.0
set paths_a_pass  300
set max_passes    12

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Flops, clock gates and every cell of the clock network keep their flavour, so that the
# frozen clock tree and its loads stay as built.
proc slvt_twin {inst_pin} {
  global hold_floor_ps
  if {[llength [get_property $inst_pin clocks]]} {
    return ""
  }
  if {[get_property $inst_pin slack_min] < $hold_floor_ps} {
    return ""
  }
  set cell   [get_cells -of_objects $inst_pin]
  set master [get_property $cell ref_name]
  if {[string match {SDF*} $master] || [string match {ICG*} $master] || [string match {DFF*} $master]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  return [lindex [get_lib_cells -quiet */$twin] 0]
}

# ----------------------------------------------------------------------------
# Swaps, worst paths first
# ----------------------------------------------------------------------------
set swapped [dict create]
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count $paths_a_pass \
    -endpoint_path_count 1 -slack_max [expr {$target_ps - 0.001}] -sort_by_slack]
  if {![llength $path_ends]} {
    break
  }
  # The path points are read before any other query or swap, either of which leaves the
  # timer's paths stale.
  set worst [get_property [lindex $path_ends 0] slack]
  set pins {}
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
  }

  set twins [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $swapped $name] || [dict exists $twins $name]} continue
    if {[dict size $swapped] + [dict size $twins] >= $swap_limit} break
    set twin [slvt_twin $pin]
    if {$twin ne ""} {
      dict set twins $name [list $cell $twin]
    }
  }
  dict for {name swap} $twins {
    lassign $swap cell twin
    set master [get_property $cell ref_name]
    replace_cell $cell $twin
    dict set swapped $name [list $master [get_property $cell ref_name]]
  }
  set new [dict size $twins]
  puts [format "Pass %d: worst %.1f ps over %d paths, %d cells to SLVT, %d in all" $pass \
    $worst [llength $path_ends] $new [dict size $swapped]]
  if {$new == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Swap list
# ----------------------------------------------------------------------------
set file [open $report_dir/eco_round_${round}_swaps.txt w]
dict for {name masters} $swapped {
  puts $file "$name [join $masters { -> }]"
}
close $file

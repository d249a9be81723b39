# ============================================================================
# paths.tcl : worst setup paths by clock and pipeline stage
# ============================================================================

# Stage of a path by its end and start register names, first match wins. Flat synthesis
# names a register after the widest net that it drives, often a port of the module.
set stage_rules {
  reset        {u_rst_sync_* rst_*}      *
  ring         *                         {fab_ring_out* u_ring.*}
  miss_queue   *                         {*u_mq.* mq_* rp_* l2_* fl_set* fl_tag* park_rec*}
  execute      *                         {*u_exec.* eo_* squash_* exec_left* u_trap.* trp_* alloc_* cnt_*}
  return       *                         {ret_* u_xbar.g_lane.ret_*}
  bank         {*u_macro* *look_* *sb_* *line_valid* *lru* *st_*} {bk_word* *bk_hit* *bk_way* *u_macro*}
  crossbar     {dec_uop* dec_valid* u_xbar.*} {*u_macro* *look_* *need_count* *bank_need_idle* u_xbar.*}
  path_back    {eo_*}                    {*st_*}
  decode       *                         {u_decode.* dec_* u_fifo.* fifo_*}
  front        *                         {u_ingress.* u_cfg.* cfg_* ingress_* tag_* u_apb.* apb_*}
}

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Register or port name behind a path point
proc path_point_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [regsub {/[^/]+$} [get_full_name $pin] {}]
}

proc path_stage {start end} {
  global stage_rules
  foreach {stage starts ends} $stage_rules {
    if {[name_matches $end $ends] && [name_matches $start $starts]} {
      return $stage
    }
  }
  return other
}

proc pin_location {pin} {
  if {[get_property $pin is_port]} {
    set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

# Cells on the path and the Manhattan length of its net hops, in um
proc path_shape {path_end} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set levels 0
  set length 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set direction [get_property $pin direction]
    set driver [expr {$direction eq ([get_property $pin is_port] ? "input" : "output")}]
    lassign [pin_location $pin] x y
    if {$driver} {
      incr levels
    } elseif {$previous ne ""} {
      lassign $previous px py
      set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return [list [expr {max($levels - 1, 0)}] [expr {$length / double($dbu)}]]
}

# Writes per clock and per stage the worst slack, failing endpoints and worst paths.
proc report_stage_paths {file_name {path_count 2000} {detail_count 3}} {
  set path_ends [find_timing_paths -path_delay max -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  set stages {}
  foreach path_end $path_ends {
    set start [path_point_name [get_property $path_end startpoint]]
    set end   [path_point_name [get_property $path_end endpoint]]
    set clock_object [get_property $path_end endpoint_clock]
    set clock [expr {$clock_object eq "NULL" ? "unclocked" : [get_full_name $clock_object]}]
    set stage [path_stage $start $end]
    dict lappend stages "$clock $stage" $path_end
  }

  set file [open $file_name w]
  puts $file [format "%-22s %-12s %10s %8s" clock stage "wns (ps)" failing]
  set order {}
  dict for {key ends} $stages {
    lappend order [list $key [get_property [lindex $ends 0] slack]]
  }
  foreach item [lsort -real -index 1 $order] {
    lassign $item key slack
    set ends [dict get $stages $key]
    set failing 0
    foreach path_end $ends {
      if {[get_property $path_end slack] < 0} { incr failing }
    }
    puts $file [format "%-22s %-12s %10.1f %8d" {*}$key $slack $failing]
  }

  foreach item [lsort -real -index 1 $order] {
    lassign $item key slack
    puts $file "\n==== $key"
    foreach path_end [lrange [dict get $stages $key] 0 [expr {$detail_count - 1}]] {
      lassign [path_shape $path_end] levels length
      puts $file [format "%8.1f ps  %2d levels  %6.1f um  %s -> %s" [get_property $path_end slack] \
        $levels $length [path_point_name [get_property $path_end startpoint]] \
        [path_point_name [get_property $path_end endpoint]]]
    }
  }
  close $file
}

# Worst and total negative setup slack, over all and per clock
proc report_clock_slack {file_name} {
  set file [open $file_name w]
  puts $file [format "%-8s wns %9s ps  tns %11s ps" all \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1]]
  foreach clock [lsort [lmap item [all_clocks] {get_full_name $item}]] {
    set worst [get_property [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -sort_by_slack] 0] slack]
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set slack [get_property $path_end slack]
      set total [expr {$total + $slack}]
      incr failing
    }
    puts $file [format "%-8s wns %9.1f ps  tns %11.1f ps  failing endpoints %d" $clock $worst $total $failing]
  }
  close $file
}

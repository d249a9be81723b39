# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/3_place.odb
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)\w*_ASAP7_75t_} $master_name]
}

proc is_inverter {master_name} {
  return [regexp {^(INV|CKINV)\w*_ASAP7_75t_} $master_name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "[$inst getName] has [llength $inputs] inputs where one is expected"
  }
  return [lindex $inputs 0]
}

# Placement buffers may stand between a flop's QN and its SI placeholder.
proc source_through_buffers {net} {
  set source [driver $net]
  while {$source ne "" && [is_buffer [[[$source getInst] getMaster] getName]]} {
    set source [driver [[single_input [$source getInst]] getNet]]
  }
  return $source
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------
set domains {}
set chain_count 0
foreach entry $::env(SCAN_CHAINS) {
  if {![regexp {^(\w+):([0-9]+)$} $entry -> clock count] || $count < 1} {
    error "SCAN_CHAINS entry '$entry' is not clock:count"
  }
  if {[$block findBTerm $clock] eq "NULL"} {
    error "SCAN_CHAINS names $clock, which is no port"
  }
  dict set domains $clock [list $chain_count $count]
  incr chain_count $count
}

set scan_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
    incr scan_ports
  }
}
if {$scan_ports != $chain_count} {
  error "SCAN_CHAINS asks for $chain_count chains, the block has $scan_ports scan_in ports"
}

# ----------------------------------------------------------------------------
# Scan flops and their clock domains
# ----------------------------------------------------------------------------
# Each clock net is traced to its port once. An inverted clock would shift on the other
# edge, so it stops the run like a clock that reaches no port.
set clock_roots {}

proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set bterms [$net getBTerms]
  set source [driver $net]
  if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT" && $source eq ""} {
    set root [list [[lindex $bterms 0] getName] 0]
  } elseif {$source eq ""} {
    error "clock net $name has no driver"
  } else {
    set inst [$source getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name] && [[$source getMTerm] getName] eq "GCLK"} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $master_name]} {
      set root [clock_root [[single_input $inst] getNet]]
    } elseif {[is_inverter $master_name]} {
      lassign [clock_root [[single_input $inst] getNet]] port inverted
      set root [list $port [expr {!$inverted}]]
    } else {
      error "clock net $name is driven by [$inst getName] ($master_name), no buffer, inverter or clock gate"
    }
  }
  dict set clock_roots $name $root
  return $root
}

set scan_flops {}
set domain_of {}
set plain_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master_name] && [string match u_rst_sync_* $name]} {
    incr plain_flops
    continue
  }
  if {[regexp {^(DFF|SDFL|DHL|DLL|ASYNC)} $master_name]} {
    error "$name ($master_name) is a register outside the scan chains"
  }
  if {![regexp {^SDFHx[1-4]_} $master_name]} continue

  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL" || [source_through_buffers $si_net] ne [$inst findITerm QN]} {
    error "$name: SI does not take the flop's own QN, so the design is stitched already or was changed after placement"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "$name has no clock"
  }
  lassign [clock_root $clock_net] port inverted
  if {![dict exists $domains $port]} {
    error "$name is clocked from $port, which SCAN_CHAINS does not name"
  }
  if {$inverted} {
    error "$name is clocked from $port through an odd number of inverters"
  }
  dict set domain_of $name $port
  lappend scan_flops $inst
}
puts "Scan flops: [llength $scan_flops], reset synchroniser flops outside the chains: $plain_flops"

# ----------------------------------------------------------------------------
# Synchroniser pairs
# ----------------------------------------------------------------------------
# A first stage is followed in its chain by its own second stage, so that its output has
# no load beyond the second stage's data and scan inputs. Flat synthesis names the second
# stage after the net it drives, so it is found through the first stage's output.
proc second_stage {meta} {
  set loads {}
  set nets [list [[$meta findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$inst eq $meta && $pin eq "SI"} continue
      if {[is_buffer $master_name] || [is_inverter $master_name]} {
        lappend nets [[output_pin $inst] getNet]
      } elseif {[regexp {^SDFH} $master_name] && $pin eq "D"} {
        lappend loads $inst
      } else {
        error "synchroniser stage [$meta getName] also drives [$inst getName]/$pin"
      }
    }
    if {[llength [$net getBTerms]]} {
      error "synchroniser stage [$meta getName] drives a port"
    }
  }
  if {[llength $loads] != 1} {
    error "synchroniser stage [$meta getName] reaches [llength $loads] flops"
  }
  return [lindex $loads 0]
}

set follower {}
set paired {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {![string match *sync*.meta* $name]} continue
  set stable [second_stage $inst]
  set stable_name [$stable getName]
  if {[dict get $domain_of $name] ne [dict get $domain_of $stable_name]} {
    error "synchroniser stages $name and $stable_name lie in different clock domains"
  }
  if {[dict exists $paired $stable_name]} {
    error "$stable_name follows two synchroniser stages"
  }
  dict set follower $name $stable
  dict set paired $stable_name $name
  puts "Synchroniser: $name -> $stable_name"
}
foreach inst $scan_flops {
  set name [$inst getName]
  if {[string match *.stable* $name] && ![dict exists $paired $name]} {
    error "$name looks like a second synchroniser stage, but no first stage drives it"
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A unit is a flop, or a synchroniser pair that keeps its order, at the first flop's place.
set units {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {[dict exists $paired $name]} continue
  set members [list $inst]
  if {[dict exists $follower $name]} {
    lappend members [dict get $follower $name]
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend units [dict get $domain_of $name] [concat [center $inst] [list $members [$clock_net getName]]]
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Rows of equal count, alternating in x, with as many rows as make the row pitch match the
# mean spacing of the flops along a row.
proc serpentine {units upward} {
  if {![llength $units]} {
    return {}
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set count [llength $units]
  set rows [expr {max(1, min($count, round(sqrt($count * $height / $width))))}]
  set order [expr {$upward ? "-increasing" : "-decreasing"}]
  set sorted [lsort -real -index 1 $order $units]
  set result {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $count / $rows}]
    set last  [expr {($row + 1) * $count / $rows - 1}]
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    lappend result {*}[lsort -real -index 0 $direction [lrange $sorted $first $last]]
  }
  return $result
}

# Flops behind one clock gate, or on the ungated tree, keep together in a chain, so that
# neighbours share a branch of the tree. Between branches the tree's skew needs a hold buffer
# on nearly every shift path. Groups follow each other by their mean height.
proc grouped_serpentine {units upward} {
  set groups {}
  foreach unit $units {
    dict lappend groups [lindex $unit 3] $unit
  }
  set keyed {}
  dict for {clock_net members} $groups {
    set sum 0.0
    foreach unit $members {
      set sum [expr {$sum + [lindex $unit 1]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set order [expr {$upward ? "-increasing" : "-decreasing"}]
  set result {}
  foreach group [lsort -real -index 0 $order $keyed] {
    lappend result {*}[serpentine [lindex $group 1] $upward]
  }
  return $result
}

# Each chain takes a strip of the domain in x. It climbs the west half of its strip and comes
# back down the east half, so both ends lie at the south edge with the scan ports.
proc strip_order {units} {
  set sorted [lsort -real -index 0 $units]
  set half [expr {[llength $sorted] / 2}]
  set order [concat [grouped_serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
                    [grouped_serpentine [lrange $sorted $half end] 0]]
  set flops {}
  foreach unit $order {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# Strips hold equal flop counts to within one. A pair that would overfill a strip opens the
# next one, and the following single flop takes its place.
set chains {}
dict for {clock plan} $domains {
  lassign $plan first count
  if {![dict exists $units $clock]} {
    error "no scan flop is clocked from $clock"
  }
  set queue [lsort -real -index 0 [dict get $units $clock]]
  set total [flop_count $queue]
  if {$total < $count} {
    error "$clock has $total scan flops for $count chains"
  }
  for {set k 0} {$k < $count} {incr k} {
    set target [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    set strip {}
    set filled 0
    set rest {}
    foreach unit $queue {
      set size [llength [lindex $unit 2]]
      if {$filled + $size <= $target} {
        lappend strip $unit
        incr filled $size
      } else {
        lappend rest $unit
      }
    }
    set queue $rest
    if {$filled != $target} {
      error "$clock chain [expr {$first + $k}] holds $filled flops, target $target"
    }
    dict set chains [expr {$first + $k}] [list $clock [strip_order $strip]]
  }
  if {[llength $queue]} {
    error "$clock has flops left over after its $count chains"
  }
}

if {[dict size $chains] != $chain_count} {
  error "[dict size $chains] chains built, $chain_count planned"
}
set chained 0
dict for {k chain} $chains {
  incr chained [llength [lindex $chain 1]]
}
if {$chained != [llength $scan_flops]} {
  error "$chained flops in chains, [llength $scan_flops] scan flops in the block"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The scan input is taken behind any port buffer.
proc scan_input_net {k} {
  global block
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_in\[$k\] has no net"
  }
  set net [$bterm getNet]
  while 1 {
    set port_loads [loads $net]
    if {[llength $port_loads] == 0} {
      return $net
    }
    set inst [[lindex $port_loads 0] getInst]
    if {[llength $port_loads] != 1 || ![is_buffer [[$inst getMaster] getName]]} {
      error "scan_in\[$k\] drives [llength $port_loads] loads, not a single port buffer"
    }
    set net [[output_pin $inst] getNet]
  }
}

# The scan output is tied low by synthesis, behind its port buffer. The tie cell goes and the
# last flop of the chain drives the port buffer, or the port itself where there is none.
proc connect_scan_output {k flop} {
  global block
  set bterm [$block findBTerm "scan_out\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_out\[$k\] has no net"
  }
  set net [$bterm getNet]
  set source [driver $net]
  if {$source eq ""} {
    error "scan_out\[$k\] has no driver"
  }
  set inst [$source getInst]
  if {[is_buffer [[$inst getMaster] getName]]} {
    set net [[single_input $inst] getNet]
    set source [driver $net]
    if {$source eq ""} {
      error "the port buffer of scan_out\[$k\] has no driver"
    }
    set inst [$source getInst]
  }
  set tie_name [[$inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)} $tie_name]} {
    error "scan_out\[$k\] is driven through [$inst getName] ($tie_name), not a tie cell"
  }
  set tie_loads [loads $net]
  set ports [$net getBTerms]
  if {[llength $tie_loads] + [llength $ports] != 1} {
    error "the tie net [$net getName] of scan_out\[$k\] has other loads"
  }

  set qn_net [[$flop findITerm QN] getNet]
  foreach iterm $tie_loads {
    $iterm disconnect
    $iterm connect $qn_net
  }
  foreach port $ports {
    $port disconnect
    $port connect $qn_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# A placement buffer that served only the SI placeholder has no load left.
set removed_buffers 0

proc remove_unloaded_buffers {net} {
  global removed_buffers
  while {![llength [loads $net]] && ![llength [$net getBTerms]]} {
    set source [driver $net]
    if {$source eq "" || ![is_buffer [[[$source getInst] getMaster] getName]]} {
      return
    }
    set inst [$source getInst]
    set input_net [[single_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_buffers
    set net $input_net
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_center {name} {
  global block dbu
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set list_file [open $report_dir/scan_chains.txt w]
puts $list_file "# chain lines: chain K domain CLOCK length N scan_in PORT scan_out PORT inverted 0|1"
puts $list_file "# flop lines:  chain index instance inverted, in shift order from scan_in"
puts $list_file "# inverted is 1 where the QN pin holds the complement of the bit that entered at scan_in"

dict for {k chain} $chains {
  lassign $chain clock flops
  set length [llength $flops]
  set input_port  "scan_in\[$k\]"
  set output_port "scan_out\[$k\]"

  set net [scan_input_net $k]
  set place [port_center $input_port]
  set wire 0.0
  set inverted 0
  set lines {}
  set index 0
  foreach flop $flops {
    set si [$flop findITerm SI]
    set placeholder [$si getNet]
    $si disconnect
    $si connect $net
    remove_unloaded_buffers $placeholder
    set net [[$flop findITerm QN] getNet]
    set inverted [expr {!$inverted}]
    lappend lines "$k $index [$flop getName] $inverted"
    set wire [expr {$wire + [distance $place [center $flop]]}]
    set place [center $flop]
    incr index
  }
  connect_scan_output $k [lindex $flops end]
  set wire [expr {$wire + [distance $place [port_center $output_port]]}]

  puts $list_file "chain $k domain $clock length $length scan_in $input_port scan_out $output_port inverted $inverted"
  puts $list_file [join $lines "\n"]
  puts [format "Chain %2d  %-8s %5d flops  %8.1f um" $k $clock $length $wire]
}
close $list_file
puts "Placement buffers removed with the SI placeholders: $removed_buffers"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach inst $scan_flops {
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL" || [source_through_buffers $si_net] eq [$inst findITerm QN]} {
    error "[$inst getName] is left out of the chains"
  }
}

for {set k 0} {$k < $chain_count} {incr k} {
  set net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set source [driver $net]
  if {$source ne "" && [is_buffer [[[$source getInst] getMaster] getName]]} {
    set source [driver [[single_input [$source getInst]] getNet]]
  }
  if {$source eq "" || ![regexp {^SDFH} [[[$source getInst] getMaster] getName]]} {
    error "scan_out\[$k\] is not driven by a scan flop"
  }
}

foreach inst [$block getInsts] {
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
  set net [[output_pin $inst] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "tie cell [$inst getName] drives nothing"
  }
}

global_connect
write_db $::env(BUILD_DIR)/3_4_scan.odb
write_verilog $::env(BUILD_DIR)/3_4_scan.v

# ============================================================================
# scan_stitch_check.tcl : stitched scan chains against their chain list
# ============================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures 0

# The first twenty failures are printed, since one broken link leaves the rest of its
# chain unmatched.
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "FAIL $message"
  }
}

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

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
set list_file [open $::env(SCAN_CHAINS_FILE)]
set chains {}
set members {}
while {[gets $list_file line] >= 0} {
  if {[string match #* $line]} continue
  if {[lindex $line 0] eq "chain"} {
    set fields [lrange $line 2 end]
    dict set chains [lindex $line 1] [list [dict get $fields domain] [dict get $fields length] \
      [dict get $fields scan_in] [dict get $fields scan_out] [dict get $fields inverted]]
    dict set members [lindex $line 1] {}
    continue
  }
  lassign [split $line] k index name inverted
  if {![dict exists $members $k]} {
    error "flop line before its chain line: $line"
  }
  dict lappend members $k [list $name $inverted]
}
close $list_file
if {[dict size $chains] == 0} {
  error "no chains in $::env(SCAN_CHAINS_FILE)"
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
set clock_roots {}

proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set source [driver $net]
  if {$source eq ""} {
    set bterms [$net getBTerms]
    set root [expr {[llength $bterms] == 1 ? [[lindex $bterms 0] getName] : "none"}]
  } else {
    set inst [$source getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $master_name]} {
      set root [clock_root [input_net $inst]]
    } elseif {[is_inverter $master_name]} {
      set root "inverted [clock_root [input_net $inst]]"
    } else {
      set root "none"
    }
  }
  dict set clock_roots $name $root
  return $root
}

# ----------------------------------------------------------------------------
# Shift paths from each scan input to its scan output
# ----------------------------------------------------------------------------
# Buffers on a shift path are followed and inverters counted, so the check also reads a
# database after repair has worked on the shift paths.
proc shift_loads {net} {
  set loads {}
  set ports {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [list [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^SDF} $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list $inst $inverted]
      } elseif {[is_buffer $master_name]} {
        lappend nets [list [output_net $inst] $inverted]
      } elseif {[is_inverter $master_name]} {
        lappend nets [list [output_net $inst] [expr {!$inverted}]]
      }
    }
  }
  return [list $loads $ports]
}

set seen {}
set lengths {}
dict for {k chain} $chains {
  lassign $chain clock length input_port output_port inverted
  set flops [dict get $members $k]
  if {[llength $flops] != $length} {
    fail "chain $k lists [llength $flops] flops, header says $length"
  }
  dict lappend lengths $clock [llength $flops]

  set net [[$block findBTerm $input_port] getNet]
  set parity 0
  set index 0
  set broken 0
  foreach flop $flops {
    lassign $flop name listed_inverted
    lassign [shift_loads $net] loads ports
    if {[llength $loads] != 1} {
      fail "chain $k index $index: [llength $loads] SI pins on the shift path, one expected"
      set broken 1
      break
    }
    lassign [lindex $loads 0] inst path_inverted
    if {[$inst getName] ne $name} {
      fail "chain $k index $index: $name listed, [$inst getName] stitched"
      set broken 1
      break
    }
    set parity [expr {($parity + $path_inverted + 1) % 2}]
    if {$parity != $listed_inverted} {
      fail "chain $k index $index: QN of $name inverted $parity, listed $listed_inverted"
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne $clock} {
      fail "chain $k index $index: $name clocked from '$root', chain on $clock"
    }
    if {[dict exists $seen $name]} {
      fail "$name stands in chains [dict get $seen $name] and $k"
    }
    dict set seen $name $k
    set net [[$inst findITerm QN] getNet]
    incr index
  }
  if {$broken} continue

  # The last flop may also drive functional outputs.
  lassign [shift_loads $net] loads ports
  set scan_ports [lsearch -all -inline -glob -index 0 $ports {scan_out*}]
  if {[llength $loads] != 0 || [llength $scan_ports] != 1 || [lindex $scan_ports 0 0] ne $output_port} {
    fail "chain $k: the last flop reaches [llength $loads] SI pins and {[lmap port $scan_ports {lindex $port 0}]}, $output_port expected"
    continue
  }
  set parity [expr {($parity + [lindex $scan_ports 0 1]) % 2}]
  if {$parity != $inverted} {
    fail "chain $k: $output_port inverted $parity, listed $inverted"
  }
}

# ----------------------------------------------------------------------------
# Coverage, balance and synchronisers
# ----------------------------------------------------------------------------
# Pins behind a net, through buffers and inverters
proc sink_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[is_buffer $master_name] || [is_inverter $master_name]} {
        lappend nets [output_net $inst]
      } else {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
  }
  return $pins
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF} $master_name]} continue
  incr scan_flops
  set name [$inst getName]
  if {![dict exists $seen $name]} {
    fail "$name is in no chain"
  }
  if {[string match *sync*.meta* $name] && [dict exists $seen $name]} {
    set k [dict get $seen $name]
    set flops [dict get $members $k]
    set follower [lindex $flops [expr {[lsearch -index 0 -exact $flops $name] + 1}] 0]
    set loads [lsort [sink_pins [[$inst findITerm QN] getNet]]]
    if {$follower eq ""} {
      fail "chain $k ends on the synchroniser stage $name"
    } elseif {$loads ne [lsort [list $follower/D $follower/SI]]} {
      fail "synchroniser stage $name drives {$loads}, its chain follower is $follower"
    }
  }
}
if {$scan_flops != [dict size $seen]} {
  fail "$scan_flops scan flops in the block, [dict size $seen] in chains"
}

dict for {clock counts} $lengths {
  set low  [tcl::mathfunc::min {*}$counts]
  set high [tcl::mathfunc::max {*}$counts]
  if {$high - $low > 1} {
    fail "$clock chains range from $low to $high flops"
  }
}

if {$failures} {
  puts "scan stitch check: FAIL, $failures failures"
  exit 1
}
puts "scan stitch check: PASS [dict size $chains] chains, $scan_flops flops"

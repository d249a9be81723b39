# ============================================================================
# port_buffers.tcl : input port buffers put back after a repair
# ============================================================================

# Placement puts a buffer behind every input port, and setup repair may take one out (in
# run 2026-12-22-route-4 scan_in[0], [1], [2] and [15] reached a flop directly). Every
# stage that repairs ends with this, so that no stage hands on a port without a buffer.
proc buffer_bare_ports {prefix} {
  set block [ord::get_db_block]
  set clock_ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_property $source full_name] 1
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[dict exists $clock_ports [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    incr added
    insert_buffer -net [get_nets [$net getName]] \
      -buffer_cell [lindex $::env(BUFFER_CELL) 0] -buffer_name ${prefix}_$added
    puts "Port buffer added behind [$bterm getName]"
  }
  puts "Port buffers added: $added"
}

# ============================================================================
# supplies.tcl : every supply pin on a powered grid net
# ============================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set expected {POWER VDD GROUND VSS}
set open 0
set checked 0

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $expected $type]} continue
    incr checked
    set net [$iterm getNet]
    set wanted [dict get $expected $type]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {$open < 20} {
        puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
      incr open
    }
  }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getSWires]] == 0} {
    puts "FAIL supply net $name has no grid"
    incr open
  }
}

puts "supply pins checked $checked, not connected $open"
if {$checked == 0 || $open} {
  exit 1
}

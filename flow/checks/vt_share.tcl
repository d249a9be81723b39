# ============================================================================
# vt_share.tcl : SLVT share of the standard cells
# ============================================================================

read_db $::env(CHECK_DB)
set limit 32.0

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "no standard cells in $::env(CHECK_DB)"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells %d of %d, %.1f%% (limit %.0f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
  error "SLVT share above the limit"
}

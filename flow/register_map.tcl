# ============================================================================
# register_map.tcl : instance boxes of a placed database as text
# ============================================================================

read_db $::env(MAP_DB)

set file [open $::env(MAP_TEXT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] isBlock] [$inst getName]"
}
close $file

# ============================================================================
# place.tcl : taps, scan flops and global placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
write_db $::env(BUILD_DIR)/3_0_taps.odb

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------
# Synthesis can fold a gate's enable to a constant high (the entry counts of the miss
# queue). OpenSTA passes no edge through such a gate and leaves its registers unclocked,
# so their clock pins take the gate's input clock and the gate goes.
set held_open 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(GATE_CELL)} continue
  set tied 0
  foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  puts "Clock gate [$inst getName] has its enable tied high and is removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  incr held_open
}
puts "Clock gates held open: $held_open"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# ASAP7 scan flops differ in pins from the plain ones, so each flop is rebuilt under its own
# name. SE joins scan_en now. SI takes the flop's own output until the chains are stitched after
# placement, so that no timing endpoint is left open.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "Scan flops: $swapped"
global_connect
write_db $::env(BUILD_DIR)/3_0_scan.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Any warning while reading the SDC (a name that matches nothing) stops the flow.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
if {[string trim $messages] ne ""} {
  puts $messages
  error "the SDC does not read cleanly"
}

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
check_setup -verbose > $report_dir/3_check_setup.rpt
set file [open $report_dir/3_check_setup.rpt]
set setup_issues [string trim [read $file]]
close $file
if {$setup_issues ne ""} {
  puts $setup_issues
  error "check_setup reports unconstrained or unclocked paths"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The buffers that timing-driven placement keeps have no supply connections yet.
global_connect

write_db $::env(BUILD_DIR)/3_1_global_place.odb
write_def $::env(BUILD_DIR)/3_1_global_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/paths.tcl
estimate_parasitics -placement
report_clock_slack $report_dir/3_1_global_place_slack.rpt
report_stage_paths $report_dir/3_1_global_place_stages.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  > $report_dir/3_1_global_place_paths.rpt


# ============================================================================
# rtm.sdc : constraints for the func and shift modes
# ============================================================================

# The mode comes from SDC_MODE, else from the sign-off run, else func.
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks (ps)
# ----------------------------------------------------------------------------
# The ECO revision sets the clk_mon period through MON_PERIOD_PS.
if {[info exists ::env(MON_PERIOD_PS)]} {
  set mon_period_ps $::env(MON_PERIOD_PS)
} else {
  set mon_period_ps 1219.5
}
# Counted in tenths of a ps, so that no float residue rounds an exact 3% up.
set mon_uncertainty_ps [expr {ceil(round($mon_period_ps * 10) * 3 / 100.0) / 10.0}]

# Period and setup uncertainty, 3% of the period rounded up to 0.1 ps
if {$mode eq "func"} {
  set clocks [list \
    clk_mon [list $mon_period_ps $mon_uncertainty_ps] \
    clk_fab {1000.0  30.0} \
    clk_apb {5000.0 150.0}]
} else {
  set clocks {
    clk_mon {10000.0 300.0}
    clk_fab {10000.0 300.0}
    clk_apb {10000.0 300.0}
  }
}

set periods {}
dict for {clock values} $clocks {
  lassign $values period uncertainty
  dict set periods $clock $period
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
  set_clock_uncertainty -hold 8.0 [get_clocks $clock]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds the scan enable and the reset bypass on, the functional mode holds both off.
set test_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only.
foreach macro {fakeram_256x64 fakeram7_64x28 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Delays outside the block, as a fraction of the clock period.
proc interface_budget {clock fraction inputs outputs} {
  set outside [at_mean_arrival $clock]
  set delay [expr {$fraction * [get_property [get_clocks $clock] period]}]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
  }
}

# Trace input and trap, south centre
interface_budget clk_mon 0.45 {trc_valid trc_rec0 trc_rec1 trp_pack} {trc_ready trp_trap trp_cause trp_pc trp_ack trp_empty}

# L2 port, north centre
interface_budget clk_mon 0.50 {l2_req_ready l2_rsp_valid l2_rsp_data l2_rsp_id} \
  {l2_req_valid l2_req_write l2_req_addr l2_req_data l2_req_id l2_rsp_ready}

# Ring pass-through, west in and east out
interface_budget clk_fab 0.40 {fab_ring_in} {fab_ring_out}

# APB, south west
interface_budget clk_apb 0.40 {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata} \
  {apb_prdata apb_pready apb_pslverr}

# Scan chains 0 to 13 shift on clk_mon, chain 14 on clk_fab and chain 15 on clk_apb.
set mon_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
interface_budget clk_mon 0.40 [lmap bit $mon_chains {format "scan_in\[%d\]" $bit}] \
  [lmap bit $mon_chains {format "scan_out\[%d\]" $bit}]
interface_budget clk_fab 0.40 {scan_in[14]} {scan_out[14]}
interface_budget clk_apb 0.40 {scan_in[15]} {scan_out[15]}

# Resets, each against its own clock
foreach {clock reset} {clk_mon rst_mon_n clk_fab rst_fab_n clk_apb rst_apb_n} {
  set_input_delay {*}[at_mean_arrival $clock] 0.0 [get_ports $reset]
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Each crossing below gets a bound of one monitor period, the faster clock of the pair,
# in place of a timed relation between unrelated clocks. Hold does not apply across them.
set mon_period [dict get $periods clk_mon]

# Reset ports clear the reset synchronisers asynchronously and, in scan mode, drive the
# domain resets directly. Their release is timed from the second synchroniser stage.
# They are timed from their clock's edge, because rst_mon_n is asserted in step with
# clk_mon: trc_ready, trp_empty, l2_req_valid and l2_rsp_ready follow its assertion
# without a register. Each is bounded by the period of its own clock, or of clk_mon
# where that is shorter, so an assertion reaches every flop of its domain before the
# next edge of that domain's clock.
foreach {clock reset} {clk_mon rst_mon_n clk_fab rst_fab_n clk_apb rst_apb_n} {
  set reset_bound [expr {min([dict get $periods $clock], $mon_period)}]
  set_max_delay $reset_bound -ignore_clock_latency -from [get_ports $reset]
}
set_false_path -hold -from [get_ports {rst_mon_n rst_fab_n rst_apb_n}]

# APB request into the first stage of its monitor synchroniser
set_max_delay $mon_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_pins u_cfg.u_req_sync.meta*/D]
set_false_path -hold -from [get_clocks clk_apb] -to [get_pins u_cfg.u_req_sync.meta*/D]

# APB hold registers into the monitor. They load at the edge that raises the request and
# stay until the acknowledge returns, while the request needs two more monitor edges after
# its own bounded arrival, so the monitor samples them settled.
set apb_hold [get_cells {cfg_addr* cfg_write* cfg_wdata*}]
set_max_delay $mon_period -ignore_clock_latency -from $apb_hold -to [get_clocks clk_mon]
set_false_path -hold -from $apb_hold -to [get_clocks clk_mon]

# Acknowledge and monitor reset state into the first stages of their APB synchronisers.
# No reset clears the acknowledge, so it falls only after the request falls.
set apb_sync [get_pins {u_apb.u_ack_sync.meta*/D u_apb.u_mon_rst_sync.meta*/D}]
set_max_delay $mon_period -ignore_clock_latency -from [get_clocks clk_mon] -to $apb_sync
set_false_path -hold -from [get_clocks clk_mon] -to $apb_sync

# Monitor read data and error into the APB read register. They load at the edge that raises
# the acknowledge, by an access or, in monitor reset, a refusal, and stay until the request
# falls, two APB edges after the acknowledge; no reset changes them or the acknowledge.
set mon_hold [get_cells {cfg_rdata* cfg_error*}]
set_max_delay $mon_period -ignore_clock_latency -from $mon_hold -to [get_clocks clk_apb]
set_false_path -hold -from $mon_hold -to [get_clocks clk_apb]

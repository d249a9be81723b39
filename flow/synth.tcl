# ============================================================================
# synth.tcl : Yosys synthesis of rtm to ASAP7 cells
# ============================================================================

yosys -import

set out_dir    $::env(BUILD_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set lib_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read cells, macros and RTL
# ----------------------------------------------------------------------------
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# The clock gate wrapper stays a black box here and becomes an ICG cell below.
read_slang -D SYNTHESIS --top rtm -G MQ_ENTRIES=$::env(MQ_ENTRIES) \
  --blackboxed-module rtm_icg {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top rtm

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Log-depth carry chains: the 40-bit tag address add in decode sets the D2 path
synth -top rtm -flatten -noabc -extra-map +/choices/han-carlson.v
techmap -map $::env(FLOW_DIR)/icg_map.v
opt_clean -purge
hierarchy -top rtm

# ----------------------------------------------------------------------------
# Clock gates from register enables
# ----------------------------------------------------------------------------
clockgate -pos $::env(GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(GATE_MIN_FLOPS)

# The inferred gates take scan_en as test enable, so the shift mode clocks every flop.
yosys cd rtm
foreach cell [split [string trim [tee -q -s result.string select -list t:$::env(GATE_CELL)]] "\n"] {
  set name [lindex [split $cell /] end]
  connect -port $name SE scan_en
}
yosys cd

# ----------------------------------------------------------------------------
# Registers keep their RTL names
# ----------------------------------------------------------------------------
yosys rename -wire t:*DFF*
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping over three threshold voltages
# ----------------------------------------------------------------------------
setundef -zero

# No -constr: the script then ends at delay mapping. Its buffer, upsize and dnsize steps
# would add about 12,000 buffers for wires that do not exist yet; repair_design buffers the
# placed nets instead.
abc -D $::env(CLOCK_PS) {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $report_dir/synth_check.txt check -mapped -assert
tee -o $report_dir/synth_stat.txt stat {*}$lib_args -liberty [lindex $::env(MACRO_LIBS) 0] \
  -liberty [lindex $::env(MACRO_LIBS) 1] -liberty [lindex $::env(MACRO_LIBS) 2]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

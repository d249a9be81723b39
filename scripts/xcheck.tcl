# ============================================================================
# xcheck.tcl : generic netlist of rtm for the unknown-value check
# ============================================================================

yosys -import

set out_dir $::env(XCHECK_DIR)

set macro_args {}
foreach macro $::env(XCHECK_MACROS) {
  lappend macro_args --blackboxed-module $macro
}

set param_args {}
if {[info exists ::env(MQ_ENTRIES)] && $::env(MQ_ENTRIES) ne ""} {
  lappend param_args -G MQ_ENTRIES=$::env(MQ_ENTRIES)
}

# ----------------------------------------------------------------------------
# Read RTL and macro ports
# ----------------------------------------------------------------------------
read_slang --top rtm --threads 4 {*}$param_args {*}$macro_args \
  {*}$::env(XCHECK_RTL_FILES) {*}$::env(XCHECK_MODELS)
hierarchy -check -top rtm

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# The netlist stays at word level because Icarus needs minutes to compile the
# gate-level one.
yosys proc
flatten
opt_expr
opt_clean

# write_verilog prints bit-wise multiplexers only as cell instances
bwmuxmap
opt
wreduce
memory
opt

# Enables and synchronous resets become multiplexers in front of plain flops, so an
# unknown enable reaches the register as it would in the mapped netlist. Written as
# `if` statements they would hold the old value instead.
dffunmap
opt_clean

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/rtm_xcheck_check.txt check -assert
tee -o $out_dir/rtm_xcheck_stat.txt stat
write_verilog -noattr $out_dir/rtm_xcheck.v

#!/bin/bash
# ============================================================================
# run.sh : APB crossing unit testbench under Icarus Verilog
# ============================================================================
# The build folder is the first argument, or build/apb-cdc in the repository.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out_dir=${1:-$root/build/apb-cdc}

fail() {
  echo "apb_cdc: FAIL $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out_dir" || fail "cannot create $out_dir"
cd "$root" || fail "no repository at $root"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
rm -f "$out_dir/rtm_apb_cdc.vvp"
sources="rtl/rtm_pkg.sv rtl/rtm_sync.sv rtl/rtm_rst_sync.sv rtl/rtm_icg.sv rtl/rtm_apb.sv rtl/rtm_cfg.sv"
iverilog -g2012 -s rtm_apb_cdc_tb -o "$out_dir/rtm_apb_cdc.vvp" \
  $sources tests/apb/rtm_apb_cdc_tb.sv > "$out_dir/iverilog.log" 2>&1 \
  || { tail -n 20 "$out_dir/iverilog.log"; fail "compile, see $out_dir/iverilog.log"; }

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
timeout 60 vvp -n "$out_dir/rtm_apb_cdc.vvp" > "$out_dir/sim.log" 2>&1
status=$?
grep '^apb_cdc:' "$out_dir/sim.log"
[ $status -eq 0 ] || fail "simulation exit status $status, see $out_dir/sim.log"

if grep -q '^apb_cdc: FAIL' "$out_dir/sim.log" || ! grep -q '^apb_cdc: PASS' "$out_dir/sim.log"; then
  fail "see $out_dir/sim.log"
fi

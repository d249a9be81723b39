#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : unknown-value check of the rtm netlist after reset
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
out_dir=${XCHECK_DIR:-$root/build/xcheck}
netlist=$out_dir/rtm_xcheck.v
synthesize=1

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist)
      [ $# -ge 2 ] || fail "--netlist needs a file"
      netlist=$(realpath -s "$2")
      synthesize=0
      shift 2
      ;;
    *)
      fail "unknown argument $1 (usage: xcheck.sh [--netlist FILE])"
      ;;
  esac
done

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in jq yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

cd "$root" || fail "no repository at $root"
mkdir -p "$out_dir" || fail "cannot create $out_dir"

rtl_files=$(jq -r '.files[]' design.json) || fail "no file list in design.json"
macros=$(jq -r '.macros[]' design.json) || fail "no macro list in design.json"
[ -n "$rtl_files" ] || fail "empty file list in design.json"

models=""
for macro in $macros; do
  [ -f tb/models/$macro.sv ] || fail "no model tb/models/$macro.sv"
  models="$models tb/models/$macro.sv"
done

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
if [ $synthesize -eq 1 ]; then
  rm -f "$netlist"
  echo "xcheck: synthesizing rtm to $netlist"
  XCHECK_DIR=$out_dir XCHECK_RTL_FILES="$rtl_files" XCHECK_MACROS="$macros" XCHECK_MODELS="$models" \
    timeout 100 yosys -q -l "$out_dir/yosys.log" -c scripts/xcheck.tcl > /dev/null 2>&1 \
    || fail "synthesis, see $out_dir/yosys.log"
fi
[ -s "$netlist" ] || fail "no netlist $netlist"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
echo "xcheck: simulating $netlist"
iverilog -g2012 -s rtm_xcheck_tb -o "$out_dir/rtm_xcheck.vvp" \
  $models tests/xcheck/rtm_xcheck_tb.v "$netlist" > "$out_dir/iverilog.log" 2>&1 \
  || { tail -n 20 "$out_dir/iverilog.log"; fail "compile, see $out_dir/iverilog.log"; }

timeout 100 vvp -n "$out_dir/rtm_xcheck.vvp" > "$out_dir/sim.log" 2>&1
status=$?
grep '^xcheck:' "$out_dir/sim.log"
[ $status -eq 0 ] || fail "simulation exit status $status, see $out_dir/sim.log"

if grep -q '^xcheck: FAIL' "$out_dir/sim.log" || ! grep -q '^xcheck: PASS' "$out_dir/sim.log"; then
  exit 1
fi

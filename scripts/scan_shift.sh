#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of the rtm netlist
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
out_dir=${SCAN_DIR:-$root/build/scan/shift}
netlist=""
chains_file=""
break_chain=""

fail() {
  echo "scan: FAIL $*"
  exit 1
}

usage="usage: scan_shift.sh --netlist FILE --chains FILE [--break CHAIN]"
while [ $# -gt 0 ]; do
  case $1 in
    --netlist|--chains|--break)
      [ $# -ge 2 ] && [ -n "$2" ] || fail "$1 needs a value ($usage)"
      case $1 in
        --netlist) netlist=$(realpath -s "$2") ;;
        --chains)  chains_file=$(realpath -s "$2") ;;
        --break)   break_chain=$2 ;;
      esac
      shift 2
      ;;
    *)
      fail "unknown argument $1 ($usage)"
      ;;
  esac
done

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in jq awk sed iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

[ -n "$netlist" ] || fail "no netlist ($usage)"
[ -n "$chains_file" ] || fail "no chain list ($usage)"
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$chains_file" ] || fail "no chain list $chains_file"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$cell_dir" ] || fail "no cell models in $cell_dir"

cd "$root" || fail "no repository at $root"
mkdir -p "$out_dir/models" || fail "cannot create $out_dir"
rm -f "$out_dir"/*.log "$out_dir"/*.vvp "$out_dir"/*.txt "$out_dir"/rtm_broken.v "$out_dir"/models/*.v

macros=$(jq -r '.macros[]' design.json) || fail "no macro list in design.json"
models=""
for macro in $macros; do
  [ -f tb/models/$macro.sv ] || fail "no model tb/models/$macro.sv"
  models="$models tb/models/$macro.sv"
done

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------
# Each chain's flop lines must count up from zero to its stated length, and the last flop's
# inversion must match the chain's.
awk '
  function fail(message) { print "scan: FAIL chain list: " message; failed = 1; exit 1 }
  function close_chain() {
    if (chain == "") return
    if (count != length_of[chain]) fail("chain " chain " states " length_of[chain] " flops, lists " count)
    if (last_inverted != inverted_of[chain]) fail("chain " chain " inversion does not match its last flop")
  }
  /^#/ { next }
  $1 == "chain" {
    close_chain()
    chain = $2
    if (chain in length_of) fail("chain " chain " listed twice")
    if ($3 != "domain" || $5 != "length" || $11 != "inverted") fail("bad chain line: " $0)
    if ($4 == "clk_mon") domain = 0
    else if ($4 == "clk_fab") domain = 1
    else if ($4 == "clk_apb") domain = 2
    else fail("chain " chain " on unknown clock " $4)
    if ($8 != "scan_in[" chain "]" || $10 != "scan_out[" chain "]") fail("chain " chain " ports " $8 " " $10)
    length_of[chain] = $6
    inverted_of[chain] = $12
    domain_of[chain] = domain
    count = 0
    chains++
    next
  }
  NF == 4 {
    if (chain == "" || $1 != chain || $2 != count) fail("flop line out of order: " $0)
    if ($4 != (count + 1) % 2) fail("flop " $3 " inversion " $4 " at index " count)
    last_inverted = $4
    count++
    next
  }
  { fail("unexpected line: " $0) }
  END {
    if (failed) exit 1
    close_chain()
    if (failed) exit 1
    if (chains != 16) fail(chains " chains, 16 expected")
    for (k = 0; k < 16; k++) {
      if (!(k in length_of)) fail("chain " k " missing")
      print k, length_of[k], inverted_of[k], domain_of[k]
    }
  }
' "$chains_file" > "$out_dir/scan_table.txt" || { grep '^scan:' "$out_dir/scan_table.txt"; exit 1; }

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The platform models exist for RVT only, so each threshold gets a renamed copy, the empty
# models of the physical cells included. The copy drops the timing checks and the gates that
# only feed them, which take most of the run time, and the delayed pins of the checks become
# the pins themselves, as Icarus connects them when it ignores the checks.
strip_timing='
  /^module / { in_module = 1; split("", inputs) }
  in_module && /^[[:space:]]*input / {
    line = $0
    sub(/^[[:space:]]*input[[:space:]]*/, "", line)
    sub(/;.*/, "", line)
    count = split(line, names, /,[[:space:]]*/)
    for (i = 1; i <= count; i++) inputs[names[i]] = 1
  }
  in_module && /^[[:space:]]*wire delayed_/ {
    line = $0
    sub(/^[[:space:]]*wire[[:space:]]*/, "", line)
    sub(/;.*/, "", line)
    count = split(line, names, /,[[:space:]]*/)
    aliases = 0
    for (i = 1; i <= count; i++) {
      pin = names[i]
      sub(/^delayed_/, "", pin)
      if (pin in inputs) aliases++
    }
    if (aliases == count) next
  }
  in_module && /^[[:space:]]*\/\/ Timing/ { skip = 1 }
  skip && /^[[:space:]]*endspecify/ { skip = 0; next }
  skip { next }
  in_module { gsub(/delayed_/, "") }
  /^endmodule/ { in_module = 0 }
  { print }
'

# The flop outputs get a 10 ps clock-to-output delay. The models have none without timing
# annotation while the clock gates add zero-delay steps to the clock path, so a zero-delay
# flop could race the next flop of its chain.
for vt in R L SL; do
  for model in "$cell_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v "$cell_dir/empty.v"; do
    [ -f "$model" ] || fail "no cell model $model"
    awk "$strip_timing" "$model" \
      | sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
               -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
      > "$out_dir/models/$(basename "$model" .v)_$vt.v" || fail "cannot copy $model"
  done
done
delayed=$(grep -c 'buf #(0.01) (QN, int_fwire_IQN)' "$out_dir"/models/asap7sc7p5t_SEQ_RVT_TT_*_L.v)
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the sequential models"
if grep -q 'specify' "$out_dir"/models/*.v; then
  fail "timing checks left in the model copies"
fi

# ----------------------------------------------------------------------------
# Broken chain on request
# ----------------------------------------------------------------------------
# A copy of the netlist with the SI connections of two neighbouring flops in the middle of
# the chain swapped: the first loops onto itself and the chain loses one flop.
if [ -n "$break_chain" ]; then
  awk -v chain="$break_chain" '
    $1 == "chain" && $2 == chain { middle = int($6 / 2) }
    $1 == chain && NF == 4 && ($2 == middle || $2 == middle + 1) { gsub(/\\/, "", $3); print $3 }
  ' "$chains_file" > "$out_dir/break_flops.txt"
  [ "$(wc -l < "$out_dir/break_flops.txt")" -eq 2 ] || fail "no chain $break_chain to break"
  awk -v flops="$out_dir/break_flops.txt" '
    BEGIN {
      while ((getline line < flops) > 0) victim[line] = ++count
    }
    function instance_of(line,   fields, name) {
      split(line, fields, " ")
      name = fields[2]
      sub(/^\\/, "", name)
      return name
    }
    FNR == 1 { pass++ }
    /^ [A-Za-z0-9_]+ / && !/^ (input|output|wire)/ { current = instance_of($0) }
    pass == 1 {
      if ((current in victim) && match($0, /\.SI\([^)]*\)/)) si[victim[current]] = substr($0, RSTART, RLENGTH)
      next
    }
    {
      if ((current in victim) && match($0, /\.SI\([^)]*\)/)) {
        $0 = substr($0, 1, RSTART - 1) si[3 - victim[current]] substr($0, RSTART + RLENGTH)
        swapped++
      }
      print
    }
    END {
      if (si[1] == "" || si[2] == "" || swapped != 2) { print "missing" > "/dev/stderr"; exit 1 }
    }
  ' "$netlist" "$netlist" > "$out_dir/rtm_broken.v" || fail "cannot swap SI in $netlist"
  echo "scan: chain $break_chain broken, SI swapped between $(paste -sd' ' "$out_dir/break_flops.txt")"
  netlist=$out_dir/rtm_broken.v
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
echo "scan: compiling $netlist"
iverilog -g2012 -s rtm_scan_tb -o "$out_dir/rtm_scan.vvp" \
  "$out_dir"/models/*.v $models tests/scan/rtm_scan_tb.sv "$netlist" \
  > "$out_dir/iverilog.log" 2>&1 \
  || { tail -n 20 "$out_dir/iverilog.log"; fail "compile, see $out_dir/iverilog.log"; }

# Four runs of four chains each, side by side. A run tests every fourth chain, so that each
# run spans the core, and shifts zeros into the other chains, which keeps their logic quiet
# and halves the run time.
groups="1111 2222 4444 8888"
echo "scan: simulating chain groups $groups"
pids=()
for mask in $groups; do
  timeout 1800 vvp -n "$out_dir/rtm_scan.vvp" +chains="$out_dir/scan_table.txt" +active=$mask \
    > "$out_dir/sim_$mask.log" 2>&1 &
  pids+=($!)
done

failures=0
index=0
for mask in $groups; do
  wait ${pids[$index]}
  status=$?
  index=$((index + 1))
  if [ $status -ne 0 ]; then
    echo "scan: FAIL chain group $mask, simulation exit status $status, see $out_dir/sim_$mask.log"
    failures=$((failures + 1))
  elif ! grep -q '^scan: PASS 4 chains$' "$out_dir/sim_$mask.log"; then
    grep '^scan: FAIL' "$out_dir/sim_$mask.log" | grep -v ' of [0-9]* chains$'
    failures=$((failures + 1))
  fi
done

grep -h '^scan: chain ' "$out_dir"/sim_*.log | sort -s -n -k3,3
passed=$(cat "$out_dir"/sim_*.log | grep -c '^scan: chain [ 0-9]* .* PASS$')
if [ $failures -ne 0 ] || [ "$passed" -ne 16 ]; then
  fail "$passed of 16 chains shift correctly"
fi
echo "scan: PASS 16 chains shift correctly"

#!/bin/bash
# Four-state simulation of the RTL, and of a database's netlist when one is given; run from the repository root
set -uo pipefail

database=${1:-}
out=${FOUR_STATE_OUT:-build/dft/four_state}
rtl_dir=${FOUR_STATE_RTL:-rtl}
models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells="$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v $models/sg13g2_stdcell/verilog/sg13g2_udp.v"
srams="$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
passed=0
failed=0

rm -rf "$out"
mkdir -p "$out"

# One simulation: its own pass and fail lines, prefixed with its name
simulate() {
  local name=$1
  shift
  # Icarus prints a "sorry" note for every ifnone timing path in the cell models and for
  # each concurrent assertion, which it leaves out. Neither plays a part here.
  if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_tb -o "$out/$name.vvp" \
      "$@" tests/four_state_tb.sv > "$out/$name.compile.log" 2>&1; then
    grep -v 'sorry' "$out/$name.compile.log" | head -5
    echo "FAIL  $name: does not compile"
    failed=$((failed + 1))
    return
  fi
  timeout 600 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  grep -E '^(pass|FAIL)  ' "$out/$name.log" | sed "s/^\(pass\|FAIL\)  /\1  $name: /"
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "FAIL  $name: the simulation stopped before its summary"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + ${summary%% passed*}))
  failed=$((failed + $(echo "$summary" | sed 's/.* \([0-9]*\) failed/\1/')))
}

# RTL
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#\brtl/#$rtl_dir/#g")
simulate rtl $rtl $cells $srams

# Netlist
if [ -n "$database" ]; then
  if [ ! -f "$database" ]; then
    echo "FAIL  netlist: missing $database"
    failed=$((failed + 1))
  elif NETLIST_DATABASE=$database NETLIST_OUT=$out openroad -no_init -exit -threads 4 tests/netlist.tcl \
      > "$out/netlist.log" 2>&1; then
    simulate netlist "$out/sws_netlist.v" $cells $srams
  else
    echo "FAIL  netlist: $(grep -m1 -i error "$out/netlist.log")"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

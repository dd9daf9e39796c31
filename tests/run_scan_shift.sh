#!/bin/bash
# Scan shift and capture simulation of a database's netlist; run from the repository root
set -uo pipefail

database=${1:?usage: tests/run_scan_shift.sh DATABASE [CHAIN_LIST]}
chains=${2:-$(dirname "$database")/scan_chains.txt}
out=${DFT_OUT:-build/dft}/scan_shift/$(basename "$database" .odb)
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${DFT_THREADS:-4}

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

for file in "$database" "$chains" "$liberty"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# Netlist and chain table
NETLIST_DATABASE=$database NETLIST_CHAINS=$chains NETLIST_OUT=$out \
  openroad -no_init -exit -threads "$threads" tests/netlist.tcl > "$out/netlist.log" 2>&1 \
  || fail "netlist: $(grep -m1 -i 'error' "$out/netlist.log")"
grep '^Chains:' "$out/netlist.log"

# Cell models
# The Liberty functions give every cell but the clock gates, whose models are our own.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || fail "cell models: $(tail -1 "$out/cells.log")"

# The SRAM clocks stop in test mode, so their functional models serve.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -O1 -j "$threads" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift_tb -I"$out" \
    "$out/cells.v" tests/clock_gate_models.v \
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$out/sws_netlist.v" tests/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  grep -m5 '%Error' "$out/build.log"
  fail "the testbench does not build"
fi

timeout 600 "$out/obj/scan_shift_tb" +verilator+quiet > "$out/sim.log" 2>&1
grep -v '^- ' "$out/sim.log" | grep -Ev '^[0-9]+ passed, [0-9]+ failed$'
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
[ -n "$summary" ] || fail "the simulation stopped before its summary"
echo "$summary"
[[ $summary == *" 0 failed" ]]

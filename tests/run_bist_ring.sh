#!/bin/bash
# Memory BIST over the register ring on a database's netlist with the kit's SRAM models; run from the repository root
set -uo pipefail

database=${1:?usage: tests/run_bist_ring.sh DATABASE}
out=${DFT_OUT:-build/dft}/bist_ring/$(basename "$database" .odb)
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${DFT_THREADS:-4}

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

for file in "$database" "$liberty"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# Netlist and bank table
NETLIST_DATABASE=$database NETLIST_BANKS=1 NETLIST_OUT=$out \
  openroad -no_init -exit -threads "$threads" tests/netlist.tcl > "$out/netlist.log" 2>&1 \
  || fail "netlist: $(grep -m1 -i 'error' "$out/netlist.log")"
grep '^Banks:' "$out/netlist.log"

# Cell models
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || fail "cell models: $(tail -1 "$out/cells.log")"

# Cells have no delay, so the clock trees are ideal and timing is left to the sign-off.
# Every register and SRAM word starts from a random value.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-assign unique --x-initial unique -O1 -j "$threads" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module bist_ring_tb --Mdir "$out/obj" -o bist_ring_tb -I"$out" \
    "$out/cells.v" tests/clock_gate_models.v \
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$out/sws_netlist.v" tests/bist_ring_tb.sv > "$out/build.log" 2>&1; then
  grep -m5 '%Error' "$out/build.log"
  fail "the testbench does not build"
fi

passed=0
failed=0

run() {
  local name=$1
  shift
  local start=$SECONDS
  timeout 600 "$out/obj/bist_ring_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1 "$@" \
    > "$out/$name.log" 2>&1
  grep -E '^(pass|FAIL)  ' "$out/$name.log" | sed "s/^\(pass\|FAIL\)  /\1  $name: /"
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "FAIL  $name: the simulation stopped before its summary"
    failed=$((failed + 1))
    return
  fi
  echo "$name: $summary ($((SECONDS - start)) s)"
  passed=$((passed + ${summary%% passed*}))
  failed=$((failed + $(echo "$summary" | sed 's/.* \([0-9]*\) failed/\1/')))
}

# Good memories
run solid +control=1
run checkerboard +control=3

# One stuck bit: stuck-at-1 fails the first r0 (element 1), stuck-at-0 the first r1 (element 2)
run full5_stuck1 +control=1 +fault_bank=5 +fault_address=42 +fault_bit=17 +fault_value=1 \
  +expect_fail=1 +expect_full=32 +expect_low=0 +expect_bank=5 +expect_element=1 +expect_addr=42
run quarter1_stuck0 +control=1 +fault_bank=13 +fault_address=200 +fault_bit=31 +fault_value=0 \
  +expect_fail=1 +expect_full=0 +expect_low=32 +expect_bank=13 +expect_element=2 +expect_addr=200

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

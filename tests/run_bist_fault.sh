#!/bin/sh
# Memory BIST against planted stuck bits; run from the repository root
set -u

out=${TESTS_OUT:-build/tests}/bist_fault
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$out"

# The own SRAM models take the place of the kit's
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -O1 -j 4 --top-module bist_fault_tb --Mdir "$out/obj" -o bist_fault_tb \
    tests/cases/bist_fault_sram.v $cells $rtl tests/bist_fault/bist_fault_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

run() {
  name=$1
  shift
  "$out/obj/bist_fault_tb" +verilator+seed+1 "$@" > "$out/$name.log" 2>&1
  if grep -q "^BENCH PASS" "$out/$name.log" && ! grep -q "ERROR\|BENCH FAIL\|%Error" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: $(grep -m1 "ERROR\|BENCH FAIL\|%Error" "$out/$name.log")"
  fi
}

# Good memories
run clean +control=1
run clean_checkerboard +control=3

# One stuck bit: solid background finds stuck-at-1 in M1 and stuck-at-0 in M2
run full5_stuck1 +control=1 "+fault_a_path=g_full_bank[5]." +fault_a_addr=42 +fault_a_bit=17 +fault_a_value=1 \
  +expect_fail=1 +expect_full=32 +expect_low=0 +expect_bank=5 +expect_element=1 +expect_addr=42
run half2_stuck0 +control=1 "+fault_a_path=g_half_bank[2]." +fault_a_addr=195 +fault_a_bit=30 +fault_a_value=0 \
  +expect_fail=1 +expect_full=0 +expect_low=4 +expect_bank=10 +expect_element=2 +expect_addr=195

# Bit 0 of an even word is 1 in the checkerboard background, so stuck-at-1 shows only in M2
run quarter1_solid +control=1 "+fault_a_path=g_quarter_bank[1]." +fault_a_addr=6 +fault_a_bit=0 +fault_a_value=1 \
  +expect_fail=1 +expect_full=0 +expect_low=32 +expect_bank=13 +expect_element=1 +expect_addr=6
run quarter1_checkerboard +control=3 "+fault_a_path=g_quarter_bank[1]." +fault_a_addr=6 +fault_a_bit=0 +fault_a_value=1 \
  +expect_fail=1 +expect_full=0 +expect_low=32 +expect_bank=13 +expect_element=2 +expect_addr=6
run quarter1_checkerboard_late +control=1 +flip_checkerboard "+fault_a_path=g_quarter_bank[1]." +fault_a_addr=6 +fault_a_bit=0 \
  +fault_a_value=1 +expect_fail=1 +expect_full=0 +expect_low=32 +expect_bank=13 +expect_element=1 +expect_addr=6

# Two faults: the lowest bank wins a tie, otherwise the first failure in time
run tie_full3_half1 +control=1 "+fault_a_path=g_full_bank[3]." +fault_a_addr=16 +fault_a_bit=5 +fault_a_value=1 \
  "+fault_b_path=g_half_bank[1]." +fault_b_addr=16 +fault_b_bit=5 +fault_b_value=1 \
  +expect_fail=1 +expect_full=8 +expect_low=2 +expect_bank=3 +expect_element=1 +expect_addr=16
run first_half1_full2 +control=1 "+fault_a_path=g_half_bank[1]." +fault_a_addr=5 +fault_a_bit=3 +fault_a_value=1 \
  "+fault_b_path=g_full_bank[2]." +fault_b_addr=64 +fault_b_bit=9 +fault_b_value=1 \
  +expect_fail=1 +expect_full=4 +expect_low=2 +expect_bank=9 +expect_element=1 +expect_addr=5

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

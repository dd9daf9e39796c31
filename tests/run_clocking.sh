#!/bin/bash
# Runs the sws_clocking testbench under Icarus Verilog with the PDK's cell models
set -euo pipefail

out=build/tests/clocking
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $out

# Icarus prints a "sorry" note for every ifnone timing path in the cell models. Timing
# paths play no part here, so those notes go to the compile log.
iverilog -g2012 -o $out/clocking_tb.vvp \
  tests/clocking_tb.sv \
  rtl/sws_clocking.sv rtl/sws_clock_mux.sv rtl/sws_clock_gate.sv rtl/sws_reset_sync.sv \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v 2> $out/compile.log || { cat $out/compile.log; exit 1; }

vvp -n $out/clocking_tb.vvp | tee $out/sim.log
tail -n 1 $out/sim.log | grep -Eq '^[0-9]+ passed, 0 failed$'

include = "signoff/sws.limits.toml"
design = "design.json"

# A flat block of 36,000 cells and 14 SRAMs on a 2.9 mm2 core: the decks, extraction and the
# equivalence proof take several times a small block's time.
patience = 3

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sws_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sws_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sws_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sws_bist.sdc"]

# Scan
# Scan flops, chains and the enable's wiring are added by the flow after synthesis. In
# functional mode test_mode is low, and the registered scan enable then never loads.
[[inserted]]
hold = { test_mode = 0, scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches the 16 chains after synthesis, and drives their scan enable from the registered scan_enable"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through the ring reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clocking.u_core_reset_sync.stage2_q"]
modes = ["func", "bist"]
reason = "the core's synchronized reset clears the ring's copy of it asynchronously; the copy is released on the ring clock and synchronized again before the ring registers use it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives each domain's reset directly"

# Ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_q", "u_regs.checkerboard_q", "u_regs.start_request_q"]
reason = "BIST control bits from the ring registers, each through a two-flop synchronizer on the core clock"

# Core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy", "u_mbist.done", "u_fill.err_long", "u_fill.err_short", "u_full0_port.err_range", "u_full0_port.err_release", "u_full1_port.err_range", "u_full1_port.err_release", "u_half_port.err_range", "u_half_port.err_release", "u_quarter_port.err_range", "u_quarter_port.err_release", "u_window.restart"]
reason = "BIST status, sticky error flags and the window restart, each bit through a two-flop synchronizer on the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_mbist.fail_banks", "u_mbist.diag_bank", "u_mbist.diag_element", "u_mbist.diag_addr"]
reason = "BIST results held by the core from the rise of done until the next run, captured once in the first ring cycle that sees the synchronized done"

# Scan enable
[[crossing]]
scheme = "static"
from = ["scan_enable"]
modes = ["func", "bist"]
reason = "scan_enable is sampled only on the phase-3 edge of test_clk, and the phase counter is held at 0 while test_mode is low, so outside test mode its register never loads"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

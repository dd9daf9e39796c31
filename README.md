# Saraghrar-SWS

Saraghrar-SWS is the multi-resolution search-window store of a 1080p30 H.264
encoder, in IHP SG13G2 at 133 MHz. It keeps a ±64 by ±32 pixel luma window as
ten 16-pixel column slots at full, half and quarter resolution in 14 SRAMs,
fills it from a 128-bit AXI4-Stream, and serves four search engines through
read ports with a fixed 6-cycle latency. It also passes the 256-bit
reconstruction bus through two register stages, and carries March C- memory
BIST, a register ring node and 16 scan chains on four staggered shift clocks.

![placed block](doc/layout_placed.png)

The picture is the placed block of run P3 (commit 42f0c7f), drawn by
`flow/layout_image.py`: read ports in the north band, the two decks of
even-row and odd-row banks with the corridor between them, and the fill,
decimators, quarter banks, BIST and ring in the south band.

**Status: not signed off, not routed.** The block is placed on its floorplan
with functional setup inside the placement target, and its clock tree is
built. Global routing leaves 2,021 overflows over the macro rows, so there is
no routed database, GDS or whole sign-off run yet. Every miss stands in
`signoff/pending` with its figure (see "Open" below).

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| cycles a macroblock, steady state | at most 530 | 464 | bench `workload`, commit 7b2cfb0 |
| cycles a macroblock over a row with preload | at most 536 | 470.0 (464 + 724 / 120) | bench `workload`, commit 7b2cfb0 |
| read latency, no contention | at most 6 cycles | 6 | bench `workload`, commit 7b2cfb0 |
| core clock | 7.5 ns | placed WNS -0.261 ns, TNS -0.356 ns (func, slow corner) | run P3, commit 42f0c7f |
| placed timing target | WNS no worse than -0.375 ns | met | run P3 |
| shift and capture timing (placed) | met | +2.41 ns and +3.96 ns | run P3 |
| coverage | 90% of lines and branches | 97.0% and 96.0% | sign-off coverage, commit 2fda07a |
| mutants caught | 26 of 30, 14 of 20 in control | 26 and 16 | sign-off mutants, commit 2fda07a |
| size | about 30,000 cells planned | 26,857 at synthesis, 36,419 placed | run P3 |
| gate-level scan shift, all 16 chains | every chain shifts and captures | 70 of 70 checks pass, chains of 325 to 334 flops | placed and clock-tree netlists |
| starting utilization | 52% | 52.0% | run P3 |
| aspect ratio | 1.8:1, long side east-west | 1.801 (2274.2 x 1262.5 um) | run P3 |
| scan chains | 16 in 4 groups, balanced within 5% | 325 to 334 flops, 2.8% apart | run P3 |
| timing after the clock tree (func, bist) | met | setup -0.495 ns slow, +0.895 ns fast; hold +0.110 and +0.021 ns | run C5, commit 8c59eb8 |
| timing after the clock tree (shift, capture) | met | setup met; hold -0.062 ns (shift, fast) and -0.106 ns (capture, fast) | run C5 |
| macros' clock ahead of bank registers | about 0.8 ns | 0.74 to 0.88 ns (slow) | run C5 |
| shift edges of two groups | at least 8 ns apart | 8.688 ns (slow), 9.022 ns (fast), at the clock tree | run C5 |
| hold buffers | under 10% of cell area | 1.26%, at the clock tree | run C5 |
| global route | no overflow | 2,021 overflows | run G5 |
| static IR drop | under 1.6% at workload power | not run (no routed database) | open |
| timing in all four modes, routed, both corners | met | not run (no routed database) | open |

## Using it

The tools are those of the machine image: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS signs the block off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `make model`
also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/sws.toml --only lock,design,bench,coverage,mutants`, the
flow from synthesis through detailed placement with the floorplan and scan
check and the placed timing in every mode, the clocking and BIST fault tests,
the flow's own fault cases, and `signoff run --early` on the placed database.
Its last line counts the steps.

| command | what it does |
|---|---|
| `make bench` | the testbench's twelve runs on the RTL |
| `make tests` | the clocking unit test and the BIST fault test |
| `make model` | the two Murphi models of the window protocol and their broken variants (outside CI, about 5 minutes) |
| `make synth`, `make floorplan`, `make place` | the flow to each stage, a database per stage under `build/flow/` |
| `make flow-check` | the floorplan and scan check on the placed database |
| `make cts`, `make route`, `make final` | the clock tree, routing and the final database and GDS (routing does not complete yet) |
| `make scan-sim`, `make four-state` | the scan shift simulation of all 16 chains and the four-state simulation, on the placed database or on `DFT_DB` |
| `make signoff` | the whole sign-off run (fails until the routed database exists) |

Each flow stage is redone only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `sws` |
| `model/` | the reference model used by the testbench, and the Murphi models |
| `tb/` | the self-checking testbench |
| `tests/` | own unit tests, fault cases of the flow checks |
| `constraints/` | SDC for each mode (func, shift, capture, bist) and the flow's SDC |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | the table of runs and their records |

## Open

- Routing. Each macro row is crossed by about 1,400 to 1,700 nets against
  about 1,900 upright tracks in the two bank gaps and on TopMetal1, and global
  routing leaves 2,021 overflows with 7.25 m of wire and -3.9 ns of estimated
  setup (`runs/congestion.rst`, `runs/backend.rst`). Three fixes tried on the
  placement did not remove it. The next one is a change of the plan (fewer
  wires across the rows, or more upright tracks over the macros) and goes
  through the design review first.
- With no routed database, the GDS, the hand-off views (GDS, LEF, Liberty,
  netlist, SPEF, SDC; there is no `make handoff` yet), DRC, LVS, extraction,
  power, IR drop and timing on extracted parasitics have not run, and
  `make signoff` cannot pass. `signoff/pending` lists each item.
- Timing at the clock tree misses by -0.495 ns (`fill_tuser` to
  `u_fill.fill_tready`, with about 0.4 ns of derate on a 4 ns tree) and hold
  by up to -0.106 ns at the fast corner in capture mode.
- The scan enable's path from its `test_clk` register to the scan flops is
  held constant by case analysis in every sign-off mode, so only the flow's SDC
  times it (0.33 ns of hold at the clock tree, estimated). The shift-mode IR
  drop script is not written yet.
- The shift simulation and the four-state run have been run on the placed and
  clock-tree netlists, not on a routed one.
- The RTL is not frozen yet, because the two limiting placed paths call for
  RTL changes (see `runs/placement.rst`).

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

**Status: not signed off.** The block is placed on its floorplan with
functional setup inside the placement target. Clock tree, routing, GDS and
the full sign-off run are open (see "Open" below).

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
| starting utilization | 52% | 52.0% | run P3 |
| aspect ratio | 1.8:1, long side east-west | 1.801 (2274.2 x 1262.5 um) | run P3 |
| scan chains | 16 in 4 groups, balanced within 5% | 325 to 334 flops, 2.8% apart | run P3 |
| shift edges of two groups | at least 8 ns apart | not measured (no clock tree) | open |
| hold buffers | under 10% of cell area | not measured | open |
| static IR drop | under 1.6% at workload power | not measured | open |
| timing in all four modes, routed, both corners | met | not run | open |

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

- Clock tree, routing, antenna repair, GDS and the hand-off views (GDS, LEF,
  Liberty, netlist, SPEF, SDC) are not built yet, so `make signoff` cannot
  pass, and no check after placement has run.
- The own scripts for shift-edge separation, hold-buffer area, shift-mode IR
  drop, the final-netlist chain shift and the shift-capture-shift simulation
  need the routed netlist and are not written yet.
- The RTL is not frozen yet, because the two limiting placed paths call for
  RTL changes (see `runs/placement.rst`).

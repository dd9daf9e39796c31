# Saraghrar-SWS

Saraghrar-SWS is the multi-resolution search-window store of a 1080p30 H.264
encoder, in IHP SG13G2 at 133 MHz. It keeps a ±64 by ±32 pixel luma window as
ten 16-pixel column slots at full, half and quarter resolution in 14 SRAMs,
fills it from a 128-bit AXI4-Stream, and serves four search engines through
read ports with a fixed 6-cycle latency. It also passes the 256-bit
reconstruction bus through two register stages, and carries March C- memory
BIST, a register ring node and 16 scan chains on four staggered shift clocks.

![routed block](doc/layout_routed.png)

The picture is the routed block of run R12 (commit ef6ed99), drawn by
`flow/layout_image.py` with the detailed router's 7,920 open markers in
white; fill cells are left out. The full and half banks stand upright in
five back-to-back pairs, each pair the even-row and the odd-row bank of one
position, with channels between them that carry the buses north and south.
The read ports sit in the north band, and the fill, decimators, BIST, ring
and clocking in the south band between the two quarter banks. The markers lie
over the three middle pairs, where Metal5 is the only layer that crosses the
banks. `doc/layout_placed.png` is the placed block of run P10.

**Status: not signed off. Routed with open markers. RTL frozen at commit
d29e439.** The full block runs from a clean `make final` to a routed
database and GDS (run R12: clock network routed first, six detailed-route
passes), and one whole `signoff run` (2 h 10 min on 8 threads, verdict SIGNOFF FAIL from stale pending rows that it then named, since removed) judged every check in func,
shift, capture and bist at the slow, typical and fast corners. Function,
structure, crossings, coverage, mutants, equivalence, the RTL and gate-level
simulations, placement, macros, grid, parasitics, power and workload IR drop
pass. Open are the routing (7,920 router markers, nearly all Metal5 shorts
over the middle banks), antennas, DRC and LVS that follow from it, timing
(no repair after global routing: setup -4.148 ns), slew and load, some clock
skew items, and the shift-mode IR drop. Every miss stands in
`signoff/pending` with its figure (see "Open" below).

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| cycles a macroblock, steady state | at most 530 | 463 | bench `workload`, commit d29e439 |
| cycles a macroblock over a row with preload | at most 536 | 469.1 (463 + 726 / 120) | bench `workload`, commit d29e439 |
| read latency, no contention | at most 6 cycles | 6 | bench `workload`, commit d29e439 |
| coverage | 90% of lines and branches | 97.2% and 96.3% | sign-off coverage, commit d29e439 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 and 18 (survivors 1, 7, 19, 90, 92, see below) | sign-off mutants, commit d29e439 |
| size | about 30,000 cells planned | 43,037 cells after the clock tree, 0.484 mm² at synthesis | runs P10, C10 |
| starting utilization | 52% | 52.0% | run P10 |
| aspect ratio | 1.8:1, long side east-west | 1.8000 (die 2318.88 x 1288.27 um) | run P10 |
| scan chains | 16 in 4 groups, balanced within 5% | 349 to 357 flops, 2.3% apart | run P10 |
| placed timing, all modes | met | met in the flow's view (+0.005 ns after repair) | run P10 |
| timing after the clock tree | met | setup -0.169 ns, hold +0.039 ns (flow's view, both corners) | run C10 |
| macros' clock ahead of bank registers | about 0.8 ns | 0.55 to 1.02 ns (slow), 0.19 to 0.53 ns (fast) | `make flow-clocks`, run C10 rebuilt at commit 1af77af |
| clock insertion and skew | as planned, one tree a domain | core registers 3.603 to 4.286 ns (skew 0.684), macros 2.955 to 3.519 ns, ring 1.607 to 4.063 ns (one ring register 2.3 ns early) at the slow corner | `make flow-clocks`, run C10 rebuilt |
| hold buffers | under 10% of cell area | 967 buffers, 14,080 um², 1.80% of 783,151 um² | `flow/check_hold_area.tcl`, run R12 |
| global route | no overflow | 247 overflows with the clock network routed first; estimated setup -2.607 ns, hold -0.150 ns | run G11 |
| detailed route | no violation | 7,920 router markers after six passes (7,340 Metal5 shorts); 621 antenna nets | run R12 |
| utilization, routed | reported | 62.2% (783,151 um² of cells with 1,042,375 um² of macros in 2,936,937 um²) | `flow/check_utilization.tcl`, run R12 |
| static IR drop, full-toggle shift | under 2% at 1.25 times the power | 3.583% on VSS (0.858% on VDD) at 330 mW, limit 1.6% at the power itself; 1.50% on the placed database | `flow/check_shift_ir.tcl`, run R12 (miss) |
| static IR drop, workload | under 1.6% at workload power | 0.46% on VDD, 0.94% on VSS (worst nodes of sign-off's voltage files) | sign-off `ir`, run R12 |
| shift edges of two groups | at least 8 ns apart | 8.029 ns (slow), 8.979 ns (fast), closest pair shift_clk3 to shift_clk0 | `flow/check_shift_edges.tcl`, run R12 |
| timing in all four modes, routed, every corner | met | setup -4.148 ns (func, slow), hold -0.134 ns (func, slow), -0.463 ns (shift, slow); no repair after global routing | sign-off `slack`, run R12 (miss) |
| scan shift, capture and shift on the final netlist | every chain | 70 of 70 checks pass, all 16 chains | `tests/run_scan_shift.sh` on the final database, run R12 |
| four-state simulation after reset | no control output unknown | 38 of 38 checks pass | `tests/run_four_state.sh` on the final database, run R12 |

The mutant survivors: 1 and 92 keep a bank's BIST pins selected, which reach
the same registers as the functional pins, so no port sees them; 7 changes
only the diagnosis address, which the BIST fault test (`tests/run_bist_fault.sh`)
catches but the testbench cannot, since no memory fails through the ports; 19
makes a quarter bank's BIST writes write-through, one cycle after each read's
compare; 90 makes a port's first-column check always pass, which no legal
sequence can see because columns arrive in order.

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
| `make cts`, `make route`, `make final` | the clock tree, routing (clock network first, six detailed-route passes, markers left open) and the final database, netlist, SPEF and GDS; about 1 h 10 min after placement on 8 to 14 threads |
| `make eco` | timing repair on the routed database (`flow/eco.tcl`), outside the chain to the final database and not yet run |
| `make handoff`, `make flow-shift-ir` | the hand-off views (GDS, LEF, Liberty for each corner in a session of its own, netlist, SPEF, SDC) and the shift-mode IR check, on the final database |
| `make flow-final-checks`, `make flow-clocks` | hold-buffer area, shift edges at both corners and utilization on the final database; clock insertion and skew at register and macro pins on a built stage (`STAGE=`) |
| `make scan-sim`, `make four-state` | the scan shift simulation of all 16 chains and the four-state simulation, on the placed database or on `DFT_DB` |
| `make signoff` | the whole sign-off run on the final database (2 h 10 min on 8 threads, two hours of it the kit's decks; not yet passing, see Open) |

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

The figures are those of run R12 (commit ef6ed99 for the flow, RTL d29e439)
and its whole sign-off run; `runs/routing.rst` has the record.

- Routing. Detailed routing stops after six passes with 7,920 markers, 7,340
  of them Metal5 shorts over the three middle pairs of banks, where Metal5
  is the only layer that crosses the banks: the reconstruction bus, whose
  pipeline registers sit at the west edge, and the channels' east-west
  traffic share it. Each pass takes 4 to 12 minutes on 14 threads, and the
  markers were still falling (11,326, 8,606, 7,920 over the last three).
  Global routing with the clock network first leaves 247 overflows, and does
  not yet count the clock's own use of each gcell edge. Next: more passes
  once the Metal5 demand over the banks fits (reserve Metal5 over the banks
  in global routing so that it detours through the bands, or place the
  reconstruction pipeline's second stage at the east edge so that the bus
  crosses once between the stages), and the global-route reserves that the
  detailed router needs on Metal2 and Metal3.
- Antennas (621 nets), DRC and LVS (77 shorts, VDD with VSS among them)
  follow from the open markers, except 60 TopVia2 width and space
  violations at the supply pins on the long edges, which the grid script's
  cuts under the TopMetal2 pins cause (flow/pdn.tcl). The kit's decks take
  about two hours on this block; density was not checked.
- Timing. Nothing repairs timing after the clock tree's repair, so sign-off
  reads setup -4.148 ns, recovery -1.257 ns and hold -0.134 ns (func) and
  -0.463 ns (shift) at the slow corner, with 441 slew and 431 load misses.
  Experiment X11 repaired the same database's global-route parasitics to
  -0.178 ns of setup and -0.031 ns of hold in about eight minutes; that
  repair belongs in the global-route stage, and `flow/eco.tcl` after a
  converged route.
- Clocks: port skew of 1.236 ns on the two `test_clk` port registers in
  shift and capture, 0.519 ns on one full-port response register, and
  247.7 ps edges at `scan_frame`'s register at the typical corner. One ring
  register is clocked 2.3 ns ahead of the ring tree's mean.
- Shift-mode IR drop is 3.583% on VSS against 1.6% at full toggle (330 mW),
  with its worst nodes in the channel between the first and second pairs near
  (572, 699) um, where the workload analysis also finds VSS at twice the VDD
  drop. The VSS grid's connection in that channel is the suspect; it has not
  been traced.
- Metal density is not judged by sign-off by default. The top metals' straps
  were widened to reach 25%, but Metal5 over the upright banks holds only
  signals and via pads, so chip-level fill is needed there (design review V5).
- The turned banks' supply stripes are joined to TopMetal1 on every second
  stripe only (design review V1). This relies on the stripes of one pin being
  joined inside the SRAM, which the abstract does not show.
- The scan enable's path from its `test_clk` register to the scan flops is
  held constant by case analysis in every sign-off mode, so only the flow's SDC
  times it.
- CI runs the flow to placement only (about an hour on this machine, of which
  global placement's timing-driven passes take 40 minutes); routing, the
  final checks and the whole sign-off run are run by hand with the commands
  above.
- The RTL is frozen at commit d29e439. Later RTL changes need a reason from a
  report, a review or a failing test.

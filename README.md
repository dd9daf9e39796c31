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
banks. `doc/layout_placed.png` is the placed block of run P16 (commit
0b219b0), with the anchored register strips beside the bank pins and the
reconstruction stages at the west and east edges.

**Status: not signed off. The latest routed database is still run R12's
(7,920 router markers); RTL frozen at commit d29e439.** R12 (flow commit
ef6ed99) is the last run to reach a routed database, GDS and a whole
`signoff run`: function, structure, crossings, coverage, mutants,
equivalence, the RTL and gate-level simulations, placement, macros, grid,
parasitics, power and workload IR drop passed, and routing, antennas, DRC,
LVS, timing, slew and load, some clock skew items and the shift-mode IR drop
were open. Its figures fill the table below where a later run has not
replaced them.

Since R12 the flow has changed in every stage (runs P13 to P16, record
`runs/closure.rst`): registers and tie cells are anchored beside their bank
pins and the reconstruction stages at the west and east edges, global
placement takes one minute in place of 37, the grid's VDD-VSS short at the
south pins, its TopVia2 faults and the VSS weakness are fixed
(`runs/power_grid.rst`), global routing holds Metal5 over the banks to its
free tracks and repairs setup and hold on its parasitics, the flow's SDC
times the test-mode ports as shift and capture do, an ECO stage is in the
chain, and `make signoff` runs the flow, the project's own checks, the
hand-off views and the whole sign-off. The anchored placement needs less
routing than R12's, and repair at global routing brings its estimated setup
to -0.099 ns and hold to +0.013 ns with no antenna left (run G17, commit
30ee4e8), but its global route still ends with 479 overflows (R12's had
247), so no detailed route has been run on it (see Open).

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
| placed timing, all modes | met | setup -0.186 ns (9 endpoints, banks' read paths, which the macros' early clock covers after the tree) in the flow's view; global placement 1 minute | run P16, commit 0b219b0 |
| timing after the clock tree | met | setup -0.082 ns, hold +0.036 ns, 800 hold buffers (flow's view, both corners); C16 before the tree changes: -0.023 ns, +0.037 ns, 1,023 | run C18, commit 1e0ce1e |
| macros' clock ahead of bank registers | about 0.8 ns | 0.55 to 1.02 ns (slow), 0.19 to 0.53 ns (fast) | `make flow-clocks`, run C10 rebuilt at commit 1af77af |
| clock insertion and skew | port registers within 0.5 ns of their clock's mean | `test_clk` -0.162 ns, `core_clk` +0.395 ns, ring tree spread 0.071 ns, slowest register edge under 154 ps (slow) | `make flow-clocks` with `MODE=`, run C18, commit 1e0ce1e |
| hold buffers | under 10% of cell area | 967 buffers, 14,080 um², 1.80% of 783,151 um² | `flow/check_hold_area.tcl`, run R12 |
| global route | no overflow | 479 overflows on the anchored placement (G16d, the flow's settings since commit 30ee4e8); R12's placement 247 (G11) | runs G16d, G11 |
| timing after global routing and repair | met | setup -0.099 ns (TNS -0.484, a recovery check), hold +0.065 ns slow and +0.013 ns fast, estimated; 186 antenna diodes, no net over the ratio | run G17, commit 30ee4e8 |
| detailed route | no violation | 7,920 router markers after six passes (7,340 Metal5 shorts); 621 antenna nets | run R12 |
| utilization, routed | reported | 62.2% (783,151 um² of cells with 1,042,375 um² of macros in 2,936,937 um²) | `flow/check_utilization.tcl`, run R12 |
| static IR drop, full-toggle shift | under 2% at 1.25 times the power | 3.583% on VSS (0.858% VDD) at 330 mW on R12's grid; 0.878% VSS and 0.802% VDD on R12's placement with the new grid, 1.10% and 1.00% at 1.25 times the power | `flow/check_shift_ir.tcl`, run R12 and the grid record (`runs/power_grid.rst`); not yet run on a routed database with the new grid |
| static IR drop, workload | under 1.6% at workload power | 0.46% on VDD, 0.94% on VSS (worst nodes of sign-off's voltage files) | sign-off `ir`, run R12 |
| shift edges of two groups | at least 8 ns apart | 8.029 ns (slow), 8.979 ns (fast), closest pair shift_clk3 to shift_clk0 | `flow/check_shift_edges.tcl`, run R12 |
| timing in all four modes, routed, every corner | met | setup -4.148 ns (func, slow), hold -0.134 ns (func, slow), -0.463 ns (shift, slow); no repair after global routing | sign-off `slack`, run R12 (miss) |
| scan shift, capture and shift on the final netlist | every chain | 70 of 70 checks pass, all 16 chains | `tests/run_scan_shift.sh` on the final database, run R12 |
| four-state simulation after reset | no control output unknown | 38 of 38 checks pass | `tests/run_four_state.sh` on the final database, run R12 |
| memory BIST through the ring on the final netlist | pass, and a planted stuck bit read as fail with bank and address | 96 of 96 checks: two passing runs, stuck bits in F5 and Q1 diagnosed (zero-delay cells, kit SRAM models) | `make bist-ring-sim` on R12's final database |
| hand-off views agree with the block | pins, timing within 5% or 20 ps, every net annotated | 1,259 pins as in the database, 1,824 Liberty values within tolerance, every net annotated (343 unconnected `clkload` outputs) | `make handoff handoff-check` on R12's final database |
| CI | about 20 minutes | about 23 minutes in a clean clone with an empty HOME (flow to placement 17.6 minutes) | `.ci/run` at commit 0b219b0 |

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
the flow's own fault cases, the four-state and scan shift simulations on the
placed database, and `signoff run --early` on the placed database. Its last
line counts the steps. It takes about 23 minutes.

| command | what it does |
|---|---|
| `make bench` | the testbench's twelve runs on the RTL |
| `make tests` | the clocking unit test and the BIST fault test |
| `make model` | the two Murphi models of the window protocol and their broken variants (outside CI, about 5 minutes) |
| `make synth`, `make floorplan`, `make place` | the flow to each stage, a database per stage under `build/flow/` |
| `make flow-check` | the floorplan and scan check on the placed database |
| `make cts`, `make route`, `make eco`, `make final` | the clock tree, global routing with repair and detailed routing, the ECO on the routed database, and the final database, netlist, SPEF and GDS |
| `make handoff`, `make handoff-check` | the hand-off views of the final database and their agreement check; `make handoff-check-faults` shows the check failing on wrong inputs |
| `make flow-final-checks`, `make flow-shift-ir`, `make flow-timing-final` | hold-buffer area, shift edges at both corners and utilization; the shift-mode IR drop on both rails with a map picture of each; setup and hold of every mode at each corner, one a session |
| `make flow-clocks` | clock insertion and skew at register and macro pins on a built stage (`STAGE=`) |
| `make scan-sim`, `make four-state` | the scan shift simulation of all 16 chains and the four-state simulation on the placed database |
| `make scan-sim-final`, `make bist-ring-sim` | the same scan simulation, and memory BIST through the register ring with a planted stuck bit, on the final database |
| `make signoff` | the flow to the final database, the checks above on it, the hand-off views and the whole `signoff run`; exits non-zero on any miss and writes the figures to `build/signoff/figures.txt` (hours; not yet run from a clean checkout) |

Each flow stage is redone only when the content of its inputs changes.
`tools/route_crossings.py` tables the nets that cross each upright bank on
Metal5 in a global route, by where they come from.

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

Routed figures are those of run R12 (flow commit ef6ed99, RTL d29e439) and
its whole sign-off run (`runs/routing.rst`); placement, clock-tree and
global-route figures of the current flow are those of runs P16, C16 and G16d
to G17 (`runs/closure.rst`). By the classes of the closure work:

1. Routability. The Metal5 crossings of R12's global route were tabled by
   source against the tracks that the supply stacks leave (70%): tie cells
   and whole register files on the wrong side of their banks made a third
   of them. Anchoring the registers, ties and reconstruction stages removed
   those, and the anchored placement needs 15% less routing, but its global
   route still ends with 479 overflows (Metal4 212, Metal5 265; G16d). A
   Metal5 reserve over the banks, meant to keep global routing to what the
   detailed router can use, made it far worse (2,653 to 7,964). BIST traffic
   (up to 332 nets a column) and the port crossbars are now the largest
   groups across the middle pairs and are not yet placed by their data flow.
   No detailed route has been run on the new flow, since it starts only from
   a route without overflow; R12's 7,920 markers stand. The reconstruction
   hop's slack after routing is not measured (before the tree it had
   +5.2 ns). The floorplan change was reviewed against the specification
   (design review W1 to W7). The edge channels that hold the reconstruction
   stages are 78 to 80% full after repair (94% in the east between y 320
   and 680 um, W5), and W3, W4 and W7 are still to be measured.
2. Timing repair. Repair of slew, setup and hold on global-route parasitics
   is in the flow: on G17 it took estimated setup from -2.208 to -0.099 ns
   and hold to +0.013 ns at the fast corner in about ten minutes, and the
   worst path left is a recovery check through a chain of `buf_1` reset
   buffers, the flow's SDC holds
   the test-mode ports to their shift and capture minimum delays (it reads
   -0.47 ns at `scan_in[5]` on R12, as sign-off does), the ECO stage is in the
   chain to the final database, and `make flow-timing-final` reports every mode
   at each corner. None of it has run on a routed database, so sign-off's
   R12 misses (setup -4.148 ns, recovery -1.257 ns, hold -0.463 ns in shift)
   stand.
3. Electrical. Each tie cell now stands beside its macro pin. After repair
   at global routing G17 has 15 pins over the flow's 1 ns slew limit and 3
   SRAM read-data pins over their load limit; R12's 441 slew and 431 load
   misses at sign-off stand until the next routed run.
4. Antennas. Repair with diodes after global routing (G17: 186 diodes in
   48 s, no net left over the ratio) and again after detailed routing is in
   the flow; R12's 621 nets stand until a routed run.
5. Clocks. The clock-tree script now delays the scan frame sequencer's
   branch and the ring root to the core mean and buffers every clock pin
   with an edge over 120 ps (run C18 on P16): `test_clk` port registers
   -0.162 ns from their mean (1.1 ns on R12's tree), `core_clk` ones
   +0.395 ns, the ring tree within 0.071 ns, every register edge under
   154 ps at the slow corner, 800 hold buffers. Sign-off has not judged the
   new tree, and the full-port registers' 0.519 ns after routing (R12) is
   not yet rechecked on a routed tree.
6. Power grid. The first TopMetal2 strap overlapped the south VSS pins (a
   VDD-VSS short and the 60 TopVia2 faults); the VSS straps fell into the
   banks' pin-edge halos (the VSS weakness). Both are fixed in
   `flow/pdn.tcl` and checked on the grid stage with the kit's deck and on
   R12's placement with the grid rebuilt (shift 0.878% VSS, 1.10% at 1.25
   times; `runs/power_grid.rst`). Sign-off's IR check and the workload at
   1.25 times have not run on a routed database with the new grid. Metal5
   straps in the bands were weighed and not added (3.5% less resistance,
   75 to 105 tracks a band).
7. DRC and LVS. R12's 315 kit-deck violations and 77 LVS shorts stand; the
   grid's share of them is fixed but unproven on a routed block. Metal
   density was not checked: sign-off's decks leave it out by default, and
   Metal5 over the banks holds only signals and via pads (design review V5).
8. `make signoff` now runs the flow, the own checks, the hand-off views and
   the whole sign-off, and exits non-zero on any miss. It has not been run
   from a clean checkout, since the route does not converge.
9. CI takes about 23 minutes in a clean clone (it took 60 to 75): global
   placement's timing-driven passes took 36 of its 37 minutes, and with the
   anchors they are no longer needed. Every check that CI made stays in it.
10. The BIST fault SRAM model is in `tests/cases/`. Mutant 19 still
    survives: it raises a quarter bank's read enable during BIST writes, and
    simulation of every testbench run and of BIST aborts at every March
    element found no output that differs at any clock edge, so no test can
    see it; sign-off's proof of it stops without an answer. The mutant bar
    passes with 27 of 30.

Other open points:

- The turned banks' supply stripes are joined to TopMetal1 on every second
  stripe only (design review V1), which relies on the stripes of one pin
  being joined inside the SRAM, which the abstract does not show.
- The scan enable's path from its `test_clk` register to the scan flops is
  held constant by case analysis in every sign-off mode, so only the flow's
  SDC times it.
- Global placement's result depends on the thread count (P13 and P14 differ
  only in 4 against 8 threads); the flow runs at `FLOW_THREADS` (8 by default).
- The RTL is frozen at commit d29e439.

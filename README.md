# Saraghrar-SWS

Saraghrar-SWS is the multi-resolution search-window store of a 1080p30 H.264
encoder, in IHP SG13G2 at 133 MHz. It keeps a ±64 by ±32 pixel luma window as
ten 16-pixel column slots at full, half and quarter resolution in 14 SRAMs,
fills it from a 128-bit AXI4-Stream, and serves four search engines through
read ports with a fixed 6-cycle latency. It also passes the 256-bit
reconstruction bus through two register stages, and carries March C- memory
BIST, a register ring node and 16 scan chains on four staggered shift clocks.

![routed block](doc/layout_routed.png)

The picture is the routed block of run E56 (the third ECO round, at commit
17ba859, on the routes of E52 and E50, which go back to R36's detailed
route at flow commit 8b50fa6), drawn by `flow/layout_image.py`; fill cells
are left out and the router left no marker. The full and half banks stand
upright in
five back-to-back pairs, each pair the even-row and the odd-row bank of one
position, with channels between them that carry the buses north and south.
The read ports sit in the north band, and the fill, decimators, BIST, ring
and clocking in the south band between the two quarter banks. The bank
registers stand in strips beside the bank pins (full banks orange, half
banks pink), and the reconstruction bus's two stages at the west and east
edges (aquamarine). `doc/layout_placed.png` is the placed block of run P16.

**Status: not signed off.** The RTL changed at commit 92c4dc4: the ring
registers now follow each BIST run that software opens and see a core reset
alone through a synchronizer, and the ring's settings reach the core through
a synchronizer without reset (`runs/resets.rst`). Its layout is run S80,
`make signoff` from a clean checkout at commit 0e4b1b7, whose stages carry
over between sessions in `build/`. S80 reached its global route (G80)
without overflow, but G80 packs more Metal5 crossings over the banks than
the detailed router has tracks in 66 rows, and its first detailed route
(R80) was stopped in pass 9 on the path of R31, which never converged. The
detailed-route stage now moves those crossings into rows with tracks to
spare (commit 0ba8ac2), and its route of G80, R85, ran well ahead of R80
and of R36 up to pass 10 (see Open, item 1). R85 slowed to one thread in
its late passes and was stopped in pass 13 with 567 markers, since the
router writes its database only after its last pass. The route stage now
runs in two parts (commit bc6338c): six passes, then a route on from their
database in the router's incremental mode that writes a database after
every pass, so a route can go on across sessions. Its run R89, on the
six-pass route R87, ended all its passes with 22 markers (R36, the old
RTL's route, ended with 9), the first finished detailed route of the
current RTL; the ECO rounds, which clear the last markers, had started on
it at landing, and no sign-off run has read them.
R87 was read by sign-off without the ECO stage (F87): clocks, IR drop,
power, crossings, gate-level simulation, equivalence and the RTL match pass
on the mended RTL; routing, LVS, antennas, setup (-1.968 ns), recovery
(-0.313 ns) and the SRAM pins' slew and load fail (`runs/resets.rst`). The picture and
every routed figure below are of the RTL of d29e439. E56's database was
lost with the machine, so its figures stand as records only.

The best sign-off run so far is E56's
(`runs/closure.rst`): R36's detailed route (flow commit 8b50fa6) taken
through three rounds of the ECO stage, E50 and E52 at commit 39fde00 and
E56 at 17ba859, and the final stage. Against F36 (R36 without the ECO
stage) routing went from 9 violations and 5 shorts to none, LVS from 3
shorts to none, antennas from 204 nets to none, output hold from -0.120 ns
(capture) to met in every mode, setup from -1.440 ns (779 endpoints) to
-0.507 ns (280 endpoints, TNS -39.2 ns), and the slew and load misses from
75 and 164 pins to 4 and 4 (SRAM pins just over their limits). The kit's DRC decks
find no violation on E56 either. Still open: that setup miss in functional
and BIST mode at the slow corner (within the half port, from one request
register to another) and the 8 SRAM pins. Clocks, IR drop, power, the grid, the gate-level simulations,
equivalence, the hand-off views' check and every own check pass on E56.

The ECO stage repairs on the extracted routes, then routes only the nets
that the repair touched, globally on the kept wires with no layer
adjustment and five congestion passes (probe P50: the stage's adjustments
on top of the kept wires had sent E48's nets on detours, -8.430 ns), and in
detail on the kept wires copied back from the routed database (X46). Each
round's repair reads about -0.2 ns on parasitics estimated for the nets it
changes, and its routes read worse (E50 -1.033 ns, E52 -0.646 ns, E56
-0.507 ns), so `make` runs three rounds (`flow/flow.mk`); a fourth (E57)
repaired to +0.052 ns and routed to -0.565 ns. Probes P60 and P61 and runs
E60 to E70 found where that loss is: with the changed nets estimated from
a wire RC scaled to the extraction, the repair and the touched nets' global
routes agree (E60: +0.015 and +0.054 ns), and the loss (0.635 ns) is in the
kept wires that the detailed router rips up and reroutes around the touched
nets. Written as fixed wiring, the critical kept wires stay put, but the
router then leaves markers or sends the touched nets on detours (E70:
-2.135 ns), so they stay movable. The committed stage buffers
the SRAM pins that design repair leaves over their limits, and the drivers
that it leaves over the flow's slew limit, ahead of setup repair
(`flow/macro_pins.tcl`) in every round; E50 and E52 ran without those
buffers, so `make` from a clean checkout has not produced E56's database
as such (see Open, item 8).

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| cycles a macroblock, steady state | at most 530 | 463 | bench `workload`, commit 0e4b1b7 |
| cycles a macroblock over a row with preload | at most 536 | 469.1 (463 + 726 / 120) | bench `workload`, commit 0e4b1b7 |
| read latency, no contention | at most 6 cycles | 6 | bench `workload`, commit 0e4b1b7 |
| coverage | 90% of lines and branches | 98.5% and 97.6% | sign-off coverage, commit 0e4b1b7 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 and 19 (survivor 91, see below) | sign-off mutants in CI, commit fe2ad59 |
| size | about 30,000 cells planned | 29,169 cells in the synthesised netlist (sign-off `size`); 45,353 instances and 0.820 mm² after repair at global routing | sign-off, run R20; run G20 |
| starting utilization | 52% | 52.0% | run P10 |
| aspect ratio | 1.8:1, long side east-west | 1.8000 (die 2318.88 x 1288.27 um) | run P10 |
| scan chains | 16 in 4 groups, balanced within 5% | 349 to 356 flops, 2.0% apart | run S80 (scan stage) |
| placed timing, all modes | met | setup -0.254 ns (TNS -1.688, func, slow) in the flow's view; global placement 1 minute | run P19, commit 9a6e106 |
| timing after the clock tree | met | setup -0.713 ns at one endpoint, hold +0.039 ns, 900 hold buffers (flow's view, both corners; C19 at 8 threads on the old machine: +0.089 ns) | run C31, commit 8c1f4af at 14 threads |
| macros' clock ahead of bank registers | about 0.8 ns | 0.55 to 1.02 ns (slow), 0.19 to 0.53 ns (fast) | `make flow-clocks`, run C10 rebuilt at commit 1af77af |
| clock insertion and skew | port registers within 0.5 ns of their clock's mean, edges under 150 ps | every clock item of sign-off passes on E56 (41 items; `core_clk` port registers within 0.361 ns of their mean at the slow corner, clock-pin edges at most 100 ps at typical); after the tree `core_clk` port registers +0.473 ns, `test_clk` -0.158 ns, ring tree within 0.068 ns, slowest edge 0.167 ns at a macro `A_CLK` (slow) | sign-off `clocks`, run E56; `flow/report_clocks.tcl` on C19 |
| hold buffers | under 10% of cell area | 1,731 buffers, 26,556 um², 3.15% of 842,375 um² (F36: 1,695, 3.14%) | `flow/check_hold_area.tcl`, run E56 |
| global route | no overflow | G35c: 0 overflows in every route that stands (the last incremental route stopped on 4 and every net was routed again), 36 bank rows with 64 crossings in excess (G35b: 7 and 9; G33 before the pad-row change: 71 and 158), setup -0.055 ns and 218 antenna nets at the end (estimated); G31b: 0 overflows in every route, the incremental ones after repair and diodes included, with the supply pad rows and TopMetal1 closed over the banks (G32 on the 8-thread placement: overflow left after the diodes) | runs G35b and G35c, commit 8b50fa6; run G31b, commit 613f3aa |
| timing after global routing and repair | met | setup +0.003 ns, hold +0.140 ns slow and +0.050 ns fast, estimated; 394 antenna diodes, then 8 antenna nets after the second repair | run G31b, commit 613f3aa |
| detailed route | no violation | none at sign-off on E56 (routing rules, shorts, opens and LVS clean; the router's last route, E56's, ended with 0 markers after pass 11 and 0 after its antenna diodes); F36 (R36 without the ECO stage): 9 routing violations, 5 shorts, 3 LVS shorts; R36, the flow's own route of G35c, 9 router markers after 21 passes (R20: 4,279 at sign-off). Current RTL: R85, the route of G80 with its bank rows balanced, 567 markers after pass 12, stopped (no database); R89, the route's second part on R87's six passes, 22 markers after pass 20 (R36: 9), 113 antenna nets | sign-off `routing` and `lvs`, run E56; runs F36, R36 (commit 8b50fa6) and R20; runs R85 (commit 0ba8ac2) and R89 (commit bc6338c) |
| utilization, routed | reported | 64.2% (842,375 um² of cells with 1,042,375 um² of macros in 2,936,937 um²) | `flow/check_utilization.tcl`, run E56 |
| static IR drop, full-toggle shift | under 2% at 1.25 times the power | 1.033% on VDD and 1.200% on VSS at its own power (331 mW), 1.29% and 1.50% at 1.25 times (worst VSS node at 922.6, 820.3 um) | `make flow-shift-ir`, run E56 (maps `runs/ir_shift_vdd_e56.png`, `runs/ir_shift_vss_e56.png`); F36: 1.042% and 1.100% |
| static IR drop, workload | under 1.6% at workload power | 0.382% on VDD, 0.414% on VSS at 193.5 mW (0.48% and 0.52% at 1.25 times) | sign-off `ir` and `power`, run E56 |
| shift edges of two groups | at least 8 ns apart | 8.358 ns (slow), 9.228 ns (fast), with wire parasitics at sign-off's scale | `flow/check_shift_edges.tcl`, run E56 |
| timing in all four modes, routed, every corner | met | setup -0.507 ns (func and bist, slow; 280 endpoints, TNS -39.2 ns), hold met in every mode (worst +0.034 ns, capture, slow); all else met (F36: setup -1.440 ns, output hold -0.120 ns) | sign-off `slack`, run E56 (miss) |
| scan shift, capture and shift on the final netlist | every chain | 70 of 70 checks pass, all 16 chains | `tests/run_scan_shift.sh` on the final database, run E56 |
| four-state simulation after reset | no control output unknown | 38 of 38 checks pass | `tests/run_four_state.sh` on the final database, run E56 |
| memory BIST through the ring on the final netlist | pass, and a planted stuck bit read as fail with bank and address | 96 of 96 checks: two passing runs, stuck bits in F5 and Q1 diagnosed (zero-delay cells, kit SRAM models) | `tests/run_bist_ring.sh` on run E56's final database |
| hand-off views agree with the block | pins, timing within 5% or 20 ps, every net annotated | E56: abstract's 1,259 pins as in the database; 472 functional and 136 shift Liberty values at each of three corners within tolerance of flat timing; every net annotated in each corner's SPEF (289 driver pins with no net, the tree's dummy loads, are not nets) | `make handoff handoff-check` on run E56's final database |
| reconstruction bus's full-period hop | met at the slow corner | +4.044 ns worst over 258 endpoints, +5.345 ns mean (flow's view; +4.317 ns estimated at global routing) | `make flow-recon-hop STAGE=final`, run R20 |
| CI | about 20 minutes | 8 steps pass in a clean clone with an empty HOME, 20 minutes at fd7cfe8 beside a detailed route, 16 minutes at 373c34e beside two, 14 minutes on an idle machine at 5f7e062 (25 and 29 minutes on two cores beside a detailed route at fe2ad59 and 0ba8ac2) | `.ci/run` at commits fd7cfe8, 373c34e, 5f7e062, fe2ad59 and 0ba8ac2 |

The draw changed with the RTL of 92c4dc4. Survivor 91 makes a port's
first-column check always pass, which no legal sequence can see because
columns arrive in order (it was 90 in the draw of d29e439). Two survivors of
the new draw got better tests: 14, test_clk inverted at the ring's root
multiplexer, is caught by the `ring` run's check that in capture frames the
ring node changes its outputs only at the phase-0 edge, and 113, the urgency
of set 0's fill writes inverted, by the `conflict` run's check that a
one-entry write waits 4 cycles before it takes the set from the reads. The
testbench's own SRAM macro modules (`tb/sws_sram_models.sv`) wrap the kit's
behavioural array and report a write-through operation (which the block
never issues) and an `A_BIST_EN` that differs between the 14 macros, and can
plant a stuck bit for the BIST checks.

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
line counts the steps. It takes about 15 to 25 minutes.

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
| `FLOW_ROUTE_PASSES=N`, `FLOW_ROUTE_SCHEDULE=wideN` or `wideN@P` with `make route` | the bound on the detailed route's first stage (5, that is six passes, by default; `build/flow/5_2_route.odb`); the router run pass by pass with its repair passes on regions of N global-route cells (from pass P), an experiment that the flow does not use (`flow/route_schedule.tcl`) |
| `FLOW_ROUTE_MORE_PASSES=N`, `FLOW_ROUTE_FROM=DB` with `make route` | the bound on the second stage, which routes on from the first stage's database in the router's incremental mode (20 by default, its three counting passes included; `build/flow/5_2_route_cont.odb`, `flow/route_continue.tcl`); it writes a database after every pass into `build/flow/5_2_route_passes/`, and `FLOW_ROUTE_FROM` names one to go on from after a stopped run |
| `DB=... KEEP_OUT=0 OUT=... openroad -exit flow/report_bank_rows.tcl` | Metal5 crossings of each row of global-route cells over each upright bank against the tracks that the detailed router can use; `tools/route_markers_table.py` tables a router marker report by kind, layer and bank |
| `openroad -python -no_init -exit flow/balance_bank_rows.py IN.odb OUT.odb REPORT` | moves Metal5 crossings out of bank rows with fewer than two free tracks (the detailed-route stage runs it; `build/flow/reports/5_2_bank_rows.txt` lists the moves) |
| `make flow-clocks` | clock insertion and skew at register and macro pins on a built stage (`STAGE=`) |
| `make flow-recon-hop` | setup slack of the reconstruction bus's one full-period hop on a built stage (`STAGE=5_1_grt` or `final`) |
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

Routed figures are those of run E56 (three ECO rounds on R36's route,
`runs/closure.rst`) where they are given, else of run F36 (R36 without the
ECO stage) or R20. Placement figures are those of run P19, clock-tree and
global-route figures those of C31, G31b and G35c. By the classes of the
closure work:

1. Routability: open for the current RTL. S80's global route (G80) leaves
   66 rows of global-route cells over the banks with more Metal5 crossings
   than the detailed router has tracks (162 in excess; G35c had 36 and 64),
   packed there by the repairs' incremental routes (a fresh route of every
   net, G84, left 17 rows, but 9 overflows and an undone repair; G81, G82
   and G84 are in `runs/resets.rst`). The detailed-route stage now moves
   crossings out of such rows before it routes (`flow/balance_bank_rows.py`,
   commit 0ba8ac2: 220 crossings moved on G80, every row two tracks to
   spare). Its route R85 ran ahead of R36 from pass 8 (778 markers after
   pass 10 against R36's 1,201), but slowed to one thread in its late
   passes (36 and 50 minutes for passes 11 and 12) and was stopped in pass
   13 with 567 markers and no database, since the router writes one only
   after its last pass. The stage now runs in two parts (commit bc6338c,
   `flow/route_continue.tcl`): six passes (R87, 3,950 markers, 64 minutes),
   then a route on from that database in the router's incremental mode,
   with a database after every pass, which `FLOW_ROUTE_FROM` resumes from.
   Its run R89 matched R85 (800 markers after pass 10, 662 after 11, 543
   after 12, against R85's 778, 696 and 567) and then came within 15% of
   R36 (414 and 292 after passes 13 and 14, R36 356 and 251) and passed
   it (139 after pass 15, R36 173; 93 after pass 16, R36 66), at 17 to 44
   minutes a pass, and ended its 21 passes with 22 markers (4 h 46 min for
   the second part; 18 of them shorts with a supply net), 113 antenna nets
   and a database, `5_2_route_cont.odb`. The ECO rounds, whose detailed
   routes cleared the last markers on R36's route (E50 to E56), started on
   it (F94); the first round's detailed route stood at 549 markers after
   pass 9 at landing, most of them Metal5 shorts over the banks from the
   touched nets' new crossings, since the ECO stage's global route of the
   touched nets does not balance the bank rows as the route stage does.
   No sign-off run has read the current RTL's routed block with the ECO
   stage. A third of pass 10's markers (260 of 800) lie at the
   north-east corner of the half bank H1, where the bank's top edge meets
   the channel and the north band; the same window held 520 of R87's
   markers and 251 of R85's after pass 10, and R89 cleared it only in
   passes 11 to 15, at the router's rising costs (none of pass 15's 139
   markers lies there). The mirrored corner of H0 carries as many nets and
   cleared by pass 10; wider router regions (R90) cleared it no faster,
   and a fresh route of the 287 nets through it (P92) crowded it again at
   the early passes' costs (214 markers there after one repair pass). The
   upper half banks stand 29 um taller than the full banks, and the half
   port's nets from the channel east of H1 turn round that corner (130 of
   the 287 nets through it); more room there in the floorplan might let a
   route converge sooner. S93 tried a 40 um passage above the upper half
   banks and stopped in the global-route stage's first setup repair on
   GRT-0228 (an edge usage underflow), so it was not judged. After pass 15
   the markers left are Metal2 and Metal5 shorts, 59 of them in the
   channel between F4 and F1 where its cells stand densest (x 520 to 540
   um, y 740 to 800 um) and the rest over
   the banks' Metal5 rows and in the channels
   (`runs/resets.rst`, `runs/r89_markers_iter10.png`). F87 read R87's
   route without the ECO stage (1,597 shorts, LVS 295 shorts). R86, the same route bound to 11 passes for an early sign-off reading, was stopped in pass 2 so as not to slow R85. Fixed on E56, of the earlier RTL (sign-off routing
   and LVS clean, 0 router markers). The Metal5 crossings over the upright banks were tabled by
   source and cut by anchoring registers and stages (P13 to P16), the
   supply stacks over the banks thinned to every fourth stripe (G19, G20),
   and the global route made to see the supply pad rows with the detailed
   router's keep-out (G35b); R36, the flow's own detailed route, then ended
   with 9 markers inside the default 20 passes. The ECO stage could not take
   over a routed database until the cause of DRT-1010 was found:
   `extract_parasitics` reorders every wire into a form the router misreads
   (X46), so the kept wires are copied back from the routed database. It
   routes only the nets that its repair touched. Globally, with the kept
   wires as blockages and the global-route stage's adjustments on top, they
   detoured (E48, -8.430 ns); from a route of every net they crossed the
   kept wires and the detailed route did not converge (E49); with no
   adjustment and five congestion passes (probe P50) each round took 21 to
   28 minutes on 7 or 8 threads, repair included, and ended with 2, 0 and 0
   markers (E50, E52, E56), inside the router's default 20 passes.
   `pin_access` on the kept wires brought DRT-1010 back (E50a) and is not
   run. The floorplan change was reviewed against the specification
   (design review W1 to W7, `doc/design_review.rst`).
2. Timing repair: open, setup -0.507 ns in functional and BIST mode at the
   slow corner on E56 (280 endpoints, TNS -39.2 ns; F36: -1.440 ns, 779).
   On the current RTL, F87 (a six-pass route, no ECO round) reads setup
   -1.968 ns (822 endpoints) and a new recovery miss of -0.313 ns (37
   endpoints, the core reset's fan-out buffers into `u_quarter_port`;
   G80's estimate had +0.642 ns there, E56 met recovery); hold is met in
   every mode (+0.052 ns worst). Probe P91 ran the first ECO round's repair on
   R89's route after pass 11 (662 markers): from -1.968 ns to -0.388 ns on
   its own estimate, +0.080 ns with the touched nets on their global routes
   (where hold read -0.254 ns at the slow corner); its detailed route was
   stopped after its counting passes, so no sign-off reading follows.
   Repair of slew, setup and hold on global-route parasitics is in the flow
   (G20, G31b), and the ECO stage repairs on the extracted routes at
   sign-off's capacitance scale, with parasitics estimated from placement
   under the SPEF so that setup repair can buffer (RSZ-0075 otherwise).
   Each round's repair reads about -0.2 ns (it stops at a quarter bank's
   `ren_q` with 19 endpoints left) and its routes read worse, 0.9 ns in E50
   and 0.3 to 0.45 ns in E52, E55 and E56, on nets that the estimate makes
   shorter than their routes (an `o21ai_1`, the kit's only size, on 85 fF
   with a 1.30 ns edge on E52 and E54). Attempts: a second and third round
   (E52: -0.646 ns), the bank-pin buffers after setup repair (E53a, E54:
   -1.127 and -0.732 ns) and before it (E55: -0.560 ns), buffers beside
   drivers over the flow's slew limit (E56: -0.507 ns, TNS -39.2 ns), and a
   fourth round on E56 (E57: +0.052 ns at its repair, -0.565 ns routed),
   and a fourth with setup repair's margin at 0.4 ns (E58: 846 touched
   nets, -0.806 ns routed). Probe P60 scaled the estimate's wire RC to the
   extraction (capacitance 1.34 times the platform's at the slow corner;
   now in the stage, `set_corner_wire_rc`), and E60, a fourth round with it,
   read +0.015 ns at its repair and +0.054 ns with the touched nets on
   their global routes, yet -0.581 ns routed; probe P61 put E60's kept nets
   back at E56's parasitics and read +0.054 ns. So the loss is in the kept
   wires that the detailed router moves around the touched nets (1,809
   changed by more than 0.5 fF), not in the estimate, the rounds or the
   margin. Kept wires written as fixed wiring (all of them, or those within
   0.65, 0.3 or 0.15 ns of a miss: E61 to E67) left 2 to 165 markers, a
   second route in the same session does not read wires put back (E67),
   and with the route finished in a session of its own the touched nets
   detoured instead (E70: a `nand3_1` on 157 fF, -2.135 ns). Halving the
   capacity of the gcells of the critical kept wires' guides for the
   touched nets' global route (E71, not committed) also sent the touched
   nets on detours (-2.155 ns, 3 markers left). The touched nets lie on the
   same critical paths as the kept wires around them, so whichever gives
   way costs the slack; no further idea has been settled in the ECO stage.
   In every stage of S80 up to global routing, as in E56 at sign-off, the
   worst paths run around one loop: a read port's oldest queue entry
   (`entry_q`), the window check of its slot and column, its set's arbiter,
   and the grant back to the queue's pop. Without wires that loop has 2.4
   to 2.7 ns of slack (probe P86, `runs/resets.rst`), and slot fields kept
   one-hot made it slower, so its miss lies in wires and clocks; on G80 the
   worst path after repair is a request input into `u_full0_port.entry_q`
   (2.7 ns of input delay, its register clocked 0.200 ns early).
   Output hold is met in every mode on E50 to E56 (F36: -0.120 ns in capture at
   `recon_out_data`, whose group-3 stages' gated clock drove 32 registers
   from one buffer, a net that the ECO stage splits); holding those outputs
   to capture mode's reference in the ECO stage (E45, E51) is no longer
   done. `make flow-timing-final` times each mode one corner a session and
   reads sign-off's figures.
3. Electrical: open, 4 SRAM data pins over their 0.5952 ns slew limit
   (0.5999 ns worst) and 4 SRAM outputs over the 64 fF of their tables
   (70.16 fF worst) at the slow corner on E56 (F36: 75 and 164; E52 without
   the bank-pin buffers: 78 and 70; F87, the current RTL without the ECO
   stage: 6 and 169 at the typical corner, and the two group-3
   reconstruction clock buffers at a fanout of 32). Design repair sees these limits but
   leaves the banks' own pins; the ECO stage buffers each one
   (`flow/macro_pins.tcl`), and the 8 left sit just over their limits.
   Buffering also the pins within 5% of a limit (23 buffers on E56) ran in
   E62 to E70, none of which gave a usable route, so it is not in the
   stage and its effect is not known.
   The two clock buffers with a fanout of 32 are split by the ECO stage
   (`flow/clock_fanout.tcl`); sign-off's fanout items pass.
4. Antennas: fixed on E56 (sign-off `antenna` finds no net; F36: 204;
   F87, the current RTL without the ECO stage: 117).
   Each ECO round repairs them after its detailed route in a session of
   its own (`flow/eco_antennas.tcl`: 5 to 11 nets, diodes in 8 to 21 s, a
   route on the kept wires, 0 markers), and writes its database before the
   extraction, which drops the wires' patches (E48: 18,457 minimum-area
   faults).
5. Clocks: fixed. Every clock item of sign-off passes on E56, and on F87
   of the current RTL (41 items;
   `core_clk` port registers within 0.361 ns of their mean at the slow
   corner, clock-pin edges at most 100 ps at typical). The clock-tree
   script delays the scan frame sequencer's branch and the ring root to the
   core mean and buffers every clock pin with an edge over 120 ps.
6. Power grid and IR drop: fixed (F87, the current RTL: workload drop
   0.398% at 191.6 mW; the full-toggle shift check was not run on it).
   Full-toggle shift drops 1.033% on VDD and
   1.200% on VSS at its own power on E56 (1.29% and 1.50% at 1.25 times,
   maps in `runs/`), the workload 0.38% and 0.41%. The TopVia2 faults and
   the straps in the banks' halos were fixed (`runs/power_grid.rst`);
   Metal5 straps in the bands were weighed and not added (3.5% less
   resistance for 75 to 105 tracks a band).
7. DRC and LVS: fixed on E56. The kit's DRC decks find no violation
   (`signoff run --only drc`, 3,073 s at four cores; F36 was clean too) and
   LVS no short (also on E52, E54 and E55); F87's six-pass route of the
   current RTL has 295 LVS shorts and was not given to the DRC deck. Metal density was not checked: sign-off's decks leave it out
   by default.
8. `make signoff` runs the flow, the three ECO rounds, the own checks, the
   hand-off views and the whole sign-off, and exits non-zero on any miss.
   Run S80 is its first run from a clean checkout (commit 0e4b1b7, pulled
   to 313653c, which changed only the bench, documents and pending rows, so
   no stage was redone), with the RTL of 92c4dc4 and `FLOW_CPUS=0-13`. The
   flow to a detailed route takes about four to six hours, longer than
   what is left of a working session, so its stages' databases carry over
   between sessions in `build/`. S80 reached the global route in 33 minutes
   (synthesis to placement 12, the tree 4, global routing 17); its detailed
   routes (R80 and, with the bank rows balanced at 0ba8ac2, R85) were
   stopped (item 1), and its two-part route at bc6338c (R87, then R89)
   ended with 22 markers; the ECO rounds had started on it at landing.
   The second part's snapshots (`build/flow/5_2_route_passes/`) let a
   stopped route go on in a later session (`FLOW_ROUTE_FROM`). On E56,
   of the earlier RTL,
   the own checks were run one by one as `make signoff` runs them, and all
   passed (scan shift 70 of 70, four-state 38 of 38, BIST through the ring
   96 of 96, hand-off views with their check).
9. CI takes 11 to 27 minutes in a clean clone on 14 cores (16 at ff88226),
   and 25 to 29 minutes on two cores beside a detailed route (fe2ad59,
   0ba8ac2: 8 of 8); 14 minutes at 5f7e062, 16 minutes at 373c34e
   (8 of 8) beside R89 and R90, and 20 minutes at fd7cfe8 (8 of 8) beside
   R89, after which only documents changed.
   Every check that CI made stays in it.
10. Fixed. The bench does not reach inside the block, so sign-off's
    `design` check passes, with `bench` 17 of 17, coverage 98.5% and
    97.6%, and mutants 30 of 30 and 19 of 20 in control at fe2ad59.

Other open points:

- The turned banks' supply stripes are joined to TopMetal1 on every fourth
  stripe only (design review V1), which relies on the stripes of one pin
  being joined inside the SRAM, which the abstract does not show.
- The scan enable's path from its `test_clk` register to the scan flops is
  held constant by case analysis in every sign-off mode, so only the flow's
  SDC times it.
- Global placement's result depends on the thread count (P13 and P14 differ
  only in 4 against 8 threads); the flow runs at `FLOW_THREADS` (14 by default, as in P31).
- The RTL is frozen at commit 92c4dc4 for runs S80 to R89. Runs up to E71 used the RTL of d29e439.

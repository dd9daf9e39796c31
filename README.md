# Saraghrar-SWS

Saraghrar-SWS is the multi-resolution search-window store of a 1080p30 H.264
encoder, in IHP SG13G2 at 133 MHz. It keeps a ±64 by ±32 pixel luma window as
ten 16-pixel column slots at full, half and quarter resolution in 14 SRAMs,
fills it from a 128-bit AXI4-Stream, and serves four search engines through
read ports with a fixed 6-cycle latency. It also passes the 256-bit
reconstruction bus through two register stages, and carries March C- memory
BIST, a register ring node and 16 scan chains on four staggered shift clocks.

![routed block](doc/layout_routed.png)

The picture is the routed block of run F36 (R36's detailed route, flow
commit 8b50fa6, final stage at 4d91265), drawn by `flow/layout_image.py`
with the detailed router's 9 open markers in white; fill cells are left
out. The full and half banks stand upright in
five back-to-back pairs, each pair the even-row and the odd-row bank of one
position, with channels between them that carry the buses north and south.
The read ports sit in the north band, and the fill, decimators, BIST, ring
and clocking in the south band between the two quarter banks. The bank
registers stand in strips beside the bank pins (full banks orange, half
banks pink), and the reconstruction bus's two stages at the west and east
edges (aquamarine). `doc/layout_placed.png` is the placed block of run P16.

**Status: not signed off.** The best sign-off run is still F36's (commit
4d91265; E48's, below, found new faults of the ECO stage): R36, the flow's own detailed route of G35c (commit 8b50fa6),
taken straight to the final stage without the ECO stage. Against R20, the
previous one, the route is nearly clean: 9 routing violations (R20: 4,279)
and 3 LVS shorts (126). Still open there are setup -1.440 ns in functional
and BIST mode at the slow corner (779 endpoints, a BIST compare path through
a chain of fanout buffers), output hold in capture (-0.120 ns, slow) and
shift (-0.026 ns, fast), 75 pins over the slew limit and 164 over the load
limit at the slow corner, two clock buffers with a fanout of 32, and 204
antenna nets. Clocks, IR drop, power, the grid, the gate-level simulations
and equivalence pass.

The ECO stage has run on R36's database since E37. Its first runs found
faults that are now fixed. Timing read no wire parasitics after
`extract_parasitics` until they were read back from SPEF. Sign-off scales
the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast
one, which the flow now does too, so that it reads sign-off's -1.440 ns.
The router's DRT-1010 on a routed database came from `extract_parasitics`,
which reorders every wire into a form that the router misreads (X46). The
ECO stage now copies the kept wires back from the routed database before
its route and routes only the nets that the repair touched, which took 50
minutes on 3 threads and ended with 4 markers (E47b; a full route of every
net was at about 1,000 after 13 passes, E46). Setup repair could not
buffer on the SPEF alone (no parasitics source, RSZ-0075); with parasitics estimated from placement underneath the
SPEF it now does, and takes setup from -1.440 to -0.126 ns (TNS -0.2 ns,
flow view at sign-off's scale; E43 reached -0.648 ns by resizing only).
Holding the reconstruction outputs as capture mode does put 270 hold
buffers at the crowded east edge and the global route overflowed (E45), so
that hold stays open. E48 (commit 14a3778) ran that ECO stage on R36 with
its antenna repair in a session of its own (E47b's crashed, signal 11):
3 router markers and 2 antenna nets, but sign-off read setup -8.430 ns,
because the touched nets, routed globally among the kept wires that the
global router counts as blockages, took long detours (up to 1.38 pF on a
bank's read data), and 18,457 minimum-area faults, because the antenna
session wrote its database after the extraction, which drops the wires'
patches. The second is fixed (commit d5b4ef8). For the first, E49 took the
touched nets' guides from a global route of every net (commit d3bc77f);
those guides cross the kept wires, and its detailed route was at 413
markers after pass 11, ten to twenty minutes a pass, and had not ended when
this was landed (`runs/closure.rst`). So no ECO'd database has a sign-off
better than F36's yet.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| cycles a macroblock, steady state | at most 530 | 463 | bench `workload`, commit d29e439 |
| cycles a macroblock over a row with preload | at most 536 | 469.1 (463 + 726 / 120) | bench `workload`, commit d29e439 |
| read latency, no contention | at most 6 cycles | 6 | bench `workload`, commit d29e439 |
| coverage | 90% of lines and branches | 97.2% and 96.3% | sign-off coverage, commit d29e439 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 and 19 (survivors 7 and 90, see below) | sign-off mutants, RTL d29e439, testbench dd6b78d |
| size | about 30,000 cells planned | 29,169 cells in the synthesised netlist (sign-off `size`); 45,353 instances and 0.820 mm² after repair at global routing | sign-off, run R20; run G20 |
| starting utilization | 52% | 52.0% | run P10 |
| aspect ratio | 1.8:1, long side east-west | 1.8000 (die 2318.88 x 1288.27 um) | run P10 |
| scan chains | 16 in 4 groups, balanced within 5% | 349 to 357 flops, 2.3% apart | run P10 |
| placed timing, all modes | met | setup -0.254 ns (TNS -1.688, func, slow) in the flow's view; global placement 1 minute | run P19, commit 9a6e106 |
| timing after the clock tree | met | setup -0.713 ns at one endpoint, hold +0.039 ns, 900 hold buffers (flow's view, both corners; C19 at 8 threads on the old machine: +0.089 ns) | run C31, commit 8c1f4af at 14 threads |
| macros' clock ahead of bank registers | about 0.8 ns | 0.55 to 1.02 ns (slow), 0.19 to 0.53 ns (fast) | `make flow-clocks`, run C10 rebuilt at commit 1af77af |
| clock insertion and skew | port registers within 0.5 ns of their clock's mean, edges under 150 ps | every clock item of sign-off passes on the routed block (41 items); after the tree `core_clk` port registers +0.473 ns, `test_clk` -0.158 ns, ring tree within 0.068 ns, slowest edge 0.167 ns at a macro `A_CLK` (slow) | sign-off `clocks`, run R20; `flow/report_clocks.tcl` on C19 |
| hold buffers | under 10% of cell area | 1,695 buffers, 26,046 um², 3.14% of 829,691 um² | `flow/check_hold_area.tcl`, run F36 |
| global route | no overflow | G35c: 0 overflows in every route that stands (the last incremental route stopped on 4 and every net was routed again), 36 bank rows with 64 crossings in excess (G35b: 7 and 9; G33 before the pad-row change: 71 and 158), setup -0.055 ns and 218 antenna nets at the end (estimated); G31b: 0 overflows in every route, the incremental ones after repair and diodes included, with the supply pad rows and TopMetal1 closed over the banks (G32 on the 8-thread placement: overflow left after the diodes) | runs G35b and G35c, commit 8b50fa6; run G31b, commit 613f3aa |
| timing after global routing and repair | met | setup +0.003 ns, hold +0.140 ns slow and +0.050 ns fast, estimated; 394 antenna diodes, then 8 antenna nets after the second repair | run G31b, commit 613f3aa |
| detailed route | no violation | 9 routing violations (5 shorts) and 3 LVS shorts at sign-off on F36 (R36 without ECO); 9 router markers after the 21 passes of R36 on G35c, the flow's route (4 Metal2, 2 Metal3, 3 Metal5 shorts; 204 antenna nets, repair not run); 6 after R35's on G35b; 970 router markers after pass 13 of R31 (stopped, no database; R28: 1,825 after pass 11); after pass 5 about 3,600 of its 7,624 were Metal5 shorts over the banks and about 3,000 Metal2 faults in the channels (R20: 9,565 after its antenna round; 11 antenna nets at sign-off) | sign-off, run F36; runs R36 on G35c and R35 on G35b, commit 8b50fa6; run R31 on G31b, commit 613f3aa; run R20, commit 58974c2 |
| utilization, routed | reported | 63.7% (829,691 um² of cells with 1,042,375 um² of macros in 2,936,937 um²) | `flow/check_utilization.tcl`, run F36 |
| static IR drop, full-toggle shift | under 2% at 1.25 times the power | 1.042% on VDD and 1.100% on VSS at its own power (330 mW), 1.30% and 1.38% at 1.25 times (worst VSS node at 974.2, 502.7 um) | `make flow-shift-ir`, run F36 (maps `runs/ir_shift_vdd_f36.png`, `runs/ir_shift_vss_f36.png`); R20: 1.533% and 1.083% |
| static IR drop, workload | under 1.6% at workload power | 0.380% on VDD, 0.413% on VSS at 192.9 mW (0.48% and 0.52% at 1.25 times) | sign-off `ir` and `power`, run F36 |
| shift edges of two groups | at least 8 ns apart | 8.260 ns (slow), 9.197 ns (fast), with wire parasitics at sign-off's scale (R20's 8.795 and 9.297 ns were read without wire parasitics) | `flow/check_shift_edges.tcl`, run F36 |
| timing in all four modes, routed, every corner | met | setup -1.440 ns (func and bist, slow; a BIST compare path, 779 endpoints), output hold -0.120 ns (capture, slow) and -0.026 ns (shift, fast); all else met; no ECO stage | sign-off `slack`, run F36 (miss); R20: setup -2.376 ns |
| scan shift, capture and shift on the final netlist | every chain | 70 of 70 checks pass, all 16 chains | `tests/run_scan_shift.sh` on the final database, run F36 |
| four-state simulation after reset | no control output unknown | 38 of 38 checks pass | `tests/run_four_state.sh` on the final database, run F36 |
| memory BIST through the ring on the final netlist | pass, and a planted stuck bit read as fail with bank and address | 96 of 96 checks: two passing runs, stuck bits in F5 and Q1 diagnosed (zero-delay cells, kit SRAM models) | `tests/run_bist_ring.sh` on run F36's final database |
| hand-off views agree with the block | pins, timing within 5% or 20 ps, every net annotated | F36: abstract's 1,259 pins as in the database; 472 functional and 136 shift Liberty values at each of three corners within tolerance of flat timing; every net annotated in each corner's SPEF (289 driver pins with no net, the tree's dummy loads, are not nets) | `make handoff handoff-check` on run F36's final database |
| reconstruction bus's full-period hop | met at the slow corner | +4.044 ns worst over 258 endpoints, +5.345 ns mean (flow's view; +4.317 ns estimated at global routing) | `make flow-recon-hop STAGE=final`, run R20 |
| CI | about 20 minutes | 20 minutes in a clean clone with an empty HOME, 8 steps pass, on three cores beside a 12-thread detailed route (13.3 minutes at 758e160 beside a lighter load) | `.ci/run` at commits d8eb7bc and 862cbb2 |

The mutant survivors: 7 changes only the diagnosis address, which the BIST
fault test (`tests/run_bist_fault.sh`) catches but the testbench cannot,
since no memory fails through the ports; 90 makes a port's first-column
check always pass, which no legal sequence can see because columns arrive
in order. Mutants 1, 19 and 92 are caught by the testbench's own SRAM macro
modules (`tb/sws_sram_models.sv`), which wrap the kit's behavioural array
and report a write-through operation (which the block never issues) and an
`A_BIST_EN` that differs between the 14 macros: 1 and 92 keep a bank's BIST
pins selected, and 19 makes a quarter bank's BIST writes write-through.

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
| `FLOW_ROUTE_PASSES=N`, `FLOW_ROUTE_SCHEDULE=wideN` or `wideN@P` with `make route` | a lower bound on the detailed router's passes (20 by default); the router run pass by pass with its repair passes on regions of N global-route cells (from pass P), an experiment that the flow does not use (`flow/route_schedule.tcl`) |
| `DB=... KEEP_OUT=0 OUT=... openroad -exit flow/report_bank_rows.tcl` | Metal5 crossings of each row of global-route cells over each upright bank against the tracks that the detailed router can use; `tools/route_markers_table.py` tables a router marker report by kind, layer and bank |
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

Routed figures are those of run F36 (R36's route at commit 8b50fa6, final
stage and sign-off at 4d91265, no ECO stage) where they are given, else of
run R20 (flow commit 58974c2). Placement figures are those of run P19,
clock-tree and global-route figures those of C31, G31b and G35c
(`runs/closure.rst`). By the classes of the closure work:

1. Routability. The Metal5 crossings of R12's global route were tabled by
   source against the tracks that the supply stacks leave; anchoring the
   registers, ties and reconstruction stages removed a third of them (runs
   P13 to P16). The grid now keeps the stacks over the upright banks on every
   fourth stripe with 1.46 um pads (85% of the tracks clear, 70% before):
   global routing fell from 438 overflows (G18) to 8 (G19), and to none with
   50 congestion passes (G20, commit 09c5a64). The first detailed route on
   it (R20) fell to 5,251 markers in seven passes and ended at 9,565 after
   the antenna diodes' second route, 7,213 of them Metal5 shorts over the
   banks in rows at the supply pads. Global routing lets a net keep a track
   past a pad in the gcells beside the strap, which the detailed router
   cannot do over a bank: the route with no overflow still promises too
   much there, as R12's did. The flow's global route now closes each pad
   row across its bank on Metal5, and on G20's input it then ends with 80
   overflows (experiment G22), over the middle pairs near their pin edges.
   The next placement change has to take those crossings off the middle
   pairs and give the east edge channel room (design review W5: the router
   took reconstruction outputs over F7 on TopMetal1 and Metal5). The flow's
   own stage reads the same 80 (G23, commit 6469968); with the pads counted
   this way, a Metal5 reserve of 0.05 in place of 0.1 ends with none
   (experiment G24, repair left out), the candidate for the next detailed
   route. No detailed route has run with the closed pad rows. Larger Metal2 and Metal3
   reserves gave 734 overflows (G21). A Metal5 reserve over the banks as a
   whole gave 2,653 to 7,964 with the old stacks (G15a to G16e). The
   reconstruction hop has +4.044 ns of setup at the slow corner on R20's
   final database (flow's view; +4.317 ns estimated at global routing). The floorplan change was reviewed
   against the specification (design review W1 to W7). With the Metal5
   reserve at 0.05 the flow's global route has no overflow on C19 (G28,
   commit 5f00c33); a small change of the clock tree moved it to 74 (G26;
   neither no reserve, G27a, nor obstructions cut at the pads, G27b, cured
   that), so the route is near its edge at the supply stack columns. R28,
   the detailed route of G28, was at 1,825 markers after pass 11 (stopped
   in pass 12, no database); after pass 5 about 5,000 were Metal5 shorts
   between signal nets over the banks. TopMetal1 is now closed over the
   banks, and antennas are repaired at global routing with diodes only,
   since the router's jumpers corrupted its usage counts (G31: 689% on
   Metal4 after them), which may also explain the GRT-0115 warnings of G28
   and G30. On the rebuilt placement P31 every global route of G31b ends
   without overflow (setup +0.003 ns, hold +0.050 ns fast, estimated).
   Its detailed route R31 followed R28's course (70,353 markers after pass
   0, 7,624 after pass 5, 970 after pass 13, about a third fewer a pass
   from pass 9 on, at 20 to 40 minutes a pass) and was stopped in pass 14
   without a database; about 3,600 of its markers after pass 5 were Metal5 shorts
   over the banks at the TopMetal1 track positions, and about 2,000 Metal2
   markers crowd the channel west of the half banks (`runs/r31_markers_pass5.png`).
   With Metal5 held to its own direction (R31u, experiment) the Metal5
   shorts fell to about 500, but the channels' Metal2 and Metal4 took
   their place (9,963 markers after pass 5 against 7,624), so the flow
   does not use it. The router draws a Metal5 wrong-way step only on the
   track positions of TopMetal1, two layers up, which is where those shorts
   lie. Running the router pass by pass (`flow/route_schedule.tcl`) with its
   repair passes on regions wide enough to hold a bank crossing (17 and 24
   cells against 7) made passes three to five times slower for no fewer
   markers (R33 from pass 3, R34 from pass 10), so the flow keeps the
   router's own table. The cause that was found instead is in the global
   route's count: on G33, 71 rows of global-route cells over the banks carry
   158 Metal5 crossings more than the detailed router has tracks there
   (`flow/report_bank_rows.tcl`), since the supply pad rows' obstructions
   were counted by their height while the detailed router also loses
   0.31 um beside each. The flow's global route now sees the rows with that
   keep-out and the detailed-route stage shrinks them back to the pads: 7
   rows with 9 crossings in excess remain (G35b). That route's last
   incremental route stopped on 4 overflows, so the stage now routes every
   net again when that happens and repairs once more (G35c). With the
   change the detailed routes end: R35 (on G35b) with 6 markers, R36 (on
   G35c, the flow's route) with 9, both inside the default bound of 20 and
   with databases. R36 taken to sign-off without the ECO stage (F36) has 9 routing
   violations and 3 LVS shorts. The ECO stage first routed the whole block
   again after its repair (E43, E46: about 400 markers after 13 passes,
   stopped), and now keeps every untouched net's wires, copied back from
   the routed database because `extract_parasitics` reorders them into a
   form the router misreads (X46), and routes only the touched nets: 4
   markers after 20 passes in 36 to 50 minutes (E47b, E48). The fallback's route
   leaves the antennas open (G35d, diodes inside it, stopped on EST-0104
   for want of a parasitics estimate); the ECO stage's own diodes cover
   them.
2. Timing repair. On F36 sign-off finds setup -1.440 ns in
   functional and BIST mode (a BIST compare path through fanout buffers with
   edges up to 1.25 ns, 779 endpoints), and output hold -0.120 ns in capture
   (slow) and -0.026 ns in shift (fast) at `recon_out_data`. Capture mode
   holds the outputs to `u_ring_node.reg_addr[7]`, behind the ring tree's
   delay cells, and sign-off times that reference clock late where the
   flow's timer takes it early (4.068 against 3.715 ns on R36). Held to it
   at -0.25 ns the flow reads sign-off's -0.121 ns, but the repair's 270
   hold buffers beside the east edge's reconstruction stages overflowed the
   global route (E45: 613 overflows), so the ECO stage leaves those outputs
   to the flow SDC and this miss stays open; its cure belongs before
   placement, where the stages have room. The ECO stage repairs on the
   routes' SPEF at sign-off's capacitance scale, with parasitics estimated
   from placement underneath so that setup repair can buffer (E41 to E43
   only resized, RSZ-0075, and ended at -0.648 ns): design repair (475 slew
   and 164 load violations) and setup repair end at -0.126 ns (TNS -0.2 ns)
   on E46, flow view.
   `make flow-timing-final` now times the final database one corner a
   session, as sign-off does, and on F36 it reads sign-off's figures in every
   mode (with both corners in one session the scan modes' generated clocks
   mixed them: hold -2.069 ns in capture). Before F36: Repair of slew, setup and hold on global-route parasitics
   is in the flow (G20: setup -1.034 to +0.035 ns, hold to +0.061 ns fast,
   then -0.363 ns after the incremental route and diodes, all of it
   recovery through a chain of `buf_1` reset buffers). The flow's SDC holds
   the test-mode ports to their shift and capture minimum delays, and
   `make flow-timing-final` reports every mode at each corner. The ECO stage
   did not run on R20: each of its detailed routes would rerun the router's
   whole pass schedule over 9,565 markers. On R20 sign-off finds hold met
   in every mode at every corner (R12: -0.463 ns in shift) and no recovery
   miss, and setup -2.376 ns on an SRAM read path and -0.194 ns at an
   output (R12: -4.148 ns).
3. Electrical. On F36 sign-off finds 75 pins over the slew
   limit and 164 over the load limit at the slow corner (SRAM data pins on
   long nets, 144.3 fF worst) and the two clock buffers with a fanout of
   32, none of which the ECO stage had repaired (it did not run). Before: Tie cells stand beside their macro pins. After repair at
   global routing the flow's view still had 26 pins over its 1 ns slew
   limit (2.01 ns worst, gates driven by SRAM read data). Sign-off on R20
   finds 101 pins over the slew limit and 205 over the load limit at the
   slow corner (R12: 441 and 431), most on SRAM read-data nets whose routes
   detour round open markers (187.1 fF worst against 64), and two clock
   buffers of the reconstruction stages' gated clocks with a fanout of 32
   against 8. The ECO stage, which repairs them on extracted parasitics,
   did not run. The flow now repairs slew, load and fanout again after the
   diodes and after setup repair (G28: left at global routing one SRAM
   output at 0.07 pF against 0.06 and the two clock nets), and the ECO stage
   splits clock nets over the fanout limit (`flow/clock_fanout.tcl`; in the
   clock tree stage the split moved the global route to 74 overflows, G26).
   Neither has reached a sign-off run.
4. Antennas. F36 has 204 nets over the ratio: G35c's fallback
   routes every net again after the diodes. On the kept wires the ECO
   stage now repairs them after its detailed route, in a session of its
   own (`flow/eco_antennas.tcl`): E48 went from 193 nets to 2 with 73
   diodes in 12 s and a route on the kept wires with 3 markers. The ECO stage now puts diodes in
   on its own global route before routing the block again (E41: 302 nets at
   a 30% margin, 818 diodes in five iterations leaving 15, 1,034 s); a repair after
   the detailed route would need a second detailed route, which cannot
   take over the first one's wires. Before: Diodes after global routing (G20: 114 in three rounds, 69 s,
   one net left) and after detailed routing (R20: 125 nets, repaired to 11,
   but the second detailed route took 50 minutes and raised the markers
   from 5,251 to 9,565); sign-off finds 11 nets over the ratio (R12: 621).
   The flow repairs at global routing with a 30% margin and no longer
   after detailed routing (G28: 152 diodes and 266
   jumpers, 13 nets left after the second repair).
5. Clocks. The clock-tree script delays the scan frame sequencer's branch
   and the ring root to the core mean and buffers every clock pin with an
   edge over 120 ps. On C19: `core_clk` port registers +0.473 ns from their
   mean at the slow corner (limit 0.5), `test_clk` ones -0.158 ns (shift),
   the ring tree within 0.068 ns, the slowest edge 0.167 ns at a macro's
   `A_CLK`, 956 hold buffers. On R20's routed block every clock item of
   sign-off passes (41 items: port registers near their mean in every mode,
   edges, the tree), so this class is fixed and its pending row is gone.
6. Power grid. The first TopMetal2 strap overlapped the south VSS pins (a
   VDD-VSS short and the 60 TopVia2 faults) and the VSS straps fell into the
   banks' pin-edge halos; both are fixed (`runs/power_grid.rst`). The stacks
   over the upright banks are now on every fourth stripe (34 a net on a
   256x64 bank, 16 and 20 on a 256x32). IR figures of R20 are in the
   targets table. Metal5 straps in the bands were weighed and not added
   (3.5% less resistance, 75 to 105 tracks a band).
7. DRC and LVS. On F36 the kit's DRC decks find no violation
   (`signoff run --only drc,lvs`, 9,904 s at two cores; metal density not
   checked, since sign-off's decks leave it out by default), so the DRC
   pending row is gone; LVS finds 3 shorts (VSS with two signal nets, two
   signal pairs), all at R36's router markers. Before: On R20 the kit's decks (`signoff run --only drc,lvs`, 2
   hours) find 217 DRC violations, all metal width and spacing at the
   router's open markers (Metal2 107, Metal5 81), and none of R12's 60
   TopVia2 faults at the supply pins, so the grid's share is gone; LVS
   finds 126 shorts from the same markers, VDD with VSS among them through
   signal nets (R12: 315 and 77). Metal density was not checked: sign-off's
   decks leave it out by default.
8. `make signoff` runs the flow, the own checks, the hand-off views and the
   whole sign-off, and exits non-zero on any miss. With the ECO stage
   routing the block again it now takes two detailed routes (about three
   hours each on 10 to 14 threads) besides the rest. On F36 the own checks
   were run one by one as `make signoff` runs them: hold-buffer area,
   shift edges, utilization, shift IR, chains (after the chain check was
   taught to follow delay cells), scan shift (70 of 70), four-state (38 of
   38), BIST through the ring (96 of 96) and the hand-off views and their
   check all pass. It has not been run from
   a clean checkout: the flow alone takes about three and a half hours to
   the final database (detailed routing 144 minutes on 14 threads in R20),
   and the decks about two more.
9. CI takes about 23 minutes in a clean clone (it took 60 to 75): global
   placement's timing-driven passes took 36 of its 37 minutes, and with the
   anchors they are no longer needed. Every check that CI made stays in it.
10. The BIST fault SRAM model is in `tests/cases/`. Mutant 19 is caught by
    sign-off's own count since commit dd6b78d: the testbench now supplies
    the two SRAM macro modules around the kit's behavioural array, and they
    report every write-through and an `A_BIST_EN` that differs between
    macros (`test=bist` fails on 19 with "writes through at address 0").
    The same checks catch mutants 1 and 92, so the bar stands at 29 of 30
    and 19 of 20 in control (sign-off `mutants`, with `bench` 17 of 17 and
    coverage 97.2% and 96.3% as before). The bench does not reach inside
    the block, so sign-off's `design` check passes. This item is fixed.

Other open points:

- The turned banks' supply stripes are joined to TopMetal1 on every fourth
  stripe only (design review V1), which relies on the stripes of one pin
  being joined inside the SRAM, which the abstract does not show.
- The scan enable's path from its `test_clk` register to the scan flops is
  held constant by case analysis in every sign-off mode, so only the flow's
  SDC times it.
- Global placement's result depends on the thread count (P13 and P14 differ
  only in 4 against 8 threads); the flow runs at `FLOW_THREADS` (14 by default, as in P31).
- The RTL is frozen at commit d29e439.

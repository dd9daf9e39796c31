Runs
====

Runs P10 to E71 use the RTL of commit d29e439 (BIST compare inside the banks,
after the registered fill inputs, set grants and port tables of be10252).
Runs S80 to F87 use that of 92c4dc4, whose ring registers follow each BIST
run and see a core reset alone through a synchronizer (`resets <resets.rst>`_).

One line per run of the flow that decided something. Timing is setup at the
slow corner (slow_1p08V_125C, SRAM slow Liberty, 5% derates, the locked
uncertainty) in functional mode, from ``flow/report_timing.tcl`` up to
placement and one corner a session after the clock tree. Hold is the worst of
all modes at both corners, and is not judged before the clock tree. Figures
marked estimated come from global-route parasitics, and "flow view" marks
figures from the flow's own SDC with both corners in one session. Area is
standard-cell area without macros. Runs up to G5 used the first floorplan
(macro rows), runs from P4 the upright banks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (mm²)
     - record
   * - P1
     - before 42f0c7f
     - detailed placement
     - -0.44
     - -1.94
     - not judged
     - not routed
     - not run
     - 0.61
     - `placement <placement.rst>`_
   * - P2
     - before 42f0c7f
     - detailed placement, south-band fence
     - -0.376
     - not kept
     - not judged
     - not routed
     - not run
     - 0.61
     - `placement <placement.rst>`_
   * - P3
     - 42f0c7f
     - detailed placement
     - -0.261
     - -0.356
     - not judged
     - not routed
     - not run
     - 0.608
     - `placement <placement.rst>`_
   * - C5
     - 8c59eb8
     - clock tree
     - -0.495
     - -4.204
     - -0.106 ns (capture, fast)
     - not routed
     - not run
     - 0.700
     - `backend <backend.rst>`_
   * - G5
     - 8c59eb8
     - global route, stopped in antenna repair
     - -3.945 (estimated)
     - not kept
     - -1.041 ns (estimated)
     - 2,021
     - not run
     - 0.700
     - `backend <backend.rst>`_, `congestion <congestion.rst>`_
   * - P4
     - 8e44981+
     - global placement, stopped in repair
     - -65.5 (global placement)
     - not kept
     - not judged
     - not routed
     - not run
     - not kept
     - `floorplan <floorplan.rst>`_
   * - P5
     - 7a37441
     - detailed placement
     - -0.388
     - -2.224
     - not judged
     - not routed
     - not run
     - 0.60
     - `floorplan <floorplan.rst>`_
   * - C6
     - 7a37441
     - clock tree
     - +0.079 (flow view)
     - 0
     - +0.008 ns (flow view)
     - not routed
     - not run
     - not kept
     - `floorplan <floorplan.rst>`_
   * - G6
     - 7a37441
     - global route
     - -5.872 (estimated)
     - not kept
     - -4.261 ns (estimated)
     - 7,909
     - not run
     - not kept
     - `floorplan <floorplan.rst>`_
   * - P8
     - a5ce0e1 (density 0.45)
     - detailed placement
     - +0.059
     - 0
     - not judged
     - not routed
     - not run
     - not kept
     - `floorplan <floorplan.rst>`_
   * - G8
     - as P8
     - global route, stopped in antenna repair
     - -3.149 (estimated)
     - not kept
     - -2.122 ns (estimated)
     - 609
     - not run
     - not kept
     - `floorplan <floorplan.rst>`_
   * - P10
     - a5ce0e1
     - detailed placement
     - +0.005 (flow view)
     - 0
     - not judged
     - not routed
     - not run
     - 0.62
     - `floorplan <floorplan.rst>`_
   * - C10
     - a5ce0e1
     - clock tree
     - -0.169 (flow view)
     - -0.169
     - +0.039 ns (flow view)
     - not routed
     - not run
     - not kept
     - `floorplan <floorplan.rst>`_
   * - G10
     - a5ce0e1
     - global route, stopped in antenna repair after an hour
     - -2.746 (estimated)
     - not kept
     - -1.972 ns (estimated)
     - 510
     - not run
     - not kept
     - `floorplan <floorplan.rst>`_
   * - G11
     - ef6ed99
     - global route, clock network first
     - -2.607 (estimated)
     - -221.422 (estimated)
     - -0.150 ns (estimated)
     - 247
     - not run
     - 0.70
     - `routing <routing.rst>`_
   * - X11
     - ef6ed99
     - experiment on G11: repairs on global-route parasitics, not kept
     - -0.178 (estimated)
     - -0.621 (estimated)
     - -0.031 ns (estimated)
     - not counted
     - not run
     - not kept
     - `routing <routing.rst>`_
   * - R11
     - ef6ed99 with 20 passes
     - detailed route, stopped in its fourth pass
     - not reached
     - not reached
     - not reached
     - 247
     - 31,413 markers after pass 2
     - not kept
     - `routing <routing.rst>`_
   * - R12
     - ef6ed99
     - detailed route (six passes), final database, GDS, whole sign-off
     - -4.148 (sign-off, func, slow)
     - -995.5 (sign-off)
     - -0.463 ns (shift, slow, sign-off)
     - 247
     - 7,920 router markers; 315 kit-deck violations
     - 0.783
     - `routing <routing.rst>`_
   * - P13
     - 06a45fd (4 threads)
     - detailed placement, anchors without the read registers, no timing-driven passes
     - -0.002
     - not kept
     - not judged
     - not routed
     - not run
     - not read
     - `closure <closure.rst>`_
   * - P14
     - 06a45fd
     - detailed placement, the same on 8 threads
     - -0.167
     - -1.5
     - not judged
     - not routed
     - not run
     - not read
     - `closure <closure.rst>`_
   * - C14, G14
     - 06a45fd with R12's tree script
     - clock tree; global route with 0.4 over each bank, stopped in its extra passes
     - -0.094 after the tree
     - not kept
     - +0.036 ns after the tree
     - not finished
     - not run
     - not read
     - `closure <closure.rst>`_
   * - P15, C15
     - a8bd1fa
     - detailed placement with the read registers anchored; clock tree
     - -0.300 placed, -0.290 after the tree
     - -8.0 placed
     - +0.031 ns after the tree (1,040 hold buffers)
     - not routed
     - not run
     - 0.798 after the tree
     - `closure <closure.rst>`_
   * - G15
     - a8bd1fa
     - global route (0.45, 0.35, 0.15 and 0.25 over each bank), stopped in its extra passes
     - not reached
     - not reached
     - not reached
     - not finished
     - not run
     - 0.798
     - `closure <closure.rst>`_
   * - G15a, G15b
     - experiments on C15
     - global route with R12's reserves and 0.3 or 0.15 over each bank, repair left out
     - -4.137, -4.142 (estimated)
     - -719.6, -964.8 (estimated)
     - -0.117, -0.110 ns (estimated)
     - 2,653 and 2,677
     - not run
     - 0.798
     - `closure <closure.rst>`_
   * - P16, C16
     - 0b219b0
     - detailed placement with the quarter banks anchored and the new grid; clock tree
     - -0.186 placed, -0.023 after the tree
     - -0.8 placed
     - +0.037 ns after the tree (1,023 hold buffers)
     - not routed
     - not run
     - 0.696 placed, 0.799 after the tree
     - `closure <closure.rst>`_
   * - G16
     - 0b219b0
     - global route (0.45, 0.35, 0.15 and 0.25 over each bank); repair stopped
     - -3.019 (estimated)
     - -654.2 (estimated)
     - -0.137 ns (estimated)
     - 7,964
     - not run
     - 0.799
     - `closure <closure.rst>`_
   * - G16c, G16e
     - experiments on C16
     - global route with R12's reserves and 0.3 or 0.2 over each pair, repair left out
     - -5.689, -4.675 (estimated)
     - -1,551.5, -1,353.5 (estimated)
     - -0.180, -0.184 ns (estimated)
     - 3,883 and 2,802
     - not run
     - 0.799
     - `closure <closure.rst>`_
   * - G16d
     - experiment on C16
     - global route with R12's reserves and none over the banks, repair left out
     - -2.208 (estimated)
     - -134.2 (estimated)
     - -0.182 ns (estimated)
     - 479
     - not run
     - 0.799
     - `closure <closure.rst>`_
   * - G17
     - 30ee4e8
     - global route with repair and antenna diodes on C16
     - -0.099 (estimated)
     - -0.484 (estimated)
     - +0.013 ns (estimated, fast)
     - 479 before repair, not read after
     - not run
     - 0.820
     - `closure <closure.rst>`_
   * - C18
     - 1e0ce1e
     - clock tree on P16 with the sequencer and ring delays and clock repeaters
     - -0.082 after the tree
     - -0.082
     - +0.036 ns after the tree (800 hold buffers)
     - not routed
     - not run
     - not read
     - `closure <closure.rst>`_
   * - G18
     - b2cf41d
     - global route with repair on C18; stopped in the antenna repair's incremental route (GRT-0232)
     - -3.990 before repair, -0.017 after (estimated)
     - -0.017 after repair (estimated)
     - +0.100 ns after repair (estimated, fast)
     - 438
     - not run
     - not kept
     - `closure <closure.rst>`_
   * - G18b
     - experiment on C18 (4 threads)
     - global route with the stacks over the banks on every fourth stripe, removed in the database
     - -0.309 (estimated)
     - -2.130 (estimated)
     - +0.080 ns (estimated, fast)
     - 128
     - not run
     - not kept
     - `closure <closure.rst>`_
   * - P19, C19, G19
     - 9a6e106
     - grid with fewer stacks over the banks; detailed placement, clock tree, global route with repair and diodes
     - +0.089 after the tree, -0.165 after global routing (estimated)
     - -0.867 (estimated)
     - +0.030 ns after the tree (956 hold buffers), +0.051 ns after global routing (estimated, fast)
     - 8
     - not run
     - 0.696 placed, 0.804 after the tree, 0.820 routed globally
     - `closure <closure.rst>`_
   * - G20
     - 09c5a64
     - global route with up to 50 congestion passes, repair and diodes on C19
     - -0.363 (estimated, recovery)
     - -2.129 (estimated)
     - +0.060 ns (estimated, fast)
     - 0
     - not run
     - 0.820
     - `closure <closure.rst>`_
   * - G21
     - experiment on C19 (3 threads)
     - global route with reserves of 0.65, 0.5 and 0.15 on Metal2 to Metal4, repair left out
     - -2.379 (estimated)
     - -162.750 (estimated)
     - -0.089 ns (estimated, fast)
     - 734
     - not run
     - 0.804
     - `closure <closure.rst>`_
   * - R20
     - 58974c2 (14 threads, 7 passes), final built without the ECO stage
     - detailed route, antenna diodes and their second route, final database, GDS; sign-off without the kit's decks
     - -1.911 (flow view, func, slow)
     - -107.5 (flow view)
     - +0.004 ns (flow view, func, fast)
     - 0
     - 9,565 router markers (5,251 before the diodes' second route); decks not run
     - 0.821
     - `closure <closure.rst>`_
   * - G22
     - experiment on C19 (3 threads)
     - global route with each supply pad row closed across its bank on Metal5, repair left out
     - not read
     - not read
     - not read
     - 80
     - not run
     - 0.804
     - `closure <closure.rst>`_
   * - G23
     - 6469968
     - global route of the flow with the pad rows closed, repair and diodes on C19
     - -0.306 (estimated)
     - -1.116 (estimated)
     - +0.053 ns (estimated, fast)
     - 80
     - not run
     - not read
     - `closure <closure.rst>`_
   * - G24
     - experiment on G22 (3 threads)
     - global route with the pad rows closed and a Metal5 reserve of 0.05, repair left out
     - -3.519 before repair (estimated)
     - -63.434 (estimated)
     - -0.061 ns (estimated, fast)
     - 0
     - not run
     - 0.804
     - `closure <closure.rst>`_
   * - G25
     - experiment on C19 (14 threads)
     - global route with a Metal5 reserve of 0.05, repair, then diodes at a margin of 30%
     - -0.711 (estimated)
     - -2.368 (estimated)
     - +0.043 ns (estimated, fast)
     - 0
     - not run
     - not read
     - `closure <closure.rst>`_
   * - C26, G26
     - experiment (8 threads)
     - clock tree with the fanout split and without buffers that drive nothing; global route on it, stopped at the diodes (EST-0005)
     - +0.089 after the tree; -2.107 before repair (estimated)
     - -199.748 before repair (estimated)
     - +0.030 ns after the tree
     - 74
     - not run
     - not read
     - `closure <closure.rst>`_
   * - G27a, G27b
     - experiments on C26 (4 threads each)
     - global route only: no Metal5 reserve (a); pad-row obstructions cut at each pad (b)
     - -2.936 before repair (b, estimated)
     - not read
     - not read
     - 77 (a), 68 (b)
     - not run
     - not read
     - `closure <closure.rst>`_
   * - G28
     - the commit that records it (14 threads)
     - global route of the flow on C19: repair, diodes, second repair
     - +0.008 (estimated)
     - 0.000 (estimated)
     - +0.080 ns (estimated, fast)
     - 0
     - detailed route R28
     - not read
     - `closure <closure.rst>`_
   * - R28
     - 5f00c33 (14 threads, default bound of 20)
     - detailed route of G28, stopped in pass 12 without a database
     - not read
     - not read
     - not read
     - 0 (one incremental route warned of congestion)
     - 1,825 router markers after pass 11 (5,209 Metal5 shorts over the banks after pass 5)
     - not read
     - `closure <closure.rst>`_
   * - G29
     - experiment on C19 (1 thread)
     - global route with TopMetal1 also closed over the banks, repair left out
     - -1.590 before repair (estimated)
     - -202.422 (estimated)
     - -0.061 ns (estimated, fast)
     - 0
     - not run
     - not read
     - `closure <closure.rst>`_
   * - G30
     - 0a30459 (2 threads)
     - global route of the flow with TopMetal1 closed over the banks on C19: repair, diodes, second repair
     - +0.019 (estimated)
     - 0.000 (estimated)
     - +0.100 ns (estimated, fast)
     - 0 before repair; the last incremental route warned of congestion
     - not run
     - not read
     - `closure <closure.rst>`_
   * - P31, C31
     - 8c1f4af (14 threads), rebuilt on a new machine
     - synthesis to the clock tree
     - -0.713 after the tree (one endpoint)
     - -0.713
     - +0.039 ns after the tree (900 hold buffers)
     - not routed
     - not run
     - not read
     - `closure <closure.rst>`_
   * - P32, C32
     - 8c1f4af (8 threads)
     - placement and clock tree again at 8 threads
     - +0.096 after the tree
     - 0.000
     - +0.042 ns after the tree (972 hold buffers)
     - not routed
     - not run
     - not read
     - `closure <closure.rst>`_
   * - G31
     - experiment on C31 (6 threads), incremental routes without -allow_congestion
     - global route, repair, diodes and jumpers; the second repair's incremental route read negative usage and stopped (GRT-0116)
     - -0.009 (estimated)
     - -0.009 (estimated)
     - +0.051 ns (estimated, fast)
     - 0 before the jumpers; 2,948,532 after them (bookkeeping fault)
     - not run
     - not read
     - `closure <closure.rst>`_
   * - G31b
     - 613f3aa on C31 (6 threads)
     - global route, repair, diodes only, second repair
     - +0.003 (estimated)
     - 0.000 (estimated)
     - +0.050 ns (estimated, fast)
     - 0 in every route, the incremental ones included
     - not run
     - not read
     - `closure <closure.rst>`_
   * - G32
     - da77c28 with diodes only, on C32 (8 threads)
     - global route, repair, diodes; the second repair's incremental route stopped after 50 minutes of rerouting (GRT-0232)
     - -1.871 after the diodes (estimated)
     - not read
     - +0.033 ns (estimated, fast)
     - 0 before repair; overflow left after the diodes
     - not run
     - not read
     - `closure <closure.rst>`_
   * - R31
     - 613f3aa (10 threads)
     - detailed route of G31b, default bound of 20; stopped in pass 14, no database
     - not read
     - not read
     - not read
     - 0
     - 970 router markers after pass 13 (7,624 after pass 5)
     - not read
     - `closure <closure.rst>`_
   * - R31u
     - experiment on G31b (10 threads), Metal5 without wrong-way wires
     - detailed route; stopped in pass 6, no database
     - not read
     - not read
     - not read
     - 0
     - 9,963 router markers after pass 5 (R31: 7,624)
     - not read
     - `closure <closure.rst>`_
   * - G33
     - 0051580 (6 threads)
     - global route, repair, diodes on C31 (the build of ``make``)
     - +0.003 (estimated)
     - 0.000
     - +0.050 ns (estimated, fast)
     - 0 in every route
     - not run
     - not read
     - `closure <closure.rst>`_
   * - R33
     - 3bfce92 (5 threads), on G31b
     - detailed route, schedule wide17 (repair passes on 17-cell regions); stopped in pass 3
     - not read
     - not read
     - not read
     - 0
     - 29,012 router markers at 70% of pass 3 (R31: 27,656)
     - not read
     - `closure <closure.rst>`_
   * - R33b, R33c
     - 3bfce92 (4 and 6 threads)
     - detailed routes, schedules wide11 and wide24; stopped in passes 2 and 3 for cores
     - not read
     - not read
     - not read
     - 0
     - as R31 up to pass 2
     - not read
     - `closure <closure.rst>`_
   * - R34
     - 931adef (10 threads), on G33
     - detailed route, schedule wide17@10; stopped at 90% of pass 10
     - not read
     - not read
     - not read
     - 0
     - 5,266 router markers after pass 9, 3,273 at 90% of pass 10 (R31: 3,137 after pass 10)
     - not read
     - `closure <closure.rst>`_
   * - G35
     - 931adef with pad rows drawn as the detailed router sees them (5 threads)
     - global route, repair, diodes; the last incremental route stopped on 4 overflows
     - -0.170 after the diodes (estimated)
     - not read
     - +0.072 ns (estimated, fast)
     - 0 in the first two routes, 4 in the last
     - not run
     - not read
     - `closure <closure.rst>`_
   * - G35b
     - G35 with every net routed again after the last incremental route stopped
     - global route, repair, diodes, second route of every net
     - -1.486 (estimated)
     - -78.804
     - +0.063 ns (estimated, fast)
     - 0; 7 bank rows with 9 crossings more than tracks (G33: 71 rows, 158)
     - not run; 200 antenna nets
     - not read
     - `closure <closure.rst>`_
   * - G35c
     - 8b50fa6 (3 threads)
     - global route, repair, diodes, second route of every net and a third repair
     - -0.055 (estimated)
     - -0.168
     - +0.068 ns (estimated, fast)
     - 0 in every route that stands; 36 bank rows with 64 crossings in excess
     - not run; 218 antenna nets
     - not read
     - `closure <closure.rst>`_
   * - R35
     - 8b50fa6 content (12 threads), on G35b
     - detailed route, default bound of 20, all 21 passes (159 minutes), database written
     - not read
     - not read
     - not read
     - 0
     - 6 router markers after pass 20 (1,442 after pass 5; R31: 7,624); 192 antenna nets
     - not read
     - `closure <closure.rst>`_
   * - R36
     - 8b50fa6 (10 threads), on G35c
     - detailed route, default bound of 20, all 21 passes (241 minutes), database written
     - not read
     - not read
     - not read
     - 0
     - 9 router markers after pass 20 (2,536 after pass 5); 204 antenna nets
     - not read
     - `closure <closure.rst>`_
   * - G35d
     - 8b50fa6 with diodes inside the fallback (3 threads), not committed
     - global route; stopped in the fallback's repair (EST-0104)
     - not read
     - not read
     - not read
     - 4 in the last incremental route, as G35
     - not run
     - not read
     - `closure <closure.rst>`_
   * - F36
     - 4d91265 (final stage and sign-off), on R36 without the ECO stage
     - final database, GDS, ``signoff run`` and the decks
     - -1.440 (func and bist, sign-off)
     - -275.4
     - output hold -0.120 (capture, slow) and -0.026 (shift, fast); met elsewhere
     - 0
     - sign-off: 9 routing violations, 5 shorts; LVS 3 shorts; 204 antenna nets
     - 829.7 (sign-off)
     - `closure <closure.rst>`_
   * - E37
     - 5b59dc0 and its first fixes (8 threads), on R36
     - ECO; stopped at RSZ-0074, then in the detailed route on DRT-1010 and 1.1 million first-pass violations
     - +0.353 (no wire parasitics)
     - 0
     - -0.208 (no wire parasitics)
     - not read
     - 1,103,395 after the first pass (3,925 nets routed again)
     - not read
     - `closure <closure.rst>`_
   * - E38
     - every net routed again (9 threads), not committed
     - ECO; stopped in its detailed route once its timing was found to lack wire parasitics
     - +0.353 (no wire parasitics)
     - 0
     - +0.087 slow, +0.001 fast (no wire parasitics)
     - not read
     - not read
     - not read
     - `closure <closure.rst>`_
   * - E39, E40
     - SPEF read back (9 and 10 threads), not committed
     - ECO repair, then stopped in the diodes (E40) or the detailed route (E39)
     - -0.263 after repair (-0.820 before, flow view)
     - -3.4
     - +0.128 slow, +0.050 fast
     - congestion left by the incremental route (GRT-0115), not counted
     - not run
     - not read
     - `closure <closure.rst>`_
   * - E41
     - 5d9b0a1 (10 threads), on R36
     - ECO repair at sign-off's scale, diodes, detailed route stopped after its first pass
     - -0.648 after repair (-1.440 before, flow view at sign-off's scale)
     - -22.8
     - +0.068 slow, +0.051 fast
     - congestion left by the incremental route (GRT-0115), not counted
     - 108,022 after the first pass (R36: 57,859), 35,736 Metal5 shorts
     - not read
     - `closure <closure.rst>`_
   * - E42
     - 3ed6847 (13 threads), on R36
     - as E41 with the pad rows widened; stopped after the first pass
     - -0.648 after repair
     - -22.8
     - +0.068 slow, +0.051 fast
     - GRT-0115, not counted
     - 108,915 after the first pass, 36,332 Metal5 shorts
     - not read
     - `closure <closure.rst>`_
   * - E43
     - 5675158 (14 threads), on R36
     - ECO repair, global route of every net, diodes, detailed route (see the record for where it stood)
     - -0.648 after repair (flow view at sign-off's scale)
     - -22.8
     - +0.068 slow, +0.051 fast
     - 0 in every route
     - 451 after pass 13 (R36: 356), not ended when landed
     - not read
     - `closure <closure.rst>`_
   * - E44
     - a4ea713 (11 threads), on R36
     - ECO as E43; stopped in its global route once the setup repair was found unable to buffer
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `closure <closure.rst>`_
   * - E45a
     - flat -0.40 ns output hold against the flow's reference (12 threads), not committed
     - ECO; stopped in hold repair at the buffer limit (RSZ-0060, 2,320 hold buffers)
     - -0.126 after setup repair (flow view)
     - -0.2
     - -0.273 slow, -0.361 fast before repair (773 endpoints)
     - not run
     - not run
     - not read
     - `closure <closure.rst>`_
   * - E45b
     - capture's reference register at 0.0 ns (12 threads), not committed
     - ECO; stopped in its global route once the reference was found timed early
     - -0.126 after repair (flow view)
     - -0.2
     - +0.068 slow, +0.051 fast (reference not binding)
     - not read
     - not run
     - not read
     - `closure <closure.rst>`_
   * - E45
     - 2053e9f (12 threads), on R36
     - ECO repair with buffering, reconstruction outputs held as in capture; global route of every net stopped on overflow (GRT-0116)
     - -0.126 after repair (flow view at sign-off's scale)
     - -0.2
     - +0.068 slow, +0.051 fast (reconstruction outputs held as in capture)
     - 613 after 50 passes, 371 of them at the east edge
     - not run
     - not read
     - `closure <closure.rst>`_
   * - E46
     - 67a7d7c (12 threads), on R36
     - ECO repair with buffering, global route of every net, diodes, detailed route; stopped in pass 14
     - -0.126 after repair (flow view at sign-off's scale)
     - -0.2
     - +0.068 slow, +0.051 fast
     - 0 in every route
     - 386 after pass 13 (E43: 451)
     - not read
     - `closure <closure.rst>`_
   * - X46
     - R36's database, experiment, not committed as run
     - detailed route of 50 removed nets on the kept wires, copied back after extraction
     - not read
     - not read
     - not read
     - not read
     - 9 after pass 3 (R36's own)
     - not read
     - `closure <closure.rst>`_
   * - E47a
     - touched nets only (3 threads), not committed
     - ECO repair, route of the touched nets; stopped after pass 2 on DRT-0206 (32 nets broken by pin swaps and removed buffers)
     - -0.126 after repair (flow view)
     - -0.2
     - +0.068 slow, +0.051 fast
     - 54 in the touched nets' global route
     - 3,972 after pass 2
     - not read
     - `closure <closure.rst>`_
   * - E47b
     - 14a3778 without its antenna split (3 threads), on R36
     - ECO repair, route of 3,873 touched nets on the kept wires, 20 passes in 50 minutes; antenna repair crashed (signal 11), no database
     - -0.126 after repair (flow view)
     - -0.2
     - +0.068 slow, +0.051 fast
     - not counted
     - 4 after pass 20 (R36: 9); 193 antenna nets
     - not read
     - `closure <closure.rst>`_
   * - E48
     - 14a3778, antennas at d8eb7bc (14 threads), on R36
     - ECO on the kept wires, antenna session, final stage, ``signoff run`` without the decks
     - -8.430 (sign-off; touched nets detoured)
     - -1605
     - +0.041 fast (sign-off)
     - 54 in the touched nets' global route
     - 3 router markers; sign-off 18,457 minimum-area faults (patches dropped), 1 short; 2 antenna nets
     - 838.0 (sign-off)
     - `closure <closure.rst>`_
   * - E49
     - d3bc77f, antennas at d5b4ef8 (12 threads), on R36
     - ECO repair, global route of every net, untouched nets' guides and wires restored, detailed route; not ended when landed
     - -0.126 after repair (flow view)
     - -0.2
     - +0.068 slow, +0.051 fast (flow view)
     - 0
     - 413 after pass 11 (E47b: 213)
     - not read
     - `closure <closure.rst>`_
   * - P50
     - 39fde00's parent, probes not committed (4 threads each), on R36 and E48
     - global routes of E48's 3,201 touched nets on its kept wires, with each setting of adjustment and congestion passes; incremental route over R36's stored guides
     - not timed
     - not timed
     - not timed
     - 151 at no adjustment and 5 passes (E48's setting: 169)
     - not routed
     - not read
     - `closure <closure.rst>`_
   * - E50a
     - d30e608 (14 threads), on R36
     - ECO repair and the touched nets' global route (11 s, 132 overflows); the detailed route stopped on DRT-1010 at 52 kept wires
     - -0.126 after repair (flow view)
     - -0.2
     - +0.068 slow, +0.051 fast (flow view)
     - 132
     - stopped
     - not read
     - `closure <closure.rst>`_
   * - E50
     - 39fde00 (8 threads), on R36
     - ECO round on R36: repair, route of 3,873 touched nets on the kept wires (23 minutes), antenna session, final stage, ``signoff run`` without the decks (DRC stopped when E52 superseded it)
     - -1.033 (sign-off)
     - -113.2
     - met in every mode (sign-off; capture output hold +0.222 ns slow)
     - 132 in the touched nets' global route
     - 2 router markers; sign-off 2 shorts (routing and LVS); 1 antenna net
     - 837.8 (sign-off)
     - `closure <closure.rst>`_
   * - E51
     - d30e608 with capture mode's output hold reference (7 threads), on R36
     - as E50 with the reconstruction outputs held to capture mode's reference; stopped after pass 11 of the detailed route (407 markers), not needed once E50 passed output hold
     - -0.126 after repair (flow view)
     - -0.2
     - +0.068 slow, +0.051 fast (flow view, capture reference)
     - not read
     - 407 after pass 11
     - not read
     - `closure <closure.rst>`_
   * - E52
     - 39fde00 (8 threads), on E50
     - second ECO round: repair on E50's routes, route of 1,195 touched nets, antenna session, final stage, ``signoff run`` (decks apart)
     - -0.646 (sign-off)
     - -62.5
     - met in every mode (sign-off)
     - 59 in the touched nets' global route
     - 0 router markers after pass 16; sign-off routing and LVS clean; 2 antenna nets
     - 840.0 (sign-off)
     - `closure <closure.rst>`_
   * - E53a
     - fdc394a (7 threads), on E50
     - second ECO round with buffers at the bank pins after setup repair (112), 960 touched nets; antenna session; stopped before sign-off
     - -1.127 (flow view after the antenna session)
     - -131.3
     - +0.123 slow, +0.048 fast (flow view)
     - not read
     - 10 router markers after pass 20, 0 after the antenna session
     - not read
     - `closure <closure.rst>`_
   * - E54
     - fdc394a (8 threads), on E52
     - third ECO round with the bank-pin buffers after setup repair (108), 476 touched nets, antenna session, final stage, ``signoff run`` (stopped after ``power``; LVS clean)
     - -0.732 (sign-off)
     - -95.5
     - +0.122 slow, +0.051 fast (flow view)
     - 5 in the touched nets' global route
     - 0 router markers after pass 13; no antenna net; LVS clean
     - not read
     - `closure <closure.rst>`_
   * - E55
     - 0f6e3bc (7 threads), on E52
     - third ECO round with the bank-pin buffers ahead of setup repair (108), 533 touched nets, antenna session, final stage, own checks, ``signoff run`` (decks still running when landed)
     - -0.560 (sign-off)
     - -63.4
     - met in every mode (sign-off; worst +0.032 ns, capture, slow)
     - 7 in the touched nets' global route
     - 0 router markers after pass 11; sign-off routing, LVS and antennas clean; 8 slew and 2 load pins at SRAM pins
     - 842.0 (sign-off)
     - `closure <closure.rst>`_
   * - E56
     - 17ba859 (8 threads), on E52
     - third ECO round with bank-pin buffers and 22 buffers beside slow drivers ahead of setup repair, 533 touched nets, antenna session, final stage, own checks, hand-off views, ``signoff run`` with the decks
     - -0.507 (sign-off)
     - -39.2
     - met in every mode (sign-off; worst +0.034 ns, capture, slow)
     - 52 in the touched nets' global route
     - 0 router markers after pass 11; sign-off routing, DRC, LVS and antennas clean; 4 slew and 4 load pins at SRAM pins
     - 842.4 (sign-off)
     - `closure <closure.rst>`_
   * - E57
     - 17ba859 (8 threads), on E56
     - fourth ECO round: repair to +0.052 ns (flow view), 243 touched nets, antenna session, final stage; sign-off stopped
     - -0.565 (flow view, final stage)
     - -43.2
     - +0.124 slow, +0.049 fast (flow view)
     - not read
     - 0 router markers after pass 14, 0 after the antenna session
     - not read
     - `closure <closure.rst>`_
   * - E58
     - e119ca3 with setup margin 0.4 ns, not committed (14 threads), on E56
     - fourth ECO round with setup repair's margin at 0.4 ns: repair to -0.160 ns (flow view), 846 touched nets, antenna session, final stage; sign-off stopped
     - -0.806 (flow view, final stage)
     - -126.9
     - +0.124 slow, +0.044 fast (flow view)
     - not read
     - 0 router markers after pass 9, 0 after the antenna session
     - not read
     - `closure <closure.rst>`_
   * - P60
     - 7ce1c15, probes not committed (4 to 6 threads), on E56
     - E56's final database timed from the placement estimate with scaled wire RC, against its extraction
     - +0.163 estimated, -0.507 extracted; -0.474 at R x1, C x1.1 with the corner scales
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - `closure <closure.rst>`_
   * - E60
     - 7ce1c15 with the scaled estimate and a timing of the touched nets' global routes, not committed (7 threads), on E56
     - fourth ECO round: repair to +0.015 ns, +0.054 ns on the touched nets' global routes, 295 touched nets, antenna session, final stage; sign-off stopped
     - -0.581 (flow view, final stage)
     - -58.9
     - +0.124 slow, +0.047 fast (flow view)
     - not read
     - 0 router markers after pass 17, 0 after the antenna session
     - not read
     - `closure <closure.rst>`_
   * - P61
     - probe not committed (4 threads), on E60
     - E60's final database with the kept nets at E56's extraction and the touched nets at E60's
     - +0.054 (kept nets as in E56), -0.581 (as routed)
     - 0
     - not timed
     - not routed
     - not routed
     - not read
     - `closure <closure.rst>`_
   * - E61
     - E60's scripts with every kept wire fixed, not committed (7 threads), on E56
     - fourth ECO round, detailed route stopped
     - +0.054 before the detailed route (flow view)
     - 0
     - +0.081 slow, +0.028 fast (flow view, global routes)
     - not read
     - 165 router markers after pass 17 (stopped)
     - not read
     - `closure <closure.rst>`_
   * - E62
     - E61's with fixed wiring only within 0.65 ns of a setup miss (6,498 wires), bank pins within 5%, not committed (7 threads), on E56
     - fourth ECO round, detailed route stopped
     - +0.054 before the detailed route (flow view)
     - 0
     - +0.062 slow, +0.028 fast (flow view, global routes)
     - not read
     - 118 router markers after pass 6 (stopped)
     - not read
     - `closure <closure.rst>`_
   * - E63
     - E62's with the route in two parts (fixed wires in markers freed after pass 6), not committed (7 threads), on E56
     - fourth ECO round, detailed route stopped
     - +0.054 before the detailed route (flow view)
     - 0
     - +0.062 slow, +0.028 fast (flow view, global routes)
     - not read
     - 118 markers after the first part, 217 five passes into the second (stopped)
     - not read
     - `closure <closure.rst>`_
   * - E64
     - E63's with fixed wiring within 0.3 ns (2,413 wires), not committed (7 threads), on E56
     - fourth ECO round, detailed route stopped
     - +0.054 before the detailed route (flow view)
     - 0
     - +0.062 slow, +0.028 fast (flow view, global routes)
     - not read
     - 21 markers after the first part, 36 nine passes into the second (stopped)
     - not read
     - `closure <closure.rst>`_
   * - E65
     - E64's with every critical wire movable after pass 6, not committed (7 threads), on E56
     - fourth ECO round, detailed route stopped
     - +0.054 before the detailed route (flow view)
     - 0
     - +0.062 slow, +0.028 fast (flow view, global routes)
     - not read
     - 21 markers after the first part, 41 five passes into the second (stopped)
     - not read
     - `closure <closure.rst>`_
   * - E66
     - E64's fixed wires (2,413) for 20 passes, not committed (7 threads), on E56
     - fourth ECO round, detailed route stopped in its second part
     - +0.054 before the detailed route (flow view)
     - 0
     - +0.062 slow, +0.028 fast (flow view, global routes)
     - not read
     - 12 markers after pass 20, 24 in the second part (stopped)
     - not read
     - `closure <closure.rst>`_
   * - E67
     - fixed wiring within 0.15 ns of a setup miss and 0.05 ns of a hold miss (680 wires) for 20 passes, then a second part in the same session, not committed (7 threads), on E56
     - fourth ECO round; the antenna session stopped on DRT-1231
     - -2.291 (probe of its routed database, clock network broken)
     - -231.4
     - -0.574 slow, -0.224 fast (probe)
     - not read
     - 2 markers after pass 20, 4 after the second part; 680 nets left without wires
     - not read
     - `closure <closure.rst>`_
   * - E68
     - E67's with the markers' nets' wires removed before the second part, not committed (7 threads), on E56
     - stopped in its first part
     - not read
     - not read
     - not read
     - not read
     - stopped
     - not read
     - `closure <closure.rst>`_
   * - E69
     - E67's routed database with the 680 critical wires put back in a session of its own, not committed (14 threads)
     - detailed route, antenna session, final stage; sign-off stopped
     - -2.135 (flow view, final stage)
     - -221.4
     - +0.124 slow, +0.038 fast (flow view)
     - not read
     - 0 router markers after pass 6, 0 after the antenna session
     - not read
     - `closure <closure.rst>`_
   * - E70
     - c687c68 (14 threads), on E56
     - fourth ECO round with the critical wires (680) fixed for 20 passes and put back as routed wiring in the antenna session; antenna session, final stage; sign-off stopped
     - -2.135 (flow view, final stage)
     - -221.3
     - +0.124 slow, +0.038 fast (flow view)
     - not read
     - 2 router markers after pass 20, 0 after the antenna session
     - not read
     - `closure <closure.rst>`_
   * - E71
     - d83f313 with the critical kept wires' guide regions at adjustment 0.5 for the touched nets' global route, not committed (14 threads), on E56
     - fourth ECO round, antenna session, final stage; no sign-off
     - -2.155 (flow view, final stage)
     - -381.7
     - +0.124 slow, +0.052 fast (flow view)
     - not read
     - 3 router markers after pass 20 and after the antenna session
     - not read
     - `closure <closure.rst>`_
   * - P80
     - 0e4b1b7 (14 threads), run S80: ``make signoff`` from a clean checkout, RTL 92c4dc4
     - synthesis to detailed placement (12 minutes); chains 349 to 356 flops, 2.0% apart
     - -0.333 (flow view, 24 endpoints; worst into ``u_full0_port.entry_q``)
     - -2.4
     - not judged
     - not routed
     - not run
     - not read
     - `resets <resets.rst>`_
   * - C80
     - S80 (14 threads)
     - clock tree, repair (4 minutes); 114 buffers, 774 hold buffers
     - -0.599 (flow view; worst at a full set arbiter)
     - -14.480
     - +0.027 ns (flow view)
     - not routed
     - not run
     - not read
     - `resets <resets.rst>`_
   * - G80
     - S80 (14 threads)
     - global route, repair, 561 diodes in five passes (17 minutes)
     - -0.200 (estimated)
     - -0.530
     - +0.100 ns (estimated, fast)
     - 0 in every route
     - not run
     - not read
     - `resets <resets.rst>`_
   * - R80
     - S80 (14 threads)
     - detailed route of G80; stopped in pass 9 (1 h 53 min), no database
     - not read
     - not read
     - not read
     - 0
     - 6,122 router markers after pass 8 (R36: 1,900; R31: 5,546); 66 bank rows in excess on G80
     - not read
     - `resets <resets.rst>`_
   * - G81
     - S80's clock tree with the route of every net forced after the second repair, not committed (14 threads)
     - global route, repair, diodes, second repair, route of every net; its repair's incremental route stopped (GRT-0228)
     - -3.174 (estimated, before that repair)
     - -524.2
     - +0.132 ns slow (estimated)
     - 3 after the route of every net
     - not run
     - not read
     - `resets <resets.rst>`_
   * - G82
     - S80's clock tree with a Metal5 region adjustment of 0.2 over each upright bank, not committed (7 threads)
     - first global route only; stopped with G83 (0.35)
     - -7.346 (estimated, before repair)
     - -1550.2
     - -0.078 ns fast (estimated)
     - 10,898 (the adjustment replaced the pad rows' closure: Metal5 capacity 1.24 M against 0.77 M)
     - not run
     - not read
     - `resets <resets.rst>`_
   * - G84
     - G80's database with every net routed again in a session of its own, not committed (14 threads)
     - route of every net (17 bank rows in excess, 30 crossings), repair; its incremental route stopped (GRT-0228)
     - -6.872 (estimated, before repair)
     - -877.3
     - -0.046 ns fast (estimated)
     - 9
     - not run
     - not read
     - `resets <resets.rst>`_
   * - R85
     - 0ba8ac2 (13 threads), on G80
     - detailed route with the bank rows balanced (220 crossings moved); stopped in pass 13 after 4 h 43 min, since passes 11 and 12 ran mostly in one thread for 36 and 50 minutes; no database
     - not read
     - not read
     - not read
     - 0
     - 567 router markers after pass 12 (R36: 666; R80: 6,122 after pass 8); 308 Metal5 shorts
     - not read
     - `resets <resets.rst>`_
   * - R86
     - 0ba8ac2 with ``FLOW_ROUTE_PASSES=10`` (10 threads), on G80
     - detailed route with the bank rows balanced, bound to 11 passes, for an early sign-off reading; stopped in pass 2, since beside R85 on shared cores it would not have ended within the session; no database
     - not read
     - not read
     - not read
     - 0
     - 39,895 router markers after pass 1 (as R85)
     - not read
     - `resets <resets.rst>`_
   * - P86
     - S80's synthesis and a one-hot variant, not committed (1 thread)
     - synthesized netlists timed with ideal clocks and no wires
     - +2.40 worst into a port queue (variant +2.16)
     - not read
     - not judged
     - not routed
     - not run
     - not read
     - `resets <resets.rst>`_
   * - R87
     - 0ba8ac2 with ``FLOW_ROUTE_PASSES=5`` (14 threads), on G80
     - detailed route with the bank rows balanced, six passes (64 minutes), database written
     - not read
     - not read
     - not read
     - 0
     - 3,950 router markers after pass 5 (as R85)
     - not read
     - `resets <resets.rst>`_
   * - F87
     - 0ba8ac2 (14 threads), on R87 without the ECO stage
     - final stage, ``signoff run --only`` without the DRC deck and the function checks
     - -1.968 (func and bist, slow; 822 endpoints); recovery -0.313
     - -514.9
     - +0.052 ns (func, fast)
     - 0
     - 1,597 shorts, 3,764 markers; LVS 295 shorts; 117 antenna nets
     - 0.831
     - `resets <resets.rst>`_
   * - R88
     - bc6338c's route continuation as a script of its own (14 threads), on R87
     - detailed route continued in the router's incremental mode; three counting passes (1.5 minutes), stopped in its first repair pass for R89
     - not read
     - not read
     - not read
     - 0
     - 3,941 router markers after the counting passes (R87: 3,950)
     - not read
     - `resets <resets.rst>`_
   * - R89
     - bc6338c (14 threads), on R87
     - ``make route``: the second route stage on R87's database, a database after every pass; all 21 passes (4 h 46 min), database written
     - not read
     - not read
     - not read
     - 0
     - 22 router markers after pass 20 (R36: 9), 113 antenna nets; 260 of pass 10's 800 at H1's north-east corner, none of pass 15's 139
     - not read
     - `resets <resets.rst>`_
   * - R90
     - experiment, not committed (8 threads), on R89's pass-10 snapshot
     - detailed route continued with the repair passes on regions of 14 cells; stopped in its second pass
     - not read
     - not read
     - not read
     - 0
     - 730 router markers after one pass of 24 minutes (R89: 662 after 17)
     - not read
     - `resets <resets.rst>`_
   * - P91
     - bc6338c (8 threads), on R89's pass-11 snapshot
     - route stage finished from the snapshot with no repair pass, then the first ECO round's repair; its detailed route stopped after its counting passes
     - -1.968 before repair; -0.388 after (estimate), +0.080 with touched nets on their global routes
     - -519.3; -8.75 after
     - -0.254 (slow) on the global routes
     - 0
     - 662 router markers; 5,802 in the ECO round's route after its counting passes
     - not read
     - `resets <resets.rst>`_
   * - P92
     - experiment, not committed (7 threads), on R89's pass-12 snapshot
     - the wires of the 287 nets through H1's north-east corner destroyed, then routed on in the incremental mode; stopped after its first repair pass
     - not read
     - not read
     - not read
     - 0
     - 985 router markers after the first repair pass, 214 of them at the corner
     - not read
     - `resets <resets.rst>`_
   * - S93
     - experiment, not committed (14 threads), from S80's floorplan
     - macro placement with a 40 um passage above the upper half banks, then the flow; stopped in the global-route stage's first setup repair (GRT-0228, an edge usage underflow)
     - -2.177 before repair, -0.922 after the slew and load repair (estimate)
     - -355.5 before repair
     - not read
     - stopped
     - not routed
     - not read
     - `resets <resets.rst>`_
   * - F94
     - c1c85c6 (14 threads), on R89
     - ``make final``: the first ECO round's repair and detailed route; running at landing
     - -1.956 before repair; -0.320 after (estimate), +0.080 with touched nets on their global routes
     - -508.4; -8.88 after
     - -0.256 (slow) on the global routes
     - 0
     - 549 router markers after the ECO route's pass 9; after pass 5, 531 of 645 Metal5 shorts over the banks
     - not read
     - `resets <resets.rst>`_

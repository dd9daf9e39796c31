First routed pass
=================

These runs took the upright-bank floorplan from the clock tree to a routed
database, GDS and the first whole sign-off run. Placement and the clock tree
were rebuilt from a clean build at commit 1af77af and gave the figures of
runs P10 and C10 again (the flow is deterministic at a fixed thread count):
43,037 cells after the tree, setup -0.169 ns and hold +0.039 ns in the flow's
view. The clock report (``make flow-clocks``) on that tree:

.. code-block:: text

   Clock arrivals (4_1_cts): clock, pins, slow min, mean, max, skew, fast min, mean, max, skew
     core_clk  registers  5570   3.603  3.912  4.286  0.684   1.520  1.683  1.908  0.389
     core_clk  macros       14   2.955  3.201  3.519  0.564   1.265  1.401  1.668  0.403
     ring_clk  registers    96   1.607  3.954  4.063  2.457   0.653  1.596  1.661  1.009

The macros' clock pins lead their bank registers by 0.55 to 1.02 ns at the
slow corner (0.19 to 0.53 ns fast). One ring register is clocked 2.3 ns ahead
of the others (ring minimum 1.607 ns against a mean of 3.954 ns): it hangs
ahead of the ring tree's delay buffers. That spread is open.

Clock-first global routing (G11)
--------------------------------

G8 and G10 lost their timing to clock-tree nets that the congestion passes
had detoured round pairs of banks. G11 routes the clock network first, on an
empty grid, and keeps it (``flow/clock_route.tcl``): 1,901 nets, 418 mm of
wire and no overflow. The other 41,981 nets are then routed alone, with the
same reserves as G10, and the two sets of routes are loaded together.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          279197        165820           59.39%             0 /  0 /  0
   Metal3          449785        242552           53.93%             0 /  0 /  0
   Metal4          361739        168864           46.68%             0 /  2 / 82
   Metal5          800513        291804           36.45%             2 /  1 / 163
   TopMetal1        80889         15012           18.56%             0 /  1 /  2
   Total          1972123        884052           44.83%             2 /  4 / 247

Overflow fell from 510 to 247, and the estimated hold from -1.972 to
-0.150 ns. The second route does not count the clock's own use of each gcell
edge, so these 247 are a lower bound; the detailed router absorbs the
overlap. Estimated setup stayed at -2.607 ns (TNS -221.4 ns), now from
signal nets that global routing lengthened past their drivers, for example an
``sg13g2_inv_1`` that drives 0.586 pF with a 3.6 ns edge into a fill-buffer
clock gate, and a reset fan-out buffer on 0.389 pF. The antenna check on the
global routes counted 769 nets and 807 pins in violation. The stage took
11 minutes on 8 threads. While estimating, the tool warned (EST-0026) that
routes to some pins were missing after the two route sets were loaded (1,001
warnings, the tool's cap); the detailed router found a guide for every net.

Repair on global-route parasitics (X11)
---------------------------------------

An experiment on G11's database, not kept, ran the stock repairs with
incremental global routing, on 4 threads:

.. code-block:: text

   after global route       setup -2.607 ns (TNS -221.422)   hold -0.150 ns
   repair_design            setup -0.702 ns (TNS -107.148)   hold -0.525 ns   452 buffers, 115 resized, 36 s
   repair_timing -setup     setup -0.178 ns (TNS   -0.621)   hold -0.525 ns   42 buffers, 169 resized
   repair_timing -hold      setup -0.178 ns (TNS   -0.621)   hold -0.031 ns   1 buffer

So the estimated misses of G11 are repairable in about eight minutes. The
flow does not yet repair there; ``flow/eco.tcl`` holds the same repairs for
the routed database, to run once detailed routing converges.

Detailed routing (R11, R12)
---------------------------

R11 ran detailed routing on G11's guides with 20 search-and-repair passes
on 8 threads. Each pass took about 15 minutes, and the markers fell slowly:

.. code-block:: text

   pass 0   65,267 markers   16 min 52 s   (Metal2 shorts 19,147, Metal5 shorts 15,639)
   pass 1   33,488           15 min 13 s
   pass 2   31,413           13 min 54 s

Twenty passes would have taken four to five hours, so R11 was stopped in its
fourth pass. R12 routes the same guides with five passes on 14 threads, to
reach a routed database, GDS and a whole sign-off run in this pass; the
markers it leaves are listed as misses.

R12 took 55 minutes, six passes (0 to 5; ``-droute_end_iter 5``):

.. code-block:: text

   pass 0   65,267 markers   11 min 57 s
   pass 1   33,488            9 min 56 s
   pass 2   31,413            8 min 12 s
   pass 3   11,326           10 min  8 s
   pass 4    8,606            7 min 37 s
   pass 5    7,920            3 min 53 s

   Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..l1
   Metal Spacing       47     11     41    222      6
   Recheck              0      0      0      4      0
   Short              131     40     78   7340      0

Binned by place, the Metal5 markers lie over the three middle pairs of banks
(x = 600 to 800, 1,000 to 1,200 and 1,500 to 1,700 um, y = 300 to 900 um),
and only 156 of them touch VDD or VSS; the rest are signal against signal.
Over the upright banks Metal5 is the only layer across, and the global
route's 163 Metal5 overflows sit there too. The picture
(``doc/layout_routed.png``) shows the markers in white. The antenna check
after routing counts 621 nets and 648 pins. The final stage (extraction and
GDS) took under 2 minutes; ``flow/final.tcl`` read setup -3.342 ns
(TNS -505.5 ns) and hold -0.091 ns at the slow corner, hold -0.026 ns at the
fast, with cell area 0.783 mm² (62.2% of the core with the macros).

The project's own checks on the final database:

.. code-block:: text

   PASS hold_area: 967 hold buffers, 14080 um2, 1.80% of 783151 um2 of cells (limit 10%)
   PASS shift_edges: slow corner, closest groups 8.029 ns apart (limit 8.0 ns)
   PASS shift_edges: fast corner, closest groups 8.979 ns apart (limit 8.0 ns)
   PASS utilization: 52.0% at the floorplan, 62.2% routed (783151 um2 of cells, 1042375 um2 of macros, core 2936937 um2)
   Shift IR VDD: worst drop 10.30 mV, 0.858% of 1.20 V
   Shift IR VSS: worst drop 43.00 mV, 3.583% of 1.20 V
   scan shift simulation, final netlist: 70 passed, 0 failed
   four-state simulation, final netlist: 38 passed, 0 failed

The shift IR miss sits in the channel between the first and second pairs
(worst nodes near 572, 699 um). Sign-off's workload analysis finds its worst
VSS node at the same place, at twice the VDD drop, so the VSS grid's
connection in that channel is the suspect; it has not been traced.

Whole sign-off run
------------------

``signoff run signoff/sws.toml -j 8 --record`` on R12's final database and
GDS, with the pending list of the previous runs, which named items that had
not run yet. Each check below marked "row" had all its own items pass and
failed only because a pending row named it with nothing left to fail; those
rows are removed.

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, coverage, mutants
   row   placement, grid, parasitics, power, corners, gatesim, ir, macros,
         equiv, rtl, constrained, exceptions, sdc
   OPEN  antenna      0 of 1    621 nets over the ratio of 200
   OPEN  electrical  13 of 37   441 slew and 431 load misses at the slow corner
   OPEN  slack       56 of 78   setup -4.148 ns, recovery -1.257 ns, hold -0.463 ns
   OPEN  routing      4 of 14   7,875 violations, 7,321 of them Metal5 shorts
   OPEN  clocks      29 of 41   port skew 1.236 ns (test_clk), 0.519 ns (core_clk)
   OPEN  lvs         10 of 11   77 shorts
   OPEN  drc          3 of 13   315 violations (Metal5 spacing 173, TopVia2 60)
   FAIL  record       0 of 1    a stale pending row; 21 figures written to runs/signoff.csv

So equivalence of the final netlist to the RTL, the gate-level simulation,
the grid, macros, parasitics, power and the workload IR drop pass on the
routed block. The workload IR drop's worst nodes (from sign-off's voltage
files) are 5.5 mV on VDD and 11.3 mV on VSS (0.46% and 0.94% of 1.2 V), the
VSS node in the same channel as the shift-mode miss. Workload power is
192.1 mW.

The kit's decks took 2 hours 7 minutes of the run's 2 hours 10 minutes
(7,623 s). They found 315 violations: 255 metal spacing and width at the
router's open markers (Metal5 spacing 173, Metal4 31, Metal2 28), and 24
TopVia2 width and 36 TopVia2 space violations at the supply pins on the long
edges (for example at 388.0, 3.3 um), which come from the grid script's
TopVia2 cuts under the TopMetal2 pins and not from routing. The router's
shorts merge on one layer and appear in LVS (77 shorts) instead. Density was
not checked, and the SRAMs are black boxes to the decks. The verdict was
SIGNOFF FAIL, from the stale pending rows alone; with them removed, the
open items are routing, antenna, drc, lvs, slack, clocks and electrical, and
the own check shift_ir.

What failed or went unchecked
-----------------------------

The route is not clean, so DRC, LVS and antennas fail with it, and the
timing and electrical figures include nets that Metal5 shorts merge. No
timing repair runs after the clock tree's; X11 shows what the stock repairs
reach on global-route parasitics. The ECO script (``flow/eco.tcl``) has not
run. Twenty-pass detailed routing (R11) was stopped, so whether the markers
fall to zero with more passes on these guides is not known.

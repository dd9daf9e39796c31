Closure runs P13 to R16
=======================

These runs take the block from run R12 (7,920 router markers, no timing
repair after the clock tree) towards a clean route. They start from a
diagnosis of R12's global route, then change the placement, the global route
and the grid, and add repair after global routing and a scripted ECO after
detailed routing.

Diagnosis of R12's global route
-------------------------------

``tools/route_crossings.py`` reads a global-routed database and its route
segments, takes every net with a Metal5 segment across an upright bank column,
traces the net through buffers and gates to the named registers, ports and
macro pins at its ends, and sorts it by where it comes from. It also counts
the Metal5 tracks that cross the whole column clear of the supply via stacks.
On R12 (``build/flow/5_1_grt.odb`` and ``5_1_all.segments``):

.. code-block:: text

   column (um)  recon  crossbars  fill  address  BIST  scan  reset  clock  tie  other  total  tracks  free
   116-234        315         68    56        4    31     2      0     47  114      0    637    1868  1315
   239-358        315         65    55        6    30     2      0     47  139      0    659    1868  1315
   596-714        124        316   128        8    69     2      1     43   78      0    769    1868  1315
   719-838        116        312   125        8    77     2      1     43   75      0    759    1868  1315
   1020-1139      113        373   133       11    98     1      0     59  122      1    911    2008  1416
   1144-1263      120        366   129       11    98     1      0     59  119      1    904    2008  1416
   1500-1619      238        336    96        8    59     3      1     30   95     10    876    1868  1315
   1624-1743      229        329    90        8    57     3      0     30   82     13    841    1868  1315
   1976-2094      232         79    79        3   120     3      1      6   99      1    623    1868  1315
   2099-2218      232         72    76        3   119     3      1      6   87      1    600    1868  1315

Three things stand out. The supply stacks leave 70% of the Metal5 tracks
free across a column, while global routing counted 95% (adjustment 0.05), so
it promised the detailed router about a third more than exists. A fifth of
the crossings are nets from tie cells: every constant input of a bank has its
own tie cell, and placement left them on the far side of the bank. And the
placed design put whole register files on the wrong side of their banks. For
bank F2, whose pins face channel 3, the read-data registers sat in channel 4
and the write-data registers in channel 1, 900 um from the pins:

.. code-block:: text

   g_full_bank[2].u_bank   read_data[]   ch4 75, south band 53
                           wdata_q[]     ch1 70, south band 58
                           tie cells     ch4 and south band, none in ch3

The placer's density force pushes cells off a macro to the nearer side,
whatever their nets say, and nothing pulls them back across a 120 um bank.
The reconstruction bus's 257 bits cross each column once, 200 to 315 times
with its gating, on a 3.4 ns budget because both stages sat at the west edge.

Anchors (runs P13 to P16)
-------------------------

``flow/anchors.tcl`` places, before global placement, every register and tie
cell that meets a bank pin in the first 40 um of rows beside that pin (a read
register is found through the two gates of the test bypass), the cells of
the quarter banks in the rows above their north-facing pins, the
reconstruction's first stage beside its west pins and its second stage beside
its east pins. They are held during global placement and released for
detailed placement. The one full-period hop of the bus then crosses the
block, with two repeaters a bit in the channels.

With the anchors, the timing-driven passes of global placement no longer pay
for themselves. Their two virtual repairs took 36 of the stage's 37 minutes;
without them global placement takes 40 seconds:

.. code-block:: text

   run  anchors                        global placement   setup after detailed placement
   P10  none, timing-driven            37 min             +0.005 ns
   P13  banks and edges, 4 threads     40 s               -0.002 ns (1 endpoint)
   P14  the same, 8 threads            about 1 min        -0.167 ns (22 endpoints)
   P15  with the read registers        about 1 min        -0.300 ns (60 endpoints)
   P16  with the quarter banks         about 1 min        -0.186 ns (9 endpoints)

P13 and P14 differ only in the thread count, which changes global
placement's result. From P15 on, the worst paths are the banks' read paths,
which the macros' early clock covers after the tree: after the clock tree's
repair P15 reads -0.290 ns and P16 -0.023 ns of setup and +0.031 and +0.037
ns of hold, with 1,040 and 1,023 hold buffers (963 in R12).

Global route on the anchored placement (G16 to G16e)
----------------------------------------------------

The first global-route settings for the anchored placement kept 64% of the
Metal5 tracks over each bank by a region adjustment, on top of layer
reserves of 0.45, 0.35 and 0.15 on Metal2 to Metal4 taken from experience on
other blocks. G16 ended with 7,964 overflows. Its second route spent most of
its 35 minutes in the router's 25 extra passes, which each take 40 s to 1.5
min at this overflow. Experiments on P16's clock tree (3 threads each, the
repair left out) separated the two settings:

.. code-block:: text

   run   layer reserves (M2 M3 M4 M5 TM1)  Metal5 over banks    overflow (M2 / M3 / M4 / M5 / TM1)    setup, estimated
   G16   0.45 0.35 0.15 0.15 0.10          0.25 on each bank    7,964 (595 / 101 / 3,419 / 3,189 / 660)   -3.019
   G16c  0.30 0.25 0.10 0.10 0.05          0.3 on each pair     3,883 (273 / 31 / 1,758 / 1,670 / 151)    -5.689
   G16e  0.30 0.25 0.10 0.10 0.05          0.2 on each pair     2,802 (206 / 13 / 1,265 / 1,178 / 140)    -4.675
   G16d  0.30 0.25 0.10 0.10 0.05          none                 479 (0 / 2 / 212 / 265 / 0)               -2.208

The clock route's share is added to each layer's reserve in the second
route (0.067 on Metal2, 0.029 on Metal3, under 0.01 above). On P15's
placement a reserve on each bank, 0.3 and 0.15 after the same layer reserves,
gave 2,653 and 2,677 overflows (G15a, G15b); G14 and G15 (0.4 and 0.25 on each
bank) were stopped in their extra passes. The congestion report of G15a shows
why a reserve per bank hurts: it applies to the gcells that straddle a bank's
edge and, twice, to the 4.8 um gap inside a pair, which sat at a capacity of 1
with up to 5 nets. A reserve per pair, inset by one gcell (G16c, G16e),
removed that but sent the nets that crossed the banks round through the
channels, whose Metal4 then overflowed. Without a reserve over the banks
(G16d) the anchored placement, which also has the new grid, needs less
routing than R12's (749,243 against 884,052 units of demand, setup -2.208
against -2.607 ns before repair), though its 479 overflows are above G11's
247. The flow keeps G16d's settings.

On G16d the Metal5 crossings per bank column fell to 464 to 829, from 600 to
911 in G11. Tie cells no longer cross, and the reconstruction bus crosses the
middle columns 143 to 183 times (the rest goes round in the bands). The
largest group over the middle pairs is now the BIST traffic (263 to 332 nets),
then the port crossbars (163 to 198):

.. code-block:: text

   column (um)  recon  crossbars  fill  address  BIST  scan  reset  clock  tie  other  total  free
   116-234        282         73    15        0   149     1      1     13    1      0    535  1315
   239-358        283         75    16        0   151     1      1     13    1      0    541  1315
   596-714        143        164    44        0   263     3      2     43    0      0    662  1315
   719-838        143        163    42        0   273     3      2     43    0      0    669  1315
   1020-1139      153        198   105        0   332     2      0     37    0      2    829  1416
   1144-1263      158        191   107        0   332     2      0     37    0      2    829  1416
   1500-1619      182        182   195        0   155     1      2     19    2     10    748  1315
   1624-1743      164        174   192        0   149     1      1     19    1     10    711  1315
   1976-2094      178        108    76        0    85     1      1     11    2      3    465  1315
   2099-2218      183        103    75        0    85     1      1     11    2      3    464  1315

The BIST count takes every net whose ends name the BIST engine or a bank's
BIST flags. The engine and its bank-side registers were not anchored, and
that traffic is the next to place by its data flow.

The two-pass clock route cannot count the clock's own use of each gcell edge
in the second pass. Marking the other nets for an incremental route on top
of the clock's, by disconnecting and reconnecting one pin of each, crashed
the router (signal 11 in ``GlobalRouter::addDirtyNet``, on the first net it
had not routed). The flow therefore reserves the clock's share of each layer
instead, as above.

Cell area grew with the anchors: 0.696 mm² of cells after detailed placement
and 0.799 mm² after the tree in P16, against 0.700 mm² after the tree in C10.
Detailed placement's slew and load repair inserts about 10,000 buffers
(8,635 in P10) on the long nets between the anchored registers and the
logic that feeds them.

Where G16d overflows
--------------------

Of G16d's 441 congested gcell edges, most lie in channel 3 and over the
half-bank pair beside it (x 1000 to 1620 um, y 200 to 1000 um), and a few at
channel 1's edges (x 600 um). The nets named most often in them are the
crossbar's bank data (``full_bank_data``, 86), the half banks' read data (67)
and the full banks' SRAM read data between the macro pins and the anchored
read registers (52), then the banks' next address (22). Channel 3 carries
the read data of F2 and of both half banks towards the north band while the
half pair's own crossbar traffic crosses it, and the anchored strips put
about 270 pin nets of each bank through the first gcells beside its edge.
The next placement change should spread the half banks' read registers and
the crossbar's first stage over both of the pair's channels.

Repair after global routing (G17)
---------------------------------

G17 is the global-route stage of the flow at commit 30ee4e8 on C16, with the
settings of G16d, repair on its parasitics inside an incremental route, and
antenna repair (8 threads, 33 minutes, of which the router's 25 extra passes
took about 15):

.. code-block:: text

   step                     setup slow (ns)       hold slow / fast (ns)   changes
   after global route       -2.208 (TNS -134.2)   -0.095 / -0.182
   repair_design            -0.829 (TNS -105.9)   -0.399 / -0.285         362 buffers in 315 nets, 115 resized
   repair_timing -setup     +0.018                -0.399 / -0.285         44 buffers, 10 removed, 125 resized
   repair_timing -hold      +0.018                +0.121 / +0.100         138 hold buffers (819 endpoints)
   incremental route, antennas  -0.099 (TNS -0.484)  +0.065 / +0.013      186 diodes, 48 s

After the incremental route and the diodes, ``check_antennas`` finds no net
over the ratio, 15 pins over the 1 ns slew limit of the flow's SDC (worst
1.63 ns on a bank register gate's enable) and 3 SRAM read-data pins over their
0.06 pF load limit, against 441 and 431 misses at sign-off on R12. The worst
setup path is a recovery check: the core reset's synchronizer drives
``u_full0_port.rsp_data`` through a chain of seven ``buf_1`` fan-out buffers
that slew repair built (8.95 ns arrival). The incremental route does not
write a congestion report, so the overflow after repair was not read; the
route before repair had 479. Cells: 0.820 mm², 45,466 instances. No detailed
route was started, because the route still overflows.

Clock tree (C18)
----------------

Three of sign-off's clock misses on R12 came from the tree, and one from its
routing. In the scan modes ``test_clk`` clocks the frame sequencer almost
straight from its pin (about 0.5 ns) while the tree builder balanced the
core reset synchronizer to the core tree (3.8 ns), so the two port
registers of ``test_clk`` sat 1.1 ns ahead of its mean. The ring tree's delay
cells sat below the ring gate, leaving the ring reset synchronizer on the
ring root 2.3 ns early. The tree builder wires a sink that finds no cluster
partner straight to its branch point: ``scan_frame``'s register by the south
pins hung 1.1 mm from its buffer (0.48 ns edge at typical), like 40 to 60
other registers. And it clusters clock gates over up to 1.5 mm: the
full-resolution port gate hung at the end of 1.24 mm of unbuffered group 1
wire, which routed faster than estimated and put its 550 registers 0.52 ns
ahead of the mean.

``flow/cts.tcl`` now delays the sequencer's branch and the ring root to the
core mean, and gives every clock pin whose edge exceeds 120 ps at the slow
corner a buffer beside it with repeaters every 250 um back to its driver,
moving each chain's input up its subtree so that a register stays at its
subtree's mean. On P16 (C18, commit 1e0ce1e, against C16):

.. code-block:: text

   figure (limit)                               C16              C18
   test_clk port registers from the mean, slow  about -1.1 ns    -0.162 ns
   core_clk port registers from the mean, slow  not read         +0.395 ns
   ring tree spread, slow                       one register 2.3 ns early   0.071 ns
   slowest register clock edge, slow            not read         under 0.154 ns (macro A_CLK 0.169)
   setup / hold after the stage (flow's view)   -0.023 / +0.037  -0.082 / +0.036
   hold buffers                                 1,023            800

The C16 column's port and ring figures are those of the same scripts on
P14's placement (a clock-tree experiment on 4 threads: 1.106 ns and -2.316 ns
before, 0.077 ns and within 0.035 ns after). Sign-off has not judged the new
tree, and whether the gate chains hold the full-port registers at the mean
after routing is not known until a routed run.

Fewer supply stacks over the banks (G18, G18b, G19)
---------------------------------------------------

G18 is the flow at commit b2cf41d on C18 (8 threads). Its route overflowed
much as G17's had, and the antenna repair's own incremental route then
stopped the stage (``GRT-0232 Routing congestion too high``, 51 minutes in,
after 199 diodes), so no database was written. Its congestion report places
the overflow in the gcells of the middle banks that lie under the TopMetal1
straps, 25 to 45 um inside each bank's pin edge, and at the pin edges of F1,
F2, F6 and the half banks. There the router counts 7 of a gcell's 17 Metal5
tracks, and 1 to 3 where two pads meet: it takes the supply stacks' Metal5
pads off its capacity gcell by gcell. Each kept stack had six rows of Via4
cuts and a Metal5 pad 2.6 um high, one on every second stripe of each net.

``flow/pdn.tcl`` now keeps the stacks on every fourth stripe of each net
and gives each three rows of Via4 cuts (``add_pdn_connect -max_rows 3``),
whose Metal5 pad is 1.46 um high. Pdngen joins such a stack through a Metal5
patch of that height, which goes with each removed stack. A full bank keeps
17 stacks a net on each of its two TopMetal1 straps and a half bank 8 (VDD)
or 10 (VSS), each of 51 Via4 cuts; the stripes of one supply pin are joined
inside the SRAM. ``tools/route_crossings.py`` counts the Metal5 tracks that
cross a column clear of the supply shapes (it takes a via's whole outline,
so it overstates the new pads):

.. code-block:: text

   column      tracks   clear before   clear after
   full bank   1,868    1,315 (70%)    1,595 (85%)
   half bank     993      696 (70%)      844 (85%)

.. code-block:: text

   run   placement and tree                       stacks                  overflow (M3/M4/M5/TM1)     demand    setup before / after repair, estimated   hold slow / fast after
   G18   C18 (P16, 6 threads)                     every 2nd, 6 rows       438 (1 / 174 / 262 / 1)     750,717   -3.990 / stage stopped in antenna repair   +0.121 / +0.100 before it
   G18b  C18, stacks removed in the database      every 4th, 6 rows       128 (0 / 20 / 108 / 0)      710,181   not kept / -0.309 (TNS -2.130)           +0.130 / +0.080
   G19   P19 and C19 (8 threads, commit below)    every 4th, 3 rows       8 (0 / 0 / 8 / 0)           710,895   -1.037 / -0.165 (TNS -0.867)             +0.119 / +0.051

G18b is an experiment on 4 threads: C18's database with the stacks that the
new rule removes taken out, and its 6-row pads kept. G19 is the flow with the
new grid script from the grid stage on (commit 9a6e106, 8 threads, 44
minutes from the grid to the end of global routing): P19 anchored 2,998
cells beside the macro pins and 514 beside the edge pins, its cells cover
0.696 mm² placed, 0.804 mm² after the tree (C19: setup +0.089 ns, hold
+0.030 ns, 956 hold buffers, flow's view) and 0.820 mm² after repair at
global routing. In G19 repair took setup from -1.037 ns to +0.035 ns and hold
to +0.131 ns slow and +0.059 ns fast; the incremental route and 104 antenna
diodes (44 s) left -0.165 ns (TNS -0.867 ns). Its eight overflows are single
tracks on Metal5 over the half banks and F2, each in a gcell under a
TopMetal1 strap that holds a pad (capacity 3), and all 25 congestion passes
ran.

No overflow (G20)
-----------------

G20 is the global-route stage at commit 09c5a64 on G19's clock tree (8
threads, 20 minutes): the same settings with up to 50 congestion passes in
place of 25. The last overflows went in the 27th pass, and the route ends
with none (Metal5 is the most used layer over the banks, 30.7% of its
capacity over the die):

.. code-block:: text

   layer       resource   demand    usage    overflow
   Metal2      244,294    126,270   51.69%   0
   Metal3      435,560    201,467   46.25%   0
   Metal4      352,241    135,993   38.61%   0
   Metal5      755,657    231,803   30.68%   0
   TopMetal1    75,756     10,923   14.42%   0
   total     1,863,508    706,456   37.91%   0

.. code-block:: text

   step                          setup slow (ns)       hold slow / fast (ns)
   after global route            -1.034 (TNS -40.68)   +0.062 / -0.076
   repair_design                 -0.630 (TNS -35.32)   +0.058 / -0.076
   repair_timing -setup          +0.042                +0.058 / -0.076
   repair_timing -hold           +0.035                +0.130 / +0.061
   incremental route, diodes     -0.363 (TNS -2.129)   +0.139 / +0.060

The antenna repair put in 95, 14 and 5 diodes in three rounds (69 s). The
setup left after the incremental route is all recovery from the core reset
synchronizer to the fill buffers' registers, through a chain of eight
``buf_1`` fan-out buffers that detailed placement's repair built. The
flow's view still has 26 pins over the 1 ns slew limit, the worst (2.01 ns)
on gates that SRAM read-data pins drive.

Metal2 and Metal3 reserves (G21)
--------------------------------

The first passes of R20's detailed route (below) left most of their
violations on Metal2, and on other blocks of this kit larger reserves on
the lower layers (0.65 on Metal2, 0.5 on Metal3, 0.15 above) halved the
detailed router's time. G21 tried them on G20's input (experiment, 3
threads, Metal5 kept at 0.1, no repair): 734 overflows (Metal2 57, Metal3 2,
Metal4 320, Metal5 318, TopMetal1 37) after all 50 congestion passes, and
setup -2.379 ns before repair. The nets that the lower layers no longer take
crowd the channels' Metal4 and the banks' Metal5, so the flow keeps G20's
reserves.

First detailed route of the new flow (R20)
------------------------------------------

R20 is the detailed-route stage at commit 58974c2 on G20 (14 threads,
``FLOW_ROUTE_PASSES=6``, 144 minutes). A first attempt with the default of
20 passes on 8 threads, alongside a CI run, took 30 minutes for its first
pass and was stopped in its second. The router's passes:

.. code-block:: text

   pass   markers   minutes      pass   markers   minutes
   0      70,170    19.8         4       8,347     9.3
   1      45,373    13.7         5       6,283     8.7
   2      42,938    13.6         6       5,251     9.4
   3      13,313    15.1

``check_antennas`` then found 125 nets over the ratio, and the diodes'
second detailed route, which starts the router's pass schedule again, took
50 minutes and ended with 9,565 markers and 11 antenna nets. The second
route undid the convergence of the first: its own first pass rose to
19,980. The flow should repair antennas after detailed routing only when
the route is clean, or route the diodes' nets alone.

.. code-block:: text

   layer       short   spacing   where
   Metal5      7,044       169   over the banks: half pair 2,094, F3/F7 1,968, F2/F6 1,852, F1/F5 1,107, F0/F4 21
   Metal2      1,156       636   1,627 in the channels, at the anchored strips beside the pin edges of F1, the half banks and F6
   Metal3        293        41   channels
   Metal4        142        59   channels
   TopMetal1      10        15   over F3/F7

Drawn over the layout (``doc/layout_routed.png``), the Metal5 markers lie
in rows at the height of the supply stacks that the grid keeps, across all
the upright banks. Global routing counts a pad's tracks only in the gcells
under the TopMetal1 strap that holds it, and lets a net use the same track
in the gcells beside it. Over a bank no layer lets a wire change tracks
(Metal4 is inside the SRAM and TopMetal1 is wide and sparse), so a track
that meets a pad anywhere across the bank is lost for the whole crossing. The
global route's zero overflows therefore still promised more Metal5 over the
banks than exists, as R12's did. The cluster over F3/F7 at y 300 to 600 um
adds nets of the reconstruction bus's output side (``recon_out_data``),
which the router took over F7 on TopMetal1 and Metal5 because the east edge
channel, which holds the second stage and its output buffers, is full
(design review W5).

The final database of R20 was built from the routed one without the ECO
stage (``make -o build/flow/5_3_eco.odb final``), since each of the ECO's
detailed routes would again run its whole pass schedule over the
remaining markers. ``flow/final.tcl`` reads setup -1.911 ns (TNS -107.5 ns)
at the slow corner and hold +0.054 ns slow and +0.004 ns fast in
functional mode; cell area with the macros 1,863,829 um² (63% of the core).

A global route that counts each pad row across the whole bank is the next
step: G22 (below) puts a Metal5 obstruction across each upright bank at
every row of supply pads, so that global routing sees what the detailed
router can use.

Sign-off of R20 without the kit's decks
---------------------------------------

``signoff run signoff/sws.toml -j 8 --only lock,size,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,equiv,rtl,gatesim``
on R20's final database and GDS (in a checkout of commit 58974c2 with
``flow/flow.mk`` and ``flow/report_recon_hop.tcl`` of 3f26cc0; the lock
check had no shared lock to compare there and reads N/A). The function
checks (design, bench, coverage, mutants) are CI's and did not change;
drc and lvs were left out, since the route has open markers.

.. code-block:: text

   PASS  size, structure, crossings, placement, grid, macros, parasitics,
         corners, equiv, power, gatesim, rtl, ir
   OPEN  antenna      0 of 1    11 nets over the ratio (worst 326 on Metal5, at most 200)
   OPEN  electrical   5 of 37   slow corner: 101 pins over the slew limit (worst 3.407 ns
                                on a gate driven by SRAM read data), 205 over the load limit
                                (worst 187.1 fF on F7's A_DOUT[37], at most 64), two clock
                                buffers of the reconstruction stages' gated clocks with a
                                fanout of 32 (at most 8)
   OPEN  slack       74 of 78   setup -2.376 ns (func and bist, slow; F7's A_DOUT[34] to its
                                read register, 703 of 13,115 endpoints), output setup
                                -0.194 ns (recon_out_data[111]); hold met in every mode at
                                every corner, shift included
   OPEN  routing      4 of 15   4,279 rule violations (3,331 Metal5 shorts), 2,401 shorts
   FAIL  clocks      41 of 42   every clock item passes (port registers near their mean,
                                edges, tree); the one fail is the stale pending row sws:clocks

Against R12: hold is met in every mode (R12: -0.463 ns in shift, -0.134 ns
in func), recovery no longer fails, setup misses by -2.376 ns in place of
-4.148 ns, and antenna nets fell from 621 to 11. The electrical misses
are now on the SRAMs' read-data nets, whose routed load is up to three
times the SRAM pin's limit: the anchored read registers sit beside the
pins, so the load comes from detours of the router around its open
markers. The ECO stage, which did not run, repairs slew, load, setup and
hold on these parasitics.

The workload's static drop (sign-off ``ir``): 4.54 mV on VDD (0.378%,
worst node at 548.6, 596.8 um) and 4.84 mV on VSS (0.404%, at 1325.0,
646.8 um), so 0.47% and 0.50% at 1.25 times the workload's power, against
2%. Full-toggle shift (``make flow-shift-ir``): 18.40 mV on VDD (1.533%,
worst node at 1446.7, 711.1 um in channel 3) and 13.00 mV on VSS (1.083%),
so 1.92% and 1.35% at 1.25 times, against 2%. The VDD figure is about
twice that of R12's placement on the same grid (0.802%): the IR map
(``runs/ir_shift_vdd_r20.png``, ``runs/ir_shift_vss_r20.png``) shows one
local spot in channel 3, beside F2's anchored strip, and a uniform drop
elsewhere; the spot was not traced.

The project's own checks on R20's final database (``make -o
build/flow/5_3_eco.odb flow-final-checks flow-shift-ir flow-recon-hop
STAGE=final`` and the three simulations):

.. code-block:: text

   PASS hold_area: 1620 hold buffers, 24719 um2, 3.01% of 821453 um2 of cells (limit 10%)
   PASS shift_edges: slow corner, closest groups 8.795 ns apart (limit 8.0 ns)
   PASS shift_edges: fast corner, closest groups 9.297 ns apart (limit 8.0 ns)
   PASS utilization: 52.0% at the floorplan, 63.5% routed (821453 um2 of cells, 1042375 um2 of macros, core 2936937 um2)
   Shift IR: PASS, worst 1.533% against 1.60%
   Reconstruction hop (final, func, slow): 258 endpoints, worst setup slack 4.044 ns, mean 5.345 ns
   scan shift, capture and shift, final netlist: 70 passed, 0 failed
   four-state simulation, final netlist: 38 passed, 0 failed
   bist ring, final netlist: 96 passed, 0 failed

Pad rows closed across the banks (G22)
--------------------------------------

G22 is an experiment on G20's input (C19, 3 threads, repair left out): a
Metal5 obstruction across each upright bank at every row of supply pads
(344 rows, each with the layer's spacing on either side), then the flow's
global route. The router then sees the Metal5 that a crossing can use, 3.3%
less over the die than in G20 (resource 730,491 against 755,657):

.. code-block:: text

   run   Metal5 pad rows       overflow (M4 / M5)   demand    setup before repair, estimated
   G20   counted per gcell     0                    706,456   -1.034
   G22   closed across bank    80 (11 / 69)         727,280   not read

Its 80 overflows, after all 50 congestion passes, lie in the same places as
G19's eight: over F1/F5, the half pair and F2/F6 near their pin edges, on
the crossbars' bank data and the banks' read data. ``flow/global_route.tcl``
now closes the pad rows (``close_pad_rows``), so the flow's global route no
longer promises what R20 could not use; ``flow/final.tcl`` removes the
obstructions. No detailed route has run with them. The next placement change
has to take about 80 crossings off the middle pairs, and give the east edge
channel room (W5).

The flow with closed pad rows (G23) and a smaller Metal5 reserve (G24)
---------------------------------------------------------------------

G23 is the global-route stage of the flow at commit 6469968 on C19 (8
threads, 25 minutes): 344 pad rows closed, 80 overflows as in G22, repair
and 129 diodes in three rounds (60 s), then setup -0.306 ns (TNS -1.116 ns)
and hold +0.122 ns slow and +0.053 ns fast, estimated. The rule of the flow
keeps it from detailed routing.

G24 is an experiment on G22's database (3 threads, repair left out) with the
Metal5 reserve at 0.05 in place of 0.1: with the pads counted across the
banks, the reserve no longer has to stand in for them. It ends with no
overflow (Metal5 usage 30.4%), setup -3.519 ns before repair. It is the
candidate for the next detailed route; none has run on it.

The hand-off views of R20 (``make -o build/flow/5_3_eco.odb handoff
handoff-check``) were built, and the abstract check passed (1,259 pins as in
the database), but the check failed at the slow corner's SPEF: 13 nets
without parasitics, all clock nets (for example
``clkbuf_4_1__f_u_half_decimate.g_entry[0].u_entry_gate.gated_clk/X`` and
``clkbuf_5_16__f_g_half_bank[0].u_bank.clk_regs/X``), the outputs of buffers
that drive nothing (traced in C26 below). The views of R12 remain the last
that passed.

The kit's decks on R20
----------------------

``signoff run signoff/sws.toml -j 4 --only drc,lvs`` on R20's GDS (same
checkout as above, 6,564 s): DRC 217 violations, all metal width and
spacing at the router's open markers (M2.a 1, M2.b 106, M3.b 14, M4.b 9,
M5.a 4, M5.b 70, M5.e 7, TM1.b 6), and none of the TopVia2 faults that R12
had at the supply pins; LVS 126 shorts from the same markers, among them
VDD with VSS through signal nets. The SRAMs are black boxes to both decks.

The Metal5 reserve of 0.05 in the flow (G25)
--------------------------------------------

G25 is the global-route stage on C19 (14 threads, 14 minutes) with G24's
Metal5 reserve of 0.05 and diodes at a ratio margin of 30% in place of 10%,
repair and diodes in the order of G23. The route ends without overflow, and
no incremental route after it reports congestion:

.. code-block:: text

   step                        setup WNS (slow)   hold WNS (fast)
   before repair               -3.519             -0.061
   after repair_design         -0.616             -0.061
   after setup and hold repair +0.016             +0.061
   after the diodes            -0.711             +0.043

The diodes (146, with 280 jumpers, in 31 s) came after the repair: the worst
path is then F7's ``A_DOUT[34]`` through a ``nor2_1`` that drives 0.164 pF
with a 2.1 ns edge, and 56 pins break the slew or load limit. The flow now
repairs once more after the diodes (design rules, setup, hold).

Clock fanout and buffers without loads (C26, G26, G27)
-------------------------------------------------------

Run R20's sign-off found two clock buffers with a fanout of 32 (the tree
below each of group 3's two reconstruction stage gates), and its hand-off
check 13 nets without parasitics. The 13 nets are the outputs of
``sg13g2_buf_16`` cells that drive nothing: 12 leaf buffers of the clock tree
and one repair buffer, all present in the clock tree stage's database already
(found on C19's ``4_1_cts.odb``).

C26 is the clock tree stage with both fixed in ``flow/cts.tcl``: 8 buffers
split the two nets into clusters of 8, and 16 buffers without loads went
(the 13 and three of their drivers). Slack stayed as in C19 (+0.089 ns setup,
+0.030 ns hold). The global route on it (G26) then overflowed 74 times
(Metal4 4, Metal5 70), where G25 on C19 had none; the overflows lie in single
gcell columns inside each upright bank, at the supply stacks. Two experiments
on C26's database, global route only:

.. code-block:: text

   run    change                                      overflow (M3 / M4 / M5)
   G26    flow as in G25                              74 (0 / 4 / 70)
   G27a   no Metal5 reserve                           77 (2 / 10 / 65)
   G27b   pad-row obstructions cut at each pad        68 (0 / 5 / 63)

So the few crossings at the stack columns decide the result, and a small
change of the placement moves it across the line; neither a smaller reserve
nor removing the double count of pad and obstruction helps. The flow keeps
the clock tree of C19, removes buffers without loads after each repair at
global routing and in the ECO stage (``flow/loadless.tcl``), and splits clock
nets over the fanout limit in the ECO stage (``flow/clock_fanout.tcl``), on
the routed block, where only the split nets are routed again. G26 stopped at
the first antenna repair that followed the clock-first route directly
(EST-0005): the diodes now go in after the repair's incremental route.

The flow's global route on C19 (G28)
------------------------------------

G28 is the global-route stage at the commit that records it, on C19 (14
threads, 21 minutes): no overflow in any of its routes, then

.. code-block:: text

   step                              setup WNS (slow)   hold WNS (slow / fast)
   before repair                     -3.519             +0.072 / -0.061
   after repair_design               -0.616             +0.058 / -0.061
   after setup and hold repair       +0.016             +0.130 / +0.061
   after the diodes (61 s)           -0.511             +0.128 / +0.051
   after the second repair (final)   +0.008             +0.148 / +0.080

16 buffers without loads went after the first repair, none after the
second. The diodes: 138, then 12, then 2, with 266 jumpers (251 in the first
round), until the router found no antenna violation; after the second repair's incremental route
``check_antennas`` counts 13 nets. Left at the slow corner: the two clock
nets with a fanout of 32 (for the ECO stage) and one SRAM output,
``A_DOUT[19]`` of F7, at 0.07 pF against 0.06. The detailed route started on
it with the default bound of 20 passes. Its last incremental route, after
the second repair, warned that it ended with congestion (GRT-0115); an
incremental route prints no congestion table and writes no congestion
report, so the flow's rule did not see it, and how many overflows it left
was not read. The flow now turns that warning into a congestion report
(``end_incremental_route``), which stops the detailed route.

Detailed route of G28 (R28)
---------------------------

R28 is the detailed-route stage at commit 5f00c33 on G28 (14 threads, the
default bound of 20, that is 21 passes). Markers after each
pass, from the router's DRT-0199 lines:

.. code-block:: text

   pass     0       1       2       3      4      5      6      7      8      9     10     11
   R28  75,458  47,573  44,369  14,576  9,563  7,392  6,812  6,439  6,092  5,512  3,144  1,825
   R20  70,170  45,373  42,938  13,313  8,347  6,283  5,251     -      -      -      -      -

Passes took 15 to 28 minutes up to pass 3, 6 to 14 minutes up to pass 8,
and about 35 minutes from pass 9 on, when the router's later cost schedule
cut the markers by 43% a pass. At that pace its last nine passes would have
taken about five more hours, and R28 was stopped 40% into pass 12 (1,694
markers there), without a database. Whether the route reaches no marker
within the bound is not known. Closing the
pad rows did not make the route converge. After pass 5
(``5_2_route_drc.rpt-5.rpt``) 5,209 of its 7,392 markers are Metal5 shorts
and 113 Metal5 spacing faults over the upright banks, and only 232 markers
involve VDD or VSS: the shorts are now between signal nets, 0.2 by 0.2 um
where a wrong-way Metal5 jog of one net crosses others (for example
``net7261``, three tracks down at x = 1207.5 um over H1). Over the half
banks H0 and H2 their x positions cluster at the bank's west edge (328
within 10 um) and 50 to 60 um in (274); over F5 and F6 at the edge, at 50
and at 100 um.

Capacity does not explain them. ``tools/route_crossings.py`` on G28's
global route:

.. code-block:: text

   column (um)  recon  crossbars  fill  BIST  clock  other  total  tracks  free of supply
   116-234        292         74    14   155     13      4    552    1868            1595
   239-358        292         75    14   156     13      4    554    1868            1595
   596-714        184        167    56   245     65      3    720    1868            1595
   719-838        181        169    56   253     65      3    727    1868            1595
   1020-1139      190        209   121   321     42      3    886    2008            1711
   1144-1263      189        205   118   319     42      3    876    2008            1711
   1500-1619      210        202   209   168     21     25    835    1868            1595
   1624-1743      197        198   203   162     21     21    802    1868            1595
   1976-2094      223        104    78    82     11      5    503    1868            1595
   2099-2218      225        103    77    82     11      5    503    1868            1595

(other: scan stitching, reset, tie and unsorted; no bank address or control
net crosses). The busiest column uses
52% of the tracks that no supply stack blocks. What the global route does
put inside the banks are 56 nets that leave Metal5 for TopMetal1 over a
bank and come down again inside it (F2, F5, F6, H0, H1), all at 40 to 70 um
from the bank's edge, where the markers cluster. A TopVia1 landing takes
several Metal5 tracks, which the crossing nets there can leave only by
wrong-way jogs; global routing counts a via as one unit. This is the cause
that the record proposes; no detailed route has tested it yet.

G29 is an experiment on C19 (one thread, global route only, repair left
out): the flow's global route with TopMetal1 also closed to signals over
each upright bank (an obstruction over each of the 12 banks; the supply
straps are not affected). It ends without overflow, and no net turns inside
a bank; setup before repair -1.590 ns (G28: -3.519):

.. code-block:: text

   run   TopMetal1 over the banks   overflow   Metal5 usage   TopMetal1 usage   setup before repair
   G28   open                       0          30.4%          15.0%             -3.519
   G29   closed                     0          30.7%          18.8%             -1.590

``flow/global_route.tcl`` now closes TopMetal1 over the banks
(``close_top_metal_over_banks``), and ``flow/final.tcl`` removes those
obstructions with the Metal5 ones. R28 ran at commit 5f00c33, without it.

The flow's global route with TopMetal1 closed (G30)
---------------------------------------------------

G30 is the global-route stage at commit 0a30459 on C19 (2 threads at low
priority beside R28, 53 minutes). Its routes before repair have no
overflow; then

.. code-block:: text

   step                              setup WNS (slow)   hold WNS (slow / fast)
   before repair                     -1.590             +0.072 / -0.061
   after setup and hold repair       +0.010             +0.130 / +0.061
   after the diodes (141 s)          -1.053             +0.133 / +0.054
   after the second repair (final)   +0.019             +0.141 / +0.100

16 buffers without loads went; 116 diodes and 273 jumpers; 16 antenna nets
and 23 slew or load pins are left at the end. Its last incremental route,
too, warned of congestion (GRT-0115), so under the flow's rule as it now
stands it does not go to detailed routing. No detailed route ran on it.

Rebuild on a new machine (P31, C31, P32, C32)
---------------------------------------------

The builds of the runs above were lost with the machine, so the flow was
rebuilt from synthesis (22 s) at commit 8c1f4af. A first rebuild ran the
whole chain at 14 threads (P31, C31): its global placement differs from
P19's, which ran at 8 (the placer's result depends on the thread count), and
after the tree setup is -0.713 ns at one endpoint and hold +0.039 ns, with
900 hold buffers. A second rebuild at 8 threads (P32, C32) came close to C19
but not exactly (setup +0.096 ns against +0.089, 972 hold buffers against
956), so the machine or its build of the tools differs too. The flow now pins
14 threads (``FLOW_THREADS``), the count of the placement that was routed.

Incremental routes and the router's jumpers (G31, G31b, G32)
------------------------------------------------------------

``end_incremental_route`` now ends each incremental global route without
``-allow_congestion``, so that the router reroutes the nets of any edge that
overflows, and with ``-verbose``, so that it prints its congestion table; an
error, GRT-0115 or a nonzero total is written as a congestion report, which
stops the detailed route. G31 is the global-route stage with it on C31
(6 threads). The first incremental route, after repair, ended without
overflow. The antenna repair then put in 270 jumpers on 229 nets and 83
diodes, and the second repair's incremental route read usage that can only
be negative, stored as unsigned counts:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          248178        358171          144.32%             0 / 65526 / 262104
   Metal3          435560        460671          105.77%            65524 /  0 / 327616
   Metal4          352241       2426938          689.00%             0 / 65529 / 2358812
   Metal5          773185         98680           12.76%             0 /  0 /  0
   [ERROR GRT-0116] Global routing finished with congestion.

So the route's bookkeeping breaks after jumpers, and the GRT-0115 warnings
that ended G28 and G30 (both with jumpers, 266 and 273) may have been the
same fault rather than real overflow. The flow now repairs antennas at
global routing with diodes only (``-diode_only``), allowing congestion inside
the repair, whose own incremental routes would otherwise stop the stage
(GRT-0232, G18); the second repair's incremental route then meets any
overflow that the diodes left. G31b is that stage on C31 (6 threads, 24
minutes):

.. code-block:: text

   step                              setup WNS (slow)   hold WNS (slow / fast)
   before repair                     -4.017             -0.046 / -0.048
   after setup and hold repair       -0.026             +0.122 / +0.054
   after the diodes (394, 35 s)      -0.106             +0.143 / +0.051
   after the second repair (final)   +0.003             +0.140 / +0.050

Every route of G31b ends without overflow, the incremental ones included, and
8 antenna nets are left for the repair after detailed routing. Left at the
slow corner: 9 pins at a 1.14 ns edge against 1.0 (one net that feeds two
clock gates' scan enables), the two clock nets with a fanout of 32, and two
SRAM outputs at 0.07 pF against 0.06.

G32 is the same stage on C32 (8 threads). Before repair its setup was
-1.486 ns (G31b: -4.017); after the diodes (482, against 394) it fell to
-1.871 ns, and its second incremental route found overflow, rerouted for 50
minutes and stopped (GRT-0232). The router then held no routes, and
``check_antennas`` stopped the stage (ANT-0008); the check now stops the stage
itself when an incremental route stops. The check also took the placer's
``Total cells`` line for the table's total, which is fixed. So the placement of P31 routes more
easily at global routing than that of P32, although it starts with worse
setup; R31 is the detailed route of G31b.

Detailed route of G31b (R31)
----------------------------

R31 is the detailed-route stage on G31b (10 threads, the default bound of
20), the first detailed route with TopMetal1 closed over the banks and with
no jumpers. Markers after each pass, from the router's DRT-0199 lines, with
R28 for comparison:

.. code-block:: text

   pass     0       1       2       3       4      5      6      7      8      9     10     11     12    13
   R31  70,353  43,374  40,997  15,224  10,052  7,624  6,486  6,041  5,546  5,220  3,137  2,235  1,524   970
   R28  75,458  47,573  44,369  14,576   9,563  7,392  6,812  6,439  6,092  5,512  3,144  1,825      -     -

Passes 0 to 7 took 10 to 14 minutes each, and passes 8 to 13 took 16, 18,
23, 26, 33 and 40 minutes. From pass 4 on the router used only about four of its
ten threads on average (pass 5: 39 minutes of processor time in 11 minutes),
since a few slow regions decide each pass's end. At a third fewer markers a
pass, the bound of 20 would have ended near 50 markers, about four hours
later; R31 was stopped in pass 14 without a database. After pass 13, 583
of its 970 markers are Metal5 shorts and 307 are Metal2 faults. Closing TopMetal1 did
not make the route converge faster. It did move the markers:
after pass 5 (``5_2_route_drc.rpt-5.rpt``) 3,606 Metal5 markers lie over the
banks (R28: about 5,300), and 2,964 Metal2 markers in the channels and bands
(2,068 of them between x = 900 and 1,000 um and y = 700 and 1,000 um, in the
channel between the second and third pairs of banks). Only 319 markers
involve VDD or VSS.

The Metal5 shorts over the banks are 0.2 by 0.2 um boxes at the x positions
of the TopMetal1 tracks (for example 1221.26 um = 1.46 + 535 x 2.28 um over
H1), spread across the middle four pairs rather than at their edges. They
are wrong-way steps between Metal5 tracks where nothing else can take a net
up or down over a bank. The global route puts 874 nets at most across a
column (``tools/route_crossings.py`` on G31b, unchanged from G28), 51% of
the free tracks, so the shortage is not of tracks but of the router's
freedom to keep each net on one track across the bank: its workers see only
a part of the crossing, and a net whose track is taken inside a worker can
only step sideways on Metal5.

.. image:: r31_markers_pass5.png

The picture (``flow/layout_image.py`` on G31b's database with R31's markers
after pass 5 in white) shows both groups: the Metal2 cluster in the channel
west of the half banks, beside their register strip, where the half port's
and the first full port's cells crowd, and the Metal5 markers in rows over
the second, middle and fourth pairs.

Metal5 held to its own direction (R31u)
---------------------------------------

If the Metal5 shorts over the banks are the router's sideways steps, a
Metal5 without wrong-way wires (``detailed_route_set_unidirectional_layer
Metal5``) should remove them. R31u is R31's stage on the same G31b with that
one line added (10 threads; a first start on 5 threads gave the same 64,084
markers after pass 0, so the router's result does not depend on its thread
count):

.. code-block:: text

   pass              0       1       2       3       4      5
   R31u total    64,084  45,011  43,209  18,674  12,117  9,963
   R31 total     70,353  43,374  40,997  15,224  10,052  7,624
   R31u Metal5      301       -     519     517       -    519
   R31 Metal5     9,140       -       -   4,139       -  3,709
   R31u Metal4    7,304       -   6,862   4,283       -  3,449
   R31 Metal4     5,557       -       -     779       -    297

(shorts on each layer). R31u was stopped in pass 6. The Metal5 shorts fall
to about 500, where they stay from pass 2 on with 70 Via4 cut-spacing faults, but the nets that
can no longer step over a bank change tracks in the channels, where Metal4
(upright) and Metal2 then carry more faults, and the total stays above
R31's from pass 1 on. The flow therefore keeps the router's default. What
the two runs show together is that the crossings need their tracks planned
before the detailed route: each net crossing a pair of banks has to reach
one free Metal5 track in the channel and keep it across the pair, which the
global route does not decide and the detailed router's regions, each seeing
a part of the crossing, settle only slowly.

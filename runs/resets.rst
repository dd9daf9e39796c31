Core reset alone: the ring's error and BIST status, and layout run S80
======================================================================

The interface description says what a core reset alone does to the ring
registers. On the RTL of d29e439 it did otherwise in three cases, each
reproduced with ``core_clk`` at 133 MHz and ``ring_clk`` at 50 MHz at
random phases:

1. ``clear`` reached the core through a synchronizer that the core reset
   cleared. For two core edges after the reset the core's ``err_clear`` was
   0 while the port's ``req_ready`` was already high, so an out-of-range
   request on the first live edge set ``ERR_RANGE`` for a cycle and
   ``ERR_PORT`` read 0x10 to 0x80 for about one ring cycle under
   ``clear`` = 1.
2. ``abort`` was set only after the ring had sampled ``busy`` high and then
   low. A core reset a few ns after the take cleared ``busy`` before the
   ring saw it, and ``BIST_STATUS`` read 0x00 with the run lost.
3. The ring's ``done`` followed the synchronized core ``done``, and the held
   results were cleared whenever it was low, so a core reset after a
   finished run cleared ``done``, ``fail`` and the diagnosis.

Mend at 25675cd
---------------

The control synchronizer lost its reset, the ring registers got a copy of
the core reset released on the ring clock (``u_core_reset_ring_sync``), a
core reset seen while a run was open set ``abort``, and ``done`` with the
results was held until ``start`` was written 0. The testbench's
``core_reset`` run gained three checks (commit 07dc386), written from the
interface description. Run alone on the RTL of d29e439 each failed:

.. code-block:: text

   ERROR ... ERR_PORT reads 10 in read 1 of 6, 00 expected under clear, full0 range error at the
         first live edge after a 3-cycle core reset (phase 1, offset 0)           (20 such, all four ports)
   ERROR ... register 03 reads 00, 08 expected under mask 0f after a core reset 1.5 ns after the
         take (phase 1, 4 cycles)                                                  (6 such)
   ERROR ... register 03 reads 00, 02 expected under mask 0f 20 ring cycles after a core reset that
         follows a passing run
   ERROR ... register 04 reads 00, ff expected under mask ff 20 ring cycles after a core reset that
         follows a failing run                                                     (12 such)

In the ``core_reset`` run together they stop at the bench's 25 errors in the
first check. On 25675cd all twelve runs passed.

Review of 25675cd and the rework at 92c4dc4
-------------------------------------------

The changed crossings were reviewed by working cases through them in a
bench of their own around the whole block (design review X1 to X6). The
review showed that a ``start`` 0 written within about three ring cycles of
the core's ``done`` left a ``done`` that the next run did not clear, so a
poll read 0x03 with zero results for a failing memory for about 19 us; that
the copy of the core reset, asserted asynchronously, was used as data, so a
reset at the capture edge could give ``done`` with cleared results or
neither ``done`` nor ``abort``; that the abort of a cancelled run landed on
a run started right after it (0x09, then 0x0A); that a core reset ending
close to the opening write gave both ``done`` and ``abort``; that a start
written before the core clock ran was lost with ``BIST_STATUS`` at 0x00; and
that the floorplan check and the capture-mode false path did not know the
new synchronizer.

Commit 92c4dc4 makes the ring follow each run it opens. A done counts only
after a rise of ``busy`` within the open run, and is kept three ring cycles
after the capture only if no core reset has been seen, by then through a
second synchronizer. ``abort`` is set when ``start`` 0 or a core reset ends
an open run. The copy of the core reset is cleared by the core's
synchronized reset, so it stays low while the core has no clock.

The review's bench, run on 92c4dc4 (not committed):

.. code-block:: text

   stale done       start 0 written 4 ring edges after done: 0x00, the next (failing) run ends 0x06
                    with ff 3f 10 93, and reads 0x01 until then
   start 0, start 1 back to back mid-run: 0x01 after the second write, the new run ends 0x02
   near             core reset released 44 and 48 ns before the opening write: the core runs the
                    March, the ring reads 0x08 and no done
   late             start written before the core clock runs: 0x08, no start taken
   core sweep       a 3 ns core reset from -80 to +88 ns around the core's done, 57 cases:
                    51 abort, 6 done with the right results, none other
   ring sweep       a 3 ns ring reset over the same range: 57 of 57 nothing set, the next run passes

The testbench then gained checks of X1 to X5 in its ``bist`` and
``core_reset`` runs: ``start`` 0 written at nine points from 8 ns before to
37 ns after the core's ``done`` and a failing run after it, ``start`` 0 and 1
in consecutive packets mid-run, core resets released from 58 ns before to
17 ns after the opening write, and ``start`` written under a held core reset
and with the core clock stopped. With 25675cd's register unit and clocking
they fail:

.. code-block:: text

   ERROR ... BIST_STATUS reads 02, 00 or 08 expected after start is written 0 -5.5 ns from the
         core's done (phase 0)
   ERROR ... BIST_STATUS reads 03 while the March runs, after 1 polls: failing run after start is
         written 0 -5.5 ns from the core's done (phase 0)                      (both at all 9 points)
   ERROR ... BIST_STATUS reads 09 just after start is written 1, after start is written 0 and 1 back
         to back in mid-run
   ERROR ... register 03 reads 0a, 02 expected under mask 0f after start is written 0 and 1 back to
         back in mid-run
   ERROR ... BIST_STATUS reads 0a 80 ring cycles after the end of the run, 02 or 08 expected after a
         core reset of 3.0 ns released -18.3 ns from the opening write (phase 2)  (7 of 16 releases)
   ERROR ... register 03 reads 00, 08 expected under mask 0f with start written 1 while the core
         clock is stopped after both resets

On 92c4dc4 all twelve runs pass (``bist`` 3.0 s, ``core_reset`` 2.7 s). Every
stop near ``done`` reads 0x08 there, since ``done`` is kept 80 to 120 ns
after the core's, so the 0x00 outcome of a stop just after ``done`` is not
reached by these nine points.

Not shown by simulation: the review's skewed-arrival case (a reset reaching
the core's result flops and the ring's copy on either side of a capture
edge) needs gate delays; the rework rests on the reasoning above for it.

Layout run S80
--------------

S80 is ``make signoff`` from a clean checkout at commit 0e4b1b7 with the RTL
of 92c4dc4 (14 threads, ``FLOW_CPUS=0-13``, build folder new). Its checkout
was later moved to commits that changed only the bench, the documents, the
pending rows and the sign-off configuration, which no flow stage reads.

.. code-block:: text

   stage                 done at   setup WNS (ns)       TNS        hold
   detailed placement    +12 min   -0.333 (flow view)   -2.4       not judged
   clock tree            +16 min   -0.599 (flow view)   -14.480    +0.027 (flow view)
   global route          +33 min   -0.200 (estimated)   -0.530     +0.100 fast (estimated)
   detailed route        stopped in pass 9, after 1 h 53 min (below)

Before repair the worst paths at placement ran into the read ports' queue
registers (``u_half_port.entry_q``, ``u_full0_port.entry_q``, -5.808 ns), and
after the tree from the fill's buffer heads into a full set arbiter. They
are the loop from a port's oldest queue entry through the window check and
its set's arbiter back to the queue's pop, the same loop as E56's worst
path at sign-off.

Four sign-off checks were run early on S80's global-route database (a copy
of the configuration with ``files.odb`` at ``5_1_grt.odb``): ``crossings``
failed first on the new crossing from the core's synchronized reset to the
ring's copy of it, which had no entry, and passed 14 of 14 once the entry
was added; ``gatesim`` passed 24 of 24 (all twelve bench runs on the
synthesized and the global-route netlists), and ``size`` and ``structure``
passed. ``equiv`` and ``rtl`` passed 6 of 6 each (the global-route netlist
against the synthesized one, and against the RTL, 406 s), compared in
functional mode.

S80's detailed route (R80) ran on the path of R31, the route that never
converged, and not on that of R36:

.. code-block:: text

   pass      0       1       2       3      4      5      6      7      8
   R80  71,929  44,216  41,277  15,596  9,869  8,173  7,151  6,739  6,122
   R36  57,859  34,228  31,191   6,978  3,975  3,109  2,536  2,146  1,900
   R31  70,353  43,374  40,997  15,224 10,052  7,624  6,486  6,041  5,546

After pass 5, 5,105 of its 8,173 markers are Metal5 shorts over the upright
banks (F6 1,197, H0 734, H1 643, F2 627), as in R31. ``report_bank_rows.tcl``
(``KEEP_OUT=0``) finds G80 with 66 bank rows holding more crossings than
usable tracks, 162 crossings in excess (G35c: 36 and 64, G35b: 7 and 9, G33:
71 and 158), while the crossings per column (``tools/route_crossings.py``:
575 to 887) are those of G28 and G31b. Its global route ended without
overflow in both incremental routes, so the stage's route of every net,
which runs only when the last incremental route stops, did not run, and the
two repairs' incremental routes packed the rows over the banks. R80 was
stopped in pass 9, since its route could not have ended within the session,
and a detailed route cannot be taken over by a later one.

G81 (not committed; S80's clock tree, 14 threads) forced the stage's route of
every net after the second repair's incremental route had ended without
overflow. The new route came out worse than the first (3 overflows, setup
-3.174 ns against -2.819 ns before any repair, demand 43.7% of capacity
against 40.3%), and the repair's incremental route on it stopped at once on
``GRT-0228`` (a gcell edge at usage 65,521, the router's negative-usage
fault of G31). G84 below met the same fault in a session of its own, so
it follows from the overflow of the route below the incremental one rather
than from the router's state after the earlier incremental route.

G82 (not committed; S80's clock tree, 7 threads) put a region adjustment of
0.2 on Metal5 over each upright bank, to keep the global router below the
tracks that the detailed router has there. The router's Metal5 capacity
rose from 0.77 M to 1.24 M instead, so the region adjustment replaced the
capacity that the closed pad rows take, and the first route ended with
10,898 overflows (setup -7.346 ns). A reserve over the banks had also sent
the crossings into the channels in G16c to G16e. G83 (0.35) was stopped
with it.

G84 (not committed; 14 threads) routed every net of G80's database again in
a process of its own, with the stage's layers, adjustments and clock-first
route, and then repaired on it:

.. code-block:: text

   G80, after both repairs' incremental routes   66 rows, 162 crossings in excess, no overflow, setup -0.200 ns
   G84, every net routed again (12 minutes)      17 rows,  30 crossings in excess, 9 overflows,  setup -6.872 ns
   G84, repair's incremental route               stopped on GRT-0228 (a gcell edge at usage 65,535)

So the incremental routes are what packs the rows over the banks, and a
fresh route of the repaired netlist spreads them nearly as G35b did. But that
route overflows, it undoes the repair, and an incremental route that starts
from a route with overflow hits the router's usage fault (as in G81). A
route of every net that can be repaired needs either no overflow after it
or a repair that does not go through the incremental route; neither was
tried within the session.

Bank rows balanced before the detailed route, and run R85
---------------------------------------------------------

Over an upright bank the detailed router has Metal5 only, so a crossing
keeps the row of global-route cells that its guide gives it across the whole
bank: the track assignment overlaps the crossings of a row that holds more
than its tracks, and the router can undo that only by jogs on Metal5 against
its direction, which short the neighbouring tracks. Commit 0ba8ac2 adds
``flow/balance_bank_rows.py`` to the detailed-route stage. Before the router
reads the database it moves crossings out of each row that keeps fewer than
two tracks free, to the nearest row (at most four away) that keeps two free
over every bank the crossing spans. Only a crossing that meets its net's
other guides and pins at its two end cells is moved; its end cells keep
their Metal5 in the old row and get a Metal4 guide to the new one, so the
guide stays connected. Tracks are counted as ``report_bank_rows.tcl`` counts
them with a keep-out of 0.

On G80 it moved 220 crossings (203 by one row down, 13 by one up, 3 by two
down, 1 by two up), in about 2 s; ``report_bank_rows.tcl`` then finds no row
with more crossings than tracks (7,542 crossings on 17,042 tracks; 66 rows
and 162 in excess before). Of the moved crossings' end cells 381 of 440
lie wholly in the channels and the rest reach up to 6 um over a bank's edge.

R85 is ``make route`` at commit 0ba8ac2 on S80's stages up to its global
route, whose content is unchanged (the stage hashes of synthesis, the clock
tree and the global route matched; 13 threads, ``FLOW_CPUS=0-12``):

.. code-block:: text

   pass      0       1       2       3       4      5      6      7      8      9     10    11    12
   R85  64,893  39,895  36,386  11,423   5,816  3,950  3,061  2,636  1,628  1,212    778   696   567
   R80  71,929  44,216  41,277  15,596   9,869  8,173  7,151  6,739  6,122
   R36  57,859  34,228  31,191   6,978   3,975  3,109  2,536  2,146  1,900  1,717  1,201   850   666

Metal5 shorts fell from 5,661 to 1,475 after pass 1 against R80, and after
pass 5 the Metal5 markers over the upright banks from 5,105 to 581 (F6 195,
H1 126, H0 92, F5 71, H3 49); R85 is ahead of R36 from pass 8 on. Passes 0
to 10 took 2 h 6 min, 6 to 12 minutes each, but pass 10 spent 14 of its 21
minutes on its last tenth in one thread, and passes 11 and 12 took 36 and
50 minutes by the router's own timer (DRT-0267), nearly all in one thread
(an earlier record of this run gave 90 minutes for pass 11, which the log
does not bear out). At that pace the eight passes left would have taken
five to seven hours, past the end of the session, and a
detailed route cannot be taken over by a later one, so R85 was stopped in
pass 13 and wrote no database. After pass 12, 308 of its 567 markers are
Metal5 shorts (100 Metal2, 58 Metal3, 41 Metal4). After pass 10, 430 of the 778 markers are Metal5 shorts, 368 of
them over banks (F6 136, H1 95, F5 46, H3 42, H0 40), almost all
0.2 um squares where a wire turns across its neighbours' tracks, in rows
that keep the two free tracks the balance asked for (F6 rows 97 and 101:
15 crossings on 17 tracks, 23 and 25 markers). They cluster 10 to 15 um
and 35 to 45 um from the banks' edges, near the supply stacks' pads under
the TopMetal1 straps, and 322 of them involve no moved net. Why the router
turns there has not been found. The markers do not follow the supply pad
rows or the Metal5 stripes (their distance from the nearest one spreads
evenly over 0 to 20 tracks), and the nets in them are mostly long crossings:
in F6's row 97 a reconstruction-bus net from a repeater at x = 1,434 um to
a lane's second stage at x = 2,295 um spans two bank pairs and the channel
between them, and shorts there with a net that crosses only F2 and F6 and
turns across three tracks in the middle of F6. The counts follow the track
centres at each bank's middle; a crossing that also passes a channel shares
its Metal5 there with the channel's own nets, which the count does not see.

Probe P86: the read-port loop without wires
-------------------------------------------

P86 (not committed; 2 threads) timed synthesized netlists with ideal clocks
and no wire at the slow corner, in functional mode, to see how much of the
read-port loop is logic. On S80's netlist the worst path into each port's
queue registers arrives at 4.33 to 4.67 ns, with 2.40 to 2.73 ns of slack.
The same RTL with the queue's slot fields kept one-hot (the window check an
AND-OR of per-slot compares, not a multiplexer; the bench passes all twelve
runs) came out slower, 4.63 to 4.90 ns, with 1,006 more cells, the worst
paths now into the one-hot fields from the request pins. So the loop's miss
at layout is in its wires and clocks, not its logic depth, and one-hot slot
fields are not the fix. On G80 the worst path after repair is the request
input of ``u_full0_port`` (``rd_full0_req_x[4]`` to ``entry_q[19]``: 2.7 ns
of input delay, the queue register clocked 0.200 ns earlier than the
arrival that the input delay counts from, and the decoded column fanned out
through three buffers).

R86 was the same stage bound to 11 passes (``FLOW_ROUTE_PASSES=10``, 10
threads on cores shared with R85), to give an early sign-off reading on a
routed database. Its first two passes matched R85's (64,893 and 39,895
markers) but took 45 minutes beside R85, so it could not have ended within
the session, and it was stopped in pass 2 in R85's favour; it wrote no
database.

R87 and F87: a sign-off reading on a six-pass route
---------------------------------------------------

R87 was the same stage bound to six passes (``FLOW_ROUTE_PASSES=5``, 14
threads, 64 minutes), so that a routed database of the current RTL could
be read by sign-off within the session. Its passes gave exactly R85's
counts (64,893 to 3,950 after pass 5), so the stage repeats at 13 and 14
threads. F87 is the final stage on R87's database with no ECO round
(``make final FLOW_ECO_LAST=5_2_route``; extraction, netlist and GDS in a
minute), then ``signoff run --only`` with every layout, timing and logic
check but the DRC deck (14 cores, 10.5 minutes). The function checks
(bench, coverage, mutants) ran in CI on the same RTL and are not repeated.

.. code-block:: text

   passed   size, structure, placement, crossings (14), grid (7), macros (11), parasitics,
            corners (18), constrained (33), clocks (41), exceptions (3), gatesim (24),
            power (5; 191.6 mW on the workload), sdc (40), ir (2; 0.398%), equiv (6), rtl (6)
   failed   routing  1,597 shorts and 3,764 rule markers (928 Metal5 shorts): the route stopped after pass 5
            lvs      295 shorts, from the same route
            antenna  117 nets (no ECO round, so no diodes after routing)
            slack    setup -1.968 ns in func and bist at the slow corner (822 endpoints,
                     u_full0_port.entry_q[28] to entry_q[33]); recovery -0.313 ns in func
                     and bist at the slow corner (37 endpoints, u_clocking.u_core_reset_sync
                     to u_quarter_port.place_after[7]); hold met everywhere (worst +0.052 ns, func, fast)
            electrical  fanout 32 at the two group-3 reconstruction clock buffers; slew over at
                     6 SRAM inputs and load over at 169 SRAM outputs (typical corner)

So on the mended RTL every check that does not need a clean route or the ECO
stage passes: clocks, IR drop, power, crossings (with the reset crossing of
the ring's copy), gate-level simulation, equivalence and the RTL match. The
routing, LVS, antenna and electrical misses are those the ECO stage repairs
on a clean route (the reconstruction clock buffers are split by
``flow/clock_fanout.tcl``, the SRAM pins buffered by ``flow/macro_pins.tcl``),
and F36, R36's route without the ECO stage, read setup -1.440 ns. The
recovery miss is new: E56 met recovery, and G80's estimate had +0.642 ns on
the same reset tree (a chain of ``sg13g2_buf_1`` fan-out buffers from the
core's reset synchronizer). On F87 its worst path passes ``fanout17309``,
an ``sg13g2_buf_1`` that drives 292 fF of routed wire with a 1.836 ns edge
(1.359 ns of delay), the kind of load that the ECO stage's design repair
resizes; no ECO round ran on R87, so that is not yet shown.

On R87's routed database (after pass 5) the routes hold 1,150 Metal5 pieces
against the layer's direction over the upright banks (F6 288, F5 178, H1
131, H0 125, the rest 28 to 70 a bank), 651 of them one track long and 248
two: the router steps crossings between neighbouring tracks inside the
banks, and the Metal5 shorts are where those steps cross other crossings.
At the steps looked at (three nets in F6, under and beside its TopMetal1
straps) no supply shape and no obstruction lies on Metal5, so the steps
are the router's own track changes, not detours round the grid. What makes
it change tracks there, where the rows keep two tracks free, is the open
question for the next route.

The detailed route across sessions (R88, R89, R90, probe P91)
--------------------------------------------------------------

The router writes its database only after its last pass, so a route that
needs more passes than a session holds was lost (R85). A database that
already holds wires puts the router in its incremental mode: its first
three passes, which otherwise rip up and route every net in every region,
route only the nets without wires, and each region's check counts the
markers; the repair passes then start on those markers, with the costs of
the router's own pass 3 onwards. Since commit bc6338c the route stage runs
in two parts: ``flow/detail_route.tcl`` bound to six passes (``5_2_route``,
as R87), then ``flow/route_continue.tcl`` (``5_2_route_cont``), which reads
that database, takes the fill cells out, routes on with a database written
after every pass (the router's snapshot, ``build/flow/5_2_route_passes/``)
and puts the fill back. ``FLOW_ROUTE_FROM`` names a snapshot, or any
routed database, to go on from after a stopped run, and
``FLOW_ROUTE_MORE_PASSES`` bounds the second part (20 by default).

R88 (14 threads) ran the second part's route as a script of its own on
R87's database: its three counting passes took 38, 36 and 14 s and found
3,943, 3,931 and 3,941 markers (R87 wrote 3,950), and it was stopped in
its first repair pass so that the committed stage could run instead.

R89 is ``make route`` at commit bc6338c on S80's build (14 threads,
``FLOW_CPUS=0-13``). The first part's inputs are unchanged since R87, so
R87's database stands as its output and only the second part ran. Markers
after each of its passes, from the router's DRT-0199 lines, with the
minutes of each pass (DRT-0267), against R85, whose passes 6 to 12 ran at
the same costs from the same database:

.. code-block:: text

   pass       0-2      3      4      5      6      7      8      9     10     11     12     13     14     15     16     17     18     19     20
   R89      3,941  3,306  2,824  2,492  2,125  2,030  1,556  1,175    800    662    543    414    292    139     93    260     31     23     22
   minutes    1.1    7.9    5.8    5.4    7.1    4.7   10.4   10.5   18.6   16.6   43.8   32.5   34.3   35.1   31.5    7.3   10.6    0.2    0.1

   pass         6      7      8      9     10     11     12     13     14     15     16     20
   R85      3,061  2,636  1,628  1,212    778    696    567
   R36      2,536  2,146  1,900  1,717  1,201    850    666    356    251    173     66      9

The continued route behaves as the uninterrupted one: R89's three extra
passes at the base costs (3 to 9 against R85's 6 to 9) brought it to
R85's count by pass 10, where the costs rise, and it is slightly ahead
after that; it came within 15% of R36, the old RTL's route that ended with
9 markers after pass 20, at passes 13 and 14, and passed it at pass 15 (139
against 173), with 93 after pass 16 (R36 66). From pass 10 to 16 most of
each pass ran in one thread while 13 cores waited, 17 to 44 minutes a pass.
Pass 17, the router's rip-up of every net in each region, raised the count
to 260 in 7 minutes, pass 18 brought it to 31, and passes 19 and 20 (the
router's passes over regions round the markers) to 23 and 22. The stage
ended after 4 h 46 min (17,147 s) with 22 markers (13 Metal2 shorts, 6
Metal3, 2 Metal5, 1 Metal4; 18 of them with a supply net, scattered over
the channels and the band), counted 113 antenna nets, put the fill back
and wrote ``5_2_route_cont.odb``: the first route of the current RTL that
ended its passes. R36 ended with 9. ``make final`` (the three ECO rounds and the final stage, 14
threads, run F94) started on it straight after; its first round's repair
read setup -1.956 ns before and -0.320 ns after (its estimate), +0.080 ns
with the touched nets (3,451) on their global routes. Its detailed route
counted 29,044, 5,962 and 5,483 markers in its three counting passes and
then 1,382, 700, 645, 600, 577, 558 and 549 after passes 3 to 9, slowing
as R89 did, and was running at landing. After pass 5, 573 of its 645
markers are Metal5 shorts, 531 of them over the upright banks (H1 159, H0
101, F5 62, F0 45, F1 39, F6 39) and none at H1's corner: the touched
nets' new crossings over the banks. The ECO stage routes the touched nets
globally on the kept wires and does not balance the bank rows as the route
stage does before its detailed route (``flow/balance_bank_rows.py``), so its
rows over the banks were not counted; that is the next thing to look at in
the stage. After pass 15, 59 of its 139 markers lie in the channel between F4 and
F1 at x 520 to 540 um, y 740 to 800 um, where the cells stand densest (cell
area about equal to the area of each 20 um square there, and three times
the block's mean count of cell pins), and the rest lie over the banks'
Metal5 rows (F5 19, H0 16) and in the channels. The stage then checks antennas, puts the fill
back and writes ``5_2_route_cont.odb``; a stopped run leaves its last
snapshot for ``FLOW_ROUTE_FROM``.

Where the markers stay. After pass 10 (``runs/r89_markers_iter10.png``,
drawn by ``flow/layout_image.py`` from the snapshot and the marker report of
that pass) 260 of the 800 markers lie within 50 um of the north-east
corner of the half bank H1 (``g_half_bank[1]``, x 1230 to 1300 um,
y 1050 to 1110 um), 122 of them Metal5 shorts, where the bank's top edge
meets the channel east of it and the north band: the nets there are the
half bank's read data and the half port's nets that run from the channel
over the bank's top rows into the band. The same window held 251 of R85's
778 markers after its pass 10, 520 of R87's 3,950 after pass 5 and 533 of
R89's 2,492 after its pass 5: the passes between R87's pass 5 and R89's
pass 5 did not touch it, and by pass 10 it had halved where the rest fell
to a fifth. Passes 11 to 15, at the router's rising costs, then cleared it:
after pass 15 none of R89's 139 markers lies in that window. After pass 10
the rest of R89's markers were
spread over the banks' Metal5 rows (F6 101, F5 61, H0 48, H3 42) and the
channels. A count of the routed nets in 8 um squares (from a DEF of the
pass-10 snapshot) finds 56 to 65 nets in each square at that corner; the
mirrored corner of H0 (north-west, x 1000 to 1020 um) holds as many (58 to
62; 262 markers after R87's pass 5, 29 after R89's pass 10), so the count
alone does not explain why H1's corner took five passes more. The VDD
strap on TopMetal1 at x = 1,281 to 1,289 um, with its stack of vias down to
each standard-cell row's rail, stands 18 um east of H1's pin edge
(x = 1,262.8 um) there.

R90 (an experiment, not committed; 8 threads on cores shared with R89) read
the pass-10 snapshot, counted its markers in one incremental pass (800, as
R89), and ran the router's pass-10 costs on regions of 14 cells (100.8 um)
instead of 7: 730 markers after 24 minutes, against R89's 662 after its
pass 11 on regions of 7 cells in 17 minutes. It was stopped in its second
pass; wider regions do not clear the corner faster, as R33 and R34 found
for the early passes.

Probe P92 (7 threads, not committed) read R89's pass-12 snapshot, destroyed
the wires of all 287 nets with a wire inside that window, and routed on in
the incremental mode (the three counting passes route the nets without
wires on their guides, then the repair passes from the router's pass 3):
3,794, 1,335 and 1,124 markers after the counting passes and 985 after the
first repair pass, 214 of them in the window (75 Metal2 shorts, 43 Metal5).
So a fresh route of the corner's nets on their guides crowds the corner
again at the early passes' costs; R89 cleared it only under the costs of
passes 11 to 15. The corner is tight rather than short of room. The upper
half banks stand
29 um taller than the full banks at their top (1,073.9 against 1,044.5 um),
so a net between the channel east of H1 and the half port's cells above
the half banks either turns round H1's top corner, between the bank and the
north band's rows, or crosses the bank's top rows on Metal5, the only layer
open over it; the same holds for H0's corner on the west, which clears.
More room in the floorplan (the band's rows further from the half banks'
tops) or less traffic (the half port's cells nearer the channel) might let
a route clear it sooner; neither has been judged.

S93 (not committed; 14 threads on 13 cores beside R89) tried the first: the
macro placement of S80 with a placement blockage 40 um tall over the upper
half banks and their side halos (x 1,000.5 to 1,282.8 um, from their top at
1,073.9 um), so that the band's rows start 40 um above them instead of about 22,
and the flow from there. Counted from the same corner, 130 of the 287 nets
through H1's window join the channel east of H1 to the band west of it
(and 118 of 219 through a window of the same size at H0's corner, x 1,010
to 1,060 um, the channel west of H0 to the band east of it), which is the traffic that the taller passage is for.
Placement and the clock tree ran; the global-route stage stopped in its
first setup repair with GRT-0228 (an edge whose usage read 65,535, an
underflow, at global-route cell (189, 121), in the channel east of H1),
after its repair of slew and load had taken setup from -2.177 to -0.922 ns.
So the passage was not judged; the stop is the global router's, in an
incremental route, and was not looked into further.

Probe P91 (8 threads, not a flow run) took R89's pass-11 snapshot through
the second part with no repair pass (``FLOW_ROUTE_FROM``,
``FLOW_ROUTE_MORE_PASSES=0``: one counting pass, 662 markers, fill, 215 s)
and into the first ECO round, to read its repair on the current RTL before
any ECO round has a clean route to start from:

.. code-block:: text

   ECO before repair, slow: setup WNS -1.968 ns, TNS -519.331 ns, hold WNS 0.105 ns
   ECO before repair, fast: setup WNS 1.056 ns, hold WNS -0.022 ns
   ECO buffers at bank pins: 17; bank pins over a limit after their buffers: 0
   ECO buffers beside slow drivers: 14
   ECO after setup and hold repair, slow: setup WNS -0.388 ns, TNS -8.750 ns, hold WNS 0.105 ns
   ECO after setup and hold repair, fast: setup WNS 1.062 ns, hold WNS 0.053 ns
   ECO: 3482 touched nets, 2813 wires removed
   ECO touched nets on their global routes, slow: setup WNS 0.080 ns, hold WNS -0.254 ns, TNS -1.009 ns
   ECO touched nets on their global routes, fast: setup WNS 1.167 ns, hold WNS -0.144 ns, TNS -0.533 ns

So the stage's repair takes the routed -1.968 ns (F87's figure, on the same
RTL) to -0.388 ns on its own estimate, and to +0.080 ns with the touched
nets on their global routes; hold reads -0.254 ns at the slow corner on
those global routes, which the round's detailed route and the next rounds
have to show. Its detailed route, on the 662 markers left and the touched
nets, counted 5,802 markers after its three counting passes and was stopped
there: an ECO round on a route that still holds the corner's markers would
run into the same slow passes. These are estimates, not sign-off readings.

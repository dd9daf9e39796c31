Power grid rework after R12
===========================

R12's sign-off left two faults in the grid. The kit's decks found 24 TopVia2
width (TV2.a) and 36 TopVia2 space (TV2.b) violations at the supply pins, and
full-toggle shift dropped 3.583% on VSS against 1.6% allowed. Both are fixed
in ``flow/pdn.tcl``. The figures below come from the grid stage alone and from
R12's routed placement with its grid rebuilt. No flow has run past the grid
stage with the new script.

TopVia2 cuts at the supply pins
-------------------------------

pdngen places the centre line of a strap at the offset it is given, and the
script gave it the gap it wanted at the strap's edge. So the first TopMetal2
strap (VDD, 16 um) lay from 1.78 to 17.78 um, 2 um outside the core and over
the 7.5 um pins on the south edge. Under each south VDD pin pdngen's 8 by 4
TopVia2 array at the strap crossing sat 1.13 um above the pin's own 3 by 4
array at the same 1.96 um pitch. Overlapping cuts merged into 0.9 by 1.73 um
shapes and left 0.23 um gaps:

.. code-block:: text

   TV2.a  polygon: (387.57,2.47;387.57,4.2;388.47,4.2;388.47,2.47)
   TV2.b  edge-pair: (1163.65,4.2;1164.55,4.2)|(1164.55,4.43;1163.65,4.43)

That is 8 merged shapes and 12 gaps at each of the three pins. The same strap
also ran across the three south VSS pins, so VDD and VSS were joined on
TopMetal2 there. LVS's first short (``VDD ... with VSS``) is this one. The north
edge was clean only because the last strap stood 14 um inside the core.

The offset now adds half a strap width, so the first and last straps stand
6 um inside the core as intended and 2.28 um clear of the pins. The pitch does
not change. Each pin also gets a TopMetal2 riser to the nearest strap of its
net (see below), and where a riser crosses the outer strap of the other net,
that strap is cut 3 um clear of it. The script checks that TopMetal2 shapes of
the two nets stay 2 um apart and that the cuts near the edges stay 1.06 um
from the cuts of every other via. Run on the old offset, the check stops the
stage with ``TopVia2 cut at (1947.57, 5.26) um is closer than 1.06 um to
another``, and with a 1 um cut in the strap it stops with ``TopMetal2 shape at
(1941.08, 1247.38) um is closer than 2.00 um to another``.

The kit's deck (``run_drc.py``, flat, no density) was run on the grid stage
streamed as the flow streams the final GDS:

.. list-table::
   :header-rows: 1

   * - layout
     - tables
     - R12 grid
     - new grid
   * - whole die, TopVia1 to TopMetal2 layers
     - topvia1, topmetal1, topvia2, topmetal2
     - 24 TV2.a, 36 TV2.b
     - 0
   * - twelve 88 by 47.5 um windows at the pins, every layer
     - every table without density
     - 329
     - 262

In the pin windows the only difference in kind is the 60 TopVia2 items. The
others (269 and 262) lie inside the quarter banks' own layout under the south
pins, and their counts differ because the VSS windows moved 12 um with their
straps. Items on a window's border come from the clipping and are
not counted. KLayout reads the LEFs named in ``klayout.lyt`` relative to the
DEF's folder, so a technology file made for ``build/flow`` drops every LEF via
when the DEF lies elsewhere, and the stream is then silently clean.

VSS drop in shift
-----------------

The macro placement puts a whole VDD strap over each bank's ``VDD!`` strip,
and at half a pitch the VSS strap then falls into the 20 um halo at the bank's
pin edge. The halo has no rows, so that strap takes no stacks, and the bank
registers in the last rows of the channel draw their VSS current through 28 to
41 um of one-ended Metal1 rail. The analysis also models each cell's pin
shapes along the rail as slivers of up to 100 ohm, so a long rail collects
them. R12's worst node, ``wire40432`` at (572.6, 699.0) um, is at the end of
such a rail. Its voltage rises 30 mV over 2 um of rail between 544 and 546 um,
where the rail passes through a 0.005 um sliver. VDD has a strap at the halo
edge and never shows this.

Every VSS strap now stands 4 um east of its VDD strap. One-ended rail at the
bank pin edges:

=============  ========================  ========================
bank side      R12 VDD / VSS (um)        new VDD / VSS (um)
=============  ========================  ========================
R270 (west)    6.6 to 11.4 / 36.6, 41.4  6.6 to 11.4 / 0
R90 (east)     0 to 3.0 / 28.2 to 33.0   0 to 3.0 / 10.2 to 15.0
=============  ========================  ========================

The last VDD strap's partner would cross the die's east edge, so pdngen drops
it. That first left 48 um of one-ended VSS rail at the east edge, and the
worst shift node moved there (18.1 mV at (2308.6, 147.4) um), so the script
adds one VSS strap 4 um west of that VDD strap.

The twelve pins each had only their twelve cuts into the TopMetal1 strap
(0.18 ohm) except the south VDD pins, which lay on the first strap by
accident. That is why the workload's VSS drop was twice VDD's everywhere, not
only in the channels. The risers give every pin a direct TopMetal2 path.

Drop on R12's placement
-----------------------

The grid was rebuilt on R12's final database with the new script, after its
supply wires, supply pins and signal routes were removed. Shift power is that
of ``flow/check_shift_ir.tcl`` on R12's SPEF (330 mW). The workload's
instance powers are those of the sign-off power report of R12 (192.1 mW). The
analysis is OpenROAD's, at the typical corner, with the kit's layer
resistances. ``flow/ir_map.py`` draws each rail from the voltage files.

.. list-table::
   :header-rows: 1

   * - grid
     - shift VDD
     - shift VSS
     - workload VDD
     - workload VSS
   * - R12
     - 10.30 mV, 0.858%
     - 43.00 mV, 3.583%
     - 9.24 mV, 0.770%
     - 22.37 mV, 1.864%
   * - new, without the east VSS strap
     - 9.62 mV, 0.802%
     - 18.13 mV, 1.511%
     - 8.06 mV, 0.672%
     - 8.23 mV, 0.686%
   * - new
     - 9.62 mV, 0.802%
     - 10.53 mV, 0.878%
     - 8.06 mV, 0.672%
     - 7.98 mV, 0.665%
   * - new, at 1.25 times the power
     - 1.00%
     - 1.10%
     - 0.84%
     - 0.83%

The limit is 2% at 1.25 times the power. The shift figures of R12 are those
of ``make flow-shift-ir``, which this analysis repeats to the microvolt. For
the workload it does not agree with sign-off's own IR check on R12, which gave
5.48 mV on VDD and 11.26 mV on VSS, at the same two worst nodes, (1257.6,
1171.8) and (572.6, 699.0) um. The averages differ less (VSS 6.06 mV here,
9.17 mV in sign-off). The cause has not been traced, so the workload rows
compare the two grids under one analysis, and sign-off's check must be run
again on the next routed database. The VDD node at (1257.6, 1171.8) um is a
cluster of clock buffers in the north band above the half banks, with nothing
within 30 um above 5 mV.

Metal5 straps in the bands
--------------------------

Metal5 runs east to west, as do the Metal1 rails, so a Metal5 strap between
rails never meets one and joins only the TopMetal1 straps above it. It can
only parallel the TopMetal2 straps. Per net, TopMetal2 gives 16 um of metal
every 61.48 um at 0.0145 ohm/sq, or 0.056 ohm/sq spread over the core. A pair
of 2 um Metal5 straps every 30.24 um adds 1.56 ohm/sq per net in parallel,
which lowers the east-west sheet resistance by 3.5% and leaves the north-south
TopMetal1 and the rails as they are. At the new grid's worst shift node
(10.5 mV on VSS) the lowest drop within 30 um is 5.3 mV, so the top metals and
pins carry about half of the drop, and 3.5% of their east-west part is under
0.2 mV.

Each such strap, with 0.21 um spacing to a 0.2 um wire, covers 2.62 um or six
of the 0.42 um Metal5 tracks, so the pair takes 12 to 14 of every 72 tracks:

===================  ============  ==================
band                 height (um)   tracks taken
===================  ============  ==================
south band           227           90 to 105 of 540
north band           188           75 to 87 of 447
one channel          785           311 to 363 of 1,867
===================  ============  ==================

A run with these straps was tried and did not finish. The Metal5 obstructions
that kept them off the upright banks during pdngen also blocked the banks'
Metal4 to TopMetal1 stacks, and pdngen stopped with PDN-0233. We keep Metal5
over the quarter banks only.

The two pictures are ``flow/ir_map.py`` on full-toggle shift at its own power
(330 mW), VSS, with the full scale at 1.6% of 1.2 V: R12's grid, where the
hot rows line the banks' pin edges, and the new grid on the same placement.

.. image:: ir_shift_vss_r12.png
   :width: 600

.. image:: ir_shift_vss_grid.png
   :width: 600

What failed or went unchecked
-----------------------------

Placement, the clock tree and routing have not run on the new grid, so its
effect on Metal5 and TopMetal1 congestion and on the stacks' blockage of the
channels' last rows is not known. The paired straps leave 44 um gaps on
TopMetal1 in place of two 22 um gaps, and take the same tracks. The whole-die
DRC covered the top metals only, and the pin windows every layer. Density,
LVS and sign-off's own IR check were not run. The workload figures for the new
grid rest on R12's instance powers, applied by name.

On a routed block (R20)
-----------------------

Since run G19 the grid keeps the supply stacks over the upright banks on
every fourth stripe of each net, each with three rows of Via4 cuts (34
stacks a net on a 256x64 bank, 16 on VDD and 20 on VSS on a 256x32 one),
to free Metal5 over the banks (``runs/closure.rst``). Run R20 is the first
routed block with the reworked grid:

.. code-block:: text

   case                   power      VDD                     VSS                     at 1.25 times
   workload (sign-off)    192.2 mW   4.54 mV, 0.378%         4.84 mV, 0.404%         0.47%, 0.50%
   full-toggle shift      own check  18.40 mV, 1.533%        13.00 mV, 1.083%        1.92%, 1.35%

The workload's worst nodes are in channel 1 (VDD, 548.6, 596.8 um) and
channel 3 (VSS, 1325.0, 646.8 um). The shift figure of VSS fell from R12's
3.583% to 1.083%; that of VDD rose from 0.858% to 1.533%, with its worst
node at (1446.7, 711.1) um in channel 3 beside F2's anchored strip, a
single spot on the map (``ir_shift_vdd_r20.png``; VSS in
``ir_shift_vss_r20.png``) that was not traced. Both rails are under 2% at
1.25 times either power. The kit's decks have not run on the new grid in a
routed block.

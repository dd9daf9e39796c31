Placement runs P1 to P3
=======================

The first full-size runs took the block from synthesis through detailed
placement on the designed floorplan. Synthesis gave 26,857 cells with 0.452
mm² of cell area (mapping buffers removed, ties added), so the core came out
at 2274.2 by 1262.5 um for 52.0% at 1.8:1, and placement with scan and
repair buffers ended at 36,419 cells and 57.5% utilization.

P1: slew-bound repair
---------------------

The worst functional path was a read-port input:

.. code-block:: text

   rd_full0_req_x -> column adder -> u_full0_port.entry_q     slack -0.44

One weak gate drove a long wire to the request queue, and repair had left it
because the slew stayed within Liberty's limit. We capped the maximum slew for
repair at 1 ns in the flow SDC, which made the repairer size that driver. The
path moved to about zero.

P2: a fence for the fill
------------------------

The fill's control registers landed in the corridor, pulled there by the
window controller and both decks' arbiters, about 600 um from the fill pins.
A region holding the fill and decimators in the south band brought functional
WNS to -0.376 ns, but it pushed every other cell, the ring and BIST among
them, out of the band. We dropped the fence.

P3: the kept run
----------------

With the slew cap and no fence, functional setup is -0.261 ns WNS and -0.356
ns TNS, inside the -0.375 ns target (5% of the period). Shift (+2.41 ns) and
capture (+3.96 ns) meet. The limits are in the RTL:

.. code-block:: text

   u_half_port.entry_q[43] -> window column compare -> half set arbiter
       -> u_half_decimate.age_q[4]                                    -0.261
   fill_tuser (3.4 ns budget) -> drop and accept logic -> u_fill.fill_tready  -0.09

The first crosses about 1 mm, because the half set's arbiter decides in one
cycle between the half port in the north band and the half decimator in the
south band. Registering the grant that the decimator's urgency logic reads
removes it. The second is about 12 levels of logic after the fill's input
budget; building ``fill_tready`` from registered state only removes it. Both
are left for the next RTL change, since the placed target is met.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - cells
     - utilization
   * - P1
     - -0.44
     - -1.94
     - about 36,400
     - 57.5%
   * - P3
     - -0.261
     - -0.356
     - 36,419
     - 57.5%

Not checked in these runs: congestion beyond the global placer's estimate
(1.33 at the end), hold, IR drop and anything after placement.

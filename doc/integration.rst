Saraghrar-SWS integration notes
===============================

The search-window store (``sws``) is a flat hard block of 2318.9 by 1288.3 um
(core 2298.7 by 1277.6 um) with 14 SRAM macros inside. The search engines connect to its north edge,
the reference fetch, the register ring and the test controller to its south
edge, the deblocking filter to its west edge and the frame-store writer to its
east edge. The pin sides, port budgets and floorplan are given in the
specification ("Saraghrar-SWS specification", sections "Floorplan" and
"Timing budgets"), and the ports and registers in the interface description
("Saraghrar-SWS interface").

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - used by
   * - ``core_clk``
     - 133 MHz
     - the chip's core clock, shared with the engines, the fill source and
       both ends of the reconstruction bus
     - everything but the ring in functional and BIST modes
   * - ``ring_clk``
     - 50 MHz
     - the register ring's clock, asynchronous to ``core_clk``
     - ring node and registers
   * - ``test_clk``
     - 100 MHz
     - the chip's test controller
     - every flop while ``test_mode`` is high

Each clock enters one tree, through a root multiplexer that selects
``test_clk`` in test mode. The engines, the fill source and the two
reconstruction neighbours must be clocked from the same ``core_clk`` tree as
the block, balanced to its clock pin. The block's Liberty model gives the
latency to use. ``test_clk`` may be stopped in functional mode.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously.
Each is released through a two-flop synchronizer in its own domain, so the
clock must be running for the release to take effect. The two resets need no
order between them, and either may be asserted alone at any time, with the
outcome given in the interface description.

The reconstruction pipeline has no reset. Its valid output is known from the
second ``core_clk`` edge after the clock starts, so the frame-store writer
must ignore ``recon_out_valid`` until then. A core reset does not interrupt
the bus.

In test mode the synchronizers are bypassed and both reset ports act on the
flops directly. The test controller must hold both high during shift and
capture, except in patterns that test the resets themselves.

Test controller
---------------

``test_mode`` is static. Set it before the first ``test_clk`` edge of a test
session and hold it to the end, because the root multiplexers are plain
multiplexer cells and switching them with the clocks running can make a short
pulse.

In test mode ``test_clk`` is divided into 40 ns frames of four phases. There
are 16 chains in 4 groups, chain ``k`` on ``scan_in[k]`` and ``scan_out[k]``
in group ``k div 4``. In a shift frame group ``g`` takes the ``test_clk``
edge at phase ``g``, so each group shifts at 25 MHz and the groups are
staggered 10 ns apart to limit the peak shift current. In a capture frame
every group takes the phase 0 edge. Every scan port is held to a 16 ns budget
against its own group clock. The tester drives ``scan_in[k]`` within 16 ns
after group ``g``'s edge, and strobes ``scan_out[k]`` between 24 ns after that
edge and the group's next edge.

``scan_frame`` toggles shortly after every group 0 edge and is low outside
test mode, so it marks the start of each frame with a level that holds for
40 ns. The tester aligns its per-group timing to it. It does not toggle in a
dead frame (below), because group 0 has no edge there.

``scan_enable`` is sampled once a frame, at the phase-3 edge, 30 ns into the
frame. The tester changes it within 16 ns of the frame's start (the group 0
edge), so it has settled well before it is sampled. A change takes effect for all groups at the next frame
boundary, and the frame after every change is a dead frame with no edges.
One capture therefore takes the following frames:

.. list-table::
   :header-rows: 1

   * - frame
     - ``scan_enable`` at the phase-3 edge
     - edges in the frame
   * - ``n``, last shift of the load
     - 0
     - every group shifts once
   * - ``n+1``
     - 0
     - none, dead frame
   * - ``n+2``
     - 1
     - capture, every group at phase 0
   * - ``n+3``
     - 1
     - none, dead frame
   * - ``n+4`` onward
     - 1
     - shift, unloading the capture and loading the next pattern

``scan_enable`` must therefore be low at exactly two phase-3 edges for a
single capture. A pattern costs the chain length in shift frames plus three
frames. The chains hold 349 to 356 flops, or about 14.2 us of shift a
pattern at 40 ns a shift.

In test mode every SRAM clock is stopped and the SRAM outputs are replaced by
known values, so the patterns need no memory model. The SRAMs themselves are
tested by the memory BIST, started over the ring.

Search engines
--------------

A request accepted at edge ``T`` is captured at edge ``T+6`` when its columns
are open and no other requester holds its bank set, and later by whole cycles
otherwise. Responses come in order of acceptance and have no ready, so an
engine must take every response. The two full-resolution ports only contend
when they read rows of the same parity, and two ports that stream consecutive
rows fall into opposite parities after their first conflict.

``rd_restart`` high means the window is being refilled from the start of a
macroblock row. An engine that sees it abandons its macroblock and starts
again at the first macroblock of the next row, with its base at column 0, once
it falls. The engine treats as empty the response to every request accepted
while ``rd_restart`` was high, the edge at which it falls included, and to
every request before those. Releases are ignored while it is high, the edge at
which it falls included.

An engine should release each column as soon as it has offered its last
request for it. The block holds the column until those requests have been
issued, and a request accepted in the same cycle as the release still uses the
old base. At the end of a row an engine releases every remaining column of the
row, whether or not it has arrived. Each of the four ports must release every
column, also when its engine is idle or absent, because a column retires only
once every port has moved past it. An engine must not run more than 18 columns
ahead of the oldest column not yet retired, whether it has arrived or not, in
practice the column of the slowest port. A release beyond that is ignored and
flagged in ``ERR_RELEASE``, and the engine's view of its base is then wrong.

Register ring
-------------

The block is one node of the byte-wide ring on ``ring_clk``. Every byte that
enters leaves one ring cycle later, so the block adds one cycle to the ring's
round trip. The ring master addresses it with a hop count equal to the number
of nodes between the master and this block, which depends on where it sits in
the chip's ring order. While ``ring_rst_n`` is low the node drives
``cfg_out_valid`` low and ignores its input, which breaks the ring. Reset the
whole ring together, or have the master retry packets sent while this node was
in reset.

Power
-----

VDD and VSS each enter at six TopMetal2 taps, three on the north edge and
three on the south edge, one in the middle of each third. The chip's grid
must connect to all twelve. ``VDDARRAY!`` of the SRAMs is joined to VDD
inside the block. The block uses TopMetal1 for signals and straps and
TopMetal2 for its own power straps, so no layer is free for chip routing over
it.

The requirement of 2% static drop per rail at 1.25 times the workload's power
is 1.6% at the workload's power, and that figure is the block's own share,
measured from its taps to its cells. The chip's grid adds its own drop from
the pads to the taps, so the chip's budget for the total must leave room for
both.

On run E56 (not signed off) the figures are these, with the taps held ideal:

.. list-table::
   :header-rows: 1

   * - case
     - power
     - current
     - block's drop, VDD and VSS
     - at 1.25 times the power
   * - functional workload (typical corner)
     - 193.5 mW
     - 161 mA
     - 0.382% and 0.414%
     - 0.48% and 0.52%
   * - full-toggle scan shift
     - 331 mW
     - 276 mA
     - 1.033% and 1.200%
     - 1.29% and 1.50%

So for the workload the chip's grid may drop up to about 1.5% from the pads
to the taps at 1.25 times the power before the total reaches 2%, and in full
toggle shift about 0.5%.

SRAM macros
-----------

The macros are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (eight) and
``RM_IHPSG13_1P_256x32_c2_bm_bist`` (six) from the IHP SG13G2 SRAM library.
``A_DLY`` is tied high, as the datasheet recommends, and ``A_BM`` and
``A_BIST_BM`` are tied high. Each macro's clock pin is clocked about 0.8 ns
ahead of its bank registers on a branch of the block's own tree, which keeps
the macros' large input hold from filling the block with delay cells. This is
inside the block and in its Liberty model, and needs nothing at the chip
level. The hand-off GDS contains the macros' layouts.

Hand-off views
--------------

``make handoff`` builds the views below from the final database into
``build/flow/handoff/``, and ``make handoff-check`` holds them to the
database and to each other: the abstract's pins against the database's
(name, layer, side and position), the Liberty models' port timing against
flat timing of the routed netlist with its SPEF (within 5% or 20 ps at each
corner), and the netlist against the SPEF (no net without parasitics).
``make handoff-check-faults`` shows the check stopping on a moved pin, on
pins under an obstruction, on a net without parasitics and on a late view
read as the early one.

Each Liberty model is written in a session that holds its corner alone,
because with several corners loaded the fast view took the slow corner's
clock-to-output. The models count from the block's pins, without driving
cells, so the top adds its own drivers once. ``write_timing_model`` writes
only the late clock-to-output arc, so each corner also has an early model
(``*_early.lib``) for ``read_liberty -min``; at the slow corner the early
arcs are up to 1.9 ns shorter. The models assume propagated clocks at the top:
with ideal clocks a top's timing subtracts the block's insertion delay.

The kit has one extraction rule set. The SPEF of each corner is the
extraction of the final database with the capacitance scaled as sign-off
scales it (1.12 at the slow corner, 0.88 at the fast one, the typical
corner as extracted).

The views built last come from run E56, R36's route taken through three
rounds of the ECO stage to the final stage. It is not signed off: sign-off
finds setup -0.507 ns in functional and BIST mode at the slow corner and 8
SRAM pins just over their slew or load limits; routing, antennas, LVS and
hold in every mode pass, and the kit's DRC decks find no violation. The views
show the block's form, pins and timing but are not fit to close a top
against. On them ``make handoff-check`` found all 1,259 pins as in the database, no
Liberty value beyond 5% or 20 ps of the flat timing (472 functional and 136
shift values at each of the three corners), and every net annotated.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``sws.gds``
     - final layout with the SRAM macros merged in
   * - LEF
     - ``sws.lef``
     - abstract with the pins, the twelve supply taps on TopMetal2, and an
       obstruction over every layer that the block uses, cut back around
       each pin by the layer's spacing
   * - Liberty, functional
     - ``sws_slow.lib``, ``sws_typ.lib``, ``sws_fast.lib`` and their
       ``*_early.lib``
     - port timing against ``core_clk`` and ``ring_clk`` at the slow
       (1.08 V, 125 C), typical and fast corners
   * - Liberty, shift
     - ``sws_shift_slow.lib``, ``sws_shift_typ.lib``, ``sws_shift_fast.lib``
       and their ``*_early.lib``
     - the scan ports against ``test_clk``; a Liberty cell cannot hold the
       four staggered group clocks, so the group of each chain (chain ``k`` in
       group ``k div 4``) and the three-cycle ``scan_enable`` path are given
       above, not in the model
   * - netlist
     - ``sws.v``, ``sws_pg.v``
     - final gate-level netlist with the scan chains, without and with the
       supply connections
   * - SPEF
     - ``sws_slow.spef``, ``sws_typ.spef``, ``sws_fast.spef``
     - parasitics extracted from the routed database
   * - SDC
     - ``sws_func.sdc``, ``sws_shift.sdc``, ``sws_capture.sdc``,
       ``sws_bist.sdc``
     - constraints by mode, written from ``constraints/`` with the port
       budgets resolved against the routed tree

Not run: a chip router against the abstract's cut-outs, a read-back of
``sws_pg.v``, a comparison of the GDS with the LEF.

Saraghrar-SWS specification
===========================

The search-window store holds the reference pixels that the motion search of
a 1080p30 H.264 encoder reads. Reference columns 16 pixels wide arrive on a
128-bit AXI4-Stream and are written to SRAM at full resolution and, through
two decimators, at half and quarter resolution. Four read ports (two at full
resolution, one at half and one at quarter) return a row of the window at any
pixel offset. The block also passes the 256-bit reconstruction bus from the
deblocking filter to the frame-store writer through two register stages, and
it contains March C- memory BIST and one node of the chip's register ring. It
is built in IHP SG13G2 for a 133 MHz core clock around 14 SRAM macros.

Ports and registers are specified in the interface description
("Saraghrar-SWS interface"). This page gives the design behind them, with its
floorplan and clocking.

Throughput
----------

At 1080p30 the encoder codes 8,160 macroblocks a frame, or 244,800 a second,
which leaves 543 core cycles for each. The block is designed for 530 cycles a
macroblock in steady state with 400 row reads on each port, and for 536
cycles averaged over a row of 120 macroblocks once the row's preload is
counted (9 columns of 80 beats, or 6 cycles a macroblock).

The full-resolution reads set this figure. A macroblock needs 800
full-resolution reads from the two ports and 80 full-resolution writes from
the fill. There are two full-resolution bank sets, each good for one access a
cycle, so 440 cycles is the floor. Two ports that stream consecutive rows
fall into opposite row parities after their first conflict, and each fill
write costs each port about one cycle, so we expect about 480. The half and
quarter ports have bank sets of their own and need 440 and 420 accesses a
macroblock. The testbench's workload run measures both figures.

Window, columns and slots
-------------------------

The search range is ±64 pixels across and ±32 down, so the window is 9
columns of 16 pixels (144 pixels) by 80 rows. The store has ten column slots,
nine for the window and one for the column being loaded, used as a ring. The
fill puts each new column into the next slot of the ring, and only once that
slot is free.

Columns are numbered in arrival order with a 5-bit count that runs on across
macroblock rows and restarts at 0 only after a window restart. Each slot
records the number of the column it holds and an open bit for each level.
Each port keeps a base, which is a column number together with the slot that
holds it or will hold it, and addresses the window relative to that base. A
read of relative column ``r`` needs slot ``(base slot + r) mod 10`` to hold
column ``base + r`` and to be open at the port's level. Ports can therefore
run apart. A port that is ahead of the others waits for its column instead of
reading the older column still in the slot.

Bank map
~~~~~~~~

Each level splits a slot into groups of pixels, and each group is one SRAM
word:

=======  =====  ===============  ==========  ===========================  ============================  =====
level    group  groups (a slot)  banks       bank of group g, row y       address                       words
=======  =====  ===============  ==========  ===========================  ============================  =====
full     8 px   20 (2)           8 x 256x64  ``(g mod 4) + 4*(y mod 2)``  ``(g div 4)*40 + (y div 2)``  200
half     4 px   20 (2)           4 x 256x32  ``g mod 4``                  ``(g div 4)*40 + y``          200
quarter  4 px   10 (1)           2 x 256x32  ``g mod 2``                  ``(g div 2)*20 + y``          100
=======  =====  ===============  ==========  ===========================  ============================  =====

Slot ``s`` holds full and half groups ``2s`` and ``2s+1`` and quarter group
``s``. A 24-pixel full-resolution read touches four consecutive groups, or
three when its offset is a multiple of 8. Consecutive groups fall in
different banks of the same row parity, so a full read needs exactly one bank
set, the four banks of its row's parity (banks 0 to 3 for even rows and 4 to
7 for odd rows). An 8-pixel half read touches up to three of the four half
banks and a 4-pixel quarter read up to both quarter banks. The wrap from the
last group to group 0 keeps the banks distinct, because 20 is a multiple of 4
and 10 a multiple of 2.

As an example, take ``rd_full1`` with its base at column 13, which sits in
slot 3, and a request for ``req_x`` 37 and ``req_y`` 45. The read covers
relative pixels 37 to 60, which are relative groups 4 to 7, or absolute
groups 10 to 13 (``2*3 + 4`` onward). Row 45 is odd, so the read uses the odd
set:

=====  =====================  =============  ====  =======
group  relative pixels used   column (slot)  bank  address
=====  =====================  =============  ====  =======
10     37 to 39               15 (5)         6     102
11     40 to 47               15 (5)         7     102
12     48 to 55               16 (6)         4     142
13     56 to 60               16 (6)         5     142
=====  =====================  =============  ====  =======

The request waits until columns 15 and 16 are open at full resolution. The
four words come back in bank order (groups 12, 13, 10, 11), the word rotate
moves them by two words to put group 10 first, and the pixel shift drops the
first 5 pixels (37 mod 8) and keeps 24.

Read pipeline
-------------

Each port has a 2-entry request queue, and ``req_ready`` is a register that
is high while the queue has room. The table follows one request accepted at
edge T with no contention.

====  ==================================================================
edge  step
====  ==================================================================
T     the request enters the queue with the slots and column numbers
      it touches, from the port's current base
T+1   window check and bank addresses of the queue head, set chosen by
      row parity, set arbitration, bank address registers load
T+2   the SRAMs sample the address
T+3   read-data registers at the macro pins load
T+4   set select and word rotate (256 bits at full resolution)
T+5   pixel shift to 24, 8 or 4 pixels, response register loads
T+6   the engine captures ``rsp_valid`` and ``rsp_data``
====  ==================================================================

Only the step at T+1 can wait. It waits whole cycles while the head's columns
are not open or while another requester holds the set, and the requests
behind it wait too. The later stages never stall, so responses leave in the
order of acceptance. A request answered with zero data (out of range, or
flushed by a window restart) moves through the same stages in its turn
without a bank grant.

The request pins leave little time before the queue, so the port keeps the
slot and column number of each of the nine columns from its base in
registers and moves that table on by one column at every release. A request
only selects two entries of it on its way to the queue, for its first and
last column. The bank addresses and the banks touched are worked out from
the queue head at T+1, beside the window check, which stays the longer path
of that stage.

Bank sets and arbitration
-------------------------

A read must hold every bank it touches in the same cycle, so arbitration is
done per bank set, never per bank. There are four set arbiters, each making
one decision a cycle:

=======  ========================  =====================================
set      banks                     requesters
=======  ========================  =====================================
even     F0 to F3 (banks 0 to 3)   fill, ``rd_full0``, ``rd_full1``
odd      F4 to F7 (banks 4 to 7)   fill, ``rd_full0``, ``rd_full1``
half     H0 to H3                  fill, ``rd_half``
quarter  Q0, Q1                    fill, ``rd_quarter``
=======  ========================  =====================================

A grant gives one requester the whole set for the cycle, even when the fill
writes only two of its banks. Per-bank arbiters would not work here. With a
priority that moves bank by bank, ``rd_full0`` can end up holding banks 1 to 3
of a set while ``rd_full1`` holds bank 0, and both wait for ever.

Fill writes wait in a write buffer of two entries for each set. The fill
wins its set when that buffer is full or when its oldest entry has waited 4
cycles, and otherwise takes only cycles that no read wants. A set's writes
arrive at least two cycles apart, because beats alternate in row parity, so
a full buffer is granted before the next write comes and never holds up the
fill. Reads therefore never starve the fill, and the fill never holds off a
read for long. When both full-resolution ports want the same set, one
priority bit per set gives the cycle to the port that lost the last such
conflict.

The fill and the decimators sit in the south band, up to about 1 mm from
their arbiters, so each registers its set's grant where it arrives. The
granted entry leaves the write buffer at the next edge, and in the meantime
the buffer shows its arbiter only the entries behind it. The writes
therefore keep the order and rate that an immediate removal would give, and
a level opens one cycle after its last write is granted.

Window controller
-----------------

Slot state
~~~~~~~~~~

A slot is free, loading or holding a column. The fill claims the next slot of
the ring for the first beat of a column and writes the column's number into
it. The full-resolution level opens when all 80 rows have been written to the
banks, the half level when all 40 half rows have, and the quarter level when
all 20 quarter rows have. Each open bit is set only after the last write of
its level has been issued to the banks, so a read granted later sees the
data.

Releases and retirement
~~~~~~~~~~~~~~~~~~~~~~~

A ``release`` pulse moves the port's base on by one column at once. The
request accepted at the same edge as a release still carries the old base,
which the queue takes from the base register before it changes, and every
later request carries the new one.

The port keeps holding the released column until every request that it
accepted before the release has been issued to the banks. Issue is enough,
because a set carries out its operations in grant order, so a write into the
slot for a new column can never overtake a read granted before it.

Releases are counted in order even when the column has not arrived yet. A
port that finishes a row early, for example, releases the last columns of the
row that its final search never touched, and its base runs ahead of the fill.
Ignoring such a release would leave the port's base one column short, and
every later read would return pixels 16 to the left.

The window keeps a pointer to its oldest column. That column retires, and its
slot becomes free at all three levels, once it has been written at all three
levels and every port holds a later column. Because every port releases in
order, columns retire in order, and the slot that frees is always the next one
the fill needs.

A release is refused when the port's base is already 18 columns ahead of the
oldest column. The release is then ignored and the port's bit in
``ERR_RELEASE`` is set. Eighteen columns are two windows, which lets a port
run a macroblock or two ahead of the others and still jump a whole window at a
row start.

The limit also keeps the 5-bit column numbers unambiguous. Every number the
controller compares lies between the oldest column ``o`` and the highest
column that any request can name:

* The fill writes at most ``o + 9``, because there are ten slots.
* A base is at most ``o + 18``, because of the limit.
* A request names at most ``base + 8``, the ninth column of its window, so at
  most ``o + 26``.
* A queued request names nothing older than ``o``, because the port still
  holds that column.

The live numbers therefore span 27 values, and every difference taken modulo
32 from ``o`` is exact. A limit of 23 would be the largest that still fits.

The slot protocol and the read pipeline's check-then-issue hazard are also
model-checked in Murphi, as set out in the protocol models description.

Fill and decimation
-------------------

The fill registers every beat it takes before it looks at it, and
``fill_tready`` is worked out from registered state alone, because the
stream's pins leave only 3.9 ns inside the block. The registered beat is
framed in the next cycle. To set ``fill_tready`` before then, the fill
assumes that a beat it has just taken continues the column. A beat that
breaks the framing starts a restart instead, and a restart needs no free
slot, so the assumption is safe. A first row is taken only with a free slot,
except in a restart.

The fill counts beats from 0 to 79. ``fill_tlast`` on beat 79 closes a good
column. ``fill_tlast`` on an earlier beat is a short column, and a beat 79
without ``fill_tlast`` is a long one. Either sets its sticky bit in
``ERR_STATUS`` and starts a window restart, seen at the ports one edge after
the faulty beat was taken. Outside a restart ``fill_tuser`` has no effect.

Each beat is one row of 16 pixels and is written as two full-resolution
groups, two banks of its row's set. The first decimator keeps the even row of
a pair and, when the odd row arrives, writes 8 half pixels (two half groups).
The second keeps each even half row and, with the odd one, writes 4 quarter
pixels. Both use the rounded average ``(a+b+c+d+2)>>2`` given in the
interface description, and the quarter level is built from the rounded half
pixels. A window restart clears both decimators' row pairing.

Window restart
--------------

A window restart empties the window and starts it again at the first column of
a macroblock row. It begins after a core reset, on a framing error and when a
BIST run is taken. At its start every slot is freed, each port's queued
requests that have not been issued are marked to be answered with zero data,
the fill's write buffers and the partial column are dropped, and
``rd_restart``, a register, goes high. While it lasts, requests are accepted
and answered in order with zero data, releases are ignored, and the fill takes
and drops beats until one with ``fill_tuser``. That beat becomes row 0 of
column 0, every base returns to column 0 in slot 0, and ``rd_restart`` is low
from the next edge. Reads issued before the restart began complete normally.

Memory BIST
-----------

The BIST engine runs March C- ("BIST controller design", section "Marching
through memories") on all 14 banks in parallel at core speed, with a solid or
checkerboard background, per-bank sticky fail flags and the first failure held
for diagnosis. A run is 10 operations for each of 256 addresses, 2,560
cycles, plus a few cycles to enter and leave.

BIST is a mode of its own, never an extra requester of the set arbiters. The
macros allow no read or write in the cycle before or after ``A_BIST_EN``
changes, and the March leaves the banks holding a pattern that no slot
describes. Each bank therefore drives its ``A_BIST_*`` pins from the same
address, data and enable registers as its functional pins, with the register
inputs switched to the BIST engine, and ``A_BIST_EN`` from a register of its
own. ``A_CLK`` and ``A_BIST_CLK`` come from the same gated clock, which runs only
in cycles with an operation. The macro selects between its two clock pins
with ``A_BIST_EN``, so the select changes while both pins are low and the
idle cycles around the change are cycles of time without an edge.

Each bank compares its own reads. Three cycles after the engine drives a
read, the read data sits in every bank's read-data register, and in that
cycle the engine sends ``bist_check`` with the expected background as two
bits (``bist_expect_even`` for the even data bits, ``bist_expect_odd`` for the
odd ones). A bank compares its whole word (64 bits in a full-resolution
bank, 32 in a half or quarter bank) and registers one mismatch bit. The 14
mismatch bits reach the engine a cycle later, where they set the fail flags,
and the engine delays the read's element and address by the same cycle for
the diagnosis. A compare in the engine would bring all 896 bits of bank read
data into the south band, on top of the same bits going north to the read
ports, and at global routing those wires were the main net class in every
congested region.

Entry and exit follow a fixed sequence, counted at the macro pins:

1. The engine takes the start and raises ``busy``. Every ``req_ready`` and
   ``fill_tready`` falls and a window restart begins, which answers queued
   requests with zero data and drops the buffered writes and the partial
   column.
2. The engine waits only for reads already issued to the banks.
3. With the banks idle, the bank registers switch to the BIST bus, the banks
   stay idle one cycle, ``A_BIST_EN`` rises, and they stay idle one more
   cycle.
4. The March runs.
5. After the last read reaches the banks, they idle a cycle, ``A_BIST_EN``
   falls, and they idle one more cycle before the registers switch back.
   The engine then waits one more cycle, with the ports still held, for the
   last mismatch bits, and ``busy`` falls and ``done`` rises with the
   results. This wait makes a run one core cycle longer than with a compare
   in the engine.
6. The ports and the fill resume inside the window restart.

The engine does not wait for queued requests in step 2, because a queued read
may be waiting for a column that the fill, now stopped, will never finish.

The start is a level request with an acknowledge. The engine arms when it sees
``start`` low and takes a start only while armed, and taking it disarms it. A
core reset leaves it disarmed, so a ``start`` left at 1 through a core reset,
or after a finished run, starts nothing until software writes 0 and then 1.
A ring reset only drives ``start`` low. It aborts a run in progress and arms
the engine, but can never start a run. An edge-detected start would not be
safe here, because a reset of either domain alone can make the synchronized
level look like a new rising edge.

``start`` falling during a run stops the March at once, and the engine leaves
BIST mode by step 5. A core reset clears ``A_BIST_EN`` and every memory enable
together, so no operation sits next to that change either.

Register ring
-------------

The ring node is byte-wide and adds one ring cycle to every byte that passes
through it. The hop byte follows the command byte, so the node sets the
command's bit 7 on its way out in the same cycle as the hop byte arrives.
That one bit is a short path from ``cfg_in_data`` to ``cfg_out_data[7]``,
which fits the 8 ns budgets at both ends of a 20 ns cycle. It parses the four-byte packets of the interface description,
serves the packets addressed to it and forwards the rest. The registers live
in the ring domain. ``start``, ``checkerboard`` and ``clear`` reach the core
through two-flop synchronizers that have no reset, so a core reset alone
leaves the core with the ring's values from its first live edge. Single
status bits (``busy``, ``done``, ``fail``, the error bits and ``rd_restart``)
come back through synchronizers of their own. The multi-bit BIST results are
held stable by the core while ``done`` is high.

The ring side follows each run that software opens with a write that raises
``start``, so that ``done`` and ``abort`` always describe that run. It takes a
``done`` only after it has seen ``busy`` rise within the open run, so a late
``done`` of a stopped run is never read as the next one's. The results are
captured in the ring cycle in which the synchronized ``done`` rises, and
``done`` is set three ring cycles later unless a core reset has been seen in
between. That is the longest a reset that cleared the core's results just
before the capture takes to show on the ring side. ``abort`` is set when a
write of ``start`` 0 or a core reset ends an open run, at once on the ring
side, so it never lands on the next run. A core reset can end a run before
its ``busy`` has crossed at all, so the ring learns of the reset itself, from
a copy of the core's synchronized reset that is cleared asynchronously,
released on the ring clock, and synchronized again before use. The copy stays
low until the core has left reset, so a run opened while the core is held in
reset, or before its clock runs, ends in ``abort``. A core reset that ends a
few ring cycles before the opening write can let the core take the start
while the ring has already ended the run. The core then runs the March with
``busy`` showing, but its result is not reported.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer on the domain's own root clock. In test mode both
synchronizers are bypassed and the reset ports act directly.

.. list-table::
   :header-rows: 1

   * - reset
     - logic
     - during reset and after release
   * - ``core_rst_n``
     - read ports, set arbiters, window controller, fill, decimators, bank
       control registers, BIST engine, core ends of the crossings except the
       control synchronizers, which have no reset
     - every ``req_ready`` and ``fill_tready`` low, ``rsp_valid`` low,
       ``rd_restart`` high, a BIST run aborted. After release the core is in
       a window restart and the BIST engine is disarmed.
   * - ``ring_rst_n``
     - ring node, registers, ring ends of the crossings
     - ``cfg_out_valid`` low and the input ignored, registers at their reset
       values, which the core sees as ``start`` and ``clear`` low
   * - none
     - reconstruction pipeline
     - keeps working, because its bus has no handshake

No port takes a transfer while the logic behind it is in reset, because every
ready output is a register that the reset clears. The reconstruction valid
bits run on the free-running clock and are known two edges after the core
clock starts.

Clocks, modes and test
----------------------

Clock structure
~~~~~~~~~~~~~~~

Each domain has one tree. At its root a clock multiplexer selects
``core_clk`` or ``ring_clk`` in functional and BIST modes and ``test_clk``
when ``test_mode`` is high. Below the core root there are four group clock
gates, one for each scan group, and below the ring root one gate that follows
group 3. A 2-bit phase counter on ``test_clk`` drives the gate enables. It is
held at 0 while ``test_mode`` is low, and then every gate passes every edge.
The four core groups form one balanced tree in functional and capture modes.

===========  =============  ===============  ==============  ========================================
mode         ``test_mode``  ``scan_enable``  SRAM clocks     group clocks
                            as sampled
===========  =============  ===============  ==============  ========================================
``func``     0              ignored          per operation   ``core_clk`` and ``ring_clk``, every edge
``bist``     0              ignored          per BIST        as in ``func``
                                             operation
``shift``    1              1                stopped         group ``g`` passes the ``test_clk`` edge
                                                             at phase ``g`` of each 40 ns frame
``capture``  1              0                stopped         every group passes phase 0
===========  =============  ===============  ==============  ========================================

In shift mode each group therefore shifts at 25 MHz, with rising edges 10 ns
apart from one group to the next. Staggering the groups is what keeps the
peak shift current within the tester's supply. The constraints define
``shift_clk0`` to ``shift_clk3`` and ``capture_clk`` as generated clocks at
the group gate outputs.

Scan enable and frames
~~~~~~~~~~~~~~~~~~~~~~

``scan_enable`` is sampled once a frame, at the phase-3 edge of ``test_clk``,
into a register whose output drives the scan enable of every scan flop and
the group gate pattern together. The new value therefore takes effect at the
frame boundary for all groups alike. Group 3 shifts on that same phase-3 edge
with the old value, so every group has made the same number of shifts.
Sampling the pin directly would let a change in mid-frame reach some groups
before their pulse and others after it.

After each change of the sampled value the gates pass no pulse for one whole
frame. The scan enable net then has 50 ns, from the phase-3 edge to the first
pulse of the frame after the dead one, to settle at every flop and gate. The
``test_clk`` registers (phase counter, ``scan_enable`` sample, dead-frame
count) are never scanned.

``scan_frame`` is a flop on the group 0 clock that toggles at every group 0
pulse while ``test_mode`` is high, and is low otherwise. It gives the test
controller a signal that holds for a whole 40 ns frame to align its data to
the groups. It holds through a dead frame, since group 0 has no pulse there.

Chains and bypass
~~~~~~~~~~~~~~~~~

There are 16 chains in 4 groups of 4, chain ``k`` in group ``k div 4``,
balanced within 5%. Units go to groups by the group clock that they use, and the
reconstruction pipeline's lanes are spread to balance the rest. The chains
hold 349 to 356 flops (2.0% apart). Eleven flops stay out of the chains:
the four ``test_clk`` registers, ``scan_frame`` and the six flops of the
three reset synchronizers (the core's, the ring's and the ring's copy of the
core reset).

In test mode every SRAM clock is stopped and each read-data register loads a
bypass value made by XOR-ing the bank's address and write-data registers, so
no SRAM output is unknown and those registers are observed. Functional clock
gates stop the idle ports, the fill path, the decimators and the
reconstruction data stages, and all of them are forced on in test mode. The
reconstruction valid bits are on the free-running group 0 clock, and each
stage's data bits are gated by that stage's input valid.

Shift-edge separation
~~~~~~~~~~~~~~~~~~~~~

Consecutive groups shift 10 ns apart, one ``test_clk`` period, and the target
at every flop is 8 ns. The 2 ns margin has to cover the difference in
insertion delay, OCV included, between any flop of one group and any flop of
the next, plus the test clock's uncertainty. A core tree of about 1.5 ns with
its sinks within 1 ns of each other uses about 1.2 ns of that, so we expect
about 8.8 ns. The separation script measures it after the clock tree.

SRAM clocking
-------------

The macros need 0.85 to 1.4 ns of input hold at the slow corner, while a bank
register at the macro pins gives about 0.3 ns of clock to output. Fixed with
delay cells, that would take about 1,700 of them on the 816 address and data
pins, about 6% of the cell area and most of the 10% hold-buffer budget.

Instead, each macro's clock pin is clocked about 0.8 ns ahead of its bank
registers, on a branch of the tree built for that. The write side can give up
the time, because the address and data setup of the macros is negative and
the register sits next to the pins. The read side gains it, because the
macro's 5.29 ns clock to output starts 0.8 ns earlier. The remaining hold
needs about 300 delay cells. At the fast corner the macro's clock to output
is at least 1.85 ns, so the read-data registers keep over 1 ns of hold.
``A_BM`` and ``A_BIST_BM`` are tied high and ``A_DLY`` is tied high, as the
datasheet recommends.

Floorplan
---------

The core is a 1.8:1 rectangle, 2298.7 by 1277.6 um, with its long side east to
west. The data flow sets the arrangement. Read ports face the search engines
on the north edge, the fill stream and the ring come in from the south, and
the reconstruction bus crosses from west to east. Nearly every wide bus runs
north to south (read data from every bank up to the ports, write data from
the fill up to every bank, BIST compare data down to the engine), so the banks
stand upright, as columns parallel to that flow, and the streets between them
carry it without crossing any SRAM.

The SRAMs block Metal1 to Metal4 over their whole area. Each has its signal
pins on one long edge. Turned by 90 degrees (the LEF allows it), a 256x64 bank
becomes a column 118.78 um wide and 784.48 um tall, and a 256x32 bank one
416.64 um tall, with the pins on a vertical edge. The columns stand in five
back-to-back pairs, 4.8 um apart, the west macro placed R270 with its pins
west and the east macro R90 with its pins east. Each pair of full banks holds
the even-row and the odd-row bank of one position, and the half banks form the
middle pair. Each channel between two pairs holds the bank registers of the two
macros that face it.

==============  ============  =============================================
item            width (um)    contents
==============  ============  =============================================
west channel    about 100     F0's bank registers, reconstruction input
pair 1          242.4         F0, F4
channel 1       about 220     F4 and F1 registers
pair 2          242.4         F1, F5
channel 2       about 220     F5, H0 and H2 registers
pair 3          242.4         H0 over H2, H1 over H3
channel 3       about 220     H1, H3 and F2 registers
pair 4          242.4         F2, F6
channel 4       about 220     F6 and F3 registers
pair 5          242.4         F3, F7
east channel    about 100     F7's bank registers, reconstruction output
==============  ============  =============================================

Each pair is moved by up to 30 um from its nominal place so that the power
straps land on the banks' supply pins (see the power grid below), so the
channels come out between 182 and 238 um (182.5, 237.7, 237.7 and 232.9 um from west to east). The half banks stand two to a
column, 10 um apart, 843.3 um tall in all, and set the height of the macro
zone. The full-bank columns are centred in it. From south to north the core
holds the south band (226.8 um: fill, decimators, BIST, ring node and
registers, clocking, and the quarter banks), the macro zone (843.3 um), and
the north band (207.6 um over the half banks and 237.0 um over the full banks:
read-port queues, set select, rotate, shift and response registers).

The quarter banks Q0 and Q1 are not turned. They sit flush with the core's
south edge in the two corners, mirrored so that their pins face up into the
south band, with the fill, decimators, BIST and clocking between them. Every
macro has a 20 um halo, and back-to-back columns leave no rows between them.

=====  ===================================  ========================================
edge   interfaces                           pins
=====  ===================================  ========================================
north  four read ports, ``rd_restart``      553 signals on Metal4, full port 0 over
                                            pairs 1 and 2, full port 1 over pairs 4
                                            and 5, half and quarter over pair 3
south  fill stream, register ring, test,    190 signals on Metal4 between the
       clocks and resets                    quarter banks, and the supply taps on
                                            TopMetal2
west   ``recon_in_valid``,                  257, centred on the macro zone
       ``recon_in_data``
east   ``recon_out_valid``,                 257, centred on the macro zone
       ``recon_out_data``
=====  ===================================  ========================================

The west and east pins alternate between Metal3 and Metal5, 129 and 128
sharing track positions, spread evenly over the middle 80% of the macro zone
(about 5 um apart). Across the die the bus runs on Metal5 over the upright
banks, where about 1.6 tracks a micron are free after the via pads, and on
Metal3 and Metal5 in the channels.

Power grid
----------

Signals use Metal1 to TopMetal1. The grid has Metal1 rails along the cell
rows, TopMetal1 vertical straps over the whole core (8 um, VDD and VSS pairs
4 um apart every 60 um) and TopMetal2 horizontal straps (16 um pairs about
every 60 um), which carry power alone. ``VDDARRAY!`` joins ``VDD``. VDD and
VSS each enter at six TopMetal2 taps, three on the north edge and three on the
south edge, one in the middle of each third. These taps are the only supply
sources that sign-off uses. The straps are wide for two reasons. Both top
metals need 25% density, and with 6 um straps on both, full-toggle shift
dropped 2.4% on VDD at placement, against 1.6% allowed.

Turned, an SRAM's Metal4 supply pins run east to west, every 11.24 um for
each net. The TopMetal1 straps cross them and reach them through stacked vias.
``VDD!`` covers only the 38.8 um next to the pin edge (``VDDARRAY!`` the
73.3 um behind it and ``VSS!`` the whole width), so each pair is placed where
a whole VDD strap lies over both of its macros' ``VDD!`` strips. The array
strip always holds a VDD strap at this pitch, and every macro at least one VSS
strap. Each via stack leaves a Metal5 pad, and Metal5 is the only layer that
crosses the upright banks, so only every fourth stripe of each net keeps its
stacks, each with three rows of Via4 cuts under a Metal5 pad 1.46 um high. A
256x64 bank keeps 34 stacks on VDD and as many on VSS, a 256x32 bank 16 on VDD
and 20 on VSS, and the stripes of one supply pin are joined inside the SRAM. The quarter banks keep
their upright Metal4 pins, and Metal5 straps over them cross those pins and
carry the supply up to TopMetal1.

The static drop must stay under 2% per rail at 1.25 times the power of the
functional workload or of full-toggle shift. Drop scales with current, so for
the workload this is 1.6% at the workload's own power, which is the limit that
sign-off holds.

A rough estimate starts from the planned 110 mW at the typical corner (SRAMs
about 55 mW at 49.6 pJ a 256x64 read, clocks and logic about 55 mW). At
1.2 V that is 92 mA on each net, or 15.3 mA a tap. Each tap feeds one sixth
of the core (766 by 639 um). We treat that as a half-disc of the same area
(radius 558 um), loaded evenly and fed at the middle of its straight edge
through the top-metal mesh. Take straps 2.2 um wide every 75.6 um on both top
metals, which cover 2.9% of each layer. TopMetal1 (0.021 ohm/sq) then acts as
0.72 ohm/sq and TopMetal2 (0.0145 ohm/sq) as 0.50 ohm/sq, and the two
crossed layers as about 0.60 ohm/sq. For a 10 um tap (``r0`` of 5 um) the
drop is

.. code-block:: text

   V = I_tap * Rs / pi * (ln(R / r0) - 1/2)
     = 15.3 mA * 0.60 / pi * (ln(558 / 5) - 0.5) = 12.3 mV

which is 1.0% of 1.2 V against the 1.6% limit, or 1.3% at 1.25 times the
power against 2%. The Metal1 rails add well under a millivolt between straps,
and wider straps lower the drop in proportion. Shift power is expected below
the workload's, because the SRAM clocks stop and every flop is clocked at
25 MHz, and a project script checks the shift case.

Sizes and margins
-----------------

Core size
~~~~~~~~~

The core is sized for 52% utilization of cells and macros. The macros take
1.04 mm² (8 x 93,181 um² and 6 x 49,488 um²). The cells were estimated at
0.45 mm² after layout from the unit estimate below, and the synthesized RTL
at its freeze has 0.484 mm². The sum at 52% needs 2.94 mm², so the floorplan
stage computes a core of 2298.7 by 1277.6 um inside a die of 2318.9 by 1288.3
um, which is 1.8:1. The macro zone needs five pairs of 242.4 um, two edge
channels of 100 um and four channels of at least 150 um, 2011.8 um in all,
so the core stops fitting below about 0.26 mm² of cells, and the floorplan
stage then warns and widens the core.

Across, the five pairs take 1211.8 um and the channels share the remaining
1086.9 um: about 100 um at each edge and about 220 um between pairs, less the
moves that put the straps on the banks' supply pins. Up, the half-bank
columns take 843.3 um, the south band 226.8 um and the north band the rest,
about 207 um. A 220 um channel keeps 180 um between the halos, about 140,000
um² over the height of a full bank, for the registers of two banks (about
300) and the logic that the placer adds. Each channel carries the read data
of its two banks north (128 or 96 bits), their write data up from the fill
(the same widths), and about 40 address and enable wires, which is about 300
nets against about 900 upright tracks on Metal2 and Metal4 at the 0.48 um
pitch.

Timing budgets
~~~~~~~~~~~~~~

The core clock is 7.5 ns with 225 ps of setup uncertainty, so an internal
stage has 7.275 ns, and about 6.6 ns for logic and wire after a register's
clock to output and setup at the slow corner. A port budget is the external
delay, so the block keeps the period minus the budget and the uncertainty:

=============================  ===========  ===========  =================
interface                      period (ns)  budget (ns)  left inside (ns)
=============================  ===========  ===========  =================
read ports                     7.5          2.7          4.575
fill stream                    7.5          3.4          3.875
reconstruction bus, each end   7.5          4.1          3.175
register ring                  20           8            11.4
scan                           40           16           22.8
=============================  ===========  ===========  =================

The read path per stage, with rough wire delays of about 1 ns a millimetre
when buffered at the slow corner:

==========  =========  ==========  ================================================
stage       available  needed      path
            (ns)       (ns, est.)
==========  =========  ==========  ================================================
to T        4.6        under 1     port pin to request queue
T to T+1    7.3        about 4     window check, arbitration, address computation,
                                   wire to the bank registers in the channels (up
                                   to about 1.2 mm)
T+1 to T+2  6.5        under 1     bank registers to macro pins, with the macro
                                   clock 0.8 ns early and negative setup
T+2 to T+3  7.3        about 4.8   macro clock to output (5.29 ns, starting 0.8 ns
                                   early) to the read-data registers, leaving
                                   about 2.5 ns of slack
T+3 to T+4  7.3        about 3.5   read data to the north band (up to about 1.5 mm
                                   up the channels), set select and word rotate
T+4 to T+5  7.3        about 2     pixel shift and response register
from T+5    4.6        under 1     response register to port pin
==========  =========  ==========  ================================================

A clock gate's enable has less time than a register's input. The gates of
the bank registers sit higher in the tree and get their clock about 1.1 ns
before the registers, so their enables come from registers only. A set's
bank registers are clocked whenever one of its requesters has an access
waiting, and the arbitration decides only what they load. Every other gate
enable is a register output or a few gates from one. The exceptions are the
gates that take a request, a fill beat or a reconstruction beat, which see
their port's valid input through at most one gate.

The reconstruction bus has exactly two cycles from pin to pin across 2.3 mm.
Its end segments have only 3.175 ns each, so the two stages sit about 0.5 mm
from their edges and the middle segment of about 1.3 mm takes a full cycle.

Planned size
~~~~~~~~~~~~

The requirements plan about 30,000 cells. Our estimate is lower:

===========================  ===========  ===========
unit                         registers    other cells
===========================  ===========  ===========
reconstruction pipeline      514          60
banks and arbiters           1,600        1,100
two full-resolution ports    1,000        2,300
half and quarter ports       330          400
fill and decimators          600          700
window controller            150          400
BIST                         120          1,100
ring and registers           300          400
clocking and test control    30           60
total                        about 4,650  about 6,500
===========================  ===========  ===========

That was about 11,000 cells at synthesis and 15,000 to 17,000 after the
clock tree and repair. The first synthesis counted 26,857 cells, 5,295 of
them flops and 72 clock gates, and placement with scan, ties and repair
buffers brings that to 36,419. The estimate was low mainly because
IHP's flops need a tie cell where there is no reset and because the wide
multiplexers of the ports and banks map to many small cells. The planned
size is therefore about 27,000 cells at synthesis, against the
requirement's about 30,000. Nothing is added to reach a size.

Hold buffers must stay under 10% of the cell area, about 45,000 um² or some
2,700 delay cells of 16.3 um². The early macro clock brings the expected
count from about 1,700 (6%) down to about 300 (1%).

Full-resolution bank count
~~~~~~~~~~~~~~~~~~~~~~~~~~

The full-resolution bank count moves the size most. It is planned at 8, and
the requirements accept 7 or 8. The map above needs an even count, because
it splits the banks into two sets by row parity. Seven banks would need
another map, with more conflicts between the two full ports, so 7 is designed
only if the first synthesis shows that 7 banks are nearer the planned size
than 8. With 8 banks the block has 26,857 cells, already under the planned
30,000, and 7 banks would only move it further away, so the count stays at
8.

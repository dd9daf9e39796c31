Saraghrar-SWS interface
=======================

This page says what is seen at the block's ports and in its registers. It is
the reference for the testbench and for the engines and software that use the
block. Cycle numbers count rising edges of the clock named in each section.

Pixels and frames
-----------------

Pixels are 8-bit luma values. In every bus, pixel ``i`` sits in bits
``[8*i+7:8*i]``, so the leftmost pixel is in the least significant byte.

The window is 9 columns of 16 pixels (144 pixels) by 80 rows at full
resolution. The half-resolution window is 72 by 40 and the quarter-resolution
window 36 by 20. Half and quarter pixels are rounded 2x2 averages:

.. code-block:: text

   H[y][x] = (F[2y][2x] + F[2y][2x+1] + F[2y+1][2x] + F[2y+1][2x+1] + 2) >> 2
   Q[y][x] = (H[2y][2x] + H[2y][2x+1] + H[2y+1][2x] + H[2y+1][2x+1] + 2) >> 2

``F`` is the full-resolution column as received, and ``Q`` is computed from
the rounded ``H``. Averages never cross a column, because 16, 8 and 4 are
even.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - core clock, 133 MHz (7.5 ns)
   * - ``ring_clk``
     - in
     - register ring clock, 50 MHz, asynchronous to ``core_clk``
   * - ``test_clk``
     - in
     - test clock, 100 MHz, used only with ``test_mode`` high
   * - ``core_rst_n``
     - in
     - core reset, active low, asserted asynchronously
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - static; high for scan shift and capture
   * - ``scan_enable``
     - in
     - high to shift, low to capture; sampled once a frame
   * - ``scan_in[15:0]``
     - in
     - chain inputs, chain ``k`` in scan group ``k div 4``
   * - ``scan_out[15:0]``
     - out
     - chain outputs
   * - ``scan_frame``
     - out
     - toggles on every scan group 0 pulse in test mode, low otherwise

Each reset is released through a two-flop synchronizer in its own domain, so
the logic leaves reset on the second rising edge of its clock after the
port rises. In test mode both synchronizers are bypassed and the reset ports
act directly.

Read ports
----------

There are four read ports. Each has the signals below, with the prefix
``rd_full0_``, ``rd_full1_``, ``rd_half_`` or ``rd_quarter_``. All are on
``core_clk``.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - description
   * - ``req_valid``
     - in
     - 1
     - a read request is offered
   * - ``req_ready``
     - out
     - 1
     - the port takes a request at this edge (from a register)
   * - ``req_x``
     - in
     - 7
     - leftmost pixel of the read, relative to the port's base column
   * - ``req_y``
     - in
     - 7
     - row of the read
   * - ``release``
     - in
     - 1
     - one-cycle pulse: the port is done with its base column
   * - ``rsp_valid``
     - out
     - 1
     - a response is on ``rsp_data`` in this cycle (no ready)
   * - ``rsp_data``
     - out
     - 192, 192, 64, 32
     - 24, 24, 8 or 4 pixels

``rd_restart`` is one more output, shared by all ports and described under
"Window restart".

A request is accepted at an edge where ``req_valid`` and ``req_ready`` are
both high. It reads the pixels ``req_x`` to ``req_x + N - 1`` of row
``req_y`` of the port's window, where ``N`` is 24, 24, 8 or 4 and the window
starts at the port's base column. The legal ranges are:

.. list-table::
   :header-rows: 1

   * - port
     - ``req_x``
     - ``req_y``
     - columns touched
   * - ``rd_full0``, ``rd_full1``
     - 0 to 120
     - 0 to 79
     - ``req_x div 16`` to ``(req_x + 23) div 16``
   * - ``rd_half``
     - 0 to 64
     - 0 to 39
     - ``req_x div 8`` to ``(req_x + 7) div 8``
   * - ``rd_quarter``
     - 0 to 32
     - 0 to 19
     - ``req_x div 4`` to ``(req_x + 3) div 4``

Columns are counted relative to the base: the touched column ``r`` is the
column numbered ``base + r``.

Latency and order
~~~~~~~~~~~~~~~~~

A request accepted at edge ``T`` is answered with ``rsp_valid`` high in the
cycle after edge ``T+5``, so the engine captures it at edge ``T+6``, when
the columns it touches are open at the port's level and no other requester
holds the bank set. Otherwise the answer comes whole cycles later. A port
answers its requests in the order it accepted them, one response per
request. ``rsp_data`` is zero whenever ``rsp_valid`` is low.

``req_ready`` is high while the port's 2-entry queue has room, the port is out
of reset and no BIST run is active (from the edge after the one at which the
core takes the start). A request that touches a column that is not yet open at
its level waits in the queue, and the requests behind it wait too.

Base column and release
~~~~~~~~~~~~~~~~~~~~~~~

Columns are numbered in arrival order with a 5-bit count. After a window
restart every port's base is 0 and the first column received is column 0.
A ``release`` pulse moves the port's base to the next column. The request
accepted at the same edge as the release still uses the old base, and every
later request uses the new one. Releases need no handshake and are taken at
every edge where the port is out of reset and ``rd_restart`` is low.

A released column is kept until every request that the port accepted before
the release has been issued to the banks. A port may release a column that
has not arrived yet, for example the last columns of a row that its last
search did not touch. The release then counts in order: the column is
retired as soon as it has been written and every port has moved past it.

A release is an error when the port's base is already 18 columns ahead of the
oldest column not yet retired, whether it has arrived or not (two windows'
width, so a port can run a macroblock or two ahead and still jump a whole
window at a row start). Such a release is ignored and sets the port's bit in
``ERR_RELEASE``.

A request with ``req_x`` or ``req_y`` beyond its range is answered in order,
with the normal latency, with ``rsp_valid`` high and zero data, and sets the
port's bit in ``ERR_RANGE``. It touches no bank.

Bank sets and contention
~~~~~~~~~~~~~~~~~~~~~~~~

Full-resolution pixels sit in two sets of four banks by row parity. A
full-resolution read uses the whole set of its row's parity for one cycle,
the half-resolution port uses the four half banks, and the quarter port the
two quarter banks. Each set grants one requester a cycle:

* The fill's write to a set wins when its write buffer for that set holds
  two or more entries, or when its oldest entry has waited 4 cycles.
  Otherwise it is granted only in cycles that no read wants.
* When both full-resolution ports want the same set in one cycle, the
  priority alternates: the port that lost the last such conflict wins. After
  a core reset ``rd_full0`` wins the first conflict, and a cycle in which
  neither full port is granted (a fill write, a restart or a BIST run) leaves
  the priority as it was.
* Reads of rows of different parity never delay each other.

A read is issued only when every bank it touches is granted in one cycle, so
two ports never hold parts of one set.

Fill stream
-----------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - description
   * - ``fill_tvalid``
     - in
     - a beat is offered
   * - ``fill_tready``
     - out
     - the beat is taken at this edge (from a register)
   * - ``fill_tdata[127:0]``
     - in
     - one row of one column, 16 pixels
   * - ``fill_tlast``
     - in
     - last beat (row 79) of a column
   * - ``fill_tuser``
     - in
     - first beat of the first column of a macroblock row

A column is 80 beats, rows 0 to 79 in order, with ``fill_tlast`` on the 80th.
A beat is taken at an edge where ``fill_tvalid`` and ``fill_tready`` are
high. The first beat of a column is taken only when one of the ten slots is
free, so ``fill_tready`` stays low while the window is full. The column's
full-resolution level opens once all 80 rows are written to the banks, its
half-resolution level once all 40 half rows are written, and its quarter
level once all 20 quarter rows are written.

Framing errors:

* ``fill_tlast`` before the 80th beat: a short column. ``ERR_STATUS.short``
  is set.
* no ``fill_tlast`` on the 80th beat: a long column. ``ERR_STATUS.long`` is
  set.

Either error starts a window restart. A beat with ``fill_tuser`` that also has
``fill_tlast`` ends a restart and starts a new one at once, so ``rd_restart``
stays high and ``ERR_STATUS.short`` is set. The fill checks a beat's framing
in the cycle after it takes it, so ``rd_restart`` rises at the edge after the
one that takes the faulty beat. A release pulsed at that edge still moves the
port's base, and can set ``ERR_RELEASE``, until the restart returns the base
to 0 a cycle later. A request accepted there is queued when the restart
begins, so it is answered with zero data.

Window restart
--------------

A window restart empties the window and starts it again at the first column
of a macroblock row. It begins after a core reset, on a framing error, and
when a BIST run is started. While it lasts:

* ``rd_restart`` is high;
* every request still in a port queue and not yet issued to the banks is
  answered in order with ``rsp_valid`` and zero data, as is every request
  accepted during the restart;
* releases are ignored;
* the fill takes and drops beats until one with ``fill_tuser`` high.

The beat with ``fill_tuser`` high ends the restart. It is taken as row 0 of
column 0, every slot is free and every port's base is 0. ``rd_restart`` is low
from the edge after that beat is taken. A request accepted, or a release
pulsed, at the edge that takes the beat or at the edge at which ``rd_restart``
falls still belongs to the restart (the request is answered with zero data and
the release is ignored). ``ERR_STATUS.restart`` therefore reads 1 after a core
reset until the first such beat. Requests that were issued to the banks before
the restart began are answered normally. A read issued to the banks at the
edge at which a restart begins may be answered with its data or with zero
data. An engine that sees ``rd_restart`` high abandons its macroblock and
starts again at the first macroblock of the next row.

A beat with ``fill_tuser`` high outside a restart is an ordinary first beat
of a column, and the ports move to the next row by releasing the columns of
the old one.

Reconstruction bus
------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - description
   * - ``recon_in_valid``
     - in
     - a beat is on ``recon_in_data``
   * - ``recon_in_data[255:0]``
     - in
     - 256 bits from the deblocking filter
   * - ``recon_out_valid``
     - out
     - ``recon_in_valid`` two cycles later
   * - ``recon_out_data[255:0]``
     - out
     - the beat's data two cycles later; held while no beat follows

Every beat with ``recon_in_valid`` high at edge ``T`` appears on the outputs
after edge ``T+2``, with ``recon_out_valid`` high for exactly one cycle. The
bus has no handshake and no reset: it keeps working through a core or ring
reset, and its valid output is known from the second core clock edge after
the clock starts. ``recon_out_data`` holds the last beat while
``recon_out_valid`` is low.

Register ring
-------------

``cfg_in_valid``, ``cfg_in_data[7:0]``, ``cfg_out_valid`` and
``cfg_out_data[7:0]`` are on ``ring_clk``. The block is one node of a
daisy-chained ring, and every byte that enters leaves one cycle later,
changed as below.

A transaction is a packet of four consecutive valid bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - name
     - content
   * - 0
     - command
     - ``0x01`` write, ``0x02`` read; bit 7 is set by the node that serves it
   * - 1
     - hop
     - the node that receives hop 0 serves the packet; every node forwards
       hop minus 1 (modulo 256)
   * - 2
     - address
     - register address
   * - 3
     - data
     - write data, or the read data that the serving node puts in

The node counts the bytes of a packet from the first valid byte after a cycle
with ``cfg_in_valid`` low, so packets may follow each other back to back or
with gaps, but never with a gap inside. A node serves a packet when the hop
byte it receives is 0 and the command is ``0x01`` or ``0x02``. Any other
command is forwarded without effect, also with hop 0, and one that arrives
with bit 7 clear leaves with bit 7 clear. Writes to read-only or unmapped
addresses are ignored, and reads of unmapped addresses return 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x5A
     - block identifier
   * - 0x01
     - ``SCRATCH``
     - RW
     - 0x00
     - no effect
   * - 0x02
     - ``BIST_CTRL``
     - RW
     - 0x00
     - [0] ``start``, [1] ``checkerboard``
   * - 0x03
     - ``BIST_STATUS``
     - RO
     - 0x00
     - [0] ``busy``, [1] ``done``, [2] ``fail``, [3] ``abort``
   * - 0x04
     - ``BIST_FAIL_FULL``
     - RO
     - 0x00
     - fail flag of full-resolution banks 0 to 7
   * - 0x05
     - ``BIST_FAIL_LOW``
     - RO
     - 0x00
     - [3:0] half banks 0 to 3, [5:4] quarter banks 0 and 1
   * - 0x06
     - ``BIST_DIAG``
     - RO
     - 0x00
     - [3:0] first failing bank (0 to 7 full, 8 to 11 half, 12 and 13
       quarter), [6:4] its March element
   * - 0x07
     - ``BIST_DIAG_ADDR``
     - RO
     - 0x00
     - address of the first failure
   * - 0x08
     - ``ERR_CTRL``
     - RW
     - 0x00
     - [0] ``clear``: while 1, every error bit is held at 0
   * - 0x09
     - ``ERR_STATUS``
     - RO
     - 0x04
     - [0] ``short``, [1] ``long``, [2] ``restart`` (``rd_restart``, live)
   * - 0x0A
     - ``ERR_PORT``
     - RO
     - 0x00
     - [3:0] ``ERR_RELEASE``, [7:4] ``ERR_RANGE``, bit order full0, full1,
       half, quarter

Bits that the table does not list read 0, and writes to them are ignored.

Error bits are sticky in the core and reach the ring through synchronizers,
so a bit set at a core edge reads 1 from about three ring clocks later. A
bit that is set while ``clear`` is 1 stays 0.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- ("BIST controller design", section "Marching through
memories") on all 14 banks at once, at core speed, as an exclusive mode:

.. code-block:: text

   M0 up (w0)   M1 up (r0,w1)   M2 up (r1,w0)   M3 down (r0,w1)   M4 down (r1,w0)   M5 up (r0)

``0`` is the background and ``1`` its inverse. The background is all zeros,
or with ``checkerboard`` set, 0x55 bytes at even addresses and 0xAA bytes at
odd ones. Each bank compares every read with the expected word and keeps a
sticky fail flag. The first failure in time is held for diagnosis, with the
lowest bank number winning a tie.

Software starts a run by writing ``start`` 1 and ends it by writing
``start`` 0. The request is a level, and the core takes it only after it has
seen it low since its own reset or its last run, so a start left at 1
through a core reset, or after a finished run, starts nothing. A run:

1. The core takes the start and sets ``busy``. At the next edge every
   ``req_ready`` and ``fill_tready`` falls and a window restart begins. A fill
   beat taken at either edge is dropped with the partial column.
2. Requests already issued to the banks complete. Queued requests are
   answered with zero data, and buffered fill writes are dropped.
3. All banks stay idle for one cycle, ``A_BIST_EN`` rises, and they stay
   idle one more cycle before the first March operation.
4. The March runs, about 2,570 core cycles.
5. After the last read, the banks idle a cycle, ``A_BIST_EN`` falls, and
   they idle one more cycle. ``busy`` falls and ``done`` rises, with
   ``fail`` and the fail flags.
6. The ports and the fill resume inside the window restart, so the first
   beat taken is the next one with ``fill_tuser``.

The ring registers follow each run that software opens, from the write that
changes ``start`` from 0 to 1. That write clears ``done``, ``fail``, the
diagnosis and ``abort``. ``done`` is set a few ring cycles after step 5, and
the result registers read 0 until then. ``done``, ``fail`` and the diagnosis
then hold until ``start`` is written 0, also through a core reset.

A run that is open, without ``done`` set, ends with ``abort`` in two cases:

* ``start`` is written 0. The core stops the March at once and the banks
  leave BIST mode by step 5. If the write comes as the March ends, the run
  ends with either ``done`` (cleared again by that write) or ``abort``,
  never both.
* A core reset comes, or the core is held in reset when the run is opened.
  The result is not reported, even where the core leaves reset in time to
  take the start and runs the March (a core reset that ends within about
  three ring cycles of the opening write). ``busy`` can then read 1 beside
  ``abort``, but ``done`` is not set.

``abort`` reads 1 until the next write to ``BIST_CTRL``. A ring reset also
stops a run in the core, but leaves ``abort`` at 0.

``checkerboard`` is read when a run starts. After a run the banks hold the last background written, so all zeros for the solid
background.

Resets alone
------------

.. list-table::
   :header-rows: 1

   * - event
     - what is seen
   * - core reset alone
     - queues, write buffers, window and bank state are emptied and a BIST
       run is aborted (``abort`` set). Every ``req_ready`` and
       ``fill_tready`` is low from the asynchronous assertion until the
       third core edge after release (two synchronizer stages, then the
       ready register); ``rsp_valid`` is low throughout.
       Responses in flight are lost. The core then starts in a window
       restart. The ring registers keep their values, and error bits read 0
       once the reset reaches the ring. The reconstruction bus goes on.
   * - ring reset alone
     - the registers return to their reset values and the node drives
       ``cfg_out_valid`` low and ignores its input until released. The core
       sees ``start`` low, so a BIST run in progress is aborted, and sees
       ``clear`` low. Reads and the fill go on. The node takes its first byte
       at the third ``ring_clk`` edge after ``ring_rst_n`` rises. The core
       keeps its error bits, which read again once the node is live.
   * - first cycle after a reset
     - a request, beat or ring byte offered on the first edge at which
       ``req_ready``, ``fill_tready`` or the ring node is live is taken.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both full-resolution ports on one bank set in one cycle
     - one is issued, the other a cycle later; alternating priority
   * - fill write and a read on one set
     - by the fill rule above; the read waits whole cycles
   * - a read of a column not yet open
     - waits in the queue until the column opens at the port's level
   * - a release with reads in flight
     - the column stays until those reads are issued
   * - a release beyond the 18-column limit
     - ignored, ``ERR_RELEASE`` set
   * - a request outside the window
     - zero data in order, ``ERR_RANGE`` set
   * - a request and a release at one edge
     - the request uses the old base
   * - a BIST start during traffic
     - issued reads complete, queued reads get zero data, the partial
       column is dropped, and the window restarts after the run
   * - a ring write to ``BIST_CTRL.checkerboard`` during a run
     - no effect until the next start
   * - an error bit set while ``clear`` is 1
     - stays 0
   * - the fill and a port on the same slot
     - a slot is rewritten only after every port has moved past its column
       and every read of it has been issued

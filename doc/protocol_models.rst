Protocol models
===============

The window controller decides when a slot may be refilled while four ports
read it, and the full-resolution read path checks the window at T+1 and
reaches the SRAM at T+2. Both are easy to get wrong in ways that a directed
test rarely hits, so we check them exhaustively in two small Murphi models
before the window controller's RTL is written. ``make model`` runs them
(``model/model.mk``), outside CI, with Rumur.

Slot ownership model
--------------------

``model/slot_protocol.m`` describes the fill, the window controller and the
read ports as agents that exchange events. The fill takes the first beat of a
column when a slot is free, writes the full-resolution level, then the
decimated level, and reports each level written to the controller. It can
also see a framing error, and after a restart it drops beats until one with
``fill_tuser``. The controller keeps a number and an open bit per level for
every slot, retires the oldest column in order, and starts a window restart
on a framing error or a BIST start. Each port accepts requests for a column
relative to its own base, releases columns up to the release limit, issues
its oldest request when the slot at the column's place in the ring holds that
number and is open at the port's level, and answers it. A BIST run drains
issued reads before it takes the banks. An event that the receiving state
does not expect (an open for a slot that is not loading, a framing error
outside a column, a first beat of a row outside a restart) stops the check
with an error.

The model runs the protocol at a reduced size:

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - slots in the ring
     - 10
     - 3
   * - window, columns
     - 9
     - 2
   * - release limit, columns
     - 18
     - 4
   * - column numbers
     - modulo 32
     - modulo 6
   * - ports
     - 4 (3 levels)
     - 2 (full and half level)
   * - queue entries per port
     - 2
     - 1

The collisions keep their shape. A port at the release limit names a column
5 ahead of the oldest one, which is beyond the 3 slots, so its place in the
ring falls on an older column that is still open, as column 15 falls on the
slot of column 5 in the full design. A jump of a whole window is two
releases, a port may release columns that have not arrived, and the numbers
wrap. The modulus is the smallest that keeps every named column distinct,
which for the design needs 32 > 18 + 9 - 1.

Read pipeline model
-------------------

``model/read_pipeline.m`` fires one rule per core clock edge and takes every
decision on the values held before the edge. The inputs of an edge are each
full-resolution port's request (none, a read of the even or odd set, or a
request out of range) and release, and a fill beat. A request is accepted at
T when its queue has room, passes the window check and its set arbiter at
T+1, loads the address registers, and samples the SRAM at T+2. The stages
after T+2 only delay the data and are left out. The fill buffers two beats
per set, and each set arbiter follows the rule in the interface description:
the fill wins with two buffered beats or after its age limit, otherwise only
when no read wants the set, and a conflict between the two ports goes to the
port that lost the last one. A column opens when its last write is granted,
and retirement looks at the port queues before the edge.

The model is reduced to 2 slots of 2 rows (one per set), 2 banks per set, a
window of one column, a release limit of one column, column numbers modulo 3,
one queue entry per port and a fill age limit of 2 cycles instead of 4. The
constant ``PER_BANK`` replaces the set arbiters with one arbiter per bank,
and in that case a read may touch one bank of its set only, as a 24-pixel
read at an offset that is a multiple of 8 touches 3 of 4 banks.

Properties
----------

Both models check the same four properties.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - a column is never retired while a queued request names it, a slot is
       never allocated unless free, and neither BIST nor a refill writes a
       slot under an issued read
   * - data
     - every read returns the column it named (checked when the data is
       taken from the slot, at T+2 in the pipeline model)
   * - order
     - every response carries its request's sequence tag, which must match
       the next one expected (pipeline model)
   * - deadlock
     - in the slot model, from every reachable state every port can drain
       its queue (a Rumur liveness property); in the pipeline model, a read
       whose column is open is never refused 6 cycles in a row; in both, no
       state is stuck
   * - limits
     - no base is more than the release limit ahead of the oldest column,
       and every queued column is within the number range

Results
-------

Both models pass. The figures below come from ``make -f model/model.mk
model`` on 2 threads, with the verifier compiled by ``cc -O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - slot ownership
     - 1,814,517
     - 10,827,277
     - 28 s
   * - read pipeline
     - 293,760
     - 28,200,960
     - 112 s

The whole target, with the broken variants below, takes about 5 minutes.
Larger versions ran past the five-minute limit and were cut down: the slot
model with 8 column numbers, 2-entry queues and response tags (over 35
million states unfinished), and the pipeline model with 2-entry queues and a
liveness property in place of the bounded wait.

Every check was seen to fail on a broken variant. ``make model`` builds
each variant from the model by changing one constant and requires the
verifier to stop with a counterexample, not a time-out:

.. list-table::
   :header-rows: 1

   * - model and constant
     - broken behaviour
     - counterexample
   * - slot, ``RETIRE_WAITS``
     - retirement ignores requests accepted before the release
     - slot retired while a queued request names its column
   * - slot, ``CHECK_NUMBER``
     - a slot is found by its place in the ring alone
     - read returned another column
   * - slot, ``BIST_DRAINS``
     - BIST takes the banks with a read issued
     - BIST writes the banks under an issued read
   * - slot, ``NUMBERS`` = 5
     - column numbers one bit short of the limit plus the window
     - slot retired while a queued request names its column
   * - pipeline, ``RETIRE_WAITS``
     - as above, cycle by cycle
     - slot retired while a queued request names its column
   * - pipeline, ``OPEN_EARLY``
     - a column opens when its last beat is buffered
     - read returned another column
   * - pipeline, ``PER_BANK``
     - one arbiter per bank
     - open read refused for too long (289,840 states, 131 s)

The ``CHECK_NUMBER`` case is the one that led to a number per slot. After a
restart column 0 is open in slot 0, and a port two columns ahead asks for
column 3, whose place in a ring of 3 slots is slot 0. Without the number
compare it reads column 0. The ``OPEN_EARLY`` case shows why a column opens
only when its last write is granted. The fill buffers the last row of a
column, a port asks for that row at the same edge, and at the next edge the
read wins the set over the buffered write (one entry, not yet aged), so at
T+2 the SRAM still holds the previous column. The ``PER_BANK`` case is the
split grant of the design review. Port 0 reads the low bank of the even set
while port 1 reads the whole set, so only the low bank's priority moves. Both
ports then read the whole even set, the low bank grants one port and the high
bank the other, neither read issues, and both priorities flip at every edge.
With one decision per set the same sequence issues both reads within two
cycles.

Decisions
---------

Writing the models forced these choices, which the interface description
follows:

* A column is retired only when it is written at every level, because the
  decimators still write the lower levels after the full level opens.
* A restart clears the fill's write buffer and its pending level events in
  the same edge, so no level can open in a slot that the restart freed.
* The release limit counts from the oldest column not yet retired, whether it
  has arrived or not.
* A column opens at the edge where its last bank write is granted.
* A request counts as issued, for retirement, when the bank address registers
  load at T+1. One set takes one grant a cycle, so any later write to that
  slot reaches the SRAM after the read has sampled it.
* The slot of a column is found from the oldest slot and the distance from
  the oldest column, modulo 32, and the slot's number must match.

What the models leave out
-------------------------

The models leave out the half- and quarter-resolution arbiters and ports
beyond one half-level port in the slot model, the quarter level, the shifter
stages after T+2, the second queue entry in both models, core and ring
resets in mid-traffic (a reset is modelled only as the restart it starts),
the register ring, error bits and the BIST March itself. Requests touch one
column. The pipeline model has no restart. These are covered by the
testbench.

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

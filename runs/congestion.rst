Vertical congestion over the macro rows
=======================================

The first global routes of the placed and clock-tree databases overflowed
upright over every macro row. This record covers the diagnosis from the
placed database and two fixes that were tried on a side copy of the flow. The
clock-tree and routing runs themselves are recorded in
`backend <backend.rst>`_.

Diagnosis
---------

A two-iteration global route of run P3 (commit 42f0c7f), with layer reserves
of 0.3, 0.25, 0.05, 0.05 and 0 on Metal2 to TopMetal1, left 6,598 overflowed
tracks upright and 838 across. Binned by height, nearly all of it sits over
the macro rows:

.. code-block:: text

   y (um)     250-400  450-600  650-800  900-1050
   overflow     3,508    1,257      464     1,136

The congestion report names the nets in each overflowed cell. Over the lower
deck's bottom row (250 to 400 um) the named nets fall into these classes:

.. list-table::
   :header-rows: 1

   * - nets
     - cells named
   * - unnamed repair and mapping nets
     - 5,474
   * - macro ``A_DOUT`` to read-data register (``u_sram.rdata``)
     - 1,664
   * - pin register to macro ``A_DIN`` (``u_sram.wdata``)
     - 616
   * - reconstruction stage registers
     - 228
   * - bank read data to the BIST compare (``bist_bank_data``)
     - 171

So the bank registers that belong in the channel between a deck's two rows are
not all there. The placer pulls many of them toward the fill and BIST in the
south band, and the 64-bit buses between a macro and its own registers then
cross the macro rows and take the tracks that the read and write data need.
The plan counted about 850 vertical wires per row crossing, while counting
the nets whose pins straddle each row gives 1,331 to 1,717.

Fixes tried
-----------

Both were run on a side copy of the flow and are not in the main flow.

1. BIST compare in the banks. Each bank compares its own read data against
   the two background bits that the engine broadcasts and returns one mismatch
   bit, so the 896-bit bus to the BIST engine becomes 14 bits. The testbench's
   twelve runs, the BIST fault test, coverage and mutants passed on it. The
   same two-iteration global route gave 10,938 overflowed tracks upright,
   worse than before, because the placement moved as a whole and the
   ``A_DIN`` and ``A_DOUT`` crossings stayed. The change is right in itself
   but does not address the cause, so it was not taken.
2. Placement regions for the bank cells, one per deck channel, in global
   placement. With the regions, the placer's virtual rebuffering stopped on
   the 3,188-pin core reset net and the scan enable net (``[CRITICAL
   RSZ-2008] buffering pin _37909_/X: wire step options empty``), even with
   those nets set dont-touch. A strip under the quarter banks made the placer
   diverge (``GPL-0305``), and with the two deck regions alone it diverged
   again (``[ERROR GPL-0307] RePlAce divergence detected``).

3. Bank cells moved into their deck channels after placement. A script moved
   each full and half bank's cells of run P3 (1,886 of them) to the nearest
   height inside the channel between its deck's rows, then legalized. The same
   global route gave 18,496 overflowed tracks upright, three times worse, with
   the lower deck's bottom row the worst (6,013 in one 50 um bin). The channel
   itself filled up, its nets detoured through the gaps, and the bank inputs
   from the south band (``wdata_next``, ``bist_bank_data``) now crossed the
   row as well. Setup at that global route was -2.59 ns.

Next step
---------

None of the three removed the overflow at its cause, and the two-iteration
route used to judge them is noisy: with this much overflow the router's
detours put almost every net in some overflowed cell. The clock-tree and
routing runs went on from P3 with the router's own congestion iterations
instead. The figures that decide the next floorplan are the row-crossing
counts (1,331 to 1,717 nets against about 850 planned). The core cannot
grow, since its size follows from the 52% utilization, so the remedies are
more upright tracks over the macros (TopMetal1 with fewer or narrower power
straps) and fewer wires across the rows (the BIST compare in the banks, and
each deck receiving only its own set's write data).

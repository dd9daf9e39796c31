Runs
====

One line per run of the flow that decided something. Timing is setup at the
slow corner (slow_1p08V_125C, SRAM slow Liberty, 5% derates, the locked
uncertainty) in functional mode, from ``flow/report_timing.tcl``. Hold is not
judged before the clock tree. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (mm²)
     - record
   * - P1
     - before 42f0c7f
     - detailed placement
     - -0.44
     - -1.94
     - not judged
     - not routed
     - not run
     - 0.61
     - `placement <placement.rst>`_
   * - P2
     - before 42f0c7f
     - detailed placement, south-band fence
     - -0.376
     - not kept
     - not judged
     - not routed
     - not run
     - 0.61
     - `placement <placement.rst>`_
   * - P3
     - 42f0c7f
     - detailed placement
     - -0.261
     - -0.356
     - not judged
     - not routed
     - not run
     - 0.608
     - `placement <placement.rst>`_

Runs
====

One line per run of the flow that decided something. Timing is setup at the
slow corner (slow_1p08V_125C, SRAM slow Liberty, 5% derates, the locked
uncertainty) in functional mode, from ``flow/report_timing.tcl`` up to
placement and one corner a session after the clock tree. Hold is the worst of
all modes at both corners, and is not judged before the clock tree. Figures
marked estimated come from global-route parasitics. Area is standard-cell area
without macros.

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
   * - C5
     - 8c59eb8
     - clock tree
     - -0.495
     - -4.204
     - -0.106 ns (capture, fast)
     - not routed
     - not run
     - 0.700
     - `backend <backend.rst>`_
   * - G5
     - 8c59eb8
     - global route, stopped in antenna repair
     - -3.945 (estimated)
     - not kept
     - -1.041 ns (estimated)
     - 2,021
     - not run
     - 0.700
     - `backend <backend.rst>`_, `congestion <congestion.rst>`_

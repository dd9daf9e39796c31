Clock tree and global route, runs C1 to C5 and G1 to G5
=======================================================

These runs took the placed database of run P3 (commit 42f0c7f) through the
clock tree and into global routing. The scripts are those of commit 8c59eb8.
No run reached detailed routing.

Clock tree
----------

C1 built the tree in the flow SDC with a 100 um buffer distance. The macros'
clock gates were taken off the group nets and hung on an ancestor net, so the
macros lead their bank registers, but only by 0.30 to 0.80 ns. After repair
setup read -2.240 ns, from ``u_ring_node.cfg_out_valid`` over a scan link
between core and ring flops, because the ring tree was 1.22 ns deep against
4.17 ns for the core. The shift-edge check failed at 7.151 ns, with the ring
flops early. Input ports also got a 0.95 ns delay cell for about 0.3 ns of
hold, which broke setup on the same inputs.

C2 built the tree in functional mode with a 200 um buffer distance and put
delay cells ahead of the ring group gate (ring mean 3.64 ns against 3.96 ns).
Hold repair was limited to the shortest delay cell. The four core groups were
still apart: group 2 (fill, decimators) about 0.5 ns early and group 1 up to
0.6 ns late, so inputs captured by group 2 lost half a nanosecond.

C3 balanced the groups with buffers ahead of the early gates, walking through
the functional gates to measure their registers, and brought the group means to
within 0.1 ns. C5 moved each bank's SRAM clock gate in front of its macro's
``A_CLK`` pin before the tree, since a gate left beside its registers gave
``A_CLK`` edges of up to 0.755 ns and breaks the 150 ps clock-pin slew rule.

.. code-block:: text

   macro leads      0.74 to 0.88 ns (slow), 0.31 to 0.41 ns (fast), all 14 banks
   A_CLK edges      0.13 to 0.16 ns (slow)
   core registers   3.71 / 3.94 / 4.47 ns min / mean / max (slow), 1.61 / 1.69 / 2.09 (fast)
   hold buffers     604, 8,811 um2, 1.26% of 700,260 um2 of cells
   shift edges      8.688 ns (slow), 9.022 ns (fast) between the closest groups

Timing at the tree, one corner a session as sign-off reads it:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - setup fast (ns)
     - hold slow (ns)
     - hold fast (ns)
   * - func, bist
     - -0.495 (TNS -4.204)
     - 0.895
     - 0.110
     - 0.021
   * - shift
     - 1.687
     - 5.540
     - 0.047
     - -0.062 (TNS -0.112)
   * - capture
     - 3.738
     - 5.527
     - -0.053
     - -0.106 (TNS -0.250)

The worst setup path is ``fill_tuser`` to ``u_fill.fill_tready``. The tree is
about 4 ns deep at the slow corner, and the 5% early and late derates on it
cost about 0.4 ns on every port path.

Global route
------------

G1 used the layer reserves of 0.65, 0.5 and 0.15 that suit an IHP block at
size and overflowed upright over every macro row. The router also kept
dropping the clock nets' wide-wire rule one net at a time and repeating all
its passes. G2 to G4 lowered the reserves to 0.3, 0.25, 0.05, 0.05 and 0 on
Metal2 to TopMetal1 and took the clock rule off before routing:

.. code-block:: text

   Total ... 7 / 6 / 2021    (Metal2 593, Metal4 560, Metal5 520, TopMetal1 265)
   wirelength 7,249,649 um against 5,610,748 um after two iterations
   worst slack max -3.945    worst slack min -1.041   (global-route parasitics)

``repair_design`` after it ran over 10 minutes without finishing its first
pass, and G5 dropped timing repair. Antenna repair then added 672 diodes and
380 jumpers, at about 5 minutes for each reroute pass. The run was stopped
before detailed routing. `congestion <congestion.rst>`_ has the diagnosis:
about 1,400 to 1,700 nets cross each macro row against about 1,900 upright
tracks in the gaps and on TopMetal1.

Not run: detailed routing, DRC, LVS, extraction, power, IR drop and a whole
sign-off run. A partial sign-off run on the tree database passed lock, design,
bench, coverage, mutants, size, structure and crossings.

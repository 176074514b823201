Route 6: global route without overflow
======================================

The global route of run G (``route_04.rst``) left about 180 nets over the
banks. Vertical capacity beside the banks is Metal2 and Metal4 only, and the
layer adjustments of ``route_02.rst`` (0.65 on Metal2, 0.5 on Metal3, 0.15
above) kept 65% of Metal2 and 15% of Metal4 in reserve there as well. A global
route of G's clock-tree database with 0.3, 0.3, 0 and 0 on Metal2 to Metal5
(a scratch script in ``build/scratch/LA``, three threads) left no overflow, so
``flow/route.tcl`` took those figures at commit ``8df0cdd``.

This run is the global and detailed steps of ``flow/route.tcl`` at that
commit, from the same clock-tree database, in ``build/scratch/R`` (12 threads
for the global step, 14 for the detailed step, ``DRT_END_ITER=20``).

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          200011         87954           43.97%             0 /  0 /  0
   Metal3          257615        126961           49.28%             0 /  0 /  0
   Metal4          304739         61247           20.10%             0 /  0 /  0
   Metal5          387635         91041           23.49%             0 /  0 /  0
   Total          1150000        367203           31.93%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3419265 um
   Global route: 0 congested places

The wire length fell from 3,736,173 um (G, congested) to 3,419,265 um. The
route took 1 minute 49 seconds, against 12 to 19 minutes for the congested
routes, which spent them in the router's extra iterations.

Repair at global route
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup slow (ns)
     - Hold slow, fast (ns)
   * - after the clock tree (estimated parasitics)
     - -0.002
     - +0.050, +0.048
   * - global route, before repair
     - -3.536 (TNS -331)
     - -1.130, -0.650
   * - after repair_design, repair_timing and hold repair
     - -0.712 (TNS -12.1)
     - -0.225, -0.259

repair_design inserted 46 buffers, setup repair 61 and hold repair 16. Four
``rebuffer`` cells in a chain were removed and repaired again. The worst
remaining setup path ends at the enable of the stream clock gate
(``u_core.u_gate_stream.u_cell/GATE``), from the ``cnv_rx_valid`` input.
Antenna repair inserted 85 diodes.

Detailed route
--------------

The detailed step's first three passes left many violations, then the fourth
pass cleared most of them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22563.
   [INFO DRT-0199]   Number of violations = 12310.
   [INFO DRT-0199]   Number of violations = 12039.
   [INFO DRT-0199]   Number of violations = 63.
   [INFO DRT-0199]   Number of violations = 41.

The route was still in its later passes and antenna rounds when this record
was written, so no figure of the routed database is claimed from it.

A global route of the same clock-tree database with 0.5 on Metal2 (0.3, 0 and
0 above) also leaves no overflow (``build/scratch/LB``, three threads), and
keeps more of Metal2 for the cells' pins. Whether it shortens the detailed
route was not measured.

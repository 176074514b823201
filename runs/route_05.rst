Route 5: the first routed database, carried on from a congested global route
=============================================================================

This is the first pass of ``fbc`` to GDS. It starts from run G of
``route_04.rst`` (commit ``c368000``, the settings that became the defaults in
``dae9547``), whose global route left 2,547 tracks of overflow, mostly nets
over the banks. The rest of the global step of ``flow/route.tcl`` at
``dae9547`` (fill, no antenna repair and no timing repair, because the route is
congested) and its detailed step ran with ``DRT_END_ITER=3 ANTENNA_ROUNDS=0``
at 12 threads in ``build/scratch/K``, then ``flow/finish.tcl`` and
``flow/stream_gds.py``. A rerun of the defaults through the clock tree at
``dae9547`` (six threads) reproduced G's figures exactly, so the inputs match
what ``make`` builds.

The frozen netlist gives a die of 1040.47 x 1560.70 um (1.624 mm2) and a core
of 1020.00 x 1527.12 um at 54% starting utilization.

Detailed route
--------------

The router started from 18,357 violations and ended its second pass with
1,511 (30 minutes):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1511.
   [INFO ANT-0002] Found 52 net violations.
   Detailed route: 1511 markers
   WARNING: detailed route left 1511 markers, carried on to the final database

.. list-table::
   :header-rows: 1

   * - Marker
     - Layer
     - Where
     - Count
   * - Short
     - Metal4
     - over the six banks (``u_hist_bank1`` 278, ``u_hist_bank0`` 217,
       ``u_tap_bank0`` 194, ``u_acc_q`` 176, ``u_acc_i`` 127)
     - 992
   * - Short
     - Metal2, Metal3, Metal5
     - in the bands
     - 198
   * - Metal spacing
     - Metal2 to Metal5
     - both
     - 305
   * - Cut spacing
     - Via4
     - over ``u_acc_q`` mostly
     - 16

Two thirds of the markers are on the nets that the global router left over
a bank, whose Metal4 wires cross the macros' own Metal4 supply and
obstruction shapes. The route is not clean, and the GDS is streamed from it only so that
every later check runs once on the real design.

Timing and clock
----------------

With the detours unrepaired, the final database misses setup badly. From
``flow/finish.tcl`` on the extracted parasitics (the platform's rules scaled by
the kit's corner spread):

.. code-block:: text

   slow max worst slack   -7.513 ns, total negative slack -2801.402 ns
   fast max worst slack    1.581 ns, total negative slack     0.000 ns
   slow min worst slack   -1.726 ns, total negative slack  -143.335 ns
   fast min worst slack   -0.710 ns, total negative slack   -66.422 ns
   core_clk insertion delay slow: 4.633 ns

The worst paths are weak gates driving wires that cross a bank row (slew up to
7.9 ns against the 2.51 ns limit, and 2.95 ns at ``u_hist_bank1`` A_DIN[23]
against 0.6 ns), and the reset fan-out from ``u_core_reset.reset_reg``. The
insertion delay rose from 2.681 ns after the tree to 4.633 ns, because some
tree nets are among those routed over the banks.

Own checks
----------

``make -k -f checks/checks.mk checks-final FBC_BUILD=build/scratch/K``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, pins, layers and chains
     - pass; the database holds 60.25% (cells and macros over the core)
   * - Slice registers against their sites
     - pass; 1,272 registers, largest distance 0.00 um
   * - Core-clock insertion delay
     - fail; 4.678 ns at ``u_core.u_pair01.pair_sum_q_reg[27]/CLK``, against
       2.70 ns
   * - Idle power against the workload
     - pass; 1.867 mW idle against 39.383 mW, 4.74% (limit 15%)
   * - Four-state run after reset, RTL and final netlist
     - pass
   * - Scan shift through every chain of the final netlist
     - pass

Sign-off
--------

``signoff run signoff/fbc.toml -D build=build/scratch/K --record`` ran every
check on this database. Equivalence of the final netlist to the synthesized
one, crossings, structure, placement, the power grid, static IR drop (0.09% on
VDD and 0.07% on VSS, fed at all 17 TopMetal1 pin shapes of each rail), power,
gatesim on the final netlist, the constraints, corners and parasitics passed.
Routing, antennas, LVS, DRC, slack, electrical rules and clocks fail on the
congested route, and the ``rtl`` comparison fails on register correspondence
(775 registers of the RTL and the netlist without a partner, for example
``u_core.probe_symbols[2]`` against ``u_core.u_probe.symbols_reg[...]``). Each
miss is a row in ``signoff/pending``.

What this run leaves open
-------------------------

* The nets over the banks, which cause both the shorts and the timing. The
  router already sees no capacity there, so the remedies left are more
  capacity in the channels and fewer crossing nets. With CUGR as a quick
  gauge on G's clock-tree database, layer adjustments of 0.3, 0.3, 0 and 0
  on Metal2 to Metal5 cut its overflow from 3,229 to 1,548 (FastRoute was not
  rerun with them). Anchoring the tap update at ``u_tap_bank0`` and the probe
  register in the correlator band would keep G's arrangement, which the
  placer otherwise changes from run to run. With the pair-sum registers also
  placed by the slice script (run P, not kept), the probe moved into the lane
  band, the crossings at ``u_tap_bank0`` rose from 315 to 447 and the
  overflow from 2,547 to 5,832.
* Antenna repair and the timing ECO on the routed database were not run.
* The sign-off run on this database is recorded in ``runs/signoff.csv``, and
  its misses are listed in ``signoff/pending``.

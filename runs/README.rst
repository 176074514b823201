Antares-FBC runs
================

Each row is one flow run that decided something. The slack figures are at
the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty, and hold at the fast corner. Before clock tree synthesis the
clocks are ideal and hold is shown for reference only. Area is the standard
cell area after the stage. A record of each run is in the file named in the
first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``place_01.rst``
     - ``d611e8a``
     - placement
     - -13.216
     - -306.3
     - -0.689
     - not run
     - not run
     - see record
   * - ``place_02.rst``
     - ``2e0c3a4``
     - placement
     - -0.062
     - -0.311
     - -0.671
     - not run
     - not run
     - see record
   * - ``place_03.rst``
     - ``7ba2e39``
     - placement
     - -0.177
     - -1.520
     - -0.673
     - not run
     - not run
     - 536,900
   * - ``route_01.rst`` (``build/run6``)
     - ``3aacebc``
     - global route, no clock tree
     - -1.674
     - -17.3
     - not run
     - 3,374
     - not run
     - see record
   * - ``route_02.rst`` (``build/run8``)
     - ``daa6f46`` with channel options on
     - global route after the clock tree
     - -0.969 (after tree)
     - -4.575
     - 0.049
     - 5,663
     - not run
     - see record
   * - ``route_02.rst`` (``build/run11``)
     - ``daa6f46``
     - global route after the clock tree
     - -0.011 (after tree), -4.554 (global route)
     - -0.011, -832
     - 0.050
     - 6,242
     - not run
     - see record
   * - ``place_04.rst`` (``build/run11``)
     - ``daa6f46``
     - placement
     - -0.165
     - -0.787
     - -0.693
     - not run
     - not run
     - 543,700
   * - ``route_03.rst`` (``build/grt_fix/stack``)
     - ``daa6f46`` with ``STACK_CHANNEL_DENSITY=10``
     - global route after the clock tree
     - -0.791 (placed), -0.012 (after tree)
     - see record
     - see record
     - 3,180
     - not run
     - see record
   * - ``route_04.rst`` (run D)
     - ``6ff9872`` with ``PLACE_DENSITY=0.75``
     - global route after the clock tree
     - -0.218 (placed), -0.383 (after tree)
     - -0.383 (after tree)
     - 0.050
     - 2,078
     - not run
     - see record
   * - ``route_04.rst`` (run G)
     - ``c368000`` with the settings that are the defaults from ``dae9547``
     - global route after the clock tree
     - -0.083 (placed), -0.002 (after tree), -4.974 (global route)
     - -0.002 (after tree)
     - 0.048
     - 2,547
     - not run
     - 594,535
   * - ``route_04.rst`` (run H)
     - run G with ``CHANNEL_BUFFERS=1``
     - global route after the clock tree
     - -1.340 (placed), -1.204 (after tree)
     - -5.460 (after tree)
     - 0.051
     - 2,196
     - not run
     - see record
   * - ``route_05.rst`` (``build/scratch/K``)
     - run G carried on at ``dae9547``
     - GDS, from a congested global route
     - -7.513
     - -2,801
     - -0.710 (fast), -1.726 (slow)
     - 2,547
     - 1,511 markers
     - 594,535
   * - ``route_06.rst`` (``build/scratch/R``)
     - ``8df0cdd``, from run G's clock-tree database
     - global route, repaired
     - -0.712
     - -12.1
     - -0.259 (fast), -0.225 (slow)
     - 0
     - see record
     - see record
   * - ``route_07.rst`` (C1)
     - ``312dcb4``'s flow with the root gates alone buffered (not committed) and Metal2 at 0.5, from R's placement
     - global route, repaired
     - -0.228
     - see record
     - -0.111 (fast), +0.078 (slow)
     - 0
     - not run
     - see record
   * - ``route_07.rst`` (C2)
     - ``fba8eb5`` with Metal2 at 0.5, from R's placement
     - global route, repaired
     - -0.377
     - -1.8
     - -0.142 (fast), +0.094 (slow)
     - 0
     - not run
     - see record
   * - ``route_08.rst`` (``make signoff``)
     - ``38db63e``, clean checkout; signed off at ``1db5906``
     - GDS from the routed database; the repair round on it stopped
     - -4.448 (global route -0.412 after repair)
     - -356.6 (sign-off, setup in func at the slow corner)
     - -0.148 (fast), -0.051 (slow)
     - 0
     - 0 markers; DRC passes
     - 598,215
   * - ``route_09.rst`` (``make signoff``)
     - ``9f73cc0``, clean checkout
     - GDS and hand-off views; the sign-off run was cut off by a restart of
       the machine before its verdict
     - -0.781 (sign-off setup -0.764)
     - -1.8
     - +0.031 (fast), +0.106 (slow)
     - 0
     - 0 markers
     - not recorded
   * - ``route_10.rst`` (``make signoff``)
     - ``2581003``, clean checkout
     - sign-off, OPEN (slack, clocks)
     - -0.966 (global route -0.743 after repair)
     - -28.6 (sign-off, setup in func at the slow corner)
     - +0.042 (sign-off)
     - 0
     - 0 markers; DRC passes
     - 611,335
   * - ``route_11.rst`` (``make signoff``)
     - ``56a776c``, clean checkout, repair round of ``2d2da59``
     - sign-off, FAIL (electrical; slack and clocks open)
     - -0.676 (global route -0.399 after repair)
     - -6.3 (sign-off, setup in func at the slow corner)
     - -0.076 (shift, fast), -0.003 (output, fast)
     - 0
     - 0 markers; DRC passes
     - see record
   * - ``route_11.rst`` (``make signoff``)
     - ``e38ebf1``, stages before the repair round from the run above
     - sign-off, OPEN (slack, clocks)
     - -0.422
     - -3.3 (sign-off, setup in func at the slow corner)
     - -0.002 (output, fast); every register hold passes
     - 0
     - 0 markers; DRC passes
     - 624,594
   * - ``route_12.rst`` (run G, ``build/scratch/G``)
     - ``aa2c57e`` (tree), placed database of ``e38ebf1``
     - global route
     - -0.769
     - -6.2
     - +0.071 (fast)
     - 0
     - not run
     - see record
   * - ``route_12.rst`` (run H, ``build/scratch/H``)
     - ``a73aed5`` (tree), placed database of ``e38ebf1``
     - global route
     - -0.151
     - -0.23
     - +0.069 (fast)
     - 0
     - not run
     - see record
   * - ``route_13.rst`` (``make signoff``)
     - ``a73aed5``, signed off at ``c397627``
     - sign-off, OPEN (slack, clocks)
     - -0.191
     - -0.44 (sign-off, setup in func at the slow corner)
     - +0.078 (fast)
     - 0
     - 0 markers; DRC passes
     - 625,910
   * - ``route_14.rst`` (runs S1 to S6, ``build/scratch``)
     - ``f40e69e`` (tree, run S6), placed database of ``a73aed5``
     - global route
     - +0.023
     - 0
     - +0.080 (fast)
     - 0
     - not run
     - see record
   * - ``route_15.rst`` (``make signoff``)
     - ``2280457`` to routing, repair round of ``e4104c2``, signed off at
       ``9e04305``
     - sign-off, PASS
     - +0.016
     - 0 (sign-off)
     - +0.055 (fast)
     - 0
     - 0 markers; DRC passes
     - 620,227
   * - ``eco1_01.rst`` (ECO 1, attempts 1, 3 and 4)
     - ``a727c30`` to ``2091223``
     - ECO detailed route, not converged in any attempt
     - not run
     - not run
     - not run
     - 0 (incremental)
     - 686 after nine passes (attempt 1), 510 after eight (attempt 3),
       612 after five (attempt 4)
     - not measured
   * - ``eco1_02.rst`` (ECO 1, attempts 5 to 10 and the first repair)
     - ``32a5ecc`` to ``4b5890e`` and later
     - ECO final database, sign-off of ``fbc_eco1``
     - -3.335
     - -33.0
     - +0.030
     - 0 (incremental)
     - 0 markers; routing, antenna, DRC and LVS pass
     - 627,937
   * - ``eco1_02.rst`` (ECO 1, repair with release guides)
     - ``d4fbbe1``
     - ECO final database, sign-off of ``fbc_eco1`` (OPEN)
     - -2.730
     - -23.9
     - +0.062
     - 0 (incremental)
     - 0 markers; routing, antenna, DRC and LVS pass
     - 627,429
   * - ``eco1_03.rst`` (ECO 1, attempts 11 to 19, scratch folders)
     - working tree, ``34263a8`` to ``b140653``
     - ECO final database, timing session on the hand-off
     - -3.856 to -0.017
     - see record
     - +0.028 to +0.062
     - 0 (incremental)
     - 0 markers in every attempt
     - see record
   * - ``eco1_03.rst`` (release 1.2, recorded ``make signoff``)
     - ``6999caf``
     - both configurations to sign-off (PASS and PASS)
     - +0.016
     - 0
     - +0.050
     - 0 (incremental)
     - 0 markers; routing, antenna, DRC and LVS pass
     - 627,777
   * - ``cts_02.rst`` (trees t1 to t5, scratch folders)
     - working tree, ``4eb614a`` (t4)
     - tree stage (t1 to t3, t5 to global route); t4 to the routed
       extraction
     - t4: -0.064 at global route after repair
     - see record
     - t4: -0.132 fast at global route
     - 0
     - not run
     - see record
   * - ``cts_02.rst`` (release 1.3, ``make signoff`` resumed twice)
     - ``0c6fe6d``, ``78d0db3``, one ECO round
     - sign-off (FAIL on slack alone)
     - -0.078
     - -0.107
     - +0.035
     - 0
     - 0 markers; routing, antenna, DRC and LVS pass
     - 603,960
   * - ``cts_03.rst`` (tree t8)
     - ``bc7c904``
     - sign-off (FAIL on port skew and a stale pending row; DRC stopped by
       hand)
     - +0.115
     - 0
     - +0.058
     - 0
     - 0 markers; routing, antenna and LVS pass
     - 597,224
   * - ``cts_03.rst`` (tree t9)
     - ``21e478c``
     - repair round on the routed database (stopped on DRT-0352)
     - +0.059 at global route
     - 0
     - +0.081 at global route
     - 0
     - not run
     - see record
   * - ``cts_03.rst`` (tree t10)
     - ``642df7b``
     - sign-off (FAIL on slack and slew)
     - -0.161
     - -0.171
     - +0.078
     - 0
     - 0 markers; routing, antenna, DRC and LVS pass
     - 597,438
   * - ``cts_03.rst`` (release 1.3, tree t11, one uninterrupted run)
     - ``57754fd``
     - sign-off (SIGNOFF PASS)
     - +0.152
     - 0
     - +0.072
     - 0
     - 0 markers; routing, antenna, DRC and LVS pass
     - 598,063
   * - ``cts_04.rst`` (tree t12)
     - ``b49d418``
     - final database in a scratch folder (clock power 11.36 mW, over)
     - +0.102 at global route
     - 0
     - +0.080 at global route
     - 0
     - 0 markers after the repair round
     - see record
   * - ``cts_04.rst`` (tree t13, first release run)
     - ``32d7249``
     - hand-off (slice check FAIL, 11.38 um)
     - +0.137
     - 0
     - +0.081
     - 0
     - 0 markers; routing, antenna, DRC and LVS pass
     - 595,220
   * - ``cts_04.rst`` (release 1.4, tree t13, one uninterrupted run)
     - ``b6d1762``
     - sign-off (SIGNOFF PASS)
     - +0.144
     - 0
     - +0.071
     - 0
     - 0 markers; routing, antenna, DRC and LVS pass
     - 595,240
   * - ``spare_01.rst`` (first spare grid, 40 groups)
     - ``e4da1ab``
     - tree stage, stopped (east channels out of reach, design review S-1)
     - -0.136 after placement
     - -0.322 after placement
     - not run
     - not run
     - not run
     - see record
   * - ``spare_01.rst`` (release 1.5 base, one uninterrupted run)
     - ``6717cf8``
     - sign-off of ``fbc`` (SIGNOFF PASS)
     - +0.110
     - 0
     - +0.079
     - 0
     - 0 markers; routing, antenna, DRC and LVS pass
     - 608,720 (13,145 of it spares)
   * - ``eco2_01.rst`` (trial routes, attempts 2 to 4)
     - ``0b82b20`` to ``78471c2``
     - ECO stage on the development base (antenna nets, then one cell
       counted as added)
     - see record
     - see record
     - see record
     - 0
     - 0 markers
     - 608,720
   * - ``eco2_01.rst`` (release 1.5 ECO 2, same run)
     - ``6717cf8``
     - sign-off of ``fbc_eco2`` (SIGNOFF PASS)
     - +0.106
     - 0
     - +0.059
     - 0
     - 0 markers; routing, antenna, DRC and LVS pass
     - 608,720
   * - ``eco3_01.rst`` (development build, attempt 1)
     - ``f048843``
     - ECO 3 stage on the base, dry run (an ECO 2 spare taken as free)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 608,720
   * - ``eco3_01.rst`` (release 1.6 ECO 3)
     - ``0f76cad``
     - sign-off of ``fbc_eco3`` (SIGNOFF PASS)
     - +0.106 nsN
     - 0
     - +0.059 nsN
     - 0
     - 0 markers; routing, antenna, DRC and LVS pass
     - 608,720

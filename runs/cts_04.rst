Clock tree 4: branches split by band, SRAM lead buffers, sizing ceiling (release 1.4)
=====================================================================================

This record continues ``runs/cts_03.rst`` with the trees t12 and t13. Both
start from the placement of release 1.3 (``3_place.odb`` is the same file,
SHA-256 ``8c61875863c9...``), with the RTL of ``16e71fc``. Figures are
measured as in that record: the latest sink of each branch by
``flow/branch_latency.tcl`` at the slow corner with the SDC's derates and the
platform's Liberty (the same figures as the own check
``checks/insertion_delay.tcl``), clock power by ``checks/idle_power.py``
with the workload's activity at the typical corner, and the census by
``flow/clock_cells.py``. Tree stage figures use placement parasitics, global
route figures the route stage's global route.

The latest sink of release 1.3
------------------------------

On the routed database of release 1.3 the branches read (ns):

.. code-block:: text

   branch                              sinks earliest   mean  latest  latest sink (leaf driver)
   u_core.u_gate_lanes.u_cell           1702    1.175  2.453   2.634  u_core.u_lane2.accum_q_reg[29] (_60773__clone_11)
   u_core.u_gate_correlator.u_cell      1149    1.623  2.588   2.757  u_core.u_tap_update.shifted_i_reg[27] (_60727__clone_7)
   clkbuf_always_on                      168    2.324  2.461   2.586  u_core.u_slot_ctrl.queue_write_index_reg[1] (clkleaf_53)
   u_core.u_gate_stream.u_cell           235    2.377  2.563   2.743  u_core.u_rx_path.residual_q_reg[5] (_60739__clone_5)

Fixing the correlator's path alone would have left the stream branch at
2.743 ns. Both branches, and the lanes, crossed an SRAM row between their
levels: the stream's ``clkbuf_1_1__f`` stood at (365, 483) um between the
history banks and drove a leaf at (419, 650) beyond history bank 0, and the
lanes' level 2 buffer at (351, 650) drove level 3 at (373, 498) and that a
leaf at (427, 291), across both history banks. The tree builder had rooted
the correlator's tree at the centre of its sinks' bounding box, which
reached from y = 470 to 1,525 um and so fell inside the tap and accumulator
rows, and legalization put it at their south edge.

The balancing target was set by the lanes' ungated registers. Their
subtree's mean rose from 2.395 to 2.585 ns at global route between the
first and the second balancing, because the SRAM lead buffer
``clkbuf_sram_3`` hung on the subtree's root net 234 um from its driver and
the tap and history bank 0 clock pins on the lanes' level 0 net. Taking
those loads off the tree stage of release 1.3 moved the lanes' mean from
2.407 to 2.266 ns on placement parasitics. The second balancing had raised
every other subtree towards the later mean.

Trees
-----

.. list-table::
   :header-rows: 1

   * - Tree
     - Change
     - Result
   * - t12 (``b49d418``, 7 threads)
     - every root gate's loads split by band between the SRAM rows, with a
       copy of the gate on the trunk for each band with at least four loads
       (``CTS_BAND_MIN``); each SRAM clock pin on a buf_8 of its own beside
       the driver of the net that gives its lead; the trunk below the first
       tap shared among repeaters side by side
     - latest sink 2.328 ns at the tree stage, 2.255 ns at global route and
       2.124 ns routed, but 10.54 mW of clock power at the tree stage;
       rejected for power
   * - t13 (``7828413``, release 1.4)
     - t12 with the ``core_clk`` buffers sized down while their sinks stay
       within 2.30 ns at global route (``CTS_SIZE_CEILING``)
     - 8.41 mW at the tree stage, latest sink 2.546 ns at global route; see
       *Release 1.4*

The split gave 11 gate copies on the trunk: three for the stream (bands 3,
4 and 5, with 15, 14 and 56 loads), four for the lanes (bands 1, 3, 4 and
5, with 565, 598, 4 and 8 loads, band 2 keeping 72), three for the
correlator (bands 2, 3 and 5, with 7, 43 and 22 loads, band 4 keeping 304)
and one for the configuration (band 5, 5 loads). Bands are numbered from
the south edge, band 1 lying between tap bank 1 and history bank 1. On the
tree stage of t12 only one configuration register stands outside its
branch's band, across history bank 0. The trunk below the correlator's tap
carried ten taps and was shared between two repeaters.

Tree t12
~~~~~~~~

The latest sink came 1.910 ns from the pin before sizing (2.445 ns in
release 1.3). The balancing target fell from 2.395 to 1.914 ns at the first
balancing and rose to 2.052 ns at the second, and the always-on branch,
which is not split, held the latest subtree mean. The SRAM leads came out
at 0.46 to 0.64 ns at the slow corner, shorter than the 0.8 ns aimed at,
because the shallower trees left no earlier net within reach, and timing
repair added 127 buffers at the SRAM inputs (13 in release 1.3).

.. list-table::
   :header-rows: 1

   * - Stage
     - Latest sink (ns)
     - Setup (ns)
     - Hold, fast (ns)
     - Other
   * - tree
     - 2.328 at ``u_core.u_slot_ctrl.rb_done_reg``
     - -0.009
     - +0.045
     - port registers within 0.235 ns of the mean; clock 10.54 mW, idle
       4.46%
   * - global route
     - 2.255 at ``u_core.u_correlator.acc_capture_i_reg[17]``
     - +0.102
     - +0.080
     - no overflow
   * - routed (flow's own final timing)
     - 2.124 at ``u_core.u_tx_path.entry_sample_reg[60]``
     - +0.198
     - +0.079
     - repair round: 0 markers; clock 11.36 mW (over 11.0 mW), idle
       4.66%

Every branch's latest sink at global route lay between 2.037 and 2.255 ns.
The sizing left 108 buf_16 and 154 buf_8 (73 and 47 in release 1.3),
because the latest sink now came within 0.2 ns of most of the tree and the
0.10 ns margin of the sizing kept every buffer on such a path at its size.
At the tree stage the clock group read 10.54 mW, 1.81 mW above t8 of
release 1.3, and routing added 1.40 mW to t8's figure, so t12 was rejected
for power before sign-off. It was routed in a scratch folder, beside t13,
for the margin from global route to routed: the latest sink came 0.131 ns
earlier routed than at global route, and the routed clock group read
11.36 mW, 0.82 mW above its tree stage. Sign-off was not run on it.

Tree t13
~~~~~~~~

The sizing now lets a ``core_clk`` buffer slow its sinks up to 2.30 ns at
global route where that is later than the latest sink less 0.10 ns. The
ceiling is the 2.7 ns limit less the 0.3 ns that the lead buffers, the
balancing and the first global route added in t12 (1.978 ns after sizing,
2.255 ns at global route) and 0.1 ns for the detailed route. The latest
sink came 2.380 ns after sizing, the balancing target was 2.161 ns, and
107 buf_2 stages balanced the subtrees.

.. code-block:: text

   Clock buffers sg13g2_buf_16 to sg13g2_buf_16: 21
   Clock buffers sg13g2_buf_16 to sg13g2_buf_8: 57
   Clock buffers sg13g2_buf_16 to sg13g2_buf_4: 172
   Clock buffers sg13g2_buf_16 to sg13g2_buf_2: 164
   Clock buffers sg13g2_buf_16 to sg13g2_buf_1: 49
   Clock buffers sg13g2_buf_8 to sg13g2_buf_2: 9
   Clock buffers sg13g2_buf_8 to sg13g2_buf_1: 75

The slower tree left the SRAM leads at 0.67 to 0.83 ns at the slow corner,
and timing repair added 83 buffers at the SRAM inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Latest sink (ns)
     - Setup (ns)
     - Hold, fast (ns)
     - Other
   * - tree
     - 2.540 at ``u_core.u_lane2.product_sum_i_reg[9]``
     - -0.075
     - +0.023
     - port registers within 0.240 ns of the mean; clock 8.41 mW, idle
       4.58%
   * - global route
     - 2.546 at ``u_core.u_lane2.product_sum_i_reg[12]``
     - +0.011
     - +0.054
     - no overflow

At global route the branches read (ns):

.. code-block:: text

   branch                              sinks earliest   mean  latest  latest sink (leaf driver)
   u_core.u_gate_lanes.u_cell_tap        745    1.494  2.306   2.546  u_core.u_lane2.product_sum_i_reg[12] (clkleaf_49)
   u_core.u_gate_lanes.u_cell_tap2       806    1.438  2.279   2.511  u_core.u_history.read_enable_reg[0] (clkleaf_85)
   u_core.u_gate_correlator.u_cell       881    1.397  2.275   2.481  u_core.u_correlator.acc_capture_i_reg[19] (clkleaf_16)
   clkbuf_always_on                      168    2.086  2.296   2.407  u_cdc.cfg_valid_reg (clkleaf_45)
   u_core.u_gate_stream.u_cell           202    2.231  2.341   2.455  u_core.u_tx_path.entry_sample_reg[67] (_60719__clone_6)
   u_core.u_gate_lanes.u_cell_tap4        32    2.373  2.393   2.422  u_core.u_taps.rb_data_reg[28] (_60722__clone_5)
   u_core.u_gate_config.u_cell             9    2.270  2.358   2.406  u_core.u_config.probe_amplitude_reg[1] (_60772__clone_1)

The other nine branches read 2.302 to 2.369 ns. The tree met every gate of
the plan at global route, so it went on to the release run.

Census of t13 after the tree stage: 124 buf_1, 280 buf_2 (107 of them
balancing stages), 172 buf_4, 65 buf_8, 21 buf_16 and 770 gate cells (746
fine gates and copies of root gates, 4 root gates and 20 on ``hclk``),
1,432 cells of 32,173 um2 (t12: 1,401 cells of 36,132 um2, release 1.3:
1,358 of 32,743 um2).

The first release run
~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` of a clean clone of
``32d7249`` (tree t13) rebuilt every stage. The tree database came out
byte for byte that of the scratch build of t13 at 7 threads, and the global
route gave the same timing. The repair round on the routed database upsized
the slice register ``u_core.g_lane3.u_lane3.operand_tap_reg[22]``
(sg13g2_sdfrbpq_1, 16.80 um wide, between locked neighbours with no free
site), and the legalization that followed moved it to another row:

.. code-block:: text

   Distance from the scripted site over 1272 registers: median 0.00 um, max 11.38 um
     u_core.g_lane3.u_lane3.operand_tap_reg[22] at (774.24, 113.40) um is 11.38 um from its site (773.28, 124.74)
   FAIL

The slice check is a step of the hand-off, so ``make signoff`` stopped
before the sign-off command (exit 2). In release 1.3 the same check read
0.00 um. From ``b6d1762`` a resized slice register
stays FIRM at its site and the unchanged cells of its row within 30 um are
freed for the legalization instead. The same round on this run's routed
database (scratch output) held two resized slice registers at their sites,
freed 15 neighbours, left no marker, and the slice check read 0.00 um at
most.

The final database of this run was still measured, for the record, with
the sign-off command in a folder of its own and with the own checks:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 275 s
   PASS  clocks       16 of 16 items passed, 606 s
   PASS  power        4 of 4 items passed, 755 s
   PASS  drc          3 of 3 items passed, 1329 s
   FAIL  record       16 of 17 items passed, 0 s
         fail power_mw: 50.803, recorded as 51.871 (within 1.04)
   figures: ... cell_area_um2=5.9522e+05 wire_length_um=2.6726e+06 power_mw=50.803 period_ns=7.2727 setup_slack_ns=0.13681 hold_slack_ns=0.080609 ...
   SIGNOFF FAIL fbc (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed. The record item compares against release 1.3's
recorded figures, because this run was not recorded. Port skew read
0.220 ns at the slow corner and clock slew 127 ps. The insertion-delay
check read 2.450 ns at ``u_core.u_lane2.product_sum_i_reg[9]`` (0.096 ns
earlier than at global route) and the idle-power check 9.22 mW for the
clock network and 4.81% idle.

Release 1.4
-----------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` of a clean clone of
``b6d1762`` with an empty build folder ran without a stop. The tree and the
routed database came out byte for byte those of the first release run
(``4_cts.odb`` and ``5_route.odb`` have the same SHA-256), and only the
repair round differed. It re-hung no leaf buffer, added 79 cells, held two
resized slice registers at their sites with 15 neighbours freed, rerouted
368 nets and left no marker. The stages took 33 s (synthesis), 10 s
(floorplan), 160 s (placement), 1,476 s (tree), 423 s (global route),
1,529 s (detailed route), 445 s (repair round) and 36 s (final database).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 97 s
   PASS  slack        42 of 42 items passed, 98 s
   PASS  clocks       16 of 16 items passed, 185 s
   PASS  routing      6 of 6 items passed, 307 s
   PASS  power        4 of 4 items passed, 402 s
   PASS  ir           2 of 2 items passed, 465 s
   PASS  lvs          11 of 11 items passed, 498 s
   PASS  drc          3 of 3 items passed, 1183 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=5.9524e+05 wire_length_um=2.6724e+06 power_mw=50.802 period_ns=7.2727 setup_slack_ns=0.14434 hold_slack_ns=0.071403 ...
   SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Port skew read 0.220 ns at the slow corner (``u_core.correlator_enable_reg``
at 1.865 ns against a mean of 2.085 ns), clock slew 127 ps at the typical
corner, and static drop 0.055% on ``VDD`` and 0.039% on ``VSS``. Every own
check of the same run passed, and ``make signoff`` exited 0:

.. code-block:: text

   Distance from the scripted site over 1272 registers: median 0.00 um, max 0.00 um
   Insertion delay at the slow corner: max 2.450 ns at u_core.u_lane2.product_sum_i_reg\[9\]/CLK
   Insertion delay 2.450 ns is within 2.70 ns
   Idle/workload standard-cell power: 4.81% (limit 15%)
   Workload clock network: 9.22 mW (limit 11 mW)
   SCAN SHIFT PASS
   PASS: 227 pins, 259 shapes and the size match tests/cases/fbc_pins_release_1_2.csv

Four-state on the RTL and on the final netlist passed as well. The SRAM
clock pins lead their own flops by 0.77 to 0.87 ns at the slow corner on the
routed database (insertion-delay check), against about 0.8 ns aimed at. On
t12's routed database they led by 0.52 to 0.67 ns. The Liberty views give
``core_clk`` latencies of 1.102 to 2.200 ns at the slow corner and 0.454 to
0.980 ns at the fast corner.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (t11)
     - Release 1.4 (t13)
   * - Insertion delay, routed (own check)
     - 2.654 ns
     - 2.757 ns (fails)
     - 2.450 ns
   * - Latest sink at global route
     -
     - 2.852 ns
     - 2.546 ns
   * - Clock cells after the tree stage (area)
     - 1,707 (55,660 um2)
     - 1,358 (32,743 um2)
     - 1,432 (32,173 um2)
   * - Clock network, workload, tree stage
     -
     - 8.73 mW (t8)
     - 8.41 mW
   * - Clock network, routed, workload (own check)
     - 19.35 mW (release 1.1's database)
     - 10.28 mW
     - 9.22 mW
   * - ``power_mw`` (sign-off)
     - 61.16 mW
     - 51.87 mW
     - 50.80 mW
   * - Idle power (own check)
     - 5.64%
     - 4.35%
     - 4.81%
   * - Setup, slow corner (sign-off)
     - +0.016 ns
     - +0.152 ns
     - +0.144 ns
   * - Hold, fast corner (sign-off)
     - +0.050 ns
     - +0.072 ns
     - +0.071 ns
   * - Port skew, slow corner (sign-off)
     - passes
     - 0.180 ns
     - 0.220 ns
   * - Clock slew, typical corner (sign-off)
     - 134 ps
     - 127 ps
     - 127 ps
   * - Cell area (sign-off)
     - 627,777 um2
     - 598,063 um2
     - 595,240 um2

The always-on branch is still one tree across three bands (design review
B-3). It is not the latest branch, and its port registers stayed within
the skew limit.

``signoff run signoff/fbc.toml -D build=build/fbc --release`` on the same
build, with the project's checkout at ``e359563`` (the record and the
emptied pending list added, no flow file changed) and its own output
folder, gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=50.802 period_ns=7.2727 setup_slack_ns=0.14434 hold_slack_ns=0.0714 ...
   SIGNOFF PASS fbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views (GDS, LEF, netlist, Liberty and SPEF at the slow and
fast corners, the SDC of both modes, slice sites and script, the idle and
clock-power report and the view check) are those of this run's
``build/fbc/handoff``, and ``doc/fbc_layout.png`` is drawn from its final
database (``make picture PICTURE_DB=build/fbc/6_final.odb``).

``.ci/run`` on a clean clone of ``7ce18ca`` with an empty ``HOME`` passed in
441 s (``ci: 5 passed, 0 failed``).

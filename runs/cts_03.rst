Clock tree 3: enable cones at their gates, copies of five, balancing on global route (release 1.3)
==================================================================================================

This record continues ``runs/cts_02.rst`` with the trees t8 to t10. Each
was built by ``make signoff THREADS=N SIGNOFF_ARGS=--record`` from a clean
clone of its commit with an empty build folder, on the same placement as
t1 to t7 (``3_place.odb`` is the same file at 7 and 14 threads). Figures
are measured as in that record: insertion delay by ``flow/clock_stages.tcl``
at the slow corner with the SDC's derates, clock power by
``checks/idle_power.py`` with the workload's activity at the typical
corner, the census by ``flow/clock_cells.py``. Trees t6 and t7 were built
again at 7 threads in scratch folders and gave the figures of
``runs/cts_02.rst`` to the picosecond at the tree stage and global route.

The stream gate's enable
------------------------

The setup miss of the release 1.3 build of ``0c6fe6d`` ended at the stream
gate's enable from ``rpt_tx_valid``. On tree t6 at the tree stage
(placement parasitics, slow corner) the path ran:

.. list-table::
   :header-rows: 1

   * - Point
     - Cell
     - Place (um)
     - Arrival (ns)
   * - ``rpt_tx_valid``
     - port
     - 1037.7, 505.6
     - 5.845
   * - ``input1431``
     - sg13g2_buf_16
     - 1016.2, 506.5
     - 6.120
   * - ``fanout6014``
     - sg13g2_buf_8
     - 994.6, 499.0
     - 6.322
   * - ``_33643_``
     - sg13g2_nor3_2
     - 495.8, 627.5
     - 6.587
   * - ``enable_buffer_3``, ``enable_buffer_13``
     - sg13g2_buf_8
     - 500 to 506, 627.5
     - 6.906
   * - ``_33645_``
     - sg13g2_nand4_1
     - 615.4, 918.5
     - 7.110
   * - ``rebuffer6016``, ``enable_buffer_1``
     - sg13g2_buf_4, sg13g2_buf_8
     - 618.2, 918.5
     - 7.461
   * - ``u_core.u_gate_stream.u_cell/GATE``
     - sg13g2_slgcp_1
     - 947.5, 495.2
     - 7.554

The port lies 90 um from the gate, but ``flow/cts.tcl`` had placed each
cell of the gate's enable cone at the mean of its drivers and loads, which
took the enable 500 um west towards ``cnv_rx_valid`` (west edge), 400 um
north towards the sequencer's registers and back: 1.62 ns from the port.
The slack read +0.125 ns there and -0.078 ns at sign-off after routing.
From ``f45df45`` every cell of a root gate's enable cone stands beside its
gate. On tree t8 at the tree stage the same path ran through
``input1431`` (1024.3, 510.3), ``fanout5951`` (994.1, 502.7), ``_33643_``
(942.2, 499.0), ``_33645_`` (951.8, 506.5) and ``rebuffer5957`` to the gate,
1.38 ns from the port with smaller cells, and the slack read +0.442 ns.
Sign-off of t8 found no setup miss anywhere (+0.115 ns, below).

Trees
-----

.. list-table::
   :header-rows: 1

   * - Tree
     - Change
     - Result
   * - t8 (``bc7c904``, 7 threads)
     - enable cones beside their gates; fine gate copies of up to five
       registers (``CTS_GATE_GROUP = 5``)
     - 755 fine gates; CTS 2.537 ns, setup -0.003 ns, hold +0.052/+0.049
       ns, clock 8.73 mW, idle 4.17%; GRT setup +0.047 ns, fast hold
       +0.053 ns, insertion 2.914 ns (a correlator level net read 0.27 ns of
       wire). Signed off as below: setup +0.115 ns, hold +0.058 ns,
       ``power_mw`` 51.73, clock network 10.13 mW routed (own check, passes),
       insertion 2.784 ns (own check, fails), port skew 0.58 ns (fails).
   * - t9 (``21e478c``, 7 threads)
     - t8 with copies of up to six registers (t7's grouping)
     - 728 fine gates; CTS 2.541 ns, setup -0.012 ns, hold +0.059/+0.051
       ns, clock 9.27 mW; GRT setup +0.059 ns, fast hold +0.081 ns,
       insertion 2.750 ns. The flow's repair round on the routed database
       stopped on DRT-0352 (below), which ended the run.
   * - t10 (``642df7b``, 14 threads)
     - t8 with each subtree's mean read on global-route parasitics during
       the balancing; congested guides unmarked before each detailed route
       of the repair round
     - see *Tree t10*
   * - t11 (``57754fd``, 14 threads, release 1.3)
     - t10 with the repair round buffering the far loads of long nets near
       a setup miss and the slew misses of drivers with no larger size
     - SIGNOFF PASS; see *Release 1.3*

Copies of up to five registers gave 762 gate cells in all against 917 for
copies of four (t6), because the 40 um limit on a group binds as often as
the count: t8's clock group at the tree stage (8.73 mW) is within 0.05 mW
of t7's (8.69 mW).

Census of t8 after the tree stage: 105 buf_1, 231 buf_2, 127 buf_4, 48
buf_8, 72 buf_16 and 762 gate cells, 1,345 cells of 32,603 um2 (t6:
1,518 cells of 38,369 um2; release 1.2: 1,707 of 55,660 um2).

Sign-off of t8
~~~~~~~~~~~~~~

The recorded ``make signoff`` of ``bc7c904`` (7 threads beside t9) built
the final database and views, and sign-off gave:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 76 s
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row fbc:slack:setup/func/slow_1p08V_125C: remove the row
   FAIL  clocks       15 of 16 items passed, 160 s
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.58157 ns (at most 0.5), u_core.u_slot_ctrl.tx_quiet_reg/CLK at 1.759, mean 2.34; 11 of 152 port registers over
   PASS  power        4 of 4 items passed, 376 s
   PASS  routing      6 of 6 items passed, 390 s
   PASS  ir           2 of 2 items passed, 476 s
   PASS  lvs          11 of 11 items passed, 531 s
   PASS  gatesim      24 of 24 items passed, 745 s
   ERROR drc          2 of 3 items passed, 1086 s
   figures: ... cell_area_um2=5.9722e+05 ... power_mw=51.728 period_ns=7.2727 setup_slack_ns=0.1151 hold_slack_ns=0.05847
   SIGNOFF FAIL fbc (not signed off): 25 passed; failed: drc, slack, clocks; ...

The DRC item did not fail on the layout: the run was stopped by hand
during the DRC deck, once the two failures above had decided the tree, to
free the cores for t10. The slack item failed only on the pending row,
which the fix above had made stale. Every other check passed, clock slew
among them (128 ps). The own checks gave the clock network 10.13 mW (limit
11 mW, passes), idle 4.28%, pins, slices, four-state and scan shift passing,
and the insertion delay 2.784 ns at ``u_core.u_tap_update.shifted_i_reg[27]``
(limit 2.7 ns, fails).

The port skew came from the balancing. The always-on branch's sequencer
registers hang on a level net of their branch. Along their path the
branch wire from ``clkbuf_always_on`` and the buf_1 after it read 0.246 and
0.248 ns on placement parasitics, 0.125 and 0.201 ns at global route and
0.074 and 0.165 ns routed, so ``u_core.u_slot_ctrl.tx_quiet_reg`` came at
2.266 ns after the tree, 2.058 ns at global route and 1.843 ns routed. The
balancing had read the branch on placement parasitics and put two buf_2
stages in front of it for a delay that the routed branch did not have.
The correlator branch was read early the same way and took two stages,
which carried its latest sink to 2.914 ns at global route.

The repair round of t9
~~~~~~~~~~~~~~~~~~~~~~

The round re-hung 2 leaf buffers, added 99 cells and rerouted 260 nets;
its first detailed route passed. The antenna repair then placed diodes and
routed them globally, which marked 317 guides congested, and the next
detailed route stopped on ``DRT-0352 Input route guides are congested``.
The check in ``f45df45`` unmarked guides only after the round's own global
route, where none were marked, so it did not help. From ``642df7b`` every
detailed route of the round unmarks them first. The same round run again
with that script on t9's routed database (scratch output) unmarked 0 and
then 317 guides and ended with no route marker.

Tree t10
--------

The balancing now reads each subtree's mean on a global route. At the
first balancing the two readings were (placement, then global route, in
ns): always-on registers 2.108 and 1.921, always-on gate copies 2.093 and
1.878, lanes registers 2.248 and 2.395, lanes gate copies 2.286 and 2.332,
correlator gate copies 2.135 and 2.269, stream registers 1.999 and 2.012.
The always-on branch therefore took five root stages instead of two, and
the target rose from 2.286 to 2.395 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - CTS (placement parasitics)
     - insertion 2.883 ns at ``u_core.u_slot_ctrl.queue_read_index_reg[0]``
       (the always-on branch, which these parasitics read late), setup
       -0.081 ns, hold +0.052/+0.051 ns; port registers within 0.441 ns of
       the mean
   * - GRT (after repair)
     - setup -0.026 ns, fast hold +0.080 ns; insertion 2.892 ns at
       ``u_core.u_tap_update.clamped_i_reg[4]``; port registers 2.473 to
       2.719 ns against a mean of 2.594 ns
   * - repair round
     - 2 leaf buffers re-hung, 83 cells added, 302 nets rerouted, no marker
   * - sign-off
     - see below

The recorded ``make signoff`` of ``642df7b`` (14 threads) reached the
hand-off in 52 minutes, and sign-off gave:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 47 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_rx_path.residual_q_reg[5]/D 2.515 ns (at most 2.507), _31145_/Y 2.509 ns (at most 2.507)
         fail slew/shift/slow_1p08V_125C: 2 pins over; worst u_core.u_rx_path.residual_q_reg[5]/D 2.515 ns (at most 2.507), _31145_/Y 2.509 ns (at most 2.507)
   FAIL  slack        41 of 42 items passed, 47 s
         fail setup/func/slow_1p08V_125C: -0.16068 ns (at least 0), u_core.u_lane0.operand_tap_reg[5]/Q to u_core.u_lane0.product_carry_i_reg[13]/D; 3 of 8551 endpoints miss, by 0.1714 ns in all
   PASS  clocks       16 of 16 items passed, 87 s
   PASS  drc          3 of 3 items passed, 705 s
   figures: ... cell_area_um2=5.9744e+05 wire_length_um=2.6865e+06 power_mw=51.85 period_ns=7.2727 setup_slack_ns=-0.16068 hold_slack_ns=0.077851 ...
   SIGNOFF FAIL fbc (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Port skew read 0.190 ns (0.58 ns in t8) and clock slew 127 ps; routing,
antennas, DRC, LVS and static drop (0.07%) passed. The own checks gave
the clock network 10.29 mW (passes), idle 4.35%, and the insertion delay
2.757 ns at ``u_core.u_tap_update.shifted_i_reg[27]`` (fails).

Both sign-off misses lie on long data wires that routing lengthened after
global route, where setup had read -0.026 ns. The setup miss ends at an
``sg13g2_o21ai_1`` that drives the register and one more load over 363 um
(1.39 ns, and 0.63 ns of setup time at the register from the slow slew);
the round buffered only nets with a single load. The slew miss is an
``sg13g2_a22oi_1``, which has no larger size, so the round's upsizing
passed it by. From ``57754fd`` the round buffers the far loads of every
long net on a path near a setup miss, and puts a buffer beside a slew or
capacitance miss whose driver has no larger size. The same round on t10's
routed database (scratch output) buffered 60 long nets, both of those
among them, and put ``eco_slew_1`` beside ``_31145_``.

The latest sink is the same in t8 and t10. Its path leaves
``clkbuf_3_1__f_u_core.clk_correlator`` (buf_16 at 403.7, 918.5 um),
south of the tap bank and the correlator's accumulator bank that span
x = 127 to 911 um, for leaf buffers 280 to 560 um north of it beyond the
accumulator bank; at global route that net read 0.276 ns of wire and the
buf_4 leaf after it 0.451 ns. The repair round's leaf re-hang found no
earlier driver within half the distance for that leaf.

Release 1.3
-----------

Commit ``57754fd`` changes only ``flow/eco.tcl`` against ``642df7b``, and
its recorded run rebuilt every stage from an empty build folder: the tree
and routed databases came out byte for byte those of t10 (``4_cts.odb`` and
``5_route.odb`` have the same SHA-256), and only the repair round differed.
It buffered 60 long nets near setup misses and put ``eco_slew_1`` beside
``_31145_``, added 117 cells, rerouted 365 nets with 260, 176 and 79
congested guides unmarked over its antenna rounds, and left no marker.

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of a clean clone of
``57754fd`` with an empty build folder ran without a stop: the hand-off in
52 minutes, then sign-off and the own checks side by side.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 48 s
   PASS  slack        42 of 42 items passed, 50 s
   PASS  clocks       16 of 16 items passed, 98 s
   PASS  routing      6 of 6 items passed, 236 s
   PASS  power        4 of 4 items passed, 305 s
   PASS  ir           2 of 2 items passed, 360 s
   PASS  lvs          11 of 11 items passed, 405 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=5.9806e+05 wire_length_um=2.6903e+06 power_mw=51.871 period_ns=7.2727 setup_slack_ns=0.15168 hold_slack_ns=0.071576 ...
   SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``record`` item was not applicable in the clone, which cannot reach the
locked copy; the run wrote its 15 figures to ``runs/signoff.csv``. Port
skew read 0.180 ns, clock slew 127 ps and static drop 0.06% on ``VDD`` and
0.07% on ``VSS``. The own checks of the same run:

.. code-block:: text

   Insertion delay at the slow corner: max 2.757 ns at u_core.u_tap_update.shifted_i_reg\[27\]/CLK
   FAIL
   Idle/workload standard-cell power: 4.35% (limit 15%)
   Workload clock network: 10.28 mW (limit 11 mW)
   PASS
   Distance from the scripted site over 1272 registers: median 0.00 um, max 0.00 um
   PASS: 227 pins, 259 shapes and the size match tests/cases/fbc_pins_release_1_2.csv

Four-state on the RTL and on the final netlist, scan shift and the
floorplan check passed as well. The insertion delay is the one own check
that fails; it stands in ``signoff/pending`` under a row of the project's
own.

``signoff run signoff/fbc.toml -D build=build/fbc --release`` on the same
build, with the checkout at ``7299bc0`` (this record and the pending row
added, no flow file changed) and its own output folder, gave:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=51.871 period_ns=7.2727 setup_slack_ns=0.15168 hold_slack_ns=0.0715 ...
   SIGNOFF PASS fbc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The hand-off views (GDS, LEF, netlist, Liberty and SPEF at the slow and
fast corners, the SDC of both modes, slice sites and script, the idle and
clock-power report and the view check) are those of this run's
``build/fbc/handoff``, and ``doc/fbc_layout.png`` is drawn from its final
database (``make picture PICTURE_DB=build/fbc/6_final.odb``). ``.ci/run``
on a clean clone of ``7299bc0`` with an empty ``HOME`` passed in 393 s
(``ci: 5 passed, 0 failed``).

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Build of ``0c6fe6d`` (t6)
     - Release 1.3 (t11)
   * - Clock cells after the tree stage (area)
     - 1,707 (55,660 um2)
     - 1,518 (38,369 um2)
     - 1,358 (32,743 um2)
   * - Clock network, routed, workload (own check)
     - 19.35 mW (release 1.1's database)
     - 11.38 mW
     - 10.28 mW
   * - Standard cells, routed, workload
     - 43.72 mW (release 1.1's database)
     - 35.26 mW
     - 34.15 mW
   * - ``power_mw`` (sign-off)
     - 61.16 mW
     - 52.91 mW
     - 51.87 mW
   * - Idle power (own check)
     - 5.64%
     - 4.16%
     - 4.35%
   * - Insertion delay (own check)
     - 2.654 ns
     - 2.633 ns
     - 2.757 ns (fails)
   * - Setup, slow corner (sign-off)
     - +0.016 ns
     - -0.078 ns
     - +0.152 ns
   * - Hold, fast corner (sign-off)
     - +0.050 ns
     - +0.035 ns
     - +0.072 ns
   * - Port skew (sign-off)
     - passes
     - passes
     - 0.180 ns
   * - Cell area (sign-off)
     - 627,777 um2
     - 603,960 um2
     - 598,063 um2

Census of t11 after the tree stage: 105 buf_1, 244 buf_2 (66 of them
balancing stages), 127 buf_4, 47 buf_8, 73 buf_16 and 762 gate cells.

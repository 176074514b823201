Clock tree 2: a tree sized to its loads (release 1.3)
=====================================================

Release 1.2 spent 19.35 mW of its 43.72 mW of standard-cell power on the
clock network (the idle-power script on release 1.1's routed database,
typical corner, extracted parasitics, the bench's workload). This record
keeps each tree that decided something on the way to release 1.3. Every
tree was built on the placement of the RTL folded at ``16e71fc`` (the same
``3_place.odb`` at 8 and 14 threads); only ``flow/cts.tcl`` differs between
them. Insertion delay is ``flow/clock_stages.tcl`` at the slow corner with
the SDC's derates, on placement parasitics after the tree (CTS), on the
global route after its repair (GRT) or on the extraction after detailed
routing (routed). Clock power is the clock group of ``report_power`` with
the workload's activity at the typical corner, from
``checks/idle_power.py`` (placement parasitics at CTS, the slow extraction
when routed). The census is ``flow/clock_cells.py``.

The tree of release 1.2
-----------------------

The census is that of the tree stage of ``6999caf``, rebuilt from its
commit with the installed tools; the ECO of release 1.2 kept this tree.
Level 1 is the port buffer.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - sg13g2_buf_16
     - 501
     - 22,725
   * - sg13g2_buf_8
     - 163
     - 3,845
   * - dummy loads, sg13g2_inv_1 to inv_8
     - 142
     - 1,299
   * - sg13g2_slgcp_1 (root gates and fine gate copies)
     - 901
     - 27,791
   * - all
     - 1,707
     - 55,660

.. code-block:: text

   level    buf_8   buf_16    inv_1    inv_2    inv_4    inv_8  slgcp_1
       1        0        1        0        0        0        0        0
       2        1        1        0        0        0        0        3
       3        3        3        0        0        0        0        2
       4        7        2        0        0        0        0        0
       5       10        2        0        0        0        0        0
       6        7        4        0        0        0        0        0
       7        6       12        0        0        0        0        1
       8        5       58        0        0        1        1        2
       9        9       46        0        4        4        6      289
      10        5      205        0        0        6        3       37
      11       52       34       21       41       29        0        0
      12        3       69        0        1        2        2       85
      13       28        7        1        2        3        2      387
      14        1       14        0        0        0        0        4
      15        0       21        0        1        0        1       54
      16       22        4        9        0        0        0        8
      17        3        0        1        1        0        0        7

Its routed clock group split by cell kind (a power session by instance on
release 1.1's routed database): the tree builder's buf_16, 14.57 mW; fine
gate copies, 2.40 mW; dummy loads, 0.85 mW; leaf group buffers, 0.65 mW;
balancing stages, 0.46 mW; port, trunk, root gates, gate drivers and SRAM
leads, 0.42 mW. The same tree read 2.475 ns of insertion at CTS, 2.692 ns at
GRT and 2.549 ns routed (release 1.1's own check; 2.654 ns with the ECO of
release 1.2).

Trees
-----

.. list-table::
   :header-rows: 1

   * - Tree
     - Change
     - Result
   * - baseline
     - release 1.2's script on the folded RTL
     - CTS: insertion 2.513 ns, setup -0.002 ns, clock 18.40 mW of
       40.26 mW, idle 5.00%
   * - t1
     - each buffer downsized with ``replace_cell`` and the timer's
       incremental update
     - CTS: insertion 5.975 ns. The incremental update read far too little
       wire, so every pass now estimates the parasitics afresh. Discarded.
   * - t2
     - level by level from the deepest, 0.18 ns slew at the slow corner, no
       margin, the level below not timed again
     - CTS: latest sink 2.262 to 2.565 ns over the sizing, insertion
       2.867 ns; clock 8.41 mW of 30.15 mW, idle 3.89%. Fails insertion.
   * - t3
     - t2 with the level below timed again for each candidate
     - CTS: latest sink 2.262 to 2.358 ns, insertion 2.642 ns
   * - t4 (``4eb614a``)
     - slew 0.16 ns, 0.10 ns margin to the latest sink, buf_2 balancing
       stages, no dummy loads
     - CTS: 2.565 ns, setup -0.004 ns, hold +0.054/+0.052 ns, clock
       9.96 mW, idle 3.80%. GRT: 3.129 ns, setup -0.064 ns after repair,
       fast hold -0.132 ns. Routed: 3.102 ns (own check 3.068 ns), clock
       11.46 mW of 35.33 mW, idle 3.99%. Fails insertion and clock power;
       the run was stopped after the routed extraction.
   * - t5
     - t4 sized on global-route parasitics
     - GRT latest sink 2.480 to 2.485 ns over the sizing; CTS 2.679 ns,
       setup +0.001 ns; GRT 2.876 ns, setup +0.033 ns, fast hold
       -0.035 ns. Fails insertion.
   * - t6 (``0c6fe6d``, release 1.3)
     - t5, and the drivers of the SRAM clock pins get their size back
     - CTS 2.551 ns, setup -0.020 ns, hold -0.012 ns slow and +0.036 ns
       fast, clock 9.87 mW of 31.63 mW, idle 4.05%; GRT 2.734 ns, setup
       -0.058 ns after repair, fast hold +0.080 ns. Routed: own check
       2.633 ns, flow setup +0.033 ns and fast hold +0.028 ns, clock
       11.38 mW of 35.26 mW, idle 4.16%. Misses the clock power target;
       see the sign-off section.
   * - t7 (scratch, not released)
     - t6 with gate copies of up to 6 registers instead of 4
     - 735 gate cells instead of 917. CTS 2.595 ns, setup +0.004 ns, hold
       +0.056/+0.051 ns, clock 8.69 mW, idle 4.14%; GRT 2.756 ns, setup
       -0.115 ns after the first repair round (TNS -0.256 ns), fast hold
       +0.078 ns. Routed (before the flow's repair round on the routed
       database): own check 2.731 ns, over the limit, and the repair round
       stopped on congested guides (DRT-0352). Clock 10.14 mW of
       33.91 mW on the routed extraction, idle 4.28%: under the 11.0 mW
       target, but over the insertion limit and without its repair round.

What each tree showed
~~~~~~~~~~~~~~~~~~~~~

t4 sized every buffer on placement parasitics. At global route its latest
sink came 0.56 ns later than after the tree, at
``u_core.u_estimate.estimate_q_reg[3]``: the leaf
``clkbuf_leaf_46_u_core.clk_lanes``, sized to buf_2 for 24 fF of estimated
wire, drove a net whose fifth gate copy lies across a bank, and the global
route took it about 600 um round the bank (157 fF). The leaf's delay went
from 0.255 to 0.753 ns and its slew to 0.572 ns. Over all 1,526 clock nets
the global route read 29.5 pF of wire against 17.9 pF estimated from
placement (46 nets gained more than 50 fF), and the extraction after
detailed routing kept the detours (3.102 ns routed against 3.129 ns at
GRT).

t5 therefore routes globally with the route stage's settings before the
sizing and sizes on those parasitics. Its latest sink then rose from
2.248 ns (the first balancing's target) to 2.479 ns in the second
balancing, after the SRAM clock pins were hung: two A_CLK pins had gone on
``u_core.clk_correlator_regs``, whose driver ``clkbuf_regs_1_`` had been
sized to buf_1 for its registers alone, and that subtree's mean came
0.25 ns later, so every other subtree was delayed as much.

t6 gives each SRAM pin's driver its size from before the sizing once the
pins hang (2 drivers); the second balancing's target is then 2.343 ns.
Its latest sink at GRT, 2.734 ns at ``u_core.u_taps.rb_data_reg[27]``,
passes nine buf_2 balancing stages on the lanes' tap branch and a buf_1 and
a buf_2 below them.

Census of the tree of t6 after the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - sg13g2_buf_1
     - 95
     - 690
   * - sg13g2_buf_2
     - 204
     - 1,851
   * - sg13g2_buf_4
     - 136
     - 1,974
   * - sg13g2_buf_8
     - 90
     - 2,123
   * - sg13g2_buf_16
     - 76
     - 3,447
   * - sg13g2_slgcp_1
     - 917
     - 28,285
   * - all
     - 1,518
     - 38,369

.. code-block:: text

   level    buf_1    buf_2    buf_4    buf_8   buf_16  slgcp_1
       1        0        0        0        0        1        0
       2        0        1        0        0        1        3
       3        0        3        1        1        1        2
       4        0        7        0        0        2        0
       5        0        6        0        2        4        0
       6        1        5        3        3        4        1
       7        0        5        1        7       10        0
       8        4       20       42       12       10        6
       9        3       10       64        5       20      332
      10       36       98        4       50       13      390
      11        0        9        8        7        1        0
      12       16       13        9        1        1       74
      13        1       12        4        0        2       74
      14       32        3        0        0        0        0
      15        2        1        0        0        0        8
      16        0        2        0        0        0        5

Clock power of t4 routed, by cell kind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A power session by instance on t4's routed database with its slow
extraction, at the typical corner with the workload's activity (internal
and switching power of each cell's output net, in mW):

.. list-table::
   :header-rows: 1

   * - Cells
     - Internal
     - Switching
     - Total
   * - fine gate copies and root gates (slgcp_1)
     - 1.945
     - 0.464
     - 2.409
   * - buf_16
     - 1.439
     - 1.871
     - 3.311
   * - buf_8
     - 0.850
     - 1.174
     - 2.023
   * - buf_4
     - 0.419
     - 1.281
     - 1.699
   * - buf_2, tree
     - 0.365
     - 1.096
     - 1.461
   * - buf_2, balancing stages
     - 0.085
     - 0.039
     - 0.123
   * - buf_1
     - 0.153
     - 0.277
     - 0.430
   * - all
     - 5.262
     - 6.238
     - 11.500

From the tree stage to the routed database the switching power rose from
4.75 to 6.24 mW with the routed wire, while the internal power stayed.

Sign-off of the released tree
-----------------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of a clean checkout of
``0c6fe6d`` with an empty build folder built every stage to the routed
database and its views in 109 minutes, and then stopped at the hand-off:
the idle-power script judged the clock group there as well, and it read
11.38 mW against 11.0 mW. At ``78d0db3`` the hand-off only reports the
clock group and the own check judges it. ``make signoff`` in the same
folder then rebuilt nothing before the hand-off (every stage's input
stamps were unchanged) and gave:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 178 s
         fail setup/func/slow_1p08V_125C: -0.037082 ns (at least 0), rpt_tx_valid to u_core.u_gate_stream.u_cell/GATE; 1 of 8706 endpoints miss, by 0.03708 ns in all
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL fbc (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

with ``power_mw`` = 52.917. ``make eco`` on that final database, with
sign-off's parasitics, swapped two input pins on the path (repair read
+0.037 ns), buffered six long wires near setup misses, added three hold
buffers and routed them with no marker. The next ``make signoff
SIGNOFF_ARGS=--record`` in the same folder gave:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 133 s
         fail setup/func/slow_1p08V_125C: -0.077678 ns (at least 0), rpt_tx_valid to u_core.u_gate_stream.u_cell/GATE; 2 of 8717 endpoints miss, by 0.1074 ns in all
   PASS  drc          3 of 3 items passed, 2008 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=52.914 period_ns=7.2727 setup_slack_ns=-0.077678 hold_slack_ns=0.035432 ...
   SIGNOFF FAIL fbc (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other sign-off check passed, clock slew and port skew among them
(``clocks``, 16 of 16), and static drop read 0.05% on VDD and 0.06% on VSS.
The own checks all passed except the clock power:

.. code-block:: text

   Insertion delay 2.633 ns is within 2.70 ns
   Idle/workload standard-cell power: 4.16% (limit 15%)
   Workload clock network: 11.38 mW (limit 11 mW)
   FAIL
   PASS: 227 pins, 259 shapes and the size match tests/cases/fbc_pins_release_1_2.csv

The path that misses runs from ``rpt_tx_valid`` through four cells and
three enable buffers into the stream gate, whose clock (three balancing
stages after the trunk, 0.75 ns) leads the mean register arrival from which
the port's budget counts. The ECO's repair on sign-off's parasitics did
not hold once the path was routed again. Both misses stand in
``signoff/pending``. ``signoff run signoff/fbc.toml --release`` on the same
build at ``d7ea4a7`` gave ``SIGNOFF FAIL fbc (not signed off): 28 passed;
failed: slack; not applicable: lock, frozen, rebuilt, levels, faults``,
with the record item passing (17 of 17 figures as recorded).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (t6)
   * - Clock cells after the tree stage (area)
     - 1,707 (55,660 um2)
     - 1,518 (38,369 um2)
   * - Clock network, routed, workload (own check)
     - 19.35 mW (release 1.1's database)
     - 11.38 mW
   * - Standard cells, routed, workload
     - 43.72 mW (release 1.1's database)
     - 35.26 mW
   * - ``power_mw`` (sign-off)
     - 61.16 mW
     - 52.91 mW
   * - Idle power (own check)
     - 5.64%
     - 4.16%
   * - Insertion delay (own check)
     - 2.654 ns
     - 2.633 ns
   * - Setup, slow corner (sign-off)
     - +0.016 ns
     - -0.078 ns (pending)
   * - Hold, fast corner (sign-off)
     - +0.050 ns
     - +0.035 ns
   * - Cell area (sign-off)
     - 627,777 um2
     - 603,960 um2

The clock-power limit fails as it should on a bad limit: ``make -f
checks/checks.mk fail-clock-power`` on the same build (1 mW limit, the own
check's activity reused) printed ``clock_power: failed as it should``.

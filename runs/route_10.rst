Route 10: a full run to sign-off, and the clock trunk
=====================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit ``2581003``, its ``build`` folder empty, and built every stage from
committed files through GDS, the hand-off views, the sign-off run and the
project's own checks. Synthesis, placement, the clock tree and global route
came out as in ``route_09.rst`` (the same 3,415,312 um of global route),
since no input of those stages had changed.

The full run
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis (37 s)
     - 34,222 cells
   * - floorplan (9 s)
     - die 1038.46 x 1557.69 um, core 1018.08 x 1527.12 um at 54%
   * - placement (107 s)
     - WNS -0.167 ns
   * - clock tree (112 s)
     - setup -0.022 ns, hold +0.020 ns slow and +0.047 ns fast, insertion
       delay 2.412 ns with estimated parasitics
   * - global route (525 s)
     - no overflow; setup -6.196 ns before repair, -0.743 ns (TNS -5.0)
       after it, hold +0.110 ns slow and +0.050 ns fast
   * - detailed route (2,805 s)
     - 16,985, 7,158, 6,972, 240, 8, 4, 4, then 2 for six passes, 0; two
       antenna rounds (628, 31, 21, 0 and 23, 0)
   * - repair round (1,133 s)
     - extracted setup -0.69 ns and hold +0.02 ns before it; 6 buffers from
       repair_design, 6 cells resized, 45 hold buffers, 0 markers
   * - final views (72 s)
     - setup -0.966 ns (TNS -29.0), hold +0.108 ns slow and +0.048 ns fast

``signoff run`` gave its verdict:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.96583 ns (at least 0), u_core.u_lane1.operand_booth_q_reg[2]/Q
           to u_core.u_lane1.product_sum_q_reg[17]/D; 72 of 7781 endpoints miss, by 28.6 ns in all
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 329.98 ps (at most 150), u_core.u_config.shift_reg[3]/CLK; 77 of 3616 pins over
   PASS  rtl          6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN fbc (not signed off): 27 passed; open: slack, clocks

The design rules passed at sign-off for the first time, with the margins
of 20% at global route (commit ``2581003``). ``runs/signoff.csv`` holds this
run's record.

The insertion-delay check failed at 3.384 ns, and ``make`` stopped there, so
the idle-power, four-state and scan-shift checks did not run inside
``make signoff``. They were run afterwards in the same checkout by ``make -k
-f checks/checks.mk checks-final``: floorplan, slices, idle power (4.49%,
1.786 mW against 39.820 mW), four-state on the RTL and on the final netlist,
and scan shift through all 13 chains passed. Commit ``061e654`` runs every
own check with ``-k``.

The repair round made setup worse
---------------------------------

Extraction read -0.69 ns before the repair round and the final views
-0.966 ns after it. The new worst path runs through ``fanout6651``, a
``sg13g2_buf_1`` with nine loads and 1.122 ns of delay. In the round,
repair_design found six fanout violations, nets whose fanout of 8 only the
antenna diodes took over the limit (``fanout4130``: seven cells and two
``ANTENNA`` diodes). It split them with ``sg13g2_buf_1`` buffers. Sign-off
leaves antenna diodes out of the fanout.

The round now runs repair_design only when the routed database has slew or
capacitance misses. A first scratch round without it then stopped
repair_timing with RSZ-0074 (no tree from the global route for a routed
net), so setup is repaired by sizing and pin swaps only. A second scratch
round got to the incremental global route, which ended with GRT-0116
(congestion). The round's global route now allows congestion, and detailed
routing decides whether the round stands (commits ``953e472`` and later).

Clock insertion delay at global route
-------------------------------------

On the clock-tree database of the full run, with the fitted layer
parasitics of ``route_09.rst``, global route reads the latest sink at
3.316 ns where placement estimated 2.412 ns. The worst path shows where the
difference grows:

.. code-block:: text

   Fanout  Cap      Slew     Delay    Time
   4       0.254    0.101    0.196    0.306 ^ clkbuf_port/X (sg13g2_buf_16)
   2       0.252    0.109    0.196    0.902 ^ clkbuf_gate_53/X (sg13g2_buf_16)
   2       0.288    0.105    0.265    1.599 ^ clkbuf_leaf_2_u_core.clk_lanes/X (sg13g2_buf_16)
   1       0.018    0.133    0.438    2.037 ^ _60486_/GCLK (sg13g2_slgcp_1)
   8       0.385    0.137    0.412    2.635 ^ clkbuf_0__29865_/X (sg13g2_buf_16)
                    0.216    0.101    3.316 ^ u_core.u_pair01.pair_sum_q_reg[12]/CLK

The trunk net from ``clkbuf_port`` has 1,418 um of global route for a pin
box of 400 um. The ``core_clk`` pin stood at the centre of the north edge,
above ``u_acc_i``, and the trunk ended just above ``u_acc_q``. Both SRAMs
span x = 167 to 870 um and block Metal1 to Metal4, so the trunk and every
branch to the lanes ran round a row's end. The fine gate ``_60486_`` has 144
sinks in three bands, so its own tree crosses two history banks.

Scratch runs on the same placement (two to four threads each) moved the
trunk end, split branches by band, and changed the clock wire figures of the
tree builder. Insertion delay at the slow corner, after the tree with
estimated parasitics and at global route with the fitted parasitics, and
setup after the repair at global route:

.. list-table::
   :header-rows: 1

   * - Variant
     - After the tree (ns)
     - Global route, latest / median / 90th percentile (ns)
     - Setup after repair (ns)
   * - Pin at the centre, trunk end above ``u_acc_q`` (the full run)
     - 2.412
     - 3.316 / 2.686 / 3.172
     - -0.743 (stream gate enable)
   * - Clock wire figures of Metal3 for the tree builder
     - 2.428
     - 3.501 / 2.680 / 3.386
     - not run
   * - Pin over the east channel, trunk end in it above ``u_acc_q``
     - 2.607
     - 3.268 / 2.516 / 2.753
     - stopped, GRT-0116 after repair
   * - Pin over the east channel, trunk end at the die centre
     - 2.841
     - 3.138 / 2.691 / 2.967
     - not run
   * - A buffer in each band for every branch (three trunk ends)
     - 2.977 to 3.244
     - 3.342 to 3.576 latest, 3.061 to 3.226 median
     - not run
   * - Trunk end in the east channel at the stream ports' band
     - 3.026
     - not run
     - -0.446 (stream gate enable)
   * - The same, enable logic moved to the gates
     - 3.026
     - 3.459 / 2.697 / 3.076
     - -0.189 (stream gate enable, one endpoint)
   * - Trunk end in the east channel at the centre band, enable logic moved
     - 2.705
     - 3.334 / 2.513 / 2.914
     - -0.540 (correlator product)

A buffer in each band added a level, and the tree builder a tree of its own
above each, so every variant with them came out slower. No variant brought
the latest sink under 2.7 ns at global route, and the pair sums' fine gate
stays the latest in each.

The stream gate's enable starts at ``rpt_tx_valid`` on the east edge and
``cnv_rx_valid`` on the west edge, in the band between the history banks.
With the trunk end in the east channel at that band, and the cells that
feed only the enable moved to the gates, its setup at global route went
from -0.743 to -0.189 ns. That variant went into the next full run (commit
``56a776c``), with the core clock pin over the east channel.

Clock slew at the typical corner
--------------------------------

The 77 clock pins over 150 ps sit on leaf nets of sparse gated groups. The
worst leaf, ``clknet_2_1_0__29892_`` under the configuration's fine gate,
drives six registers spread over 90 x 911 um. Each leaf net wider than
100 um now gets a ``sg13g2_buf_8`` for every group of pins within 60 um. At
global route with the typical corner, pins over 150 ps fell from 50 to 23.
The worst pin stayed, because its leaf also carries one of the tree
builder's balancing loads (``clkload288``), and the first version left such
leaves alone. The committed version leaves the balancing load on the leaf
net and splits the rest.

Tool faults
-----------

- remove_buffers inside the incremental global route stopped OpenROAD
  (signal 11 in ``GlobalRouter::removeNet`` from ``dbNet::mergeNet``) on
  seven chained rebuffer cells. Global route keeps such chains now (commit
  ``6f88b92``).
- repair_timing on the routed database stopped with RSZ-0074 when it
  buffered a routed net.
- The incremental global route of a repair round ended with GRT-0116.

Not checked
-----------

The scratch variants were judged at global route only. Their detailed
routes, and the ECO changes on a full routed database, are first seen in the
next full run.

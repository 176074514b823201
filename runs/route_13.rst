Route 13: the full run with the cloned-gate clock tree
======================================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit ``a73aed5``, which carries the clock tree of run H
(``route_12.rst``): fine gates cloned per four registers, the correlator's
root gate on the trunk, the tree builder below the root gates, and every
subtree balanced by delay stages. It also carries the outline set by its
corners, the shift mode's case analysis on ``core_rst_n``, the port budgets
taken from the extracted tree in both repair rounds, and the hand-off of
both modes' SDC. Every stage ran from an empty build folder. Before the
sign-off step began, the checkout was fast-forwarded to ``c397627``, which
changes only ``signoff/pending``, documents and run records, so the
recorded run names that commit.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route_11.rst`` (``e38ebf1``)
     - This run
   * - placement
     - WNS -0.121 ns (151 s)
     - WNS -0.121 ns (293 s, beside a CI run)
   * - clock tree, estimated parasitics
     - setup -0.142 ns; insertion 3.303 ns; 218 leaf buffers
     - setup -0.054 ns; insertion 2.651 ns; 832 gate copies, 66 leaf
       buffers, 38 balancing stages; port registers within 0.188 ns of the
       mean (638 s)
   * - global route after repair
     - -0.399 ns (TNS -1.3); 733 s
     - -0.151 ns (TNS -0.23) in one round, hold +0.069 ns fast; 923 s
   * - detailed route
     - 0 markers, 3,136 s
     - 0 markers after 16,841, 7,726, 7,069, 165, 14, 3, 3, 0, then 26
       diodes for 18 antenna nets and 743, 57, 40, 0; 2,964 s
   * - extracted, before the repair round
     - setup -0.54 ns, hold 0.00 ns
     - setup -0.37 ns, hold +0.02 ns
   * - repair round
     - 24 cells resized, 139 hold buffers, 1,571 s
     - 2 drivers upsized for design rules, 30 cells resized, 11 pin swaps,
       49 hold buffers; 0 markers after 864, 211, 159, 1, 0 and one antenna
       round; 957 s
   * - final views (flow report)
     - setup -0.422 ns, hold +0.039 ns fast; insertion 3.641 ns
     - setup -0.360 ns (TNS -0.95), hold 0.000 ns fast; insertion 2.812 ns

The flow's own report and sign-off pick different reference registers for
the port budgets (``u_core.u_config.shift_reg[0]`` at 2.549 ns against
``u_core.u_tx_path.in_push_reg`` at 2.380 ns), so the flow reads the stream
gate's enable 0.17 ns worse than sign-off does.

The routed layout (``doc/fbc_layout.png``):

.. image:: ../doc/fbc_layout.png
   :width: 400
   :alt: Routed fbc of this run, north up

Sign-off of this run (``c397627``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.1907 ns (at least 0), rpt_tx_valid to
           u_core.u_gate_stream.u_cell/GATE; 6 of 8620 endpoints miss, by 0.4429 ns in all
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 158.21 ps (at most 150), u_core.u_history.write_pending_reg[0]/CLK;
           1 of 3616 pins over
   PASS  drc          3 of 3 items passed, 2217 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=6.2591e+05 ... power_mw=63.437 period_ns=7.2727
   setup_slack_ns=-0.1907 hold_slack_ns=0.0784
   SIGNOFF OPEN fbc (not signed off): 26 passed; open: slack, clocks;
   not applicable: lock, frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this record. ``lock`` is not applicable in a
clone outside the project tree, where the locked copy cannot be reached.
In the project's own checkout ``signoff lock`` passes. The outline goal
passes (die 1,617,599 um2).

Against ``e38ebf1``, setup improved from -0.422 to -0.191 ns and from 28 to
6 endpoints, hold from -0.002 to +0.078 ns (the output hold miss at
``rpt_rx_i[1]`` is gone, now that the repair round times ports from the
extracted tree), clock pins over 150 ps from 2 to 1, and the insertion delay
from 3.684 to 2.846 ns. Port registers lie within 0.306 ns of the mean at
the slow corner (0.310 before), and the mean core-clock latency fell from
2.704 to 2.267 ns. The excepted endpoints fell from 7,256 to 302 with the
shift mode's case analysis on ``core_rst_n``.

The worst of the six setup misses ends at the stream root gate's enable,
from the ``rpt_tx_valid`` pin (-0.191 ns). The other five are
``u_core.u_lane1.product_sum_q_reg[14]`` (-0.167 ns) and ``[13]``
(-0.026 ns), ``u_core.u_correlator.symbol_reg[1]`` (-0.026 ns),
``u_core.u_slot_ctrl.queue_count_reg[2]`` from ``rpt_tx_valid``
(-0.022 ns) and ``u_core.u_lane2.product_sum_q_reg[14]`` (about
-0.01 ns). At the gate, the port budgets count from the
reference register ``u_core.u_tx_path.in_push_reg`` at 2.380 ns, while the
gate's clock arrives at 0.427 ns, straight from the trunk. The enable logic
takes 1.48 ns, 0.53 ns of it in two enable buffers. The stream branch's
three balancing stages (0.45 ns) sit below the gate's driver. Placed above
the gate instead, they would delay the gate's clock by as much and leave
its registers where they are.

The one slow clock pin, ``u_core.u_history.write_pending_reg[0]``, is at
158 ps at the typical corner, 8 ps over the limit.

Own checks, run beside the sign-off command inside ``make signoff``:
floorplan (54.04%), slices (1,272 registers, 0.00 um), idle power (5.33%,
2.464 mW against 46.221 mW), four-state on the RTL and on the final netlist,
and scan shift through all 13 chains pass. Insertion delay fails at
2.846 ns at ``u_core.u_taps.rb_data_reg[21]/CLK``, behind a gate copy five
buffer levels below the lanes' root gate driver (stage table in
Antares-FBC implementation, section Clocking, Latency budget). The SRAM
clock pins lead their flops by 0.81 to 1.34 ns at the slow corner, more
than the planned 0.8 ns, because the subtrees were balanced again after the
SRAM pins hung; every SRAM input meets hold and setup.

``make hand-off`` built every view of the hand-off in this run, and the
integration notes list them.

``signoff run signoff/fbc.toml --release`` ran on this build (own out
folder, 4 cores) and gave ``SIGNOFF FAIL fbc (not signed off): 27 passed;
failed: slack, clocks``, the same two items, which a release does not
allow to stay open. Its ``record`` check compared the 17 figures with
``runs/signoff.csv`` and passed.

What comes next
---------------

- Move the stream branch's balancing stages above its root gate, so that
  the gate's clock arrives 0.45 ns later and the enable from the ports has
  that time.
- Size the leaf that drives ``write_pending_reg[0]`` one step up, or split
  its group, for the clock slew at the typical corner.
- Give the lanes' gate copies a shallower tree: about 220 copies over the
  whole core take five buffer levels today.

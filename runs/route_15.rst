Route 15: the full run with the split tree and three repair rounds
===================================================================

``make hand-off THREADS=14`` ran on a clean clone of commit ``2280457``,
which carries the clock tree of run S6 (``route_14.rst``): far bands of the
lanes', stream and configuration branches on root gate copies tapped on the
trunk, the stream gate's balancing delay above the gate, gate copies
clustered within 150 um, and far registers on level nets behind a buffer at
the driver. Every stage ran from an empty build folder. The stages up to
detailed routing were not run again after that. The repair round on the
routed database (``make route-eco``) and the stages after it ran three
times, at ``fee3bcb``, ``183408e`` and ``e4104c2``, each from the same
``5_route.odb``, because each result pointed at a change of the round
(below). Before the sign-off step the clone was fast-forwarded to
``9e04305``, which changes only ``signoff/pending``, documents and run
records after ``e4104c2``, and ``make signoff THREADS=14
SIGNOFF_ARGS=--record`` then ran the sign-off command and the own checks on
that build (2,013 s), so the recorded run names ``9e04305``.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route_13.rst`` (``a73aed5``)
     - This run
   * - placement
     - WNS -0.121 ns (293 s)
     - same placement (222 s)
   * - clock tree, estimated parasitics
     - insertion 2.651 ns
     - insertion 2.436 ns at ``u_core.u_tx_path.in_i_reg[9]``, as run S6
       (953 s)
   * - global route after repair
     - -0.151 ns (TNS -0.23), hold +0.069 ns fast; 923 s
     - +0.023 ns, hold +0.080 ns fast, no overflow; 832 s
   * - detailed route
     - 0 markers, 2,964 s
     - 0 markers after 16,865, 7,670, 7,210, 199, 2, 1, 1, 0, then 17
       diodes for 14 antenna nets and 386, 57, 20, 4, 4, 0; 2,123 s
   * - extracted, before the repair round
     - setup -0.37 ns, hold +0.02 ns
     - setup -0.34 ns, hold +0.03 ns; insertion 2.701 ns (own script)
   * - repair round at ``e4104c2``
     - 30 cells resized, 49 hold buffers; 957 s
     - 3 leaf buffers re-hung, 3 drivers upsized for design rules, 86
       cells resized, 19 pin swaps, 39 wire buffers, 19 hold buffers, 13
       scan delay cells; 0 markers after 2,290, 371, 315, 18, 0 and two
       antenna rounds (13 diodes); 1,095 s
   * - final views (flow report)
     - setup -0.360 ns, hold 0.000 ns fast; insertion 2.812 ns
     - setup +0.016 ns, hold +0.055 ns fast

The three repair rounds, each read by ``signoff run --only
clocks,slack,electrical`` on its final database and by
``checks/insertion_delay.tcl``:

.. list-table::
   :header-rows: 1

   * - Round
     - Change of the round
     - Sign-off setup (slow corner)
     - Insertion delay
   * - ``fee3bcb``
     - as ``a73aed5``, with the gate copy split (no copy passed 0.22 ns)
     - -0.126 ns, 5 of 8,622 endpoints (0.312 ns in all), three of them
       lane 1 product registers fed by an sg13g2_xnor2_1 through 125 to
       150 fF of wire
     - 2.701 ns at ``u_core.u_lane1.capture_hist_reg[14]``
   * - ``183408e``
     - three leaf buffers re-hung; a buf_4 on each single-load data net
       over 150 um at endpoints within 0.15 ns, halfway along behind a
       buffer (15 buffers)
     - -0.108 ns, 5 endpoints (0.374 ns), the worst the stream gate's
       enable, whose wire now had a second buffer halfway
     - 2.583 ns
   * - ``e4104c2``
     - buffers beside logic drivers on every net of each path within
       0.3 ns, none behind a buffer (39 buffers); sizing to +0.1 ns
     - +0.016 ns; hold +0.055 ns at the fast corner
     - 2.583 ns at ``u_core.u_lane2.product_carry_q_reg[19]``

Clock slew at the typical corner and the electrical limits passed after
every round. Before the first round, the leaf buffers of the twelve latest
registers (``clkbuf_leaf_106``, ``108`` and ``109`` of the lanes' register
tree, at y = 624 um) hung on level-5 buffers at y = 363 to 367 um, whose
outputs arrived 0.45 ns after those of the level-5 buffers of the northern
half 73 to 124 um away (2.382 against 1.924 ns, flow extraction, no
derates). The round moved them there.

The latest path of the final database (``flow/clock_stages.tcl``, slow
extraction with derates):

.. code-block:: text

   stage                     delay  arrival  cell or net
     wire                    0.101    0.101  core_clk pin to clkbuf_port
   port buffer               0.176    0.277  clkbuf_port (sg13g2_buf_16)
   trunk                     0.143    0.436  clkbuf_trunk_1 (sg13g2_buf_16)
   root gate                 0.255    0.738  u_core.u_gate_lanes.u_cell (sg13g2_slgcp_1)
   gate driver               0.227    0.965  clkbuf_gate_2 (sg13g2_buf_16)
     wire                    0.075    1.040  u_core.clk_lanes, 4 loads
   distribution              0.191    1.232  clkbuf_regs_2_ (sg13g2_buf_16)
   distribution              0.153    1.385  clkbuf_0_u_core.clk_lanes_regs (sg13g2_buf_16)
     wire                    0.143    1.529  clknet_0_u_core.clk_lanes_regs, 2 loads
   distribution              0.245    1.774  clkbuf_1_0_0_u_core.clk_lanes_regs (sg13g2_buf_16)
     wire                    0.188    1.962  clknet_1_0_0_u_core.clk_lanes_regs, 4 loads
   distribution              0.270    2.232  clkbuf_3_0_0_u_core.clk_lanes_regs (sg13g2_buf_16)
   distribution              0.176    2.427  clkbuf_5_1_0_u_core.clk_lanes_regs (sg13g2_buf_16)
   distribution              0.139    2.580  clkbuf_leaf_170_u_core.clk_lanes_regs (sg13g2_buf_16)
     wire                    0.003    2.583  clknet_leaf_170_u_core.clk_lanes_regs, 7 loads

The routed layout (``doc/fbc_layout.png``):

.. image:: ../doc/fbc_layout.png
   :width: 400
   :alt: Routed fbc of this run, north up

Sign-off of this run (``9e04305``):

.. code-block:: text

   SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: synth_cells=34222 die_area_um2=1.6176e+06 core_area_um2=1.5547e+06
     cell_area_um2=6.2023e+05 wire_length_um=2.7469e+06 power_mw=61.067
     period_ns=7.2727 setup_slack_ns=0.015572 hold_slack_ns=0.055013
     timed_endpoints=21007 exceptions=17 excepted_endpoints=304

The lock item is not applicable in a clone outside the project's home,
which has no lock beside it. ``signoff run signoff/fbc.toml --only lock``
in the project's checkout passed (2 of 2 items). The worst paths in the
sign-off reports (``timing/func/slow_1p08V_125C/setup.rpt`` and
``timing/func/fast_1p32V_m40C/hold.rpt``):

.. code-block:: text

   setup, slow corner
    0.0156  u_core.g_lane3.u_lane3.operand_booth_q_reg[19] -> u_core.g_lane3.u_lane3.product_sum_q_reg[15]
    0.1256  u_core.u_lane0.operand_booth_q_reg[2]  -> u_core.u_lane0.product_sum_q_reg[18]
    0.1276  u_core.u_lane0.operand_booth_q_reg[2]  -> u_core.u_lane0.product_carry_q_reg[19]
    0.1284  u_core.u_lane0.operand_booth_q_reg[2]  -> u_core.u_lane0.product_carry_q_reg[18]
    0.1342  u_core.u_lane0.operand_booth_q_reg[16] -> u_core.u_lane0.product_sum_q_reg[15]
   recovery, slow corner
    0.3973  u_core_reset.reset_reg_reg -> u_core.u_lane1.product_carry_q_reg[29]
   hold, fast corner
    0.0550  u_core.u_lane2.accum_i_reg[7] -> u_core.u_lane2.product_carry_q_reg[9]
    0.0793  u_core.u_correlator.write_data_reg[24] -> u_core.u_correlator.u_acc_q.u_macro

The worst setup path still ends in a lane product register whose data pin
sees a slow slew from a long wire (setup time 0.641 ns). Its net has more
than one load, so the repair round did not buffer it. Its clock arrives
through the southern half of the lanes' register tree, whose two upper
wires take 0.350 and 0.389 ns at ``clkbuf_1_0_0`` and ``clkbuf_3_3_0``.

The own checks, run beside it on the same build: floorplan and scan chains
pass (54.04%, 13 chains), slice registers pass (1,272 registers, largest
distance 0.00 um), insertion delay passes (2.583 ns), idle power passes
(5.65%), the four-state runs pass on the RTL and on the final netlist, and
scan shift passes through all 13 chains.

Route 11: the clock trunk down the east channel
===============================================

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit ``56a776c``, which moves the core clock pin over the east channel,
ends the trunk in that channel at the stream ports' band, moves the root
gates' enable logic to them and buffers wide clock leaves
(``route_10.rst``). The checkout was brought to ``2d2da59``, which changes
only ``flow/eco.tcl``, before its repair round started.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route_10.rst`` (``2581003``)
     - This run
   * - placement
     - WNS -0.167 ns (107 s)
     - WNS -0.121 ns (151 s)
   * - clock tree, estimated parasitics
     - setup -0.022 ns; insertion 2.412 ns
     - setup -0.142 ns; insertion 3.303 ns; 218 leaf buffers
   * - global route after repair
     - -0.743 ns (TNS -5.0), stream gate enable; 525 s
     - -0.399 ns (TNS -1.3), correlator product from the receive path; 733 s
   * - detailed route
     - 0 markers, 2,805 s
     - 0 markers after 16,673, 7,316, 7,133, 235, 1, 0 and two antenna
       rounds, 3,136 s
   * - extracted, before the repair round
     - setup -0.69 ns, hold +0.02 ns
     - setup -0.54 ns, hold 0.00 ns
   * - final views
     - setup -0.966 ns (TNS -29.0), hold +0.048 ns fast
     - setup -0.676 ns (TNS -5.1), hold +0.050 ns fast
   * - insertion delay, routed (flow report)
     - 3.342 ns
     - 3.641 ns

Sign-off of this run:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst _30152_/A 2.516 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_rx_path.in_q_reg[7]/Q 396.9 fF (at most 300)
   OPEN  slack        36 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.67551 ns (at least 0), u_core.g_lane3.u_lane3.operand_tap_reg[6]/Q
           to u_core.g_lane3.u_lane3.product_sum_q_reg[15]/D; 38 of 7781 endpoints miss, by 6.319 ns in all
           fail output_hold/func/fast_1p32V_m40C: -0.002707 ns (at least 0), u_core.u_rx_path.out_i_reg[1]/Q to rpt_rx_i[1]
           fail hold/shift/fast_1p32V_m40C: -0.07633 ns (at least 0), scan_in[10] to u_core_reset.stage1_reg/SCD
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 214.44 ps (at most 150), u_core.u_lane0.accum_carry_q_reg/CLK; 2 of 3616 pins over

Setup improved by 0.29 ns and its total by 24 ns, and the clock pins over
150 ps at the typical corner fell from 77 to 2. The insertion delay grew by
0.3 ns. The leaf buffers came after the tree builder had balanced the
branches, so their 0.26 ns is unbalanced. The worst path at global route
launches from a receive-path register behind one of them, 1.09 ns after its
correlator capture register.

The electrical misses sit on one net. The repair round found them, and its
repair_design also split six nets whose fanout only antenna diodes took over
8. The pending list of the run's commit had no electrical row, so the
verdict was FAIL.

Hold in shift mode missed because every repair runs with the functional
constraints, where ``scan_en`` is held at 0 and scan_in's hold is not
timed. The port's minimum budget of 0 ns counts from the registers' mean
clock arrival, and the first flop of chain 10, ``u_core_reset.stage1_reg``,
is an always-on sink clocked later than that mean.

The repair round of commit ``e38ebf1`` upsizes the driver of each slew or
capacitance miss instead of running repair_design, repairs hold with a
margin of 0.08 ns, and puts a ``sg13g2_dlygate4sd3_1`` in front of each
chain's first scan data pin.

The repair round of ``e38ebf1``
-------------------------------

A clean clone of ``e38ebf1`` ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` with a copy of this run's build folder. Make found
the inputs of every stage through detailed routing unchanged and started at
the repair round, so the result is what a clean run of that commit builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Round of ``2d2da59``
     - Round of ``e38ebf1``
   * - extracted before the round
     - setup -0.54 ns, hold 0.00 ns
     - the same database
   * - design rules
     - repair_design: 7 buffers, 6 of them for fanouts that antenna diodes
       took over 8
     - ``u_core.u_rx_path.in_q_reg[7]`` from ``sg13g2_sdfrbpq_1`` to ``_2``
   * - setup repair
     - 25 cells resized
     - 24 cells resized
   * - hold repair
     - margin 0.05 ns, 53 buffers
     - margin 0.08 ns, 139 buffers, and 13 scan input delay cells
   * - nets rerouted, markers
     - 179, 0
     - 451, 0 (1,290, 311, 250, 6, 0 and two antenna rounds)
   * - round time
     - 547 s
     - 1,571 s
   * - final views
     - setup -0.676 ns (TNS -5.1), hold +0.050 ns fast
     - setup -0.422 ns (TNS -2.0), hold +0.039 ns fast

Sign-off of the ``e38ebf1`` round:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   OPEN  slack        39 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.42167 ns (at least 0), u_core.u_rx_path.residual_q_reg[0]/Q
           to u_core.u_correlator.term_i_reg[13]/D; 28 of 7787 endpoints miss, by 3.271 ns in all
           fail output_hold/func/fast_1p32V_m40C: -0.002257 ns (at least 0), u_core.u_rx_path.out_i_reg[1]/Q to rpt_rx_i[1]
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 211.75 ps (at most 150), u_core.u_lane0.accum_carry_q_reg/CLK; 2 of 3616 pins over
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN fbc (not signed off): 27 passed; open: slack, clocks

``runs/signoff.csv`` holds this run's record. The capacitance and slew
misses and the shift-mode hold miss are gone. The worst setup path is the
one that global route already showed, where a receive-path register behind
a leaf buffer launched 1.09 ns after its correlator capture register. The
output hold miss of 2 ps at ``rpt_rx_i[1]`` was not seen by the round's hold
repair with its 0.08 ns margin, whose timing comes from the flow's own
extraction and SDC reading. It was not traced further.

Own checks of the ``e38ebf1`` run, all run inside ``make signoff``:
floorplan, slices (1,272 registers, 0.00 um), idle power (5.63%, 2.323 mW
against 41.275 mW), four-state on the RTL and on the final netlist, and scan
shift through all 13 chains pass. Insertion delay fails at 3.684 ns at
``u_core.u_pair01.pair_sum_i_reg[9]/CLK``, as in the ``2d2da59`` round. IR
drop reads 0.08% on VDD and 0.09% on VSS.

What comes next
---------------

- Add the leaf buffers before the tree builder balances the branches, or
  balance their groups after it, so that they do not skew the receive path
  against the correlator.
- Split the pair sums' fine gate by band, which sets the latest sink in
  every variant, to bring the insertion delay towards 2.7 ns.

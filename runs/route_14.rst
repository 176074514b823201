Route 14: split branches and the stream gate's delay
=====================================================

The routed database of ``a73aed5`` (``route_13.rst``) missed three items:
insertion delay 2.846 ns against the specification's 2.7 ns, setup
-0.191 ns at the stream root gate's enable, and one clock pin at 158 ps
against 150 ps at the typical corner. Its latest sinks sat in the lanes'
branch. The tree builder had put that branch's first buffer at
(534, 824) um, 730 um from the gate driver at the trunk end, because 32 of
the branch's 1,734 loads lie in a band at the north edge, 210 um above the
rest. The lanes' 291 gate copies fell into 76 leaf clusters of 3.8 copies
under the 60 um cluster diameter, and the H-tree above them took five
levels:

.. code-block:: text

   root gate                 0.267    0.746  u_core.u_gate_lanes.u_cell (sg13g2_slgcp_1)
   gate driver               0.227    0.974  clkbuf_gate_2 (sg13g2_buf_16)
     wire                    0.088    1.062  u_core.clk_lanes, 4 loads
   distribution              0.217    1.279  clkbuf_0_u_core.clk_lanes (sg13g2_buf_16)
   distribution              0.157    1.448  clkbuf_1_1_0_u_core.clk_lanes (sg13g2_buf_16)
   distribution              0.225    1.768  clkbuf_2_2_0_u_core.clk_lanes (sg13g2_buf_16)
   distribution              0.280    2.188  clkbuf_4_10_0_u_core.clk_lanes (sg13g2_buf_16)
     wire                    0.173    2.361  clknet_4_10_0_u_core.clk_lanes, 7 loads
   distribution              0.240    2.601  clkbuf_leaf_21_u_core.clk_lanes (sg13g2_buf_16)
   fine gate                 0.242    2.844  _60465__clone_7 (sg13g2_slgcp_1)

The stream branch has the same shape (205 of 440 loads in a band 310 um
north of the rest), and so has the configuration branch (13 of 21, 900 um
apart). The slow clock pin, ``u_core.u_history.write_pending_reg[0]``,
hung straight on a level net of the lanes' register tree, 290 um from its
buffer across an SRAM row.

Every run below started from the placed database of ``a73aed5``
(``build/scratch/S1`` to ``S6``, 6 to 8 threads, ``make run-tcl
SCRIPT=flow/cts.tcl``, then ``ROUTE_STEP=global``). Runs S3 to S6 follow
from cases C-9 to C-19 of Antares-FBC design review, which were raised on a
description of the changed tree before it was built. "Latest mean" is the
latest subtree's mean register arrival at the slow corner with placement
parasitics before balancing, which sets the target of every other subtree.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Result
   * - ``a73aed5``
     - one root gate for each branch at the trunk end; copies clustered
       within 60 um
     - latest mean 2.288 ns; insertion 2.651 ns after the tree, 2.918 ns at
       global route (``route_12.rst``, run H); setup -0.151 ns after repair
   * - S2
     - no split; delay above every root gate
     - latest mean 2.288 ns (stream 2.311, lanes 2.304); stopped during
       balancing
   * - S1
     - far bands get root gate copies tapped on the trunk at their mean
       height; delay above every root gate
     - latest mean 2.192 ns (lanes 2.217, stream 1.926); 40 ungated delay
       stages above the gates in the first balancing round; stopped
   * - S4
     - far bands on a second gate driver beside the first (case C-14);
       delay above the stream gate only
     - latest mean 2.382 ns, the stream's far band, whose 900 um wire north
       from the trunk end came last; stopped
   * - S3
     - as S4, with the tree builder's first buffer of every tree taken out
     - latest mean 2.476 ns, worse again without the first buffer on the
       long wires; stopped
   * - S5
     - copies on the trunk as S1; delay above the stream gates only; gate
       copies clustered within 150 um; first buffers taken out
     - latest mean 2.094 ns; insertion 2.457 ns after the tree; global
       route stopped
   * - S6
     - as S5, with the first buffers kept
     - latest mean 2.125 ns; insertion 2.436 ns after the tree and
       2.692 ns at global route; setup +0.023 ns and hold +0.080 ns after
       repair; no overflow

With clusters of up to 150 um the lanes' copies formed 43 leaf clusters
instead of 76. Taking out the first buffers (S3, S5) saved nothing, so the
flow keeps them. S6 is the committed tree (``f40e69e``).

At global route in S6 the enables of the stream gate and its copy meet
setup by 0.123 and 0.213 ns. The stream gate's clock now passes four
buf_8 stages (0.47 ns) above the gate, two from each balancing round:

.. code-block:: text

   0.155    7.694 ^ clkbuf_trunk_1/X (sg13g2_buf_16)
   0.181    7.875 ^ clkbalance_root_2/X (sg13g2_buf_8)
   0.096    7.971 ^ clkbalance_root_1/X (sg13g2_buf_8)
   0.095    8.066 ^ clkbalance_root_48/X (sg13g2_buf_8)
   0.093    8.160 ^ clkbalance_root_47/X (sg13g2_buf_8)
   0.001    8.160 ^ u_core.u_gate_stream.u_cell/CLK (sg13g2_slgcp_1)
  -0.218    7.942   clock uncertainty
  -0.230    7.712   library setup time
   0.123    slack (MET)

The SRAM clock pins lead their flops by 0.729 to 0.852 ns at the slow
corner after the tree (0.81 to 1.34 ns routed in ``a73aed5``). Three
registers hung on level nets more than 100 um from their buffer, each now
behind a buf_16 beside that buffer.

The latest sink at global route is ``u_core.u_lane1.capture_hist_reg[14]``
(2.692 ns), under the lanes' register tree, six buffer levels below the gate
driver. Insertion delay thus meets the limit at global route by 8 ps only.
The tree of ``a73aed5`` read 2.918 ns at global route in run H of
``route_12.rst`` and 2.846 ns routed in ``route_13.rst``, on placements that
differ slightly. S6 has 15 ungated delay stages above gates, 12 above the
two stream gates and 3 above the always-on buffer. Clock slew at the
typical corner was not measured in these runs, because the flow loads the
slow and fast corners only.

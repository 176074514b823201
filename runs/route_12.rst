Route 12: clock tree attempts for the insertion delay
=====================================================

The routed database of ``e38ebf1`` (``route_11.rst``) had 3.684 ns of
core-clock insertion delay against the specification's 2.7 ns. The stages
of its latest path are in Antares-FBC implementation, section Clocking,
Latency budget, as ``flow/clock_stages.tcl`` reported them on that
database's slow extraction:

.. code-block:: text

   stage                     delay  arrival  cell or net
     wire                    0.102    0.102  core_clk pin to clkbuf_port
   port buffer               0.184    0.286  clkbuf_port (sg13g2_buf_16)
     wire                    0.076    0.362  clknet_port, 4 loads
   distribution              0.175    0.537  delaybuf_65_core_clk (sg13g2_buf_16)
   root gate                 0.217    0.755  u_core.u_gate_lanes.u_cell (sg13g2_slgcp_1)
   gate driver               0.185    0.942  clkbuf_gate_51 (sg13g2_buf_16)
   distribution              0.196    1.230  clkbuf_0_u_core.clk_lanes (sg13g2_buf_16)
   distribution              0.114    1.349  delaybuf_47_core_clk (sg13g2_buf_16)
   distribution              0.136    1.487  clkbuf_1_1__f_u_core.clk_lanes (sg13g2_buf_16)
   distribution              0.223    1.806  clkbuf_leaf_2_u_core.clk_lanes (sg13g2_buf_16)
   fine gate                 0.302    2.221  _60486_ (sg13g2_slgcp_1)
   gate driver               0.183    2.405  clkbuf_gate_20 (sg13g2_buf_16)
   distribution              0.285    2.840  clkbuf_0__29865_ (sg13g2_buf_16)
   distribution              0.246    3.200  clkbuf_3_5_0__29865_ (sg13g2_buf_16)
   distribution              0.193    3.427  clkbuf_5_23__f__29865_ (sg13g2_buf_16)
   leaf buffer               0.178    3.684  clkleaf_131 (sg13g2_buf_8)

(Wire lines below the port buffer are left out here.) Nearly half of it,
1.46 ns, lies below the pair sums' fine gate, which served 144 registers in
three bands through a buffer and a tree of its own, and a leaf buffer that
came after the tree builder had balanced the branches.

Every attempt below started from the placed database of ``e38ebf1``
(``build/scratch/A`` to ``H``, 3 to 8 threads, ``make run-tcl
SCRIPT=flow/cts.tcl``, then ``ROUTE_STEP=global``). Each was judged after
the tree with placement parasitics and, where it got that far, at global
route with the fitted layer parasitics after repair. Insertion delay is
``flow/clock_stages.tcl`` at the slow corner with the SDC's derates; clock
slew is at the typical corner on register clock pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - After the tree
     - Global route, after repair
   * - ``e38ebf1``
     - tree builder for every gate; fine gates with a driver and a tree of
       their own; leaf buffers after balancing
     - insertion 3.303 ns, setup -0.142 ns
     - insertion 3.601 ns, setup -0.399 ns, hold +0.047 ns
   * - A (attempt 1)
     - fine gates cloned, up to 8 registers within 60 um each; tree builder
       on each root gate's branch only; branch means balanced
     - insertion 2.883 ns, setup -0.045 ns; the copies' enables were not
       buffered (5.5 ns slew)
     - setup repair stalled between -0.57 and -0.50 ns on lane products
       after 30 minutes; stopped
   * - B
     - A, with the tree builder's root buffers taken out below each gate
       driver
     - the correlator branch's mean rose from 2.44 to 2.67 ns, because its
       gate driver then drove 1,000 um of wire; stopped
     - not run
   * - C (attempt 2)
     - A, with the correlator's root gate on the trunk at its registers'
       height and a trunk repeater there, subtree balancing, and the
       copies' enables buffered
     - insertion 2.713 ns, setup -0.001 ns
     - insertion 2.899 ns, setup -0.214 ns (TNS -0.44), hold +0.080 ns;
       459 register clock pins over 150 ps, worst 212 ps
   * - D (attempt 3)
     - C, with every core branch built bottom up by the script instead of
       the tree builder
     - insertion 2.401 ns, setup -0.003 ns, port registers 0.485 ns from
       the mean
     - insertion 2.721 ns, setup -0.088 ns (TNS -0.10), hold +0.080 ns;
       459 register clock pins over 150 ps, worst 212 ps
   * - E
     - D, with copies of up to 4 registers within 40 um
     - insertion 2.532 ns, setup -0.033 ns, port registers 0.216 ns from
       the mean; no clock pin over 150 ps (worst 118 ps)
     - insertion 3.226 ns; setup -0.172 ns after setup repair, -3.432 ns
       after hold repair and the incremental route; no clock pin over
       150 ps (worst 121 ps)
   * - G
     - E, with repeaters every 350 um on long top wires, the copies' test
       enables repaired, a buffered level above every copy, and the
       subtrees balanced again after the SRAM pins (review cases C-1, C-3,
       C-4)
     - insertion 2.565 ns, setup -0.041 ns, port registers 0.133 ns from
       the mean; no clock pin over 150 ps, no electrical miss
     - insertion 3.190 ns; setup -0.463 ns after setup repair, -1.010 ns
       after the incremental route, -0.769 ns (TNS -6.2) after a second
       round; hold +0.071 ns; no clock pin over 150 ps (worst 128 ps)
   * - H
     - G, with the tree builder distributing below the root gates as in C
       (``CTS_DISTRIBUTION = builder``)
     - insertion 2.651 ns, setup -0.054 ns, port registers 0.188 ns from
       the mean; no clock pin over 150 ps, no electrical miss
     - insertion 2.918 ns; setup -0.151 ns (TNS -0.23) after one round;
       hold +0.069 ns; no clock pin over 150 ps (worst 128 ps)

Attempt 1 (A) cut 0.42 ns after the tree by cloning the fine gates, but
left the tree builder's depth and balancing as they were, and its repair at
global route did not converge. Attempt 2 (C) moved the correlator's root
gate up the trunk, which took 0.6 ns off that branch's mean, and balanced
every subtree rather than every branch, which removed the skew that had
cost setup in ``e38ebf1``. Attempt 3 (D) built the branches by script and
was the fastest tree after the tree stage and at global route (2.721 ns),
but its copies of up to eight registers broke the clock slew limit on 459
pins, like C's. Copies of up to four registers (E) fixed the slew, and then
the script's upper levels, which had to gather more first-level buffers,
came out slower than the tree builder's. At global route G reached 3.190 ns
where H, with the same copies and the tree builder above them, reached
2.918 ns with 0.62 ns better setup.

Global route adds 0.25 to 0.65 ns to the estimate after the tree in every
attempt, most of it on the long upper-level clock nets. No attempt reached
2.7 ns at global route with the clock slew limit met. H is the tree of the
full run (``route_13.rst``).

The incremental global route after repair lengthened a few repaired nets
round the banks in E and G (setup fell from -0.17 to -3.43 ns in E, from
-0.46 to -1.01 ns in G, where the receive path's ``in_i_reg[1]`` then drove
0.42 pF). Global route now runs a second repair round when setup stays worse
than -0.2 ns (``flow/route.tcl``). In G it recovered to -0.769 ns.

Not run: detailed routing of any attempt but H, which the full run routes.
Clock slew was read with placement or global-route parasitics, not
extracted ones.

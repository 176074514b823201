Clock tree 1: insertion delay and the SRAM clock lead
=====================================================

The first tree, built by the tree builder from the core_clk pin with the
root gates moved to the centre of the sinks, missed the 2.7 ns cap of the
specification (review finding DR-10). The figures below are from the
placement of commit ``aaa874e`` with estimated parasitics, slow corner
(1.08 V, 125 C) with 5% OCV, and the final row is the script of commit
``ddfc556`` (``make run-tcl SCRIPT=flow/cts.tcl BUILD=build/cts_work/final``).

.. list-table::
   :header-rows: 1

   * - Step
     - Insertion max / mean (ns)
     - Result
   * - stock tree, buf_8 every 100 um
     - 3.16 / 2.86
     - 0.9 ns from the port to the root gates, 0.39 ns in the root gate,
       1.7 ns in the region trees, delay-buffer chains on the always-on branch
   * - buf_16 every 250 um
     - 3.01
     - kept
   * - buf_16 at the clock pin, always-on sinks on a buffer of their own
     - 2.81 / 2.60
     - kept, because the port's buf_2 driver alone took 0.32 ns
   * - root gates held together at the trunk end
     - 2.73
     - kept, which also keeps review finding DR-12
   * - the builder's top buffers removed, the pin buffer drives the gates
     - 2.60 / 2.41
     - kept
   * - ``repair_clock_nets -max_wire_length 300`` for clock slew
     - 3.35
     - rejected for a skew of 0.66 ns and setup of -0.078 ns

After timing repair the final tree gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Insertion delay, flow timing with derates
     - 2.62 ns max, 2.41 ns register mean
   * - ``checks/insertion_delay.tcl`` (no SDC derates)
     - 2.365 ns, PASS
   * - SRAM clock lead over its flops
     - 0.83 to 0.97 ns slow, 0.38 to 0.43 ns fast
   * - Setup WNS at the slow corner
     - +0.008 ns (``u_lane1.product_sum_q_reg[17]``)
   * - Hold WNS, slow and fast
     - +0.073 ns and +0.051 ns, 198 hold buffers, none at an SRAM input
   * - Port-register skew, slow and fast
     - 0.273 and 0.140 ns (limit 0.5 ns)

The stream gate's enable check failed by 1.35 ns until its enable wires,
which come straight from the strobe pins across about 900 um, got buffers of
their own. Two misses were left open. At the typical corner 11 register
clock pins exceed the 150 ps clock slew (worst 214 ps at
``u_core.u_counters.events_reg[0]``), on four leaf nets that reach counter
and configuration registers scattered over 900 um. ``A_BM[63]`` of both tap
banks has 0.72 and 0.63 ns of slew against 0.60 ns. None of this was
routed or extracted.

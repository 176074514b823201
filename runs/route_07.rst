Route 7: clock gates driven by buffers
======================================

The routed database of ``route_05.rst`` had 4.63 ns of core-clock insertion
delay against the specification's 2.7 ns, and the overflow-free global route
of ``route_06.rst`` (``build/scratch/R``) read 4.67 ns at the slow corner with
global-route parasitics. A scratch report of the clock path to the latest
sink of R's global-route database showed where it goes:

.. code-block:: text

   Fanout  Cap    Slew   Delay  Time
        5  0.258  0.057  0.163  0.263 ^ clkbuf_port/X (sg13g2_buf_16)
        2  0.207  1.310  1.135  1.706 ^ u_core.u_gate_lanes.u_cell/GCLK (sg13g2_slgcp_1)
        3  0.278  0.149  0.468  2.359 ^ clkbuf_0_u_core.clk_lanes/X (sg13g2_buf_16)

The root clock gate, a cell of one size, drove the wire to the tree
builder's first buffer at the centre of its sinks, and the tree builder then
padded the always-on branch with 15 delay buffers (about 1.4 ns) to balance
it. Further down, an inferred clock gate did the same (0.894 ns at a 1.29 ns
slew in run C1 below).

Both runs below start from R's placed database (the synthesized netlist of
commit ``8df0cdd``), with ``flow/cts.tcl`` changed and then the global step of
``flow/route.tcl`` with Metal2 at 0.5, four threads, in ``build/scratch/C1`` and
``build/scratch/C2``.

- C1: a buf_16 one row above each of the four root gates drives its branch.
- C2 (commit ``fba8eb5``): the same above each root gate and above each
  other gate whose sinks centre more than 40 um away (46 gates); gates and
  buffers hold their places through the tree builder.

.. list-table::
   :header-rows: 1

   * - Figure
     - R (``route_06.rst``)
     - C1
     - C2
   * - delay buffers from the tree builder
     - see record
     - 91
     - 80
   * - insertion delay after the tree, slow, estimated parasitics (ns)
     - 2.726
     - 2.530
     - 2.449
   * - setup, hold after the tree (ns)
     - -0.002, +0.048
     - -0.001, +0.048
     - +0.003, +0.051
   * - global route overflow
     - 0
     - 0
     - 0
   * - setup at global route before repair (ns)
     - -3.536
     - -2.712
     - -3.812
   * - hold at global route before repair, slow and fast (ns)
     - -1.130, -0.650
     - -0.759, -0.506
     - -0.280, -0.422
   * - setup after repair at global route (ns)
     - -0.712
     - -0.228
     - -0.377 (TNS -1.8)
   * - hold after repair, slow and fast (ns)
     - -0.225, -0.259
     - +0.078, -0.111
     - +0.094, -0.142
   * - latest clock arrival at global route, slow (ns)
     - 4.67
     - 3.75
     - 3.34

C2's latest sink at global route is ``u_core.u_lane1.capture_hist_reg[20]``:
port buffer and root gate 0.72 ns, the gate's buffer 0.17 ns, four delay
buffers and a register-branch buffer 0.95 ns (one of them 0.50 ns behind a
0.36 pF wire), and five tree levels 1.18 ns. The insertion delay is still
over the specification's 2.7 ns, and the delay buffers that balance the
branches and the tree's long wires are what is left to shorten.

RTL comparison names
--------------------

The same session measured the RTL comparison of sign-off (``--only rtl``)
on synthesized netlists alone, written as databases without placement:

- the synthesis of ``8df0cdd``: 778 of 3448 registers' next states not
  proved, 292 RTL registers and 223 netlist registers without a partner;
- with the flops that have an asynchronous set named after the
  highest-level net of their register (commit ``312dcb4``): 381 of 3450 not
  proved, 289 and 220 without a partner.

Most registers without a partner are such set flops (194 of the probe's
symbol bits). After mapping they sit between inverters, so their output net
is not the register's, and the comparison reads the flop's own name with
``_reg``. Giving the flop the register's exact name fails, since Yosys then
reads a cell and a net of one name (tried in the final database, in
``build/so_rtl4``).

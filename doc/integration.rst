Antares-FBC integration notes
=============================

The chip carries one instance of ``fbc``, a hard block on IHP SG13G2 with its
signal pins on Metal2 to Metal4 and its supply pins on TopMetal1. TopMetal2
is left free for the chip's own grid. This page tells you what the block
expects from its neighbours. The ports and registers are described in the
Antares-FBC interface, and the behaviour in the Antares-FBC specification.

Placement and pins
------------------

The west edge faces the down- and up-converters, and the east edge the
repeater core. Both stream interfaces sit at the height of the block's centre
band. The AHB slave, both clocks, both resets and the scan ports are on the
north edge: the AHB group west of the middle, the scan group east of it, and
``core_clk`` with ``core_rst_n`` about 970 um from the west corner, above
the block's east channel. Place the converter interface so that its wires to the west pins
stay short, because the converter ports have 3.3 ns of the 7.27 ns period
outside the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 137.5 MHz (7.2727 ns)
     - sample streams, shared with the converters and the repeater core
   * - ``hclk``
     - 50 MHz (20 ns)
     - AHB fabric, asynchronous to ``core_clk``
   * - both, in scan shift
     - 25 MHz (40 ns)
     - each domain on its own chains

The block's core-clock insertion delay is at most 2.7 ns at the slow corner,
so that you can balance it against the converter neighbours. The Liberty
views carry the clock latency of every port register.

Resets
------

``core_rst_n`` is synchronized inside the block on assertion and release,
so ``core_clk`` must run while it is asserted, which must last at least
100 ns. The output ports clear on a clock edge. ``hresetn`` follows the AHB
rule: it may assert at any time and must be released on an ``hclk`` edge,
with the AHB input budget. Either reset may be applied alone.

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Reference
   * - ``cnv_*``
     - 3.3 ns
     - ``core_clk``
   * - ``rpt_*``
     - 3.6 ns
     - ``core_clk``
   * - ``ahb_*``, ``hresetn``
     - 9 ns
     - ``hclk``
   * - scan ports in shift
     - 10 ns
     - the 40 ns shift clock

The budgets count from the mean clock arrival at the block's port
registers. The block was closed with ``sg13g2_buf_2`` driving every input and
20 fF on every output.

Test
----

Scan shift needs ``test_mode`` and ``scan_en`` high, with both clocks at 40 ns
or slower. Thirteen chains are stitched: ``scan_in[11:0]`` to
``scan_out[11:0]`` on ``core_clk`` and ``scan_in[12]`` to ``scan_out[12]`` on
``hclk``. The SRAMs are
not in the chains, and their BIST ports are tied inactive inside the block.
Keep ``scan_en`` and ``test_mode`` low in functional operation.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, on its TopMetal1
straps. The SRAM array supply is joined to ``VDD`` inside the block. Join the
chip grid to every strap from TopMetal2. The block's own static drop is part
of the chip's 3% budget per rail, so allow for it in the chip's share.

Hand-off views
--------------

``make hand-off`` writes the GDS, the LEF abstract, the gate-level netlist,
the SPEF and the SDC, and Liberty models at the slow and fast corners, into
``build/fbc/handoff/``. Each Liberty view is written in a session with only
its own corner loaded.

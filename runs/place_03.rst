Placement 3: ABC delay target
=============================

After the fixes of ``place_02.rst`` the synthesized netlist had grown from
30,303 to 36,766 cells (33,084 logic). The critical path had shrunk from
the correlator's 13 ns chain to about 7 ns, and ABC's delay-oriented script,
which had no delay target, then mapped every cone for minimum delay. The
script now passes the target to ``map`` (``-D 5500``), 5.5 ns of the 7.27 ns
period, which leaves room for the wires, fanout and OCV that ABC does not
model, so that cones with slack are mapped for area
(``make place BUILD=build/run4 THREADS=6``, commit ``7ba2e39``).

.. list-table::
   :header-rows: 1

   * - Figure
     - No target (placement 2)
     - 5.5 ns target (placement 3)
   * - Cells after synthesis
     - 36,766
     - 34,009
   * - Logic cells
     - 33,084
     - 30,327
   * - Core (um)
     - 1025.8 x 1538.5
     - 1016.2 x 1523.3
   * - Design area with macros at 54% / after repair (um2)
     - 852,769 / 947,332
     - 836,851 / 931,922
   * - WNS / TNS at the slow corner (ns)
     - -0.062 / -0.311
     - -0.177 / -1.520

Both are within 5% of the period (0.36 ns). The target was kept for the
smaller area, because the clock tree and post-route repair recover the
remaining 0.18 ns more cheaply than the routing of 2,800 more cells.
The hold figure is for ideal clocks, as before.

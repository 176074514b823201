Global route 2: after the clock tree, with and without channel buffers
======================================================================

Both runs go through ``make place``, ``make cts`` and ``make global-route``
with ``THREADS=8`` (``build/run8``) and ``THREADS=6`` (``build/run11``), from
commit ``daa6f46``. ``build/run8`` has the channel options on
(``CHANNEL_DENSITY=25 CHANNEL_BUFFERS=1``, 1,748 channel buffers) and
``build/run11`` has the defaults.

The router's own lines::

    build/run8   Total  849385  487935  57.45%  12 / 17 / 5663
    build/run11  Total  849385  427455  50.33%  17 / 25 / 6242
    Error: route.tcl, 100 global route left 3397 congested places

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/run8`` (channel options)
     - ``build/run11`` (defaults)
   * - Placed WNS / TNS (ns)
     - -2.273 / -64.5
     - -0.165 / -0.787
   * - After the tree, estimated parasitics, setup WNS slow (ns)
     - -0.969
     - -0.011
   * - After the tree, hold WNS slow and fast (ns)
     - +0.054 / +0.049
     - +0.050 / +0.050
   * - Insertion delay, slow, flow timing (ns)
     - see log
     - 2.681
   * - SRAM clock lead, slow (ns)
     - 0.77 to 0.99
     - 0.74 to 0.95
   * - Global-route overflow, Metal2 / Metal3 / Metal4 / Metal5
     - 1,481 / 924 / 2,588 / 670
     - 1,791 / 880 / 3,235 / 336
   * - Setup WNS slow at global route (ns)
     - not reported
     - -4.554 (TNS -832)

Diagnosis
---------

The channel buffers did not move the overflow off the banks. In
``build/run8`` the nets that the buffers drive (``channel_net_*``) are the
largest group in the congestion report, and the stripes over ``u_acc_q``,
``u_tap_bank0`` and both history banks gained horizontal overflow as well
(``build/run8/reports/5_1_grt_congested_congestion.png``). From a buffer
placed beside a bank at the bank's height, the router runs east-west across
the bank first and then north-south over it, although the channel beside
the buffer has free tracks. The buffers therefore cost 2 ns of placed
timing for nothing, and they stay off. The router reports the capacity over
the banks as zero, so why it prefers an overflowing route to a free detour
of one or two hundred microns is not understood yet. Without a routable
database the setup figure at global route (-4.55 ns) comes from overflowing
routes and says little.

With the defaults (``route_02_congestion.png``, from ``make congestion``)
most of the overflow lies over the stack of ``u_acc_q`` and ``u_tap_bank0``,
which are 210 um tall together with no band between them, and over
``u_hist_bank1``. ``u_hist_bank0`` carries only a few stripes now that the
lane pairs are summed in their band. The stack's traffic is the tap update's
writes to bank 0, whose pins face the lanes, and the captured taps it reads
back, which all pass between the correlator band and the lanes 0 and 1 band.

Not tried yet, in order of promise: aligning each bank's pin edge to the
7.2 um GCell grid, as the kit's notes advise for SRAM rows; lower layer
adjustments on Metal2 and Metal4, where the vertical capacity of the
channels lies (0.65 on Metal2 leaves 35% of its tracks); a report of the
capacity the router assigns to the GCells over and beside one bank, to find
why the detours are not taken; and, if those fail, a floorplan in which the
banks leave one wide channel on alternating sides. Detailed routing was not
started, as the flow stops on overflow.

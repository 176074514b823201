Global route 1: north-south traffic over the banks
==================================================

The first global routes of the full design, with the settings of
``flow/route.tcl`` (Metal2 to Metal5, adjustments 0.65, 0.5, 0.15, 0.15),
overflowed badly. The same picture came from three placements:

.. list-table::
   :header-rows: 1

   * - Placement
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total
     - Placed WNS (ns)
   * - commit ``aaa874e`` (``build/fbc``)
     - 1,344
     - 306
     - 2,383
     - 68
     - 4,109
     - -0.133
   * - lane pairs summed in their bands, centre band 130 rows (``build/run5``)
     - 1,689
     - 520
     - 2,550
     - 307
     - 5,066
     - -0.401
   * - as above, channels beside the macros held to 25% density (``build/run6``)
     - 1,179
     - 124
     - 2,004
     - 67
     - 3,374
     - -1.674

The router's own lines for ``build/run6``::

    [INFO GRT-0096] Final congestion report:
    Metal2          100245         67630           67.46%             1 /  3 / 1179
    Metal4          242733         99622           41.04%             0 /  5 / 2004
    [WARNING GRT-0115] Global routing finished with congestion.

Diagnosis
---------

2,817 of the 2,987 congested GCells are vertical, in stripes across the full
height of ``u_acc_i``, ``u_acc_q``, ``u_tap_bank0`` and both history banks.
Over ``u_acc_i`` only 46 nets cause 574 of them, because each crosses the
bank on a layer the bank blocks, one GCell of overflow per 7.2 um of bank. The
channels beside the same banks were almost empty once cells were kept out of
them (``build/run6/reports/grt_congestion.png``). Capacity is therefore not
the limit. The router will not detour a net several hundred microns sideways
into a channel, and accepts the overflow instead. Wider layer adjustments do
not help (a flat 0.3 still left 1,671 on an earlier placement). Holding each
unit in its band with placement regions failed in this OpenROAD version,
which counts the fixed macros and slice registers inside every region and
then cannot move any cell.

Counting nets with pins on both sides of each macro gave 228, 266, 374, 463
and 417 crossings from north to south (``u_acc_i`` to ``u_hist_bank1``),
against about 570 vertical tracks in the two channels of a 784 um bank
after the router's adjustments.

Fix
---

``flow/channel_buffers.py`` runs after scan stitching. It finds every
signal net with its driver on one side of a macro and loads on the other,
and puts a buffer in the channel nearer the net's pins at the macro's
height, so that the detour becomes two short routes along the channel. The
channels also keep their 25% density limit, and ``repair_timing`` at
placement runs with ``-skip_buffer_removal`` so that the buffers stay. The
lane-pair sums and band weights stay as well. The result is in
``route_02.rst``.

Global route 4: band heights, placement density and channel buffers
===================================================================

Experiments on commits ``6ff9872`` (A to E) and ``c368000`` (F to H), from the
synthesized netlist of ``route_02.rst``, each run through placement, the clock
tree and global route at four to six threads in a scratch worktree.
Crossings count the nets with pins on both sides of a bank row, from pin
positions after the clock tree. Overflow is the router's final
congestion report, in tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the defaults
     - Crossings at ``u_tap_bank0``, ``u_hist_bank0``, ``u_hist_bank1``
     - Overflow Metal2, 3, 4, 5
     - Total
     - WNS placed, after tree (ns)
   * - ``run11``
     - none
     - 534, 373, 408
     - 1,791, 880, 3,235, 336
     - 6,242
     - -0.165, -0.011
   * - A
     - ``BAND_WEIGHTS="120 165 330 100 285"``
     - 531, 416, 506
     - 1,132, 519, 3,955, 314
     - 5,920
     - -0.207, -0.040
   * - B
     - A and ``STACK_CHANNEL_DENSITY=30``
     - 583, 390, 513
     - 883, 566, 3,758, 320
     - 5,527
     - -0.916, -0.176
   * - C
     - B and ``CHANNEL_DENSITY=50``
     - 532, 460, 664
     - 1,301, 754, 3,827, 360
     - 6,242
     - -1.729, -0.647
   * - D
     - A and ``PLACE_DENSITY=0.75``
     - 265, 338, 387
     - 398, 78, 1,535, 67
     - 2,078
     - -0.218, -0.383
   * - E
     - D and ``STACK_CHANNEL_DENSITY=30 CHANNEL_DENSITY=60``
     -
     - 629, 273, 2,073, 203
     - 3,178
     - -3.031, -0.294
   * - F
     - ``BAND_WEIGHTS="110 150 320 80 320" PLACE_DENSITY=0.75
       GPL_ROUTABILITY_DRIVEN=0``
     - 321, 413, 275
     - 707, 237, 1,511, 142
     - 2,597
     - -0.165, +0.001
   * - G
     - F with routability-driven placement
     - 315, 422, 271
     - 678, 218, 1,458, 193
     - 2,547
     - -0.083, -0.002
   * - H
     - G and ``CHANNEL_BUFFERS=1`` (1,144 buffers)
     -
     - 756, 256, 963, 221
     - 2,196
     - -1.340, -1.204

Lane logic outside its band
---------------------------

Tracing each crossing net back and forward to its registers showed that in
``run11`` and A about half of the nets that cross ``u_tap_bank0`` and
``u_hist_bank1`` belong to one lane: operand registers on one side of a bank
and the multiplier's compression tree on the other (``operand_booth_q`` to
``product_carry_i``, 32 nets at ``u_hist_bank1`` alone). Taller lane bands (A)
did not keep the lanes in them. At a placement density of 0.65 the lanes need
more than their band, and the placer spreads them into the channels beside
``u_acc_q`` and into the centre band. Limiting the channels' density (B, C, E)
pushed them further, past ``u_acc_q`` into the correlator band.

A density of 0.75 (D, F, G) keeps each lane pair within its band, and the tap
update moves from the correlator band to the pin edge of ``u_tap_bank0``,
where its taps are read and written. The crossings at ``u_tap_bank0`` fall by
half and the overflow by two thirds. G gives the best placed timing so far
(-0.083 ns) and is taken as the new default.

Nets the router leaves over a bank
----------------------------------

What remains lies in single-track columns over the banks (the congestion
map of G is ``route_04_congestion.png``), also over
``u_acc_i`` where the channels are nearly empty. The guides of the
congested database of D show 183 nets run over a bank on Metal2 to Metal4,
about 11 GCells of overflow each. Some are clock nets between tree levels.
Their pins show L-shaped routes, for example from a lane cell south of
``u_tap_bank0`` to a buffer in the channel beside it, with the vertical leg
over the bank's lower rows.

Buffering every crossing net at placement (H) did not cure this. It costs
1.2 ns of slack, from buffers and from chains of 26 to 33 ``rebuffer`` cells
that repair_timing strung behind them. 176 nets still ran over a bank, most of
them between a lane cell and a channel buffer beside the bank.

Detour buffers at global route
------------------------------

``flow/detour_buffers.tcl`` takes the nets whose guides run over a bank after
a global route and puts one ``sg13g2_buf_4`` in the nearer channel, just
beyond the bank's edge on the driver's side, so that each part has an L-shaped
route off the bank. On G it added 175 buffers. Inside the routing session
(``DETOUR_ROUNDS=1``, run GD) the incremental reroute had not finished after
50 minutes and was stopped. Applied to the clock-tree database and routed
again from scratch (run GO) it gave 2,190 (Metal2 625, Metal3 314, Metal4
1,090, Metal5 161), because other nets took the buffered nets' place over
the banks.
The rounds are off by default.

With the overflow still about 2,000 after three different remedies (band
heights, placement density, buffers in the channels), the flow now carries a
congested global route on to detailed routing when ``ROUTE_CONGESTED=1`` (the
default), so that every later check runs on the real design. Timing repair at
global route is skipped in that case, because the incremental router does not
finish. The first such route is recorded in ``route_05.rst``.

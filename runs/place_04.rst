Placement 4: lane pairs summed in their bands
=============================================

The placement that the committed defaults give, from commit ``daa6f46``
(``make place BUILD=build/run11 THREADS=6 CHANNEL_DENSITY=100
CHANNEL_BUFFERS=0``). A clean clone gives the same figures in ``make ci``.
Synthesis gives 34,653 cells (30,963 logic, 3,616 flops, 66 clock gates),
of which the lane-pair adders add about 640. The core is 1020.0 x 1527.1 um
and the die 1040.5 x 1560.7 um, 54% at the floorplan and 60% after scan,
ties, port buffers and repair.

::

    tns max -0.787
    wns max -0.165
    worst slack min -0.693

.. list-table::
   :header-rows: 1

   * - Band weights (centre, lanes)
     - Channel options
     - WNS (ns)
     - TNS (ns)
     - Run
   * - 100, 280
     - off
     - -0.165
     - -0.787
     - ``build/run11``
   * - 130, 270
     - off
     - -0.405
     - -1.710
     - ``build/run10``
   * - 130, 270
     - density 25% and channel buffers
     - -2.273
     - -64.5
     - ``build/run8``

Giving the centre band more rows pulled the lanes apart and cost 0.24 ns,
so the original weights stay. The channel options cost 2 ns. With the
channels beside the banks held to 25%, lane logic that sat there moves into
the bands, and the product registers' last gates then drive 0.07 to 0.09 pF
of wire (``u_lane1.product_sum_q_reg[17]``, -1.14 ns). The placed WNS with
the defaults is within 5% of the period. The hold figure is for ideal
clocks. The picture ``place_04.png`` (``make picture``) shows the units by
colour, with lanes 0 and 1 filling the channels beside ``u_acc_q`` and
``u_tap_bank0`` as far north as the correlator band.

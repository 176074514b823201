Global route 3: channel capacity against the crossing nets
==========================================================

Experiments on the default flow of commit ``daa6f46`` (placement as in
``place_04.rst``), judged at global route after the clock tree. Runs that
change the floorplan rebuilt placement and tree (``make place cts
global-route BUILD=build/grt_fix/NAME THREADS=6`` with the setting named).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total
     - Placed WNS (after tree)
   * - ``build/run11``
     - defaults
     - 1,791
     - 880
     - 3,235
     - 336
     - 6,242
     - -0.165 (-0.011)
   * - ``build/lead/grt_a``
     - adjustments 0.30, 0.30, 0.10, 0.10
     - 1,551
     - 165
     - 2,257
     - 78
     - 4,051
     - as above
   * - ``build/grt_fix/align``
     - pin edges 1.0 um inside a GCell boundary (``PIN_EDGE_OFFSET=1.0``)
     - 1,839
     - 439
     - 2,783
     - 286
     - 5,347
     - -0.234 (-0.471)
   * - ``build/grt_fix/stack``
     - channels beside ``u_acc_q`` and ``u_tap_bank0`` at 10% density
       (``STACK_CHANNEL_DENSITY=10``)
     - 1,149
     - 251
     - 1,638
     - 142
     - 3,180
     - -0.791 (-0.012)
   * - ``build/grt_fix/stack_low``
     - the stack limit and the lower adjustments
     - 1,209
     - 61
     - 2,886
     - 31
     - 4,187
     - -0.791
   * - ``build/grt_fix/cugr``
     - ``global_route -use_cugr``
     -
     -
     -
     -
     - 7,978 by its own count
     - as ``build/run11``

Diagnosis
---------

The GCell is 7.2 um. Over every bank the router gives no track in either
direction, from the macro's own obstructions. Beside a bank a GCell gives 17
vertical tracks at the default adjustments (Metal2 5, Metal4 12), and 7 or 8
where cell pins use Metal2. Counting nets from their pin positions in
``build/run11/4_cts.odb``, 534 cross the row of ``u_tap_bank0`` against about
544 vertical tracks in its two channels, which leaves nothing for the lane
cells that fill those channels. 270 of the 534 start at lane cells placed
beside ``u_acc_q``. The other rows carry 216 (``u_acc_i``), 264
(``u_acc_q``), 373 (``u_hist_bank0``) and 408 (``u_hist_bank1``).

Where the channels are empty the router does detour: in ``stack`` 518 nets
cross the stack and only about 45 overflow over it. Where they are full, an
overflow over the bank costs no more than a detour of 40 to 55 GCells into a
crowded channel, so the router crosses. Capacity alone does not cure it.
``stack_low`` had no overflow in the channels but more over the banks, and
the router's result moves by about 30% between settings. Emptying the stack's
channels pushed lane cells beside ``u_hist_bank0``, whose crossings rose from
373 to 517.

Both new settings (``PIN_EDGE_OFFSET`` and ``STACK_CHANNEL_DENSITY`` in
``flow/place_macros.py``) are off by default, because the best overflow
breaks the placed-timing target. Fewer nets must cross each bank row, or
every channel must stay free of cells at a timing cost, or the floorplan
must change (a band between ``u_acc_q`` and ``u_tap_bank0`` for the tap
write staging, or banks flush to alternate sides). Detailed routing was not
started.

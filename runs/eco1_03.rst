ECO 1, the count packed and the repair completed
================================================

Every attempt below ran the stage of ``flow/eco_functional.py`` at 12
threads on the final database of the release 1.1 rebuild (``eco1_02.rst``),
each in a scratch folder of its own, followed by ``make eco1-hand-off``. The
figures come from a timing session on the hand-off's netlist and extracted
parasitics at the slow and fast corners, unless a sign-off run is named.
Attempts 11 to 19 ran versions of the stage between ``34263a8`` and
``b140653`` that were not committed, and attempt 20 ran ``6999caf``.

The sign-off command on attempt 12 (``signoff run signoff/fbc_eco1.toml``,
out of the build folder) passed 27 checks, among them electrical, whose
pending row was then obsolete, and left setup at -0.0598 ns on one endpoint
and clock slew at 325.1 ps on 32 of the count's clock pins (typical
corner). The sign-off command on attempt 20 passed 30 checks and missed
only the record item, since that run was not recorded.

Causes
------

The clean route of ``d4fbbe1`` left four faults, and the attempts found
three more behind them.

* The count's flops took the places of their readback targets and lay up to
  560 um apart. The stage now gives every bank of eight or more new
  registers of one name one target, together with the new logic of their
  band that only they read. The target is the place nearest their mean
  whose window of twice their area is at least 80% fill, and each cell is
  packed into the room nearest it.
* The port nets of ``ahb_hwdata`` took new loads directly. A port's own net
  is now taken only when no buffered net of its tree has room, and its new
  loads then get a buffer beside the port's own buffer.
* The scan stitching put core-clock flops ahead of a fabric-clock flop. The
  chain flop chosen and the one ahead of it must now share the new flops'
  clock.
* The count's clock gates (``sg13g2_slgcp_1``) drove eight registers each,
  which gave 325 ps of clock slew at the typical corner, and 260 ps at the
  slow corner on four. Each new gate now drives one ``sg13g2_buf_8`` beside
  its registers, as the release's tree does.
* ``repair_design`` refused to buffer in front of a dont_touch pin
  (RSZ-3006), and the refusal ended the command on the first new net that
  ends at a release register. Every earlier repair round had stopped there,
  so slew on the count's reset net ranged from 0 to 5.5 ns between
  attempts. The release cells on the change's nets are now left free, and
  any that the repair resizes get their masters back.
* The placement estimate takes no detour round a bank. A second setup
  repair runs on the parasitics of the incremental global route, without
  hold repair, because that estimate put 491 endpoints up to 0.42 ns under
  that the extracted database meets.
* A release net whose new pin lay just above a bank lost its release
  guides, since the box to its nearest guide touched the bank's edge, and
  took a detour of 0.50 pF (``u_core.estimate_q[4]``). Such a box is now
  cut back to the bank's edge.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Route
     - Result
   * - 11
     - count packed (window of four times its area, half fill), port nets
       and chain clocks as above
     - 0 markers, 841 s
     - setup -3.856 ns at ``saturated_event_reg/D``, packed with the count
       while its input logic lies three banks below; 3.79 ns of slew on
       ``u_core.rx_saturated``, 0.50 pF on ``u_core.estimate_q[4]``
   * - 12
     - registers outside a bank beside their input logic, guide boxes cut
       at bank edges, readback selects beside their register, setup repair
       on the global route
     - 0 markers, 804 s
     - setup -0.060 ns at ``u_core.u_taps.rb_data_reg[29]/D`` alone, hold
       +0.051 ns, no slew or capacitance miss
   * - 13, 14
     - readback selects beside the old driver of their register pin (13),
       only where it lies in the register's band (14)
     - 0 markers
     - setup -0.753 and -0.140 ns; 5.5 and 4.2 ns of slew on the count's
       reset net, where the log showed RSZ-3006 ending ``repair_design``
   * - 15
     - release cells on the change's nets free in the repair, no hold repair
       on the global route
     - 0 markers
     - setup -0.299 ns at ``saturated_count_reg[31]/D``, no slew or
       capacitance miss; 518 ps of clock slew at the count's flops (slow
       corner)
   * - 16, 17
     - gates on four registers (16); gates buffered, with a setup margin
       of 0.6 ns (17)
     - 0 markers
     - clock slew 294 and 95 ps (slow corner); setup -0.346 and -0.350 ns,
       the latter at ``rb_data_reg[9]/D``, whose select drove a release
       buffer's long wire with drive 1
   * - 18
     - selects beside their register again, the count's window as above
     - 0 markers
     - setup -0.077 ns at ``rb_data_reg[29]/D`` alone, hold +0.056 ns,
       clock slew 71 ps (slow corner); the own insertion-delay check failed
       at 3.218 ns on ``saturated_count_reg[6]/CLK``
   * - 19
     - selects beside a logic driver of their pin, the count's clock gate
       and carry register packed with it
     - 0 markers, 702 s
     - setup -0.017 ns at ``saturated_count_reg[15]/D`` and ``[31]/D``,
       hold +0.058 ns, clock slew 58 ps (slow corner); insertion delay
       2.844 ns at ``saturated_count_reg[16]/CLK``
   * - 20 (``6999caf``)
     - new gates on the net that feeds the branch's leaves, each buffer
       beside its gate, ``ECO1_SETUP_MARGIN`` of 0.6 ns
     - 0 markers, 1,484 s beside a release build
     - setup +0.016 ns (the release's own worst path,
       ``g_lane3.u_lane3.product_sum_q_reg[15]/D``), hold +0.050 ns, clock
       slew 57 ps (slow corner), insertion delay 2.654 ns at
       ``saturated_count_reg[16]/CLK``

The count's branch (``clk_stream_tap_regs``) has three leaves, all in the
band below the top correlator bank, about 580 um from the count. Behind a
leaf, a gate and its buffer added 0.5 ns, so the count's registers came
2.844 ns from the clock port. Hung on the net that feeds the three leaves,
which had five free loads, the five gates of the count take its place in
the tree.

The global route's estimate read the count's chain up to 0.65 ns faster
than extraction (attempt 16), and at a margin of 0.3 ns the chain missed by
17 ps (attempt 19). ``ECO1_SETUP_MARGIN`` sets the stage's own margin to
0.6 ns and leaves the release's ``ECO_SETUP_MARGIN`` as it was.

Recorded run
------------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` ran without a break on a
clean clone of ``6999caf`` with an empty build folder. It rebuilt release
1.1, whose routes repeated those of ``route_15.rst``, and then the ECO,
whose database came out byte for byte that of attempt 20 (0 markers, two
antenna diodes, 1,103 s). Both sign-off runs and every own check passed:

.. code-block:: text

   SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, rebuilt,
                levels, faults, record
   SIGNOFF PASS fbc_eco1: 29 passed; not applicable: lock, rebuilt,
                levels, faults, record
   own checks of both: floorplan, slices, insertion delay, idle power,
                four-state (RTL and netlist), scan shift: PASS

The lock was not compared in the clone, which has no lock beside it. Its
comparison in the project's checkout is the lock item of CI.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Placed cells (fill excluded)
     - 43,035
     - 43,532
   * - Registers
     - 3,616
     - 3,650
   * - Cell area (um2)
     - 620,227
     - 627,777
   * - Wire length (um)
     - 2,746,942
     - 2,809,632
   * - cells_added, cells_removed, cells_resized, cells_moved
     - -
     - 495, 0, 0, 0 (goals 560, 0, 0, 0)
   * - nets_rerouted
     - -
     - 876 (goal 1,200)
   * - Setup, slow corner (ns)
     - +0.0156
     - +0.0156
   * - Hold, fast corner (ns)
     - +0.055
     - +0.050
   * - Clock slew, typical corner (ps)
     - 134
     - 134
   * - Latest core-clock sink (own check, ns)
     - 2.549 (``u_lane2.product_carry_q_reg[20]``)
     - 2.654 (``saturated_count_reg[16]``)
   * - Idle power (own check)
     - 5.65%
     - 5.64%
   * - Power at the workload (mW)
     - 61.07
     - 61.16
   * - IR drop
     - 0.083%
     - 0.083%

The worst paths of release 1.2 at the slow corner in functional mode:

.. code-block:: text

   +0.0156  g_lane3.u_lane3.operand_booth_q_reg[19] -> product_sum_q_reg[15]
   +0.0897  u_slot_ctrl.rb_counter_index_reg[1] -> u_taps.rb_data_reg[14]
   +0.1045  u_lane0.operand_booth_q_reg[2] -> product_sum_q_reg[18]

The first is release 1.1's own worst path, unchanged. The second runs
through a readback select of the ECO. Hold is worst at
``u_lane2.product_carry_q_reg[9]`` (+0.050 ns, fast corner), the same
endpoint as in release 1.1 (+0.055 ns). The view check
of the ECO's hand-off compared 1,020 arcs with none over 20 ps, and its
slice check found 1,272 registers at 0.00 um from their sites.

``signoff run --release`` on the same build then gave SIGNOFF PASS for
``signoff/fbc.toml`` (29 checks passed, the record among them) and for
``signoff/fbc_eco1.toml`` (30 passed). ``.ci/run`` on a clean clone of
``6999caf`` with an empty HOME gave 6 passed, 0 failed, while those runs
shared the machine.

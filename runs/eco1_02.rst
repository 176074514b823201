ECO 1, the stage routes clean
=============================

Release 1.1 was rebuilt from an empty folder with ``make hand-off
THREADS=14`` at ``7811ea7``. Its detailed route repeated the record of
``route_15.rst`` pass for pass (16,865, 7,670, 7,210 violations and so on),
and ``signoff run signoff/fbc.toml`` on that build gave SIGNOFF PASS (30
checks passed, setup +0.0156 ns, hold +0.055 ns). Every attempt below ran
``make eco1`` on that build's final database at 12 threads.

Cause of the stalled routes
---------------------------

Three faults of the stage kept the route of ``eco1_01.rst`` from
converging.

* The incremental global route was left to clear its congestion, so it
  rerouted every release net across a congested tile and destroyed its
  wires. Detailed routing then met shorts between release nets far from the
  change. With ``-allow_congestion`` only the nets of the change lose their
  wires (479 before and after global routing).
* New cells joined cells and release pins on both sides of the banks. The
  banks span nearly the core's width, and their supply pins cover nearly all
  of Metal4 over them, which the global router takes for free tracks. The
  nets that it sent over a bank shorted with VSS on Metal4, and no later pass
  could move them. Each new cell now stays in the band of rows of most of
  its release pins, and a net whose pins lie in one band that is still
  guided over a bank gets a guide over the box of its pins inside the band.
* The test for release wires over a candidate place indexed rows by height,
  while rows beside a macro are split, so it looked at the wrong row and
  never refused a place. It now uses one row a height and reads Metal2.

repair_antennas could not legalize its diodes among the fill cells
(DPL-0036), and the round that followed left more markers than it found.
Each diode is now moved into fill sites as the new cells are.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Detailed route violations by pass
     - Result
   * - 5
     - ``-allow_congestion``; the Metal2 test (still on the wrong rows)
     - 3,620, 772, 710, 75, 73, 73, 33, 31
     - 113 markers after the antenna rounds, all Metal4 shorts with VSS and
       VDD over the two history banks, on six nets
   * - 6 and 7
     - the Metal2 test on the right rows; attempt 7 with looser spreading
     - 4,021 ... 26 and 3,810 ... 54
     - stopped; shorts over the banks again
   * - 8 and 9
     - targets moved off the banks; a Metal4 blockage over the banks during
       global routing (attempt 9)
     - 2,857, 331, 294, 54, 50 (both)
     - the blockage did not change the guides; 70 markers
   * - 10 (``32a5ecc``)
     - bands and in-band guides
     - 2,523, 254, 231, 9, 0, then one antenna round of 5 diodes
     - 0 markers, no release cell moved, 411 s

Repair of what the change breaks
--------------------------------

The clean route of attempt 10 missed setup by 6.7 ns. The gates of the
saturation event, all of drive 1, drove the wires between bands through the
side channels. The stage now repairs before routing, on placement
parasitics, with every release cell and every untouched net kept as it is:
``repair_design`` on the nets that new cells drive, ``repair_timing`` for
setup (``ECO_SETUP_MARGIN``) and for hold (0.08 ns), and the new buffers
and resized cells are moved into fill sites. A release net that gains new
loads drives them through an ``sg13g2_buf_4`` beside its driver.

The sign-off command on the database of that round (``signoff run
signoff/fbc_eco1.toml``, out of the build folder) gave:

.. code-block:: text

   PASS  equiv, rtl, gatesim (24 of 24), bench, coverage, mutants
   PASS  routing, antenna, drc, lvs, grid, ir, power, placement, macros
   FAIL  slack      setup/func/slow: -3.3347 ns, saturated_count_reg[2]/Q to
                    saturated_count_reg[15]/D; 35 of 8701 endpoints miss
   FAIL  clocks     slew/func/typ: 560.08 ps at saturated_count_reg[19]/CLK
   FAIL  electrical slew 3.488 ns at u_core.u_history.write_data_reg[74]/SCD,
                    capacitance 531.3 fF at u_core.u_estimate.estimate_q_reg[4]/Q
   FAIL  frozen     frozen.except FILLER_* matches no change
   figures: cells_added 507, cells_removed 0, cells_moved 0,
            nets_rerouted 1017, hold +0.030 ns

The count's 32 flops lay between x = 231 and 792 um in the thin band above
the top correlator bank, where few fill sites are free, so its carry chain
and its gate copies drove several hundred micrometres of wire each. The
release nets that gained loads were rerouted on new global routes with
detours, up to 531 fF on ``u_core.estimate_q[4]``. The placement item does
not count fill cells, so the ``FILLER_*`` entry of ``[frozen]`` was
dropped.

Two changes followed: rerouted release nets get their own release guides
back, with a box to each new pin, and the limits on the share of new cells
in a row or a square and on Metal2 cover are dropped, so that the cells
pack into the nearest room.

Neither change has routed clean yet:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Detailed route violations by pass
     - Result
   * - release guides
     - release guides back for rerouted release nets
     - 3,097, 679, 554, 66
     - stopped after 15 minutes in the fifth pass
   * - packed (``4e1c4cc``)
     - also packed cells (70 um from their targets on average, against 92)
     - 3,098, 666, 630, 115, 73, 13, 13, 1, then one antenna round of 12
       diodes and 70, 4, 3, 2, 2, 2
     - 2 markers, so the stage wrote no database

Both markers of the packed run are Metal4 shorts of the clock leaf
``clkleaf_net_71`` with VSS and VDD over the top correlator bank (x = 479
to 484 um, y = 1292 to 1430 um). The stage hung count flops on that leaf
although its release registers lie in the band below, and the box that
joins a new pin to the nearest release guide crossed the bank. The
stage now chooses clock leaves in the new flop's band, and a release net
whose new pin lies across a bank keeps its new global route instead.

Clean route with the repair
---------------------------

At ``d4fbbe1`` (``e377f5c`` only drops the congestion reports) the stage
routed clean: 3,100, 646, 556, 39, 1, 1, 0
violations, then two antenna rounds of 12 and 2 diodes, 0 markers, no
release cell moved, 703 s. 96 of the 109 rerouted release nets kept their
release guides. ``signoff run signoff/fbc_eco1.toml -j 12`` on that build
gave SIGNOFF OPEN with 27 checks passed:

.. code-block:: text

   PASS  equiv, rtl, gatesim (24 of 24), bench, coverage, mutants, frozen
   PASS  routing, antenna, drc, lvs, grid, ir, power, placement, macros
   OPEN  slack      setup/func/slow: -2.7299 ns, saturated_count_reg[1]/Q to
                    saturated_count_reg[13]/D; 25 of 8698 endpoints miss
   OPEN  clocks     slew/func/typ: 583.29 ps at saturated_count_reg[0]/CLK
   OPEN  electrical port_buffers: 9 ahb_hwdata ports meet logic with no buffer
   OPEN  record     no recorded run of fbc_eco1
   figures: cells_added 484, cells_removed 0, cells_resized 0, cells_moved 0,
            nets_rerouted 916, hold +0.062 ns, cell area 627,429 um2,
            power 61.19 mW

``make eco1-hand-off`` on the same database built the hand-off files. Its
view check compared 1,020 arcs with 0 over 20 ps, the slice check found
1,272 registers at 0.00 um from their sites, and idle power was 5.65% of
the workload's.

Keeping the release guides removed every slew and capacitance miss on the
release nets. The count's flops still lie hundreds of micrometres apart,
because the band above the top correlator bank has few free fill sites near
the readback registers, so its carry chain and its gate copies miss. The
address check reads the ``ahb_hwdata`` port nets directly. The stage
buffers the new loads of nets with a driver cell but not of input-port
nets, which the port_buffers item refuses.

The next attempt should place the count as one cluster where its band has
room (or in the band below, beside the other counters), and give input-port
nets the same buffer as release nets.

Not run
-------

No run of the stage has yet met timing, so release 1.2 is not made, and
``[[goal]]`` rows are not written. Of the ECO's own checks, only the slice
and idle-power checks of its hand-off ran. The floorplan, insertion-delay,
four-state and scan shift checks were not run on its database, and no
uninterrupted ``make signoff`` of both configurations has been run.

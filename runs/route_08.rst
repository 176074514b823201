Route 8: make signoff from a clean checkout
===========================================

``make signoff THREADS=11 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit ``38db63e``, its ``build`` folder empty, so that every stage was built
by the flow from committed files: synthesis, floorplan, placement, clock
tree, global route and detailed route with antenna rounds. The scripted
timing repair on the routed database that follows stopped on a placement
check (below).

Front end
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis (79 s)
     - 34,222 cells: 30,532 logic, 3,616 flops, 66 clock gates, 6 macros;
       236 set flops named after their registers
   * - floorplan (17 s)
     - die 1038.46 x 1557.69 um (1.618 mm2), core 1018.08 x 1527.12 um at 54%
   * - placement (329 s)
     - WNS -0.033 ns at the slow corner, 60% utilization after repair
   * - clock tree (278 s)
     - 54 clock gates with a driver buffer (50 below the roots), 74 delay
       buffers; setup +0.010 ns, hold +0.054 ns slow and +0.049 ns fast;
       insertion delay 2.379 ns slow with estimated parasitics; SRAM clock
       leads 0.80 to 1.00 ns slow; port registers within 0.210 ns of the
       mean; 22 buffers at SRAM inputs

Global and detailed route
-------------------------

The global route (601 s for the step) left no overflow, 3,413,757 um of wire.
Setup at global route was -3.843 ns before repair and -0.412 ns after
(TNS -3.7), hold +0.102 ns slow and +0.023 ns fast. Antenna repair put in 65
diodes and 85 jumpers.

The detailed route (4,035 s at 11 threads) converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17600.
   [INFO DRT-0199]   Number of violations = 7619.
   [INFO DRT-0199]   Number of violations = 7191.
   [INFO DRT-0199]   Number of violations = 225.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Detailed route: 0 markers

Two antenna rounds followed (25 nets, then 1, then none), each with its own
detailed route, and the routed database has no marker and no antenna
violation by OpenROAD's checker.

Extracted timing
----------------

With the routed database extracted (``flow/extract.tcl``), setup at the slow
corner is -4.448 ns (TNS -397), hold -0.051 ns slow and -0.148 ns fast, and
the core-clock insertion delay 3.320 ns. Global route had read -0.412 ns.
The worst path runs from ``u_core.u_estimate.total_q_reg[35]`` through a
``nor4_1`` whose output net carries 0.193 pF (nominal) on 869 um of wire,
between pins 115 um apart. Global route had estimated 0.094 pF for it.

The global route detours such nets. In a scratch copy of the global step
(``build/scratch/D1``), 195 nets had guides spanning more than twice their pin
box plus 150 um already in the first global route, before any repair, and
the same count (189) stood in the routed database. Most of them have their
pins around the history banks (135 of the 195 centred in x 400 to 700 um,
y 400 to 600 um). ``u_hist_bank1`` spans x 127 to 911 um at y 401 to 465 um,
and a net with pins on both sides of it must go round an end of the bank,
as ``_04810_`` does (pins at y 372 and 478 um, wire out to x 948 um). Global
route's parasitics, from the layer figures of the platform, also read
about 30% less capacitance a micron than extraction on such nets, so the
repair at global route did not see these paths.

Timing repair on the routed database
------------------------------------

The ECO stage (``5_3_eco.odb``) resized 635 cells and added 130 hold buffers
and 6 buffers for slew, capacitance and fanout, and took setup to -1.958 ns
(TNS -332) against the extracted parasitics. repair_timing cannot buffer a
net that has extracted parasitics (RSZ-0075 on every attempt), so the
detoured nets kept their wire. The round rerouted 1,440 nets to no
violation and ran two antenna rounds, and then stopped at
``check_placement`` after fill (DPL-0033), because 22 upsized capture
registers that the slice script had placed FIRM overlapped their
neighbours. The detailed placer does not move FIRM cells. ``make signoff`` ended there, after 2 hours 54 minutes. Commit
``a4c549c`` frees such registers for the legalization. A rerun of the
round at that commit on the same routed database (a scratch clone, eight
threads) freed 34 registers and was still in its detailed route when this
record was written (60 violations in the fourth pass), so no figure from it
is claimed.

Final views and sign-off
------------------------

The final views were then written from the routed database
(``5_route.odb``), without the repair round, by ``flow/finish.tcl`` and
``flow/stream_gds.py`` with the flow's arguments, in ``build/fb`` of the same
checkout. The pending list was brought to that run's results (commit
``1db5906``, which changes only documents and ``signoff/pending`` against
``38db63e``), and ``signoff run signoff/fbc.toml -D build=build/fb --record``
judged the result in both modes. ``runs/signoff.csv`` holds its record.

.. code-block:: text

   SIGNOFF OPEN fbc (not signed off): 25 passed; open: rtl, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, placement, structure, grid, antenna, bench,
crossings, equiv, macros, parasitics, corners, coverage, constrained,
exceptions, sdc, gatesim, routing, power, ir (0.098% on VDD, 0.090% on VSS),
mutants, lvs, drc and goals. The recorded setup figure, -10.923 ns, is the
shift mode's ``core_rst_n`` path below; the functional mode's worst is
-4.448 ns.

Open, each under its row of ``signoff/pending``:

- slack: setup -4.448 ns at the slow corner (539 of 7,782 endpoints),
  recovery -0.918 ns on the core reset tree (96 endpoints), hold -0.051 ns
  slow and -0.148 ns fast (18 endpoints). In shift mode ``core_rst_n``
  misses setup into the fabric domain's reset synchronizer by 10.9 ns,
  because the shift constraints give it the core ports' 10 ns budget; giving
  it the functional mode's bound instead moves the miss to its recovery
  paths (-0.757 ns), and a false path there fails sign-off's bound on
  crossings, so the constraints are unchanged.
- electrical: 334 pins over the slew limit at the slow corner (worst
  5.617 ns at ``_42047_/Y``), 69 over capacitance (worst 401 fF at
  ``u_core.u_lane2.capture_tap_reg[20]/Q``).
- clocks: 81 register clock pins over 150 ps of slew at the typical corner
  (worst 350 ps); port skew passes (0.346 ns slow against 0.5 ns).
- rtl: 775 of 3451 registers' next states not proved, 287 RTL registers
  without a partner, most of them set flops; the renaming of commit
  ``312dcb4`` that halved the count on the synthesized netlist did not carry
  to the final one.

Own checks
----------

``make -f checks/checks.mk checks-final FBC_BUILD=build/fb`` (the floorplan
check again once ``3_place.odb`` had been copied in):

- floorplan and scan: pass (13 chains, all 3,616 flops, 8 synchronizer first
  stages found and none ending a chain);
- slices: pass, 1,272 registers, largest distance 0.00 um;
- insertion delay: fail, 3.361 ns at
  ``u_core.u_pair01.pair_sum_i_reg[28]/CLK`` against 2.7 ns;
- idle power: pass, 4.61% (1.814 mW idle, 39.311 mW under the workload);
- four-state on the RTL and the final netlist: pass;
- scan shift through all 13 chains of the final netlist: pass.

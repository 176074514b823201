Antares-FBC releases
====================

Antares-FBC is released as the hardened level ``fbc``. Every release is one
commit of this repository, from which ``make signoff`` rebuilds the block in
an empty build folder and signs it off. Only ``SIGNOFF PASS`` of the
sign-off command counts as signed off, so release 1.0, which the sign-off
command left OPEN, is not signed off.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - ``THREADS`` of the recorded run
     - Sign-off
     - Run record
   * - 1.4
     - ``b6d1762``
     - 10
     - SIGNOFF PASS
     - ``runs/cts_04.rst``
   * - 1.3
     - ``57754fd``
     - 14
     - SIGNOFF PASS
     - ``runs/cts_03.rst``
   * - 1.2
     - ``6999caf``
     - 14
     - SIGNOFF PASS for ``fbc`` and ``fbc_eco1``
     - ``runs/eco1_03.rst``
   * - 1.1
     - ``9e04305``
     - 14
     - SIGNOFF PASS
     - ``runs/route_15.rst``
   * - 1.0
     - ``c397627``
     - 14
     - SIGNOFF OPEN
     - ``runs/route_13.rst``

Rebuilding a release
--------------------

To rebuild a release, check out its commit in a clean clone and run ``make
signoff`` with the ``THREADS`` setting of its recorded run. For release 1.4:

.. code-block:: sh

   git checkout b6d1762
   make signoff THREADS=10

Release 1.3 is rebuilt the same way from ``57754fd`` with ``THREADS=14``.
The flow's results do not depend on the thread count.

In an empty build folder, ``make signoff`` rebuilds every stage, then runs
the sign-off command of that commit and, beside it, the own checks on the
final database. The recorded runs also set ``SIGNOFF_ARGS=--record``, which
records the run in ``runs/signoff.csv``. In a clone outside the project's
checkout the lock item is not applicable, because the locked copy cannot be
reached there. The lock is compared in the project's checkout.

Figures
-------

The figures come from the recorded run of each release (its run record
and ``runs/README.rst``). An empty cell means that the records do not give
the figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
     - Release 1.2
     - Release 1.1
     - Release 1.0
   * - ``make signoff``
     - SIGNOFF PASS, 28 checks passed, every own check passing
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 28 checks passed for ``fbc`` and 29 for ``fbc_eco1``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF OPEN, 26 checks passed, slack and clocks open
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks passed (lock included)
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed for ``fbc`` and 30 for ``fbc_eco1``
     -
     - SIGNOFF FAIL, 27 checks passed, slack and clocks failed
   * - Setup, slow corner
     - +0.144 ns
     - +0.152 ns
     - +0.016 ns
     - +0.016 ns
     - -0.191 ns (6 endpoints miss)
   * - Hold, fast corner
     - +0.071 ns
     - +0.072 ns
     - +0.050 ns
     - +0.055 ns
     - +0.078 ns
   * - Clock slew, typical corner
     - 127 ps
     - 127 ps
     - 134 ps
     -
     - 158 ps (limit 150 ps)
   * - Core-clock insertion delay (own check, limit 2.7 ns)
     - 2.450 ns
     - 2.757 ns (fails)
     - 2.654 ns
     - 2.583 ns (2.549 ns with the check of ``7ed5b92``)
     - 2.846 ns (fails)
   * - Idle power (own check)
     - 4.81%
     - 4.35%
     - 5.64%
     - 5.65%
     - 5.33%
   * - Clock network at the workload (own check)
     - 9.22 mW
     - 10.28 mW
     - 19.35 mW (on release 1.1's database)
     -
     -
   * - Power at the workload (``power_mw``)
     - 50.80 mW
     - 51.87 mW
     - 61.16 mW
     - 61.07 mW
     - 63.437 mW
   * - Cell area
     - 595,240 um2
     - 598,063 um2
     - 627,777 um2
     - 620,227 um2
     - 625,910 um2

Release 1.4
-----------

Release 1.4 keeps the RTL of ``16e71fc``, the placement of release 1.3 and
its outline, pins and pin order, and builds a new clock tree
(``runs/cts_04.rst``). The core-clock insertion delay falls from 2.757 ns
to 2.450 ns, within the 2.7 ns limit, and the clock network at the
workload from 10.28 mW to 9.22 mW. The changes are these:

* Every root gate's loads are divided by the bands between the SRAM rows,
  and each band away from the gate gets a copy of the gate on the trunk at
  its own height (``CTS_BAND_MIN``, tree t12, commit ``b49d418``).
* Each SRAM clock pin hangs on a buf_8 of its own beside the driver of the
  net that gives its lead, so that its wire leaves the level nets.
* The trunk below the first tap is shared among repeaters side by side,
  each within the fanout limit.
* The ``core_clk`` buffers are sized down while their sinks stay within
  2.30 ns at global route (``CTS_SIZE_CEILING``, tree t13, commit
  ``7828413``).
* The repair round on the routed database holds a resized slice register
  at its site and frees its row neighbours for the legalization (commit
  ``b6d1762``).

The recorded run is ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` of a
clean clone of ``b6d1762`` with an empty build folder, which ran without a
stop and exited 0 with every own check passing. ``signoff run
signoff/fbc.toml -D build=build/fbc --release`` ran on the same build with
the checkout at ``e359563``, which adds only the record and the emptied
pending list after ``b6d1762``. The first run of tree t13, from ``32d7249``,
stopped at the slice check of the hand-off, because its repair round had
moved a resized slice register 11.38 um.

Release 1.3
-----------

Release 1.3 re-implements the block from the RTL of commit ``16e71fc``,
which folds ECO 1 into the RTL, the testbench and the model and therefore
has the function of release 1.2. It keeps release 1.2's outline, pins and
pin order. Its clock tree is sized to its loads, which brings the clock
network at the workload from 19.35 mW to 10.28 mW and the power at the
workload from 61.16 mW to 51.87 mW. The tree changed as follows
(``runs/cts_02.rst`` and ``runs/cts_03.rst``, section *Trees*):

* Each clock buffer takes the smallest size for 0.16 ns of slew at the slow
  corner with 0.10 ns of margin to the latest sink. Balancing stages are
  buf_2, and no dummy loads are placed (tree t4).
* The sizing reads global-route parasitics, and the drivers of the SRAM
  clock pins get back their size from before the sizing (trees t5 and t6).
* Every cell of a root gate's enable cone is placed beside its gate, and
  fine gate copies take up to five registers (``CTS_GATE_GROUP = 5``,
  tree t8).
* The balancing reads each subtree's mean on global-route parasitics, and
  every detailed route of the repair round unmarks congested guides first
  (tree t10).
* The repair round on the routed database buffers the far loads of every
  long net on a path near a setup miss, and places a buffer beside a slew
  or capacitance miss whose driver has no larger size (tree t11, commit
  ``57754fd``).

The own checks judge the clock network at the workload against 11.0 mW, and
the sign-off configuration has a goal of 53.0 mW for ``power_mw``.

The recorded run is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of a
clean clone of ``57754fd`` with an empty build folder, which ran without a
stop. Every own check passed except the core-clock insertion delay
(2.757 ns against 2.7 ns), which stays open in ``signoff/pending`` (README,
section *Open items*), so ``make signoff`` exits non-zero on that check
alone. ``signoff run signoff/fbc.toml -D build=build/fbc --release`` ran on
the same build with the checkout at ``7299bc0``, which adds only the record
and the pending row after ``57754fd``. It gave SIGNOFF PASS, the record's
17 figures among the 29 checks passed.

The run record is ``runs/cts_03.rst`` (trees t8 to t11 and the release
build). Trees t1 to t7 and the first build of release 1.3 are in
``runs/cts_02.rst``. That build, of commit ``0c6fe6d`` resumed at
``78d0db3`` with one ECO round, gave SIGNOFF FAIL on setup slack alone
(-0.078 ns), and its clock network read 11.38 mW against the 11.0 mW
target.

Release 1.2
-----------

Release 1.2 is commit ``6999caf``. It adds the counter ``rx_saturated`` at
readback address 262 (*Antares-FBC specification*, section *Readback and
counters*) as a functional ECO on the routed database of release 1.1. The
ECO's stage synthesized the patched RTL on its own, placed the new
registers' cones and a readback patch into fill sites of release 1.1's
final database, stitched the new scan flops into the nearest chain and
routed the change incrementally. No release cell was moved or resized.

The recorded run is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a
clean clone of ``6999caf`` with an empty build folder, which ran without a
break. It rebuilt release 1.1, whose routes repeated those of
``runs/route_15.rst``, and then the ECO. Both configurations
(``signoff/fbc.toml`` and ``signoff/fbc_eco1.toml``) gave SIGNOFF PASS, and
every own check of both passed. ``signoff run --release`` on the same build
then passed both configurations.

When you run ``make signoff`` at ``6999caf``, it rebuilds release 1.1 and
the ECO and signs off both. From commit ``16e71fc`` on, the ECO's patches,
its stage and its sign-off configuration are no longer part of the sources,
and ``make signoff`` builds and signs off the single configuration ``fbc``.

The attempts of the ECO's stage are in ``runs/eco1_01.rst``,
``runs/eco1_02.rst`` and ``runs/eco1_03.rst``, and the recorded run is in
``runs/eco1_03.rst``, section *Recorded run*.

Release 1.1
-----------

Release 1.1 is commit ``9e04305``, and its RTL was frozen from commit
``dae9547``. Against release 1.0, the clock tree splits the far bands of
the lanes', stream and configuration branches onto root gate copies on the
trunk, with the stream gate's balancing delay above the gate
(``runs/route_14.rst``). The repair round on the routed database re-hangs
far leaf buffers of the latest registers and buffers long single-load wires
from logic drivers near setup misses (``runs/route_15.rst``).

The build did not come from one uninterrupted run. ``make hand-off
THREADS=14`` ran on a clean clone of commit ``2280457``. The repair round on
the routed database and the stages after it then ran three times, at
``fee3bcb``, ``183408e`` and ``e4104c2``, each from the same routed
database. Before the sign-off step the clone was fast-forwarded to
``9e04305``, which changes only ``signoff/pending``, documents and run
records after ``e4104c2``. ``make signoff THREADS=14 SIGNOFF_ARGS=--record``
then gave SIGNOFF PASS with 28 checks passed, and the lock, frozen,
rebuilt, levels, faults and record items not applicable. The lock, compared
in the project's checkout, passed (2 of 2 items). The recorded run of
release 1.2 rebuilt release 1.1 from an empty folder without a break, its
routes repeated those of ``runs/route_15.rst``, and ``signoff/fbc.toml``
gave SIGNOFF PASS on it with the same slack.

Two corrections to the checks and views of release 1.1 came after the
release:

* The insertion-delay check read the kit's newer cell Liberty until
  ``7ed5b92``, whose capacitance ranges put the latest sink 34 ps later
  (2.583 ns at ``product_carry_q_reg[19]``). The check now reads the
  platform's Liberty, as the flow, the views and sign-off do, and gives
  2.549 ns at ``u_core.u_lane2.product_carry_q_reg[20]``, the figure of a
  timing session on the hand-off files.
* The Liberty views of release 1.1 counted the 20 fF output load twice in
  every clock-to-output arc, up to 116 ps at the slow corner and 46 ps at
  the fast corner. ``flow/timing_model.tcl`` leaves the SDC's loads out
  since ``a189602``, and the view check (``checks/compare_views.py``) then
  finds no arc of the release 1.1 build more than 20 ps from the netlist's
  own timing. Views built before that commit, such as those of a rebuild at
  ``9e04305``, should be replaced.

Release 1.0
-----------

Release 1.0 is commit ``c397627``. Its clock tree clones the fine gates per
four registers, places the correlator's root gate on the trunk, lets the
tree builder distribute below the root gates and balances every subtree by
delay stages. The release also carries the outline set by its corners, the
shift mode's case analysis on ``core_rst_n``, the port budgets taken from
the extracted tree in both repair rounds, and the hand-off of both modes'
SDC.

The recorded run is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a
clean clone of commit ``a73aed5``, with every stage built from an empty
build folder. Before the sign-off step the checkout was fast-forwarded to
``c397627``, which changes only ``signoff/pending``, documents and run
records, so the recorded run names that commit. The sign-off command gave
SIGNOFF OPEN with setup slack and clock slew open. Setup missed by
0.191 ns at the stream root gate's enable from the ``rpt_tx_valid`` pin,
and the clock pin of ``u_core.u_history.write_pending_reg[0]`` reached
158 ps at the typical corner. The own insertion-delay check failed at
2.846 ns. ``signoff run signoff/fbc.toml --release`` on the same build gave
SIGNOFF FAIL on the same two items. The run record is
``runs/route_13.rst``.

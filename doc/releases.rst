Antares-FBC releases
====================

Antares-FBC is released as the hardened level ``fbc``, from release 1.5 as
the spare-cell base ``fbc`` with the metal-only ECO ``fbc_eco2`` on top, and
from release 1.6 with the metal-only ECO ``fbc_eco3`` on ECO 2.
Every release is one commit of this repository, from which ``make signoff``
rebuilds the block in an empty build folder and signs off every level that
the commit builds. Only ``SIGNOFF PASS`` of the sign-off command counts as
signed off, so release 1.0, which the sign-off command left OPEN, is not
signed off.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - ``THREADS`` of the recorded run
     - Sign-off
     - Run record
   * - 1.6
     - ``0f76cad``
     - 10
     - SIGNOFF PASS for ``fbc`` (29 checks passed), ``fbc_eco2`` (30) and ``fbc_eco3`` (30)
     - ``runs/eco3_01.rst``
   * - 1.5
     - ``6717cf8``
     - 10
     - SIGNOFF PASS (28 checks passed) for ``fbc`` and SIGNOFF PASS (29 checks
       passed) for ``fbc_eco2``
     - ``runs/eco2_01.rst``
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
signoff`` with the ``THREADS`` setting of its recorded run. For release 1.6:

.. code-block:: sh

   git checkout 0f76cad
   make signoff THREADS=10

This builds the base in ``build/fbc``, ECO 2 in ``build/fbc_eco2`` and ECO 3
in ``build/fbc_eco3``, then runs the three sign-off configurations side by
side, each with ``SIGNOFF_JOBS`` cores (5 by default), and the own checks of
the three databases beside them. The ECO stages route at ``ECO_THREADS`` (8
by default) whatever ``THREADS`` says, because their incremental route
repeats exactly only at a fixed thread count. Release 1.5's commit names
the same setting ``ECO2_THREADS``. Use the recorded ``THREADS`` for the rest of the flow as well, because
only a run at the same thread count is known to give the same layout.

In an empty build folder, ``make signoff`` rebuilds every stage, then runs
the sign-off command of that commit and, beside it, the own checks on the
final database. The recorded runs also set ``SIGNOFF_ARGS=--record``, which
records the run in ``runs/signoff.csv``. In a clone outside the project's
checkout the lock item is not applicable, because the locked copy cannot be
reached there. The lock is compared in the project's checkout.

To run ``signoff run --release`` on a build made elsewhere, give the ECO's
folder with ``-D build=`` and the folder of the database that it changed
with ``-D base=``, and run it from a checkout whose ``build/fbc_eco2`` or
``build/fbc_eco3`` is that same ECO folder (a link will do). An ECO's design
file names its patched sources under ``build/fbc_eco2/source`` or
``build/fbc_eco3/source`` relative to the checkout, so from any other
checkout the function, power and mutant checks of the ECO find no source
and fail.

Rebuilding release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is a single level with no spare cells. Rebuild it from its own
commit, which builds and signs off ``fbc`` alone:

.. code-block:: sh

   git checkout b6d1762
   make signoff THREADS=10

This was run again on a clean clone beside the recorded run of release 1.5.
It gave release 1.4's figures (setup +0.144 ns, hold +0.071 ns, power 50.80
mW, cell area 595,241 um2) and every own check passed. Its sign-off failed
on the record item alone, because ``runs/signoff.csv`` at ``b6d1762`` still
holds release 1.3's figures, and the record of release 1.4 was committed
after it, at ``e359563``. ``signoff run signoff/fbc.toml -D build=build/fbc``
on the same build from a checkout of ``e359563`` gave SIGNOFF PASS (29
checks passed, the lock not applicable in that clone).

Release 1.3 is rebuilt the same way from ``57754fd`` with ``THREADS=14``.

Figures
-------

The figures come from the recorded run of each release (its run record
and ``runs/README.rst``). For release 1.5 they are those of ECO 2, whose
database is handed off. An empty cell means that the records do not give
the figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.4
     - Release 1.3
     - Release 1.2
     - Release 1.1
     - Release 1.0
   * - ``make signoff``
     - SIGNOFF PASS (29 checks passed) for ``fbc_eco2`` and
       SIGNOFF PASS (28 checks passed) for ``fbc``
     - SIGNOFF PASS, 28 checks passed, every own check passing
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 28 checks passed for ``fbc`` and 29 for ``fbc_eco1``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF OPEN, 26 checks passed, slack and clocks open
   * - ``signoff run --release``
     - SIGNOFF PASS (31 checks passed) for ``fbc_eco2`` and
       SIGNOFF PASS (30 checks passed) for ``fbc``
     - SIGNOFF PASS, 30 checks passed (lock included)
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed for ``fbc`` and 30 for ``fbc_eco1``
     -
     - SIGNOFF FAIL, 27 checks passed, slack and clocks failed
   * - Setup, slow corner
     - +0.106 ns
     - +0.144 ns
     - +0.152 ns
     - +0.016 ns
     - +0.016 ns
     - -0.191 ns (6 endpoints miss)
   * - Hold, fast corner
     - +0.059 ns
     - +0.071 ns
     - +0.072 ns
     - +0.050 ns
     - +0.055 ns
     - +0.078 ns
   * - Clock slew, typical corner
     - 133 ps
     - 127 ps
     - 127 ps
     - 134 ps
     -
     - 158 ps (limit 150 ps)
   * - Core-clock insertion delay (own check, limit 2.7 ns)
     - 2.467 ns
     - 2.450 ns
     - 2.757 ns (fails)
     - 2.654 ns
     - 2.583 ns (2.549 ns with the check of ``7ed5b92``)
     - 2.846 ns (fails)
   * - Idle power (own check)
     - 4.85%
     - 4.81%
     - 4.35%
     - 5.64%
     - 5.65%
     - 5.33%
   * - Clock network at the workload (own check)
     - 9.09 mW
     - 9.22 mW
     - 10.28 mW
     - 19.35 mW (on release 1.1's database)
     -
     -
   * - Power at the workload (``power_mw``)
     - 50.79 mW
     - 50.80 mW
     - 51.87 mW
     - 61.16 mW
     - 61.07 mW
     - 63.437 mW
   * - Cell area
     - 608,720 um2
     - 595,240 um2
     - 598,063 um2
     - 627,777 um2
     - 620,227 um2
     - 625,910 um2

Release 1.6
-----------

Release 1.6 is commit ``0f76cad`` and consists of three levels. The base
``fbc`` and ECO 2 ``fbc_eco2`` are those of release 1.5, rebuilt from the
same inputs. ECO 3 (``fbc_eco3``) is a metal-only change on ECO 2's final
database. Its patches in ``eco/`` make a ``core_rst_n`` pulse clear the
output registers only when it resets the core, and clear the fabric's
readback request while the core is not ready (*Antares-FBC specification*
and *Antares-FBC interface*, places marked "Changed in release 1.6"). Its
change netlist ``eco/fbc_eco3_change.json`` moves one pin of the base and
puts one AND gate on a spare, and ``signoff/fbc_eco3.toml`` holds its base
layers, pins, pin order and outline to ECO 2's final database with no cell
added, moved, removed or resized. The hand-off views are those of ECO 3's
final database. The idle-power check judges its 15% limit at the slow
corner from this release on, and prints the typical figure beside it.

The build folder was started empty at ``ff292a2``, and ``make`` filled it
stage by stage while the commits up to ``0f76cad`` landed. No input of the
base's stages changed in that time. ECO 2's stage ran once, with the stage
script of ``b820ae0``, and ECO 3's once. The recorded run is ``make signoff
THREADS=10 SIGNOFF_ARGS=--record`` of ``0f76cad`` in that checkout. It
rebuilt no stage, because every stage's inputs matched by content, wrote
the three hand-off folders again and ran the three sign-off configurations
and the own checks (``runs/eco3_01.rst``). ``signoff run --release`` on the
same build gave SIGNOFF PASS for the three levels (30, 31 and 31 checks
passed). ECO 2's stage on the rebuilt
base chose the same 15 spares at the same distances and routed the same 47
nets as in release 1.5. The commits after ``0f76cad`` add the record, the
documents and a fallback in ``.ci/run`` that installs pytest from the
distribution. None of them changes an input of a build stage or of
sign-off. ``.ci/run`` on a clean clone of the commit that adds the fallback,
with a bare ``PATH`` and an empty ``HOME``, passed its seven steps in
699 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base ``fbc``
     - ECO 2 ``fbc_eco2``
     - ECO 3 ``fbc_eco3``
   * - Setup, slow corner (sign-off)
     - +0.110 ns
     - +0.106 ns
     - +0.106 ns
   * - Hold, fast corner (sign-off)
     - +0.079 ns
     - +0.059 ns
     - +0.059 ns
   * - Power at the workload (sign-off)
     - 50.79 mW
     - 50.79 mW
     - 50.79 mW
   * - Core-clock insertion delay (own check)
     - 2.467 ns
     - 2.467 ns
     - 2.467 ns
   * - Idle power, slow corner (own check)
     - 4.86%
     - 4.86%
     - 4.86%
   * - Clock network at the workload, typical corner (own check)
     - 9.09 mW
     - 9.09 mW
     - 9.09 mW
   * - Cell area (sign-off)
     - 608,720 um2
     - 608,720 um2
     - 608,720 um2

Release 1.5
-----------

Release 1.5 is commit ``6717cf8`` and consists of two levels.
The spare-cell base ``fbc`` is the RTL of ``16e71fc`` built with the flow of
release 1.4, and ``flow/place_spares.py`` places 45 groups of spare cells
FIRM and ``dont_touch`` before global placement (*Antares-FBC
implementation*, section *Spare cells*). Because the groups take room in the
rows before the placer runs, the base has a placement, a clock tree and
routes of its own, and no layout figure of release 1.4 carries over.

ECO 2 (``fbc_eco2``) is a metal-only change on the base's final database
(*Antares-FBC implementation*, section *Metal-only ECO*). Its patches in
``eco/`` make the ID register read 0x4642_4302 and add CTRL bit 3
(``rx_mute``), its change netlist ``eco/fbc_eco2_change.json`` puts 15 new
cells on spares, and ``signoff/fbc_eco2.toml`` holds its base layers, pins,
pin order and outline to the base with no cell added, moved, removed or
resized. The hand-off views are those of ECO 2's final database.

The recorded run is ``make signoff THREADS=10
SIGNOFF_ARGS=--record`` of a clean clone of ``6717cf8`` with an
empty build folder (``runs/eco2_01.rst``). The commits after
``6717cf8`` add the run records, the documents, the spare-group
map and a corrected CI rule (``ci-eco2`` runs ECO 2's early check on the
base's placed database instead of the resynthesized netlist). None of them
changes an input of a build stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base ``fbc``
     - ECO 2 ``fbc_eco2``
   * - Setup, slow corner (sign-off)
     - +0.110 ns
     - +0.106 ns
   * - Hold, fast corner (sign-off)
     - +0.079 ns
     - +0.059 ns
   * - Power at the workload (sign-off)
     - 50.79 mW
     - 50.79 mW
   * - Core-clock insertion delay (own check)
     - 2.467 ns
     - 2.467 ns
   * - Clock network at the workload (own check)
     - 9.09 mW
     - 9.09 mW
   * - Cell area (sign-off)
     - 608,720 um2
     - 608,720 um2

Release 1.4
-----------

Release 1.4 keeps the RTL of ``16e71fc``, the placement of release 1.3
and its outline, pins and pin order, and builds a new clock tree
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

The latest sink came 2.546 ns from the pin at global route and 2.450 ns on
the routed database, at ``u_core.u_lane2.product_sum_i_reg[9]`` in the
lanes' band south of the history banks, and the SRAM pins led their own
flops by 0.77 to 0.87 ns. The tree had 21 buf_16, 65 buf_8, 172 buf_4,
280 buf_2 and 124 buf_1 after the tree stage, with 770 gate cells,
32,173 um2 in all. On the routed database the clock group was 9.22 mW of
32.99 mW of standard-cell power.

For the chip, release 1.4 has the function, ports, outline, pins, pin order
and supply straps of release 1.2, and the pin check holds its final
abstract to release 1.2's table. Every other hand-off file is new, so the
views, the chain lengths and the flop order must come from the release 1.4
hand-off. Its Liberty views give these clock latencies from the pin with an
ideal edge (rising edges, release 1.3's figure in parentheses):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Liberty, earliest to latest
   * - ``core_clk``
     - slow
     - 1.102 to 2.200 ns (0.952 to 2.460 ns)
   * - ``core_clk``
     - fast
     - 0.454 to 0.980 ns (0.425 to 1.151 ns)
   * - ``hclk``
     - slow
     - 0.486 to 0.717 ns (0.482 to 0.721 ns)
   * - ``hclk``
     - fast
     - 0.215 to 0.311 ns (0.211 to 0.313 ns)

On the bench's workload at the typical corner, sign-off gives 50.80 mW for
the block (51.87 mW in release 1.3), about 42 mA from the 1.2 V supply. The
idle-power script gives 32.99 mW of standard cells, of which the clock
network takes 9.22 mW (34.15 mW and 10.28 mW in release 1.3), and
21.35 mW in the SRAMs. Idle power is 4.81% of the workload's standard-cell
power. The static drop that sign-off reads inside the block is 0.055% on
``VDD`` and 0.039% on ``VSS``.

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

The sizing started from the clock power of release 1.2's routed database
(typical corner, extracted parasitics, the workload's activity), where the
clock network took 19.35 mW of 43.72 mW. ``flow/clock_cells.py`` and a
power session by cell gave this split:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power (mW)
   * - Tree builder buffers, all buf_16
     - 466
     - 14.57
   * - Fine gate copies (sg13g2_slgcp_1)
     - 897
     - 2.40
   * - Dummy loads of the tree builder
     - 200
     - 0.85
   * - Leaf group buffers (buf_8 and buf_16)
     - 71
     - 0.65
   * - Balancing stages (buf_8)
     - 57
     - 0.46
   * - Port, trunk, root gates, gate drivers, SRAM leads
     - 16
     - 0.42

The tree of release 1.3 (t11 of ``runs/cts_03.rst``) has 73 buf_16,
47 buf_8, 127 buf_4, 244 buf_2 and 105 buf_1 after the tree stage, with
762 gate cells, 32,743 um2 in all against 55,660 um2 in release 1.2. On the
routed database the clock group is 10.28 mW of 34.15 mW of standard-cell
power. Copies of up to four registers (tree t6 of ``runs/cts_02.rst``, 917
gate cells) read 11.38 mW, over the 11.0 mW target. Every tree with copies
of five or six registers came 2.73 to 2.78 ns from the pin, over the 2.7 ns
limit, against 2.633 ns for t6, and the latest path in t8, t10 and t11 is
the same correlator level net round the banks. That routed path
(``u_core.u_tap_update.shifted_i_reg[27]``) read 2.797 ns with the kit
Liberty (2.757 ns with the platform Liberty of the own check). Against the
budget of *Antares-FBC implementation*, section *Clocking*, its balancing
stages took 0.328 ns for 0.20 ns and its level net into the leaf with the
leaf buffer 0.686 ns for 0.41 ns.

The recorded run is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of a
clean clone of ``57754fd`` with an empty build folder, which ran without a
stop. Every own check passed except the core-clock insertion delay
(2.757 ns against 2.7 ns), which stayed open in ``signoff/pending``, so
``make signoff`` exited non-zero on that check alone. ``signoff run
signoff/fbc.toml -D build=build/fbc --release`` ran on the same build with
the checkout at ``7299bc0``, which adds only the record and the pending row
after ``57754fd``. It gave SIGNOFF PASS, the record's 17 figures among the
29 checks passed.

For the chip, release 1.3 has the function, ports, outline, pins, pin order
and supply straps of release 1.2, and the pin check holds its final abstract
to release 1.2's table. Every other hand-off file is new, and the scan
chains are stitched afresh, so the chain lengths and flop order must come
from the release 1.3 hand-off. Its Liberty views give these clock latencies
(rising edges, release 1.1's figure in parentheses):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Liberty, earliest to latest
   * - ``core_clk``
     - slow
     - 0.952 to 2.460 ns (0.974 to 2.261 ns)
   * - ``core_clk``
     - fast
     - 0.425 to 1.151 ns (0.450 to 1.139 ns)
   * - ``hclk``
     - slow
     - 0.482 to 0.721 ns (0.468 to 0.570 ns)
   * - ``hclk``
     - fast
     - 0.211 to 0.313 ns (0.212 to 0.258 ns)

The latest ``core_clk`` sink is ``u_core.u_tap_update.shifted_i_reg[27]/CLK``,
2.757 ns from the pin at the slow corner in the insertion-delay check
(2.654 ns in release 1.2), over the specification's 2.7 ns. The ``hclk``
tree is later than in release 1.1 because its buffers are smaller.

On the bench's workload at the typical corner, sign-off gives 51.87 mW for
the block (61.16 mW in release 1.2), about 43 mA from the 1.2 V supply
(51 mA in release 1.2). The idle-power script gives 34.15 mW of standard
cells, of which the clock network takes 10.28 mW (43.72 mW and 19.35 mW in
release 1.1's routed database), and 21.35 mW in the SRAMs. Idle power is
4.35% of the workload's standard-cell power. The static drop that sign-off
reads inside the block is 0.06% on ``VDD`` and 0.07% on ``VSS`` (0.059% and
0.083% in release 1.1).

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

The counter counts the cancelled receive samples that the 12-bit
saturation of the residual clips in I, in Q or in both. An RB_ADDR write of
262 starts a readback in release 1.2 and gets ERROR in release 1.1, and
every other address keeps its outcome. A host that never reads 262 sees the
behaviour of release 1.1 at every port, cycle for cycle. The write outcomes
are given in the *Antares-FBC interface*, section *AHB transfers*.

The pins and the outline are those of release 1.1. The ECO places its new
cells in free sites and removes only filler cells there. Every hand-off view
is rebuilt from the database of the ECO. The GDS, the netlist, both Liberty
views, both SPEF files and both SDC files are new, and the LEF abstract
keeps the pins and the outline of release 1.1, so the whole set must be
replaced together. Chain 10 holds the 34 new
scan flops and is 326 flops long, and the other chains are those of
release 1.1 (``scan_chains.csv`` of the run of ``6999caf``).

The recorded run is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a
clean clone of ``6999caf`` with an empty build folder, which ran without a
break. It rebuilt release 1.1, whose routes repeated those of
``runs/route_15.rst``, and then the ECO. Both configurations
(``signoff/fbc.toml`` and ``signoff/fbc_eco1.toml``) gave SIGNOFF PASS, and
every own check of both passed. ``signoff run --release`` on the same build
then passed both configurations. The ECO gave setup +0.016 ns at the slow
corner and hold +0.050 ns at the fast corner, with the same worst setup path
as release 1.1. Its latest core-clock sink is
``u_core.u_counters.saturated_count_reg[16]`` at 2.654 ns, against
2.549 ns in release 1.1, because the count's clock gates hang on the net
that feeds the leaves of the stream branch. Idle power is 5.64% of the
workload's (5.65% in release 1.1).

When you run ``make signoff`` at ``6999caf``, it rebuilds release 1.1 and
the ECO and signs off both. From commit ``16e71fc`` on, the ECO's patches,
its stage and its sign-off configuration are no longer part of the sources,
and ``make signoff`` builds and signs off the single configuration ``fbc``.

The attempts of the ECO's stage are in ``runs/eco1_01.rst``,
``runs/eco1_02.rst`` and ``runs/eco1_03.rst``, and the recorded run is in
``runs/eco1_03.rst``, section *Recorded run*.

Verification of ECO 1
~~~~~~~~~~~~~~~~~~~~~

The ECO's bench was the release bench with the counter's checks added as a
patch, which the main bench now contains. The new counter's checks run
inside the ``saturation`` run, because the bench is limited to twelve runs,
and the ``registers`` run's refused writes of RB_ADDR moved from 262, now a
counter, to 263. The 2^32 wrap of the counter cannot be reached in
simulation, as with the other counters, and neither can the count's upper
half, which takes 65,536 clipped samples. The sign-off command's design,
bench and coverage checks on the patched RTL passed (twelve runs in 20.6 s,
925 of 927 lines and 384 of 385 branches, the two lines being that
upper-half step). Its mutant draw with the default seed put no mutant in the
new logic, and the draw with seed 2 put one there (``readback_counter``
stuck at 1), which the ``registers`` run caught. Three mutants of the new
logic were also made by hand, and each made the ``saturation`` run fail:

.. list-table::
   :header-rows: 1

   * - Change
     - First mismatch
   * - ``clipped_i | clipped_q`` made ``clipped_i & clipped_q``
     - readback 262 returned 0, expected 3
   * - counter select 6 made 7
     - readback 262 returned 0, expected 3
   * - reset of ``saturated_count`` removed
     - readback 262 returned 0x310, expected 0

Mutant draws with seeds 3 to 12 were run on the patched RTL, one seed at a
time, with the ECO's sign-off configuration of commit ``6999caf`` (``--only
mutants --seed N -j 2``) and the bench as it was before the check described
below. Each took 409 to 696 s. The draws of seeds 3 and 8 failed the bar
over all modules (24 and 25 of 30 caught) on survivors outside the new
logic, and the other eight passed both bars. The table lists every mutant
that the ten draws put in the new logic, with the address check whose upper
limit moved to 262 counted as new. Line numbers are those of the patched
source, which the RTL now holds. The mutants of seeds 10 and 11 in that
check act alike, so the table holds 17 distinct mutants. No draw landed on
the counter select branch (``select == 3'd6``) or on the new ports and
wiring of ``fbc_core``.

.. list-table::
   :header-rows: 1

   * - Seed
     - Mutant place and change
     - Verdict
     - Run that caught it
   * - 3
     - ``fbc_counters`` line 52, ``saturated_count[1]`` inverted
     - caught
     - ``saturation``
   * - 3
     - ``fbc_counters`` line 61, ``saturated_count[15:0] == 16'hfffe``
       stuck at 0
     - survives
     - none (upper half)
   * - 4
     - ``fbc_ahb_regs`` line 165, ``readback_counter`` stuck at 0
     - caught
     - ``fabric_reset``
   * - 4
     - ``fbc_rx_path`` line 64, ``clipped_i | clipped_q`` stuck at 0
     - caught
     - ``saturation``
   * - 5
     - ``fbc_rx_path`` line 64, ``in_valid`` stuck at 1 in
       ``in_valid & cancel``
     - caught
     - ``saturation``
   * - 5
     - ``fbc_counters`` line 60, bit 4 of the lower-half increment stuck
       at 0
     - caught
     - ``saturation``
   * - 6
     - ``fbc_counters`` line 64, bit 9 of the upper-half increment stuck
       at 1
     - survives
     - none (upper half)
   * - 6
     - ``fbc_counters`` line 52, ``saturated_event`` never reset
     - survived, caught with the new check
     - ``saturation``
   * - 6
     - ``fbc_rx_path`` line 64, ``clipped_q`` stuck at 0 in
       ``clipped_i | clipped_q``
     - caught
     - ``saturation``
   * - 7
     - ``fbc_counters`` line 52, ``saturated_event`` inverted
     - caught
     - ``saturation``
   * - 8
     - ``fbc_counters`` line 61, ``saturated_count[15:0] == 16'hfffe``
       stuck at 1
     - caught
     - ``saturation``
   * - 8
     - ``fbc_counters`` line 59, ``saturated_low_full`` stuck at 1
     - caught
     - ``saturation``
   * - 9
     - ``fbc_counters`` line 64, ``saturated_count[18]`` inverted at the
       upper-half increment
     - survives
     - none (upper half)
   * - 9
     - ``fbc_counters`` line 63, ``saturated_event && saturated_low_full``
       stuck at 1
     - caught
     - ``saturation``
   * - 10
     - ``fbc_ahb_regs`` line 165, ``readback_address <= COUNTER_LAST``
       stuck at 0
     - caught
     - ``fabric_reset``
   * - 11
     - ``fbc_ahb_regs`` line 165, the same comparison stuck at 0 where the
       range check uses it
     - caught
     - ``fabric_reset``
   * - 11
     - ``fbc_counters`` line 52, ``saturated_count`` never reset
     - caught
     - ``saturation``
   * - 12
     - ``fbc_rx_path`` line 68, ``clipped_i`` stuck at 1 as the condition
       of the I clip
     - caught
     - ``fabric_reset``

The ``saturated_event`` survivor of seed 6 was a gap in the bench. The
``saturation`` run now adds a short ``core_rst_n`` pulse after its
``hresetn`` phase. The pin is sampled low at exactly three edges and a
clipped receive strobe falls on the fourth, so the internal reset starts at
the fifth edge as ``saturated_event`` rises. The port clear has ended by
then and no strobe follows at once, so no stream clock edge falls within the
reset. A flag without its reset survives the pulse and steps the cleared
count at the next stream edge, and counter 262 then reads 1 where 0 is
expected. The pulse clears the taps, so the run's longer core reset that
follows now sees full-scale samples that are no longer clipped, with the
count already at 0. With this bench, the ECO's configuration with ``--only
design,bench -j 2`` passed all twelve runs (12.9 s of simulation together),
and a repeat of the seed 6 draw with ``--only mutants --seed 6 -j 2`` caught
the mutant in the ``saturation`` run. Its other verdicts were unchanged, and
its control bar rose from 14 to 15 of 20. The draws of the other seeds have
not been run again with this bench.

The three survivors in the count's upper half change nothing before 65,536
clipped samples. At most one sample is accepted in a slot of 64 edges, so
such a test needs over 4.19 million core edges, where the whole
``saturation`` run simulates about 233,000 edges in about 1.5 s. At that rate
it would add about 27 s to the 12.9 s of the twelve runs, against the 40 s
that the sign-off command allows for all runs together, so no test was added
for them.

The recorded run of release 1.2 ran the patched bench with this check on
the RTL, on the resynthesized netlist and on the ECO's final netlist. Every
run passed (24 of 24 gate-level items), and so did equivalence with the
resynthesized netlist, the comparison with the patched RTL, coverage
(99.78% of lines and 99.74% of branches, the gap being the count's upper
half) and the default mutant draw (27 of 30, and 20 of 20 control mutants).
Of the other mutant seeds, only those listed above were run.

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
  ``7ed5b92``. That view has the same nominal pin capacitances but adds
  capacitance ranges, and the timer takes the top of each range for late
  arrivals, so every clock stage was about 1% slower and the latest sink
  read 2.583 ns at ``product_carry_q_reg[19]``. The check now reads the
  platform's Liberty, as the flow, the views and sign-off do, and gives
  2.549 ns at ``u_core.u_lane2.product_carry_q_reg[20]``, the figure of a
  timing session on the hand-off files. The two sinks are 0.05 ps apart,
  and the check now reads arrivals to six digits.
* The Liberty views of release 1.1 counted the 20 fF output load twice in
  every clock-to-output arc, 78 to 116 ps too much at the slow corner and
  32 to 46 ps at the fast corner, because the view session kept the SDC's
  output load, which the table then adds again. ``flow/timing_model.tcl``
  leaves the SDC's loads out since ``a189602``, and views written again
  from the same database read 0 of 1,020 arcs more than 20 ps from the
  netlist's own timing in the view check (``checks/compare_views.py``).
  Views built before that commit, such as those of a rebuild at
  ``9e04305``, should be replaced.

Integration figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those that the integration notes gave for release
1.1. They come from the run of ``9e04305`` (``runs/route_15.rst``), the
hand-off figures from its build folder and the sign-off figures from
``make signoff`` on that build. The pins are those that every later release
keeps.

The read-back of the hand-off SDC gave the worst slack below, setup at the
slow corner and hold at the fast corner. The worst output hold in
functional mode was +0.149 ns at ``rpt_rx_q[5]``, where sign-off gave
+0.147 ns. Sign-off gave the same worst setup at the same endpoint and the
same worst hold and shift-mode setup.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - ``func``
     - +0.016 ns at ``u_core.g_lane3.u_lane3.product_sum_q_reg[15]/D``
     - +0.055 ns at ``u_core.u_lane2.product_carry_q_reg[9]/SCD``
   * - ``shift``
     - +5.417 ns at ``u_cdc.u_core_ready_sync.stage1_reg/D``, a
       ``set_max_delay`` bound
     - +0.055 ns at ``u_core.u_lane2.product_carry_q_reg[9]/SCD``

The hand-off checks gave 1,272 slice registers with a largest distance of
0.00 um, and idle power of 5.65% (2.472 mW against 43.723 mW). The latencies
and the mean register arrival were these (rising edges). The timing session
read the hand-off netlist, SPEF and ``fbc_func.sdc``, which adds the port
driver and the 5% derates, 0.29 ns on the latest ``core_clk`` sink and
0.43 ns on the latest ``hclk`` sink at the slow corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Liberty
     - Timing session
     - Mean arrival (sign-off)
   * - ``core_clk``
     - slow
     - 0.974 to 2.261 ns
     - 1.084 to 2.549 ns
     - 2.098 ns
   * - ``core_clk``
     - fast
     - 0.450 to 1.139 ns
     - 0.488 to 1.262 ns
     - 0.952 ns
   * - ``hclk``
     - slow
     - 0.468 to 0.570 ns
     - 0.813 to 1.001 ns
     - 0.905 ns
   * - ``hclk``
     - fast
     - 0.212 to 0.258 ns
     - 0.329 to 0.411 ns
     - 0.370 ns

At the typical corner the mean arrival was 1.375 ns for ``core_clk`` and
0.565 ns for ``hclk``. The earliest ``core_clk`` sink was the clock pin of
``u_hist_bank1`` at both corners, and the latest
``u_core.u_lane2.product_carry_q_reg[20]/CLK`` at the slow corner and
``u_core.u_lane2.capture_tap_reg[0]/CLK`` at the fast corner. The port skew
was 0.219, 0.153 and 0.117 ns on 152 ``core_clk`` port registers at the
slow, typical and fast corners, and 0.050, 0.034 and 0.024 ns on 112
``hclk`` port registers. The furthest ``core_clk`` port register was
``u_core.u_tx_path.out_valid_reg``, clocked late. In shift mode the
furthest was ``u_core.probe_symbols[554]_reg``, clocked early, at 0.254 ns
(slow) and 0.153 ns (fast).

The written SDC named ``u_core.u_history.write_data_reg[89]/CLK`` and
``u_regs.data_write_reg/CLK`` as reference registers in both modes. The
input pins read 24 to 39 fF in the slow Liberty view, and ``hclk`` 109 fF.
The 13 chains held 292 flops each on ``core_clk`` and 112 on ``hclk``. In
``fbc_slow.spef`` the wire capacitance of ``clknet_port`` read 0.047 pF and
in ``fbc_fast.spef`` 0.037 pF.

The power behind the static drop was 61.1 mW, about 51 mA.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - ``VDD``
     - 0.059% (0.709 mV)
     - tie cell ``u_core.u_rx_path.out_q_reg[2]_1311``, (1026.4, 510.4) um
   * - ``VSS``
     - 0.083% (0.997 mV)
     - ``clkbuf_gate_2``, (961.7, 514.5) um

Sign-off passed recovery, removal, shift mode and the clock slew at every
register clock pin, and the frozen, rebuilt, levels, faults and record items
were not applicable. Every own check passed: the floorplan (54.04% starting
utilization, 13 chains), the slices, the insertion delay, the idle power,
four-state simulation of the RTL and of the final netlist, and scan shift
through all 13 chains.

Verification at release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command of the recorded run ran the bench on the RTL and,
from three random starts and from all ones, on the synthesized and the
final netlist. The twelve runs passed (16 of 16 bench items), coverage
left no line or branch uncovered, and the mutant draw caught 27 of 30
over all modules and 20 of 20 in control logic, with 4 of each drawing
proved equivalent. The 24 gate-level items passed, and equivalence and the
RTL comparison passed with ``scan_en`` at 0.

Before that run, the verification guide gave the figures of ``signoff run
signoff/fbc.toml -j 4 --only lock,design,bench,mutants,coverage`` on the
bench of commit ``50219c4`` with the checks past 2^20 and on short
``core_rst_n`` pulses added. It reached 913 of 913 lines and 377 of 377
branches and caught 27 of 30 mutants and 20 of 20 in control logic. The
runs took 27.8 s together on the RTL (16.1 s before those checks), and the
mutant check took 752 s (688 s before). With the same bench, ``signoff run signoff/fbc.toml
-j 3 --only gatesim`` on the netlists of the run of ``a73aed5`` passed 24 of
24 runs in 1,744 s, and each ``registers`` run took 340 to 465 s on the
final netlist, against a limit of 20 minutes a run.

Clock latency of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives each stage of the latest ``core_clk`` path in the routed
database of ``e38ebf1``, in that of the run of ``a73aed5`` (release 1.0) and
in that of the run of ``e4104c2`` (release 1.1), by ``flow/clock_stages.tcl``
on each run's slow extraction with the SDC's derates, beside the targets of
the tree of that time. Each cell's figure includes the wire that it drives.
The targets summed to 2.41 ns and left 0.29 ns for routed parasitics, which
had added 0.30 to 0.38 ns to the estimate after the tree in earlier runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``e38ebf1`` (ns)
     - Target (ns)
     - ``a73aed5`` (ns)
     - ``e4104c2`` (ns)
   * - Pin to port buffer, wire
     - 0.102
     - 0.11
     - 0.101
     - 0.101
   * - Port buffer, trunk and its repeater
     - 0.260
     - 0.40
     - 0.378
     - 0.382
   * - Balancing delay above the root gate
     - 0.176
     - 0
     - 0
     - 0
   * - Root gate
     - 0.219
     - 0.30
     - 0.268
     - 0.256
   * - Gate driver and branch wire
     - 0.277
     - 0.35
     - 0.315
     - 0.302
   * - Distribution to the fine gate
     - 0.884 (four levels, one a delay buffer)
     - 0.90 (three levels)
     - 1.540 (five levels)
     - 1.542 (six levels of the register tree, leaf included)
   * - Fine gate
     - 0.304
     - 0.35 (a copy with up to four registers)
     - 0.244
     - 0 (a register, no fine gate, is the latest sink)
   * - Fine gate's driver and its three-level tree
     - 1.284
     - 0 (none)
     - 0
     - 0
   * - Leaf buffer added after the tree
     - 0.179
     - 0 (none)
     - 0
     - 0
   * - Total
     - 3.685
     - 2.41
     - 2.846
     - 2.583

The two structural costs in ``e38ebf1`` were a fine gate that served 144
registers in three bands through a tree of its own, and leaf buffers added
below a tree that had already been balanced. Both were removed. In
``a73aed5`` the distribution missed its target. The lanes' branch held
about 220 gate copies and 1,000 registers over the whole core, and the tree
builder gave its copies five buffer levels, 0.64 ns over the target, with
0.51 ns of wire on the upper levels. A script that built the branches
bottom up saved levels after the tree but lost them to long wires at global
route (``runs/route_12.rst``, runs D to G). Three trees were tried
(``runs/route_12.rst``, attempts 1 to 3), and the routed tree of
``a73aed5`` missed at 2.846 ns.

The tree of ``f40e69e`` (``runs/route_14.rst``) gave the lanes' far band a
root gate copy of its own on the trunk and clustered the gate copies within
150 um, so the lanes' copies needed one level fewer. Routed, it read
2.701 ns at twelve capture registers whose three leaf buffers the tree
builder had hung 264 to 293 um south across its split line. The repair
round re-hung such leaves on a nearer, earlier driver of the same tree, and
the run of ``e4104c2`` read 2.583 ns at
``u_core.u_lane2.product_carry_q_reg[19]``, 0.117 ns inside the limit
(``runs/route_15.rst``). The latest path was then one of the register
tree's six levels below the lanes' gate driver, with no fine gate. Its two
upper distribution wires (0.143 and 0.188 ns) were the largest single items
left.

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

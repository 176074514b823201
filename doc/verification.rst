Antares-FBC verification
========================

The block is verified against the *Antares-FBC specification* by a
self-checking testbench (``tb/fbc_tb.sv``) and a bit-exact Python reference
model (``model/fbc_model.py``), both written from the specification and not
from the RTL. The model generates the stimulus and the expected outputs of the
vector runs into ``tests/cases/`` (``python3 tests/cases/generate.py``), and
the bench compares every output sample, every tap and every counter. The
sign-off command runs the bench on the RTL, on the synthesized netlist and on
the final netlist, and measures coverage and mutants.

Release 1.6 is verified at its three levels. The base ``fbc`` has the RTL,
bench and model of release 1.4 in ``rtl/``, ``tb/`` and ``model/``, and its
sign-off runs them as they stand. ECO 2 (``fbc_eco2``) changes copies of all
three with its patches in ``eco/``, which ``make eco2-source`` applies in
``build/fbc_eco2/source``. ECO 3 (``fbc_eco3``) applies ECO 2's patches and
then its own to the RTL and bench in ``build/fbc_eco3/source`` (``make
eco3-source``), and leaves the model as ECO 2 has it. Each ECO's sign-off
runs its patched bench on its patched RTL, on that RTL resynthesized and on
its final netlist.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - one sample every 64 cycles against a synthetic echo with a tap in
       every lane, four windows and their tap updates. The run prints
       ``FIGURE slot_cycles`` and ``FIGURE rx_latency_cycles`` and gives the
       activity for power.
   * - ``dab_spacing``
     - receive strobes 67 and 68 cycles apart with the transmit phase
       stepped across every edge of the gap between slots
   * - ``saturation``
     - saturation of the transmit output, estimate, residual and taps, both
       ways. The run goes on with the ``saturation_count`` vectors, which
       read ``rx_saturated`` back in traffic, and ends with clipped samples
       around ``hresetn``, a three-edge ``core_rst_n`` pulse and a longer
       core reset.
   * - ``tx_stop``
     - transmit stopped for two windows while receive runs, then 640 slots
       whose estimate sums lie on a rounding boundary
   * - ``rx_gap``
     - a receive gap of about 100 slots, hot standby with the history
       flushed, and idle writes that fall on a resuming receive strobe
   * - ``overrun``
     - strobes closer than 64 cycles on both streams, and a full transmit
       queue
   * - ``config_change``
     - window, shift, enable and probe-level changes in mid-window, and a
       write in receive idle
   * - ``idle``
     - no strobes and no AHB traffic, with outputs that stay quiet. The run
       gives the idle activity.
   * - ``core_reset``
     - ``core_rst_n`` alone in mid-traffic after an even and an odd number of
       writes, with accesses during it and in the first cycle after it
   * - ``fabric_reset``
     - ``hresetn`` alone in mid-traffic, with a write and a read in the first
       cycle after it
   * - ``registers``
     - every register, every ERROR case and its wait state, readback with
       strobes stopped and in traffic, back-to-back configuration writes,
       counters past 65,535 and past 2^20
   * - ``reset_edges``
     - output ports change only on ``core_clk`` edges while ``core_rst_n``
       asserts at every sub-cycle time, the scan-mode reset bypass, and two
       ``core_rst_n`` pulses sampled low at exactly three edges with strobes
       right after them

Every run also checks that data outputs are zero while their valid is low,
that ``scan_out`` is low in functional mode, and the AHB outputs during
``hresetn``.

ECO 2 checks
------------

``eco/fbc_eco2_tb.patch`` adds the checks of the ID value and the receive
mute to the bench. The sign-off command allows at most twelve runs, so the
patch adds no run. Its checks run inside four of the existing runs, as
``eco/fbc_eco2_tests.txt`` records, and the patched bench reads the same
vectors in ``tests/cases/`` as the base's. Every ID read now expects
0x4642_4302.

A mute check needs a CTRL write at a known edge of the receive stream. The
bench therefore places each write so that its data phase ends at the
``hclk`` edge H after which the next receive strobe falls at a chosen
``core_clk`` edge, counted from 1 after H. It expects the new value from the
first strobe accepted at edge 6 or later, the lower of the two counts that
the *Antares-FBC interface* (section *Receive mute*) allows and the one that
RTL simulation gives. A write that lands on another edge fails the run.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO 2 checks
   * - ``dab_spacing``
     - Two mute spans in the vector stream. The mute is set after receive
       strobe 200 and cleared after strobe 260, then set after strobe 1000
       and cleared after strobe 1100, which spans lane 0's window end and
       tap update. The strobe after each write falls at edge 5 or 6 after
       H, so one span starts and ends on each side of the applying edge.
       Every muted output must be zero, their number must match the spans,
       and every other output must equal the unmuted reference, which shows
       that cancelling and adaptation went on under the mute.
   * - ``core_reset``
     - The mute set in traffic, then ``core_rst_n`` alone while it is set.
       In the first ``hclk`` cycle after the release, STATUS reads
       ``core_ready`` 0 and ``cfg_busy`` 1, CTRL reads 0xb, and an RB_ADDR
       write gets ERROR. Once the core is ready, every sample is zero
       without a new write, and ``rx_uncancelled`` reads back as expected.
       A short pulse follows, with CTRL written after the memory clear,
       and then a core reset with CTRL written without the mute in the
       first ``hclk`` cycle after it, whose samples are live. The mute is
       then set and cleared in traffic at edges 6 and 7.
   * - ``fabric_reset``
     - The mute set in traffic, then ``hresetn`` alone, timed so that the
       next receive strobe falls at edge 6 after the third ``hclk`` edge
       after the rise, where the reset values go out. That strobe is the
       first live one. CTRL reads 0 and ID 0x4642_4302 in the first cycle
       after the rise. A second pulse puts the strobe at edge 5, which
       stays muted. A third pulse with CTRL written in the first cycle after
       the rise keeps the mute without a gap, and the mute is then cleared
       in traffic.
   * - ``registers``
     - CTRL[3] alone, beside each other CTRL bit and cleared under them,
       with the unused bits written as ones (0xffff_fff8 reads 0x8,
       0xffff_fff7 reads 0x7), and a CTRL write of 0xb read back in the
       next transfer

``eco/fbc_eco2_model.patch`` adds the ID value and the mute to the model,
with two self-checks of its own. The mute zeroes the port only, so the
model's taps, accumulators and counters under a mute equal those without
it. Run the patched model's checks with ``python3 -m pytest -q
build/fbc_eco2/source/tests/model`` after ``make eco2-source``.

ECO 3 checks
------------

``eco/fbc_eco3_tb.patch`` moves the edges of the existing reset checks to
the reset rule of release 1.6 (*Antares-FBC specification*, section
*Resets*), and adds two checks to the ``reset_edges`` run, as
``eco/fbc_eco3_tests.txt`` records. It adds no run.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO 3 checks
   * - ``reset_edges``
     - Pulses sampled low at exactly one edge and at two, falling and rising
       half a period from the edges, with a receive strobe at the first low
       edge and a transmit strobe at the second, both due on their ports at
       the third. Both samples must leave with their values, STATUS must
       read 0x1 after the pulse and a slot later, the next strobes must be
       accepted, and ``rx_overrun`` and ``tx_overrun`` must read back their
       counts from before the pulses. Then eight pulses sampled low at three
       or four edges, with both streams running and an odd number of
       readbacks since the last reset, each placed so that an ``hclk`` edge
       falls inside the internal reset or not. After each, STATUS is polled
       until it reads ``core_ready`` 1 and ``rb_busy`` 0, with CTRL written
       once if the core is still not ready 280 edges after the release, and
       an RB_ADDR write of 257 follows in the next address phase. It must
       get OKAY after its wait state and start the readback, which must end
       without ``rb_error``. The episodes at the existing three-edge pulses
       now expect a transmit strobe at the fourth edge to leave at the
       fifth, and the episodes across the reset's assertion expect the
       outputs due at the fifth edge and none at the sixth.
   * - ``core_reset``, ``saturation``
     - The traffic expected around every ``core_rst_n`` assertion now
       includes the outputs that load by the fifth edge.

On ECO 2's RTL the patched bench fails ``reset_edges``, ``core_reset`` and
``saturation``. In ``reset_edges`` the samples of the one- and two-edge
pulses are missing, and the RB_ADDR write gets ERROR after four of the
eight pulses (``runs/eco3_01.rst``).

Coverage and mutants
--------------------

On the base's RTL the twelve runs of the recorded runs of releases 1.5 and
1.6 covered 99.78% of lines and 99.74% of branches,
and the mutant draw caught 27 of 30 over all modules and
20 of 20 in control logic. On ECO 2's RTL the patched bench
covered 99.78% of lines and 99.74% of branches,
and the draw caught 27 of 30 and 20 of 20. On ECO 3's RTL the patched bench
covered 99.78% of lines and 99.74% of branches, and the draw caught 27 of
30 and 18 of 20. These figures come from the recorded run of release 1.6
(``runs/eco3_01.rst``), which gave the base's and ECO 2's again. The base's
RTL and bench are those of release 1.4, whose runs left only the upper-half
step of ``rx_saturated`` uncovered. That step needs 65,536 clipped samples,
far more than the sign-off's 40 s for all runs allows (*Antares-FBC
releases*, section *Release 1.2*).

Two checks catch mutants that the other runs miss:

* The ``registers`` run ends with strobes on every edge until both overrun
  counters pass 2^20 (1,067,000 strobes of each stream), and reads them back.
  This adds about 9 s to the run on the RTL.
* The ``reset_edges`` run ends with two ``core_rst_n`` pulses that are
  sampled low at exactly three edges. The internal reset then lasts one cycle
  and starts as the port clear ends, so a sample that entered the first stage
  just before it reaches the output unless that stage was reset. Receive and
  transmit strobes fall on the fourth and fifth edge, and the outputs must
  stay clear until the core is ready again. The bench accepts a pulse below
  100 ns only here, and writes CTRL after the memory clear because such a
  pulse need not send the configuration again.

The table gives the mutants of the base's RTL that the default draw leaves
or that these checks catch.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
     - Test, or why no test reaches it
   * - counter readback bit 31 stuck at 0
     - survives
     - needs 2^31 counted events, about 15.6 s of real time
   * - counter readback bit 20 stuck at 0
     - caught
     - ``registers``, ``rx_overrun`` read back past 2^20
   * - test enable of the lanes root clock gate stuck at 1
     - survives
     - the gate stays open, which costs power only, because every register
       behind it has its own load condition. No port shows the gated clock,
       and the bench may not reach inside the design.
   * - ``push_previous`` never reset
     - survives
     - no input sequence shows it. It matters only together with a queue
       count of 1, the queue count is reset, and the next edge reloads it
       with 0 because the core queues nothing while it is not ready. The
       equivalence proof does not finish within its time.
   * - ``residual_valid`` never reset
     - caught
     - ``reset_edges``, receive strobe at the fourth edge of the short pulse
   * - transmit ``in_valid`` never reset
     - caught
     - ``reset_edges``, transmit strobe at the fifth edge of the short pulse

ECO 2's draw left the same three survivors as the base's, in the same
modules: counter readback bit 31 stuck at 0 (mutant 0), the test enable of
the lanes root clock gate stuck at 1 (mutant 20) and ``push_previous`` never
reset (mutant 22). None of the drawn mutants touches the mute.

ECO 3's draw left those three and two control mutants that the base's bench
catches: ``residual_valid`` never reset (mutant 95) and the transmit
``in_valid`` never reset (mutant 97). In ECO 3's RTL the port clear comes
from the internal reset register, so the output registers clear at the
edge after the reset asserts and stay clear until the edge after it ends.
At that first edge in reset both registers load from their input stage,
which the reset has cleared, and every other register that reads them is
held in reset, so a stale value reaches no port. The base's bench catches
them only because its port clear ends one edge before its internal reset.
No test can reach them in ECO 3's RTL. This is reasoned from the RTL, and
the sign-off command's prover did not decide them.

To repeat a mutant's last run, use ``mutants/runs/NUMBER.log.cmd`` in the
sign-off output folder (``build/signoff/fbc``, ``build/signoff/fbc_eco2``
or ``build/signoff/fbc_eco3``).

Project checks
--------------

The sign-off command does not measure these, so the project scripts in
``checks/`` do. Each one prints its progress and ends with ``PASS`` or
``FAIL``, and each has a ``fail-`` target in ``checks/checks.mk`` that shows
it failing on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Target
   * - Outline, utilization, macros, keep-outs, pin sides, layers and scan
       chains
     - ``check_floorplan.py``
     - ``check-floorplan``
   * - Slice registers within 5 um of their sites
     - ``check_slices.py``
     - ``check-slices``
   * - Core-clock insertion delay over every sink, SRAM pins included, at
       most 2.7 ns
     - ``insertion_delay.tcl``
     - ``check-insertion-delay-final``
   * - Idle power at most 15% of the workload's at the slow corner, and the
       clock network at the workload at most 11 mW at the typical corner
     - ``idle_power.py``
     - ``check-idle-power``
   * - No control output unknown after reset (Icarus, four-state)
     - ``four_state.sh``
     - ``check-four-state``
   * - Scan shift through every chain
     - ``scan_shift.py``
     - ``check-scan-shift``
   * - Pins and size of the abstract against release 1.2's table
     - ``check_pins.py``
     - ``check-pins``
   * - Hand-off Liberty views against the netlist, both corners
     - ``compare_views.py``
     - ``check-views``

``make signoff`` runs every check but the view check on each level's final
database, ``make own-checks`` on ``build/fbc``, ``make eco2-own-checks``
on ``build/fbc_eco2`` and ``make eco3-own-checks`` on ``build/fbc_eco3``.
For each ECO the four-state run and the idle-power check take the ECO's
design file (``build/fbc_eco3/design.json`` for ECO 3), so they run the
patched RTL and bench. The slice and scan shift checks read the base's
slice sites and chain list, which the ECO stage copies, because no ECO
moves a register or changes a chain. The spare registers are left out of the
chains and out of the floorplan check's chain count. The hand-off runs the
view check.

The insertion-delay check reads the platform's slow-corner cell Liberty,
which the flow, the hand-off timing model and sign-off read as well. The
view check compares input setup and hold, and clock-to-output at the SDC
load, for every port (510 arcs a corner). Arcs that differ by more than
20 ps fail unless ``checks/view_allowances.txt`` gives the cause, and that
list holds only ports with no timing on either side.
``make -f checks/checks.mk fail-views`` moves one setup value by 50 ps and
sees the check fail.

The block is one level, so there is no flat-timing script across a
hierarchy.

Continuous integration
----------------------

``make ci`` runs the model's self-checks, the sign-off function checks on
the base's RTL, the flow through placement, ``signoff run --early`` on the
placed database, the floorplan check, and the steps ``ci-eco2`` and
``ci-eco3``, one for each ECO. ECO 2's step patches and synthesizes the copy
(``make eco2-synth``), runs
``signoff run signoff/fbc_eco2.toml --only lock,design,bench``, which runs
the patched bench on the patched RTL, and runs ``signoff run
signoff/fbc_eco2.toml --early`` on the base's placed database. That
database holds every cell and place of ECO 2. The resynthesized netlist
would not serve, because its scan-input exceptions match nothing before the
chains are stitched after placement. ECO 3's step does the same with
``signoff/fbc_eco3.toml`` on its own copy. The ECOs' mutants, coverage and
gate-level runs are left to ``make signoff``, and CI runs the self-checks of
the base's model only.

Results of release 1.6
----------------------

The figures come from the recorded run of release 1.6
(``runs/eco3_01.rst``), the sign-off items from each level's sign-off and
the project checks from ``make own-checks``, ``make eco2-own-checks`` and
``make eco3-own-checks`` in the same run.

.. list-table::
   :header-rows: 1

   * - Check
     - Base ``fbc``
     - ECO 2 ``fbc_eco2``
     - ECO 3 ``fbc_eco3``
   * - Bench, twelve runs on the RTL
     - PASS (16 of 16 items)
     - PASS (16 of 16 items)
     - PASS (16 of 16 items)
   * - Gate-level bench on the synthesized and the final netlist
     - PASS (24 of 24 items)
     - PASS (24 of 24 items)
     - PASS (24 of 24 items)
   * - Equivalence with the synthesized netlist
     - PASS (6 of 6 items)
     - PASS (6 of 6 items)
     - PASS (6 of 6 items)
   * - Comparison with the RTL
     - PASS (6 of 6 items)
     - PASS (6 of 6 items)
     - PASS (6 of 6 items)
   * - Frozen layers, pins and outline against the database changed
     - not applicable
     - no cell added, removed, moved or resized against the base, and 63 nets
       rerouted
     - no cell added, removed, moved or resized against ECO 2, and 7 nets
       rerouted
   * - Floorplan and scan chains
     - PASS (54.21% starting utilization, 13 chains)
     - PASS (54.27% starting utilization, 13 chains)
     - PASS (54.16% starting utilization, 13 chains)
   * - Slice registers, largest distance
     - 0.00 um
     - 0.00 um
     - 0.00 um
   * - Pins
     - PASS, 227 pins and 259 shapes as release 1.2
     - PASS, the same
     - PASS, the same
   * - Insertion delay
     - 2.467 ns at ``u_core.u_taps.rb_data_reg[7]``
     - 2.467 ns, the same register
     - 2.467 ns, the same register
   * - Idle power, slow corner (typical), and clock network, typical corner
     - 4.86% (4.85%), 9.09 mW
     - 4.86% (4.85%), 9.09 mW
     - 4.86% (4.85%), 9.09 mW
   * - Four-state run after reset, RTL and final netlist
     - PASS on both
     - PASS on both
     - PASS on both
   * - Scan shift
     - PASS through all 13 chains (3,650 flops)
     - PASS, the same
     - PASS, the same

Equivalence and the RTL comparison hold ``scan_en`` at 0. ECO 2's used
spares keep their instance names, such as ``spare_31_flop0``, where the
resynthesized RTL names its registers after the RTL (``u_regs.ctrl_reg[3]``
and so on). The *Antares-FBC design review* weighs this in case S-6, and
the table gives the outcome.

Known limits of the bench
-------------------------

The activity for the idle-power check is recorded from the gate-level
netlist with Verilator tracing cell pins only, because tracing the signals
of the bench itself stops Verilator with an internal error at its
``fork``. The inputs other than the clocks are then taken as quiet in the
power analysis.

A CTRL write is applied at one of two ``core_clk`` edges, because the clocks
are asynchronous. The bench times its mute checks on the lower count, which
is the only one that simulation gives, so the later count is not simulated.

The bench may not reach inside the design, so it checks the mute at the
ports only. The free spare cells have constant inputs and no loads, and no
run exercises them.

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

Coverage and mutants
--------------------

The twelve runs reach 100% of the RTL's lines and branches (913 of 913 and
377 of 377). They catch 27 of 30 mutants over all modules and 20 of 20 in
control logic, with 4 of each drawing proved equivalent. Three mutants that
had survived are now caught by two checks:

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

The figures come from
``signoff run signoff/fbc.toml -j 4 --only lock,design,bench,mutants,coverage``
on the bench of commit ``50219c4`` with the two checks above added, as they
were then committed. The runs take 27.8 s together on the RTL (16.1 s
before), and the mutant check took 752 s (688 s before). With the same bench,
``signoff run signoff/fbc.toml -j 3 --only gatesim`` on the netlists of the
run of ``a73aed5`` passed 24 of 24 runs in 1,744 s, and each ``registers``
run took 340 to 465 s on the final netlist, against a limit of 20 minutes a
run. To repeat a mutant's last run, use ``mutants/runs/NUMBER.log.cmd`` in
the sign-off output folder.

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
   * - Idle power at most 15% of the workload's
     - ``idle_power.py``
     - ``check-idle-power``
   * - No control output unknown after reset (Icarus, four-state)
     - ``four_state.sh``
     - ``check-four-state``
   * - Scan shift through every chain
     - ``scan_shift.py``
     - ``check-scan-shift``

The block is one level, so there is no flat-timing script across a
hierarchy.

Current state
-------------

From commit ``16e71fc`` the RTL, the testbench and the model hold the
counter ``rx_saturated`` of release 1.2, and its checks are part of the
main bench in the ``saturation`` run, as the table of section *Bench runs*
lists. The twelve runs pass on that RTL (sign-off bench, 16 of 16 items).
The recorded sign-off of release 1.3 (README, ``runs/cts_03.rst``, commit
``57754fd``) ran
the folded bench on the RTL and on the final netlist of the new
implementation: the twelve runs passed (16 of 16 bench items), and so did the 24
gate-level items, equivalence with the final netlist, coverage (99.78% of
lines and 99.74% of branches, the gap being the count's upper half) and the
default mutant draw (27 of 30, and 20 of 20 control mutants, the same three
survivors as in release 1.2).
The recorded sign-off of release 1.4 (README, ``runs/cts_04.rst``, commit
``b6d1762``) gave the same figures on its own final netlist: the twelve runs
and the 24 gate-level items passed, equivalence held for every output,
register and macro input, coverage read 99.78% of lines and 99.74% of
branches, and the mutant draw caught 27 of 30 and 20 of 20 control
mutants, with the same three survivors.

State at release 1.1
--------------------

The figures below come from ``make signoff`` of the run recorded at commit
``9e04305`` (``runs/route_15.rst``). The sign-off command ran the bench on
the RTL and, from three random starts and from all ones, on the synthesized
and the final netlist, and the project checks ran on the final database
beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, twelve runs on the RTL
     - all pass (sign-off bench, 16 of 16 items)
   * - Coverage
     - passes, no line or branch left uncovered
   * - Mutants
     - 27 of 30 caught over all modules, 20 of 20 in control logic, with 4
       of each drawing proved equivalent
   * - Gate-level bench
     - 24 of 24 runs pass on the synthesized and the final netlist
   * - Equivalence and RTL comparison
     - both pass, compared with ``scan_en`` at 0
   * - Floorplan and scan chains
     - pass (54.04% starting utilization, 13 chains)
   * - Slice registers
     - pass, 1,272 registers, largest distance 0.00 um
   * - Insertion delay
     - passes, 2.583 ns against 2.7 ns at
       ``u_core.u_lane2.product_carry_q_reg[19]`` (2.549 ns at ``[20]``
       with the check of ``7ed5b92``, below)
   * - Idle power
     - passes, 5.65% of the workload's standard-cell power
   * - Four-state run after reset
     - passes on the RTL and on the final netlist
   * - Scan shift
     - passes through all 13 chains (12 of 292 flops, 1 of 112)

The three survivors are those in the table of section *Coverage and mutants*
(counter bit 31, the lanes' root gate test enable stuck at 1, and
``push_previous`` never reset), with the same reasons. None has a better
test yet.

Known limits of the bench
-------------------------

The activity for the idle-power check is recorded from the gate-level
netlist with Verilator tracing cell pins only, because tracing the signals
of the bench itself stops Verilator with an internal error at its
``fork``. The inputs other than the clocks are then taken as quiet in the
power analysis.

Insertion delay and the cell views
----------------------------------

The core-clock insertion delay is measured with the platform's slow-corner
cell Liberty, which is the view that the flow, the hand-off timing model and
sign-off read. Until ``7ed5b92`` the check read the kit's newer view of the
same cells, which has the same nominal pin capacitances but adds
capacitance ranges. The timer takes the top of each range for late
arrivals, so every clock stage was about 1% slower and the latest sink read
2.583 ns at ``product_carry_q_reg[19]``. With the platform view, the check
on the routed database of release 1.1 and a timing session on the hand-off
files both read 2.549 ns at ``u_core.u_lane2.product_carry_q_reg[20]/CLK``.
The two sinks are 0.05 ps apart, and the check now reads arrivals to six
digits. Either view keeps the delay under the 2.7 ns limit.

Hand-off views against the netlist
----------------------------------

``checks/compare_views.py`` compares each hand-off Liberty view with the
timing of the netlist at the corner of that view. It compares input setup and
hold, and clock-to-output at the SDC load, for every port (510 arcs a corner).
Arcs that differ by more than 20 ps fail unless ``checks/view_allowances.txt``
gives the cause, and that list holds only ports with no timing on either side.
On the release 1.1 build every clock-to-output arc was 78 to 116 ps too large
at the slow corner and 32 to 46 ps at the fast corner, because the view
session kept the SDC's output load, which the table then adds again. With the
loads left out (``a189602``), views written again from the same database read
0 of 1,020 arcs over 20 ps. ``make -f checks/checks.mk fail-views`` moves one
setup value by 50 ps and sees the check fail.

ECO 1
-----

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

The recorded run of release 1.2 (commit ``6999caf``, ``runs/eco1_03.rst``)
ran the patched bench with this check on the RTL, on the resynthesized
netlist and on the ECO's final netlist. Every run passed (24 of 24
gate-level items), and so did equivalence with the resynthesized netlist,
the comparison with the patched RTL, coverage (99.78% of lines and 99.74%
of branches, the gap being the count's upper half) and the default mutant
draw (27 of 30, and 20 of 20 control mutants). The run gave SIGNOFF PASS
for the ECO's configuration. Of the other mutant seeds, only those listed
above were run.


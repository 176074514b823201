ECO 3: short core reset pulses, metal and vias only
===================================================

ECO 3 mends two faults of release 1.5 around ``core_rst_n`` pulses shorter
than the 100 ns that the interface asks for (*Antares-FBC design review*,
cases F-1 and F-2). It is made by ``flow/eco_spares.py`` on ECO 2's final
database, from ``eco/fbc_eco3_change.json``, and signed off as the level
``fbc_eco3`` (``signoff/fbc_eco3.toml``) against ECO 2's final database.

Faults and repair
-----------------

In release 1.5 the port clear was the second synchronizer stage alone
(``port_clear = ~stage2`` in ``fbc_reset_sync``), while the internal reset
needed three low samples. A pulse sampled low at one or two edges therefore
zeroed the output register that loaded two edges after the first low sample,
and the core ran on without a reset. The patch takes the port clear from
the internal reset register, so that a pulse either resets the core and
clears the ports, or does neither. The outputs now clear one edge after the
internal reset, at edge 6 counted from the first low sample, instead of edge
3.

A pulse sampled low at three or four edges gives an internal reset of one or
two cycles, which the fabric domain's synchronizer of the core reset can
miss. The core's ends of the readback handshake were reset, but the fabric's
request toggle was cleared only by the synchronized core reset, so after an
odd number of readbacks RB_ADDR got ERROR while STATUS read ``core_ready`` 1
and ``rb_busy`` 0. The patch also clears the toggle while the synchronized
``core_ready`` is 0, which the fabric domain always sees, because the memory
clear keeps the core not ready for 256 cycles. The configuration handshake
keeps its documented outcome after a missed reset (the core applies the last
word once more, or waits for the next write), so it is not changed.

Netlist change
--------------

The first repair is one rewired pin. ``_33642_`` (``sg13g2_a21oi_2``) drives
the inverted port clear from ``~stage2`` and the scan bypass, and its pin A1
moves from ``_01625_`` (``~stage2``) to ``_24502_`` (``~reset_reg``), the net
that already feeds the internal reset's multiplexer ``_33465_``. The second
needs one AND gate: ``_33665_`` (``sg13g2_o21ai_1``) forms the toggle's next
value with the synchronized core reset on B1, and B1 moves to a spare
``sg13g2_and2_1`` of that net and ``core_ready_hclk``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Spare
     - Distance from target (um)
   * - ``rb_clear_n``
     - ``core_reset_n_hclk`` and ``core_ready_hclk``
     - ``spare_30_and0``
     - 287.8

ECO 2 had taken the AND gates of groups 31 and 32, which stand by the
crossing logic, so the nearest free one is in group 30, west of it. The
new path is on ``hclk`` (20 ns), and the stage's report on placement
parasitics gave it 17.367 ns of setup slack and 0.557 ns of hold.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Database
     - Outcome
   * - 1, ``f048843``
     - base final database, dry run
     - every reference resolved, but the stage took ``spare_31_and0``,
       which ECO 2 uses. The stage counted every spare as free, which held
       only on the base. A spare is now free only while its outputs drive
       nothing and its inputs sit on tie nets (``b820ae0``), and ECO 2's
       choices on the base are unchanged by it.
   * - 2, ``b820ae0``
     - ECO 2's final database
     - 17 spares found used, ``spare_30_and0`` taken, 6 nets routed, 0
       markers and 0 antenna nets in the first round, 257 s at 8 threads.
       Sign-off's frozen check counted 7 nets rerouted and no cell added,
       removed, moved or resized.

Bench
-----

``eco/fbc_eco3_tb.patch`` moves the port-clear edges of the existing reset
checks to the new rule and adds two checks inside the ``reset_edges`` run:
pulses sampled low at one and at two edges, whose receive and transmit
samples must leave on their ports with STATUS, counters and streams
untouched, and eight pulses of three or four edges after an odd number of
readbacks, with both streams running and ``hclk`` edges placed inside the
internal reset or not, each followed by STATUS polled until ``core_ready``
is 1 and an RB_ADDR write in the next address phase, which must start the
readback. On the mended RTL the twelve runs pass (16 of 16 items, sign-off
bench item). The same bench on ECO 2's RTL fails ``reset_edges``,
``core_reset`` and ``saturation``. Its own lines in ``reset_edges``:

.. code-block:: text

   reset_edges: core_rst_n low at edge 4811 to 4811 only, receive strobe at edge 4811, transmit strobe at edge 4812
   reset_edges: MISMATCH 7: transmit strobe at edge 4812 gave no cnv_tx output at edge 4813
   reset_edges: MISMATCH 8: receive strobe at edge 4811 gave no rpt_rx output at edge 4813
   reset_edges: MISMATCH 9: transmit strobe at edge 5030 gave no cnv_tx output at edge 5031
   reset_edges: MISMATCH 10: receive strobe at edge 5029 gave no rpt_rx output at edge 5031
   reset_edges: MISMATCH 11: tx_overrun after a short core reset, right after STATUS 0x00000001: write of 0x018 (hsize 2, htrans 2, hsel 1): got 1 wait state then ERROR, expected 1 wait state then OKAY
   reset_edges: MISMATCH 12: tx_overrun after a short core reset, right after STATUS 0x00000003: write of 0x018 (hsize 2, htrans 2, hsel 1): got 1 wait state then ERROR, expected 1 wait state then OKAY
   reset_edges: 4 of 8 readbacks started at once after a short core reset
   reset_edges: 15 mismatches

Mismatches 7 to 10 are the lost samples of the one- and two-edge pulses,
and 11 and 12 the refused RB_ADDR writes. The bench prints its first twelve
mismatches, so the other two refused writes show in the count and the
summary line. On ECO 2's RTL three of the five three-edge pulses failed,
every one with no ``hclk`` edge inside the internal reset, and one of the
three four-edge pulses. The run on ECO 2's RTL was made with the sign-off
command on a patched copy outside the build (``--only design,bench``).
The ``reset_edges`` run grew from 4,514 to 11,434 core edges, and the other
runs are unchanged.

Recorded run
------------

The build folder was started empty at ``ff292a2``. The base's stages ran
once (place 80 s, tree 1,143 s, global route 355 s, route 1,199 s, repair
round 775 s, finish 49 s at 10 threads), ECO 2's stage ran once at 8 threads
(450 s) and chose the same 15 spares at the same distances and routed the
same 47 nets as release 1.5, and ECO 3's stage ran once (257 s). ``make
signoff THREADS=10 SIGNOFF_ARGS=--record`` of ``0f76cad`` then rebuilt no
stage, wrote the three hand-off folders again and ran the three sign-off
configurations side by side with five cores each, in about 45 minutes.
``signoff run --release`` on the same build, one run a level with four cores
each, gave SIGNOFF PASS for the three, with 30 checks passed for ``fbc``, 31
for ``fbc_eco2`` and 31 for ``fbc_eco3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``fbc``)
     - ECO 2 (``fbc_eco2``)
     - ECO 3 (``fbc_eco3``)
   * - Sign-off in ``make signoff``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Setup, slow corner
     - +0.110 ns
     - +0.106 ns
     - +0.106 ns
   * - Hold, fast corner
     - +0.079 ns
     - +0.059 ns
     - +0.059 ns
   * - Power at the workload
     - 50.79 mW
     - 50.79 mW
     - 50.79 mW
   * - Clock slew, port skew
     - 126 ps, 0.254 ns
     - 133 ps, 0.254 ns
     - 133 ps, 0.254 ns
   * - Insertion delay, clock network, idle at the slow corner (own checks)
     - 2.467 ns, 9.09 mW, 4.86%
     - 2.467 ns, 9.09 mW, 4.86%
     - 2.467 ns, 9.09 mW, 4.86%
   * - Frozen comparison
     -
     - against the base, 63 nets rerouted
     - against ECO 2, 7 nets rerouted
   * - Equivalence and RTL comparison
     - 6 of 6, 6 of 6
     - 6 of 6, 6 of 6
     - 6 of 6, 6 of 6
   * - Bench, gate level, coverage, mutants
     - 16 of 16, 24 of 24, 99.78% and 99.74%, 27 of 30 and 20 of 20
     - 16 of 16, 24 of 24, 99.78% and 99.74%, 27 of 30 and 20 of 20
     - 16 of 16, 24 of 24, 99.78% and 99.74%, 27 of 30 and 18 of 20

The idle-power check judged the 15% limit at the slow corner for the first
time in this run. ECO 3's report:

.. code-block:: text

   Idle/workload standard-cell power at the typical corner (typ_1p20V_25C): 4.85% (1.602 mW against 32.994 mW, not judged)
   Idle/workload standard-cell power at the slow corner (slow_1p08V_125C): 4.86% (1.287 mW against 26.463 mW, limit 15%)
   Workload clock network at the typical corner (typ_1p20V_25C): 9.09 mW (limit 11 mW, judged by the own check, not here)
   Workload clock network at the slow corner (slow_1p08V_125C): 7.08 mW (not judged)

At 1.08 V the workload's and the idle run's standard-cell power both fall to
about 0.80 of their typical figures. Leakage at 125 C rises (the idle run's
combinational group from 0.006 mW to 0.021 mW) but stays small, so the
ratio moves by 0.01 points. ``make -f checks/checks.mk fail-idle-power
fail-clock-power`` still fails both checks on their bad limits.

What was not checked
--------------------

The two control mutants that ECO 3's draw leaves, the missing resets of
``residual_valid`` and of the transmit ``in_valid``, are argued to be
invisible at the ports in ECO 3's RTL (*Antares-FBC verification*, section
*Coverage and mutants*). The argument was not proved by a tool. The bench on
ECO 2's RTL was run on a patched copy outside the build, not by ``make``.
The behaviour of a pulse whose low samples are not consecutive (low, high,
low) follows from the same register chain and was not simulated.

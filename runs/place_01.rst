Placement 1: first full-size placement
======================================

The first run of the whole front end on the complete RTL at ``LANES`` = 4,
from the tree of commit ``d611e8a`` (``make place BUILD=build/run1
THREADS=4``). Synthesis gave 30,303 cells (26,584 logic, 3,651 flops, 60
clock gates), and the core came out at 1002.7 x 1500.7 um at 54% starting
utilization, 60% after scan flops, ties, port buffers and repair.

The timer's own lines at the slow corner, ideal clocks, before any setup
repair::

    tns max -306.275
    wns max -13.216
    u_core.u_correlator.position_reg[0] -> u_core.u_correlator.symbol_reg  -13.22
    u_core.u_config.probe_enable_reg -> u_core.u_tx_path.entry_sample_reg[84]  -1.98
    cnv_rx_valid -> u_core.u_slot_ctrl.write_count_reg[0]  -1.89

Diagnosis
---------

The correlator chose the probe symbol of each lag with a loop of
``if (position == index)``, which synthesis kept as a priority chain of about
90 gates across the 194 probe positions. The transmit path decoded the probe
amplitude with a shifter, negated it with one adder and added it with a
second, all in the cycle of the output register and the queue write. The
input paths from the strobe pins were unrepaired single-drive gates, since
the stage ran only ``repair_design``.

Fix
---

The symbol select became an indexed part-select, which maps to a balanced
mux tree. The amplitude 2^(11-k) is decoded once, when a configuration is
applied, and the sample plus and minus the amplitude are formed in parallel
and selected by the sign. The placement stage now runs ``repair_timing
-setup`` after ``repair_design``. The result is in ``place_02.rst``.

Not checked in this run: routing, clock tree and hold (clocks are ideal).

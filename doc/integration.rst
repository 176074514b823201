Antares-FBC integration notes
=============================

The chip carries one instance of ``fbc``, a hard block of 1038.46 x 1557.69 um
on IHP SG13G2. Its signal pins are on Metal3 at the west and east edges and on
Metal4 at the north edge, and its supply pins are straps on TopMetal1.
TopMetal2 is left free for the chip's grid. The ports and registers are
described in the *Antares-FBC interface*, and the behaviour in the
*Antares-FBC specification*.

Releases 1.3 and 1.4 change the clock tree and the power figures, as their
sections below give. The other figures on this page come from the run of commit
``9e04305``, release 1.1, whose record is ``runs/route_15.rst``. The
hand-off figures are from its build folder and the sign-off figures from ``make signoff`` on that build.
The build was made in steps at earlier commits whose inputs to those steps
are unchanged at ``9e04305``, as the record describes.

Changes in release 1.4
----------------------

Release 1.4 builds a new clock tree on the placement of release 1.3
(*Antares-FBC implementation*, section *Clocking*). Its function, ports,
outline, pins, pin order and supply straps are those of release 1.2, and the
pin check holds the final abstract to release 1.2's table. Every other
hand-off file is new, so take the views, the chain lengths and the flop
order from the release 1.4 hand-off. The figures in this section come from
the build described in the README (one uninterrupted ``make signoff`` of
commit ``b6d1762``, ``runs/cts_04.rst``).

The Liberty views give these clock latencies from the pin with an ideal
edge (rising edges, release 1.3's figure in parentheses):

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

The latest ``core_clk`` sink is ``u_core.u_lane2.product_sum_i_reg[9]/CLK``,
2.450 ns from the pin at the slow corner in the project's insertion-delay
check (2.757 ns in release 1.3), within the specification's 2.7 ns. Balance
the converter neighbours to the Liberty figures above.

Power on the bench's workload at the typical corner: sign-off gives
50.80 mW for the block (51.87 mW in release 1.3), about 42 mA from the 1.2 V
supply. The idle-power script gives 32.99 mW of standard cells, of which
the clock network takes 9.22 mW (34.15 mW and 10.28 mW in release 1.3), and
21.35 mW in the SRAMs. Idle power is 4.81% of the workload's standard-cell
power. The static drop that sign-off reads inside the block is 0.055% on
``VDD`` and 0.039% on ``VSS``.

Changes in release 1.3
----------------------

Release 1.3 is a new implementation of the RTL of release 1.2 with a clock
tree sized to its loads (*Antares-FBC implementation*, section *Clocking*).
Its function, ports, outline, pins, pin order and supply straps are those
of release 1.2: the pin check holds the final abstract to release 1.2's
table (section *Placement and pins*). Every other hand-off file is new,
and the scan chains are stitched afresh, so take the chain lengths and flop
order from the release 1.3 hand-off. The figures in this section come from
the build described in the README (one uninterrupted ``make signoff`` of
commit ``57754fd``, ``runs/cts_03.rst``); the rest of this page gives those
of release 1.1 unless it names another release.

The Liberty views give these clock latencies from the pin with an ideal
edge (rising edges; release 1.1's figure in parentheses):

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
2.757 ns from the pin at the slow corner in the project's insertion-delay
check (2.654 ns in release 1.2), over the specification's 2.7 ns (README,
*Open items*). The ``hclk`` tree is later than in release 1.1
because its buffers are smaller; balance the chip's
``hclk`` tree to these figures.

Power on the bench's workload at the typical corner: sign-off gives
51.87 mW for the block (61.16 mW in release 1.2), about 43 mA from
the 1.2 V supply (51 mA in release 1.2). The idle-power script gives
34.15 mW of standard cells, of which the clock network takes 10.28 mW
(43.72 mW and 19.35 mW in release 1.1's routed database), and 21.35 mW in
the SRAMs. Idle power is 4.35% of the workload's standard-cell power. The
static drop that sign-off reads inside the block is 0.06% on ``VDD`` and
0.07% on ``VSS`` (0.059% and 0.083% in release 1.1).

Changes in release 1.2
----------------------

Release 1.2 is an ECO on the routed database of release 1.1. It adds the
event counter ``rx_saturated``, which counts the cancelled receive samples
that the 12-bit saturation of the residual clips in I, in Q or in both. You
read it at readback address 262. An RB_ADDR write of 262 starts a readback
in release 1.2 and gets ERROR in release 1.1, and every other address keeps
its outcome. A host that never reads 262 sees the behaviour of release 1.1
at every port, cycle for cycle. The counter is described in the
*Antares-FBC specification*, section *Readback and counters*, and the write
outcomes in the *Antares-FBC interface*, section *AHB transfers*.

The pins and the outline are those of release 1.1. The ECO places its new
cells in free sites of the routed database of release 1.1 and removes only
filler cells there. Its new scan flops are stitched into the nearest chains.

Every hand-off view is rebuilt from the database of the ECO. The GDS, the
netlist, both Liberty views, both SPEF files and both SDC files are new. The
LEF abstract keeps the pins and the outline of release 1.1. Replace the
whole set together, and take the scan chain lengths and flop order for your
test patterns from the release 1.2 hand-off.

Every figure on this page outside this section is that of release 1.1,
from the run of commit ``9e04305``, unless it names release 1.2. The run of
release 1.2 (commit ``6999caf``, ``runs/eco1_03.rst``) gave setup +0.016 ns
at the slow corner and hold +0.050 ns at the fast corner, the same worst
setup path as release 1.1. Its latest core-clock sink is
``u_core.u_counters.saturated_count_reg[16]`` at 2.654 ns, against 2.549 ns
in release 1.1, and the count's clock gates hang on the net that feeds the
leaves of the stream branch. Idle power is 5.64% of the workload's
(5.65% in release 1.1).

Hand-off files
--------------

``make hand-off`` fills ``build/fbc/handoff/`` from the final database of
the build folder (``BUILD=`` names another one). Every view comes from the
same routed database, and the Liberty views and the SDC are written from it
with its extracted parasitics loaded.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Built by
     - Checked by
   * - ``fbc.gds``
     - all
     - ``make finish``
     - sign-off DRC and LVS in the run of commit ``9e04305``
   * - ``fbc.lef``
     - all
     - ``make finish``
     - nothing compares it with the GDS
   * - ``fbc.v``
     - all
     - ``make finish``
     - sign-off equivalence with the RTL and gate-level bench runs, and the
       project's scan shift check, in the run of commit ``9e04305``
   * - ``fbc_slow.lib``
     - slow_1p08V_125C, ``func``
     - ``make views``
     - nothing compares it with the timing of the netlist
   * - ``fbc_fast.lib``
     - fast_1p32V_m40C, ``func``
     - ``make views``
     - nothing compares it with the timing of the netlist
   * - ``fbc_slow.spef``
     - slow, maximum capacitance
     - ``make finish``
     - read back with the netlist and each SDC by ``make hand-off``
   * - ``fbc_fast.spef``
     - fast, minimum capacitance
     - ``make finish``
     - read back with the netlist and each SDC by ``make hand-off``
   * - ``fbc_func.sdc``
     - ``func``
     - ``make hand-off``
     - read back by ``make hand-off``, and sign-off checks the source SDC
   * - ``fbc_shift.sdc``
     - ``shift``
     - ``make hand-off``
     - read back by ``make hand-off``, and sign-off checks the source SDC
   * - ``scan_chains.csv``
     - ``shift``
     - ``make place``
     - the project's scan shift check in the run of commit ``9e04305``
   * - ``slice_sites.csv``, ``check_slices.py``
     - all
     - ``make place``
     - used by the slice check
   * - ``slice_check.txt``
     - all
     - ``make hand-off``
     - the slice check on the final database
   * - ``idle_power.txt``
     - typical, ``func``
     - ``make hand-off``
     - the idle-power check on the final database
   * - ``fbc.sha256``
     - all
     - ``make hand-off``
     - the SHA-256 sum of every other file

The target writes the two SDC files with OpenSTA's ``write_sdc`` after it has
read the design, its parasitics and the project's constraints. They hold
plain SDC commands with every budget's reference register written out, so
they read without the project's Tcl files. Each one is then read in a fresh
OpenSTA session with the final netlist, both SPEF files and the kit's cell
and macro Liberty, and any warning from that reading fails the target.

In the run of commit ``9e04305`` the read-back gave the worst slack below.
Both worst setup figures are at the slow corner and both worst hold figures
at the fast corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, worst over both corners
     - Hold, worst over both corners
   * - ``func``
     - +0.016 ns at ``u_core.g_lane3.u_lane3.product_sum_q_reg[15]/D``
     - +0.055 ns at ``u_core.u_lane2.product_carry_q_reg[9]/SCD``
   * - ``shift``
     - +5.417 ns at ``u_cdc.u_core_ready_sync.stage1_reg/D``, a
       ``set_max_delay`` bound
     - +0.055 ns at ``u_core.u_lane2.product_carry_q_reg[9]/SCD``

The worst output hold in functional mode is +0.149 ns at ``rpt_rx_q[5]``.
No path has negative slack in either mode.

Sign-off reads the source SDC once for each corner and picks each budget's
reference register at that corner alone. The hand-off SDC picks one register
for both corners. The two can differ by a few picoseconds. In the run of
commit ``9e04305`` sign-off and the read-back both give a setup slack of
+0.016 ns at the same endpoint, and sign-off gives an output hold of +0.147 ns
at ``rpt_rx_q[5]`` where the read-back gives +0.149 ns. Both give the same
worst hold and the same worst setup in shift mode.

The target also runs two of the project's checks on the final database
and keeps their reports. A check that fails or cannot run fails the target,
and its output is then left in the build folder's ``logs/``. A second run
with the same inputs copies the stored reports instead of running the checks
again. The hand-off of the run of commit ``9e04305`` gave these results.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - slice registers against their scripted sites
     - 1,272 registers, largest distance 0.00 um
     - 5 um
   * - idle power of the standard cells against the workload, typical
       corner
     - 5.65% (2.472 mW against 43.723 mW)
     - 15%

The slice registers are the lanes' capture, operand, product and accumulator
registers, placed in bit order beside the SRAM pins that feed them. If the
block's database is ever changed at chip level, for example by an ECO on a
flattened copy, run
``openroad -python -exit check_slices.py DATABASE --sites slice_sites.csv``
on the result to see that they have stayed in place. Run
``sha256sum -c fbc.sha256`` in the folder to confirm that the files are the
ones that the target wrote.

Placement and pins
------------------

The west edge faces the down- and up-converters, and the east edge the
repeater core. Both stream interfaces sit at the height of the block's centre
band, between the two history banks. The AHB slave, both clocks, both resets
and the scan ports are on the north edge. The AHB group lies west of the
middle and the scan group east of it, and ``core_clk`` with ``core_rst_n``
sits about 970 um from the west corner, above the block's east channel. Place
the converter interface so that its wires to the west pins stay short,
because the converter ports have 3.3 ns of the 7.27 ns period outside the
block.

The tables below give each pin's centre along its edge, with the bit at
each end of a bus. ``flow/pin_table.py`` prints them from the LEF abstract
(``$PYTHON_EXE flow/pin_table.py --rst --edge north build/fbc/handoff/fbc.lef``),
and the figures are from the abstract of the run of commit ``9e04305``.
Every signal pin is a 0.24 x 0.8 um rectangle at the die edge. No pin is on
the south edge.

The north edge holds the AHB slave, the clocks, the resets and the scan
ports. Its positions are x from the west corner.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Layer
     - Position (um)
   * - ``hclk``
     - input
     - Metal4
     - 131.04
   * - ``hresetn``
     - input
     - Metal4
     - 134.88
   * - ``ahb_hsel``
     - input
     - Metal4
     - 138.72
   * - ``ahb_haddr[11:0]``
     - input
     - Metal4
     - 142.56 [11] to 184.80 [0]
   * - ``ahb_htrans[1:0]``
     - input
     - Metal4
     - 188.64 [1] to 192.48 [0]
   * - ``ahb_hwrite``
     - input
     - Metal4
     - 196.32
   * - ``ahb_hsize[2:0]``
     - input
     - Metal4
     - 200.16 [2] to 207.84 [0]
   * - ``ahb_hburst[2:0]``
     - input
     - Metal4
     - 211.68 [2] to 219.36 [0]
   * - ``ahb_hprot[3:0]``
     - input
     - Metal4
     - 223.20 [3] to 234.72 [0]
   * - ``ahb_hready``
     - input
     - Metal4
     - 238.56
   * - ``ahb_hwdata[31:0]``
     - input
     - Metal4
     - 242.40 [31] to 361.44 [0]
   * - ``ahb_hrdata[31:0]``
     - output
     - Metal4
     - 365.28 [31] to 484.32 [0]
   * - ``ahb_hreadyout``
     - output
     - Metal4
     - 488.16
   * - ``ahb_hresp``
     - output
     - Metal4
     - 492.00
   * - ``scan_en``
     - input
     - Metal4
     - 726.72
   * - ``test_mode``
     - input
     - Metal4
     - 730.56
   * - ``scan_in[12:0]``
     - input
     - Metal4
     - 734.40 [0] to 780.48 [12]
   * - ``scan_out[12:0]``
     - output
     - Metal4
     - 784.32 [0] to 830.40 [12]
   * - ``core_rst_n``
     - input
     - Metal4
     - 967.68
   * - ``core_clk``
     - input
     - Metal4
     - 971.52

The east edge holds the repeater-core interface. Its positions are y from
the south corner, as on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Layer
     - Position (um)
   * - ``rpt_tx_q[11:0]``
     - input
     - Metal3
     - 475.44 [0] to 489.30 [11]
   * - ``rpt_tx_i[11:0]``
     - input
     - Metal3
     - 490.56 [0] to 504.42 [11]
   * - ``rpt_tx_valid``
     - input
     - Metal3
     - 505.68
   * - ``rpt_rx_q[11:0]``
     - output
     - Metal3
     - 506.94 [0] to 520.80 [11]
   * - ``rpt_rx_i[11:0]``
     - output
     - Metal3
     - 522.06 [0] to 535.92 [11]
   * - ``rpt_rx_valid``
     - output
     - Metal3
     - 537.18

The west edge holds the converter interface.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Layer
     - Position (um)
   * - ``cnv_tx_q[11:0]``
     - output
     - Metal3
     - 475.44 [0] to 489.30 [11]
   * - ``cnv_tx_i[11:0]``
     - output
     - Metal3
     - 490.56 [0] to 504.42 [11]
   * - ``cnv_tx_valid``
     - output
     - Metal3
     - 505.68
   * - ``cnv_rx_q[11:0]``
     - input
     - Metal3
     - 506.94 [0] to 520.80 [11]
   * - ``cnv_rx_i[11:0]``
     - input
     - Metal3
     - 522.06 [0] to 535.92 [11]
   * - ``cnv_rx_valid``
     - input
     - Metal3
     - 537.18

The abstract's obstructions cover the whole block from Metal1 to TopMetal1,
apart from a strip 14.49 um high along the south edge. Route to the signal
pins from outside the block, and cross the block on TopMetal2 only. The
signal pins and the supply straps lie inside the obstruction of their own
layer, so check early that your router and your grid tool connect to a pin
under such an obstruction. The pins carry no antenna figures, so the chip's
router cannot count the gate area behind them. Give long chip wires to these
pins a diode of their own.

The outline, the pins and their order stay those of release 1.2. The pin
check holds the final abstract to a table of release 1.2's pin shapes and
fails on any pin that is missing, added or on another layer, side or
rectangle, and on a change of the block's size. You run it with
``make -f checks/checks.mk check-pins FBC_BUILD=BUILD_FOLDER``, which reads
``6_final.lef`` there and ends with PASS or FAIL. The table,
``tests/cases/fbc_pins_release_1_2.csv``, is written by
``checks/pin_reference.py`` from the hand-off LEF of release 1.2 (commit
``6999caf``).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. Each is 17
straps on TopMetal1, 4 um wide at a pitch of 60 um, running north and south
over the core from y = 14.5 to 1542.9 um. The ``VSS`` straps start at
x = 20.08 um and the ``VDD`` straps at x = 28.08 um (centres). The SRAM array
supply is joined to ``VDD`` inside the block. The block draws no supply from
any other pin. Join the chip grid to every strap from TopMetal2. The
connection from the chip's supply to the straps, and the drop along it, are
the chip's.

Sign-off checks the static drop inside the block against 3% of the supply on
each rail, with ideal supplies at the 17 strap pins of each net. The power
behind it is 61.1 mW at the typical corner on the bench's workload, about
51 mA.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Share of the 3% limit
   * - ``VDD``
     - 0.059% (0.709 mV)
     - tie cell ``u_core.u_rx_path.out_q_reg[2]_1311``, (1026.4, 510.4) um
     - 2.0%
   * - ``VSS``
     - 0.083% (0.997 mV)
     - ``clkbuf_gate_2``, (961.7, 514.5) um
     - 2.8%

The block therefore leaves about 97% of each rail's 3% to the chip's grid.
Only the static drop was analysed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 137.5 MHz (7.2727 ns)
     - sample streams, shared with the converters and the repeater core
   * - ``hclk``
     - 50 MHz (20 ns)
     - AHB fabric, asynchronous to ``core_clk``
   * - both, in scan shift
     - 25 MHz (40 ns)
     - each domain on its own chains

Both clocks are propagated through the block's clock trees. The port budgets
count from the mean clock arrival over the block's registers (the SRAM
macros aside), which sign-off measures. Balance the chip's tree so that the
neighbours' port registers are clocked near that mean.

The table gives the latency from each clock pin to the earliest and the
latest sink in two ways. The Liberty views count from the pin with an ideal
edge. The timing session reads the hand-off netlist, SPEF and
``fbc_func.sdc``, so it counts from the clock source ahead of the SDC's
``sg13g2_buf_2`` port driver and applies the 5% derates, which adds
0.29 ns to the latest ``core_clk`` sink and 0.43 ns to the latest ``hclk``
sink at the slow corner. All figures come from the run of commit
``9e04305``, the ranges from its hand-off and the means from its sign-off.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Liberty, earliest to latest
     - Timing session, earliest to latest
     - Mean register arrival (sign-off)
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

All figures are rising edges. At the typical corner sign-off measured a
mean arrival of 1.375 ns for ``core_clk`` and 0.565 ns for ``hclk``. At both
corners the earliest ``core_clk`` sink is the clock pin of the SRAM
``u_hist_bank1``, because each SRAM clock leads its flops (*Antares-FBC
implementation*, section *Clocking*). The latest is
``u_core.u_lane2.product_carry_q_reg[20]/CLK`` at the slow corner and
``u_core.u_lane2.capture_tap_reg[0]/CLK`` at the fast corner. The
core-clock insertion delay was planned at 2.7 ns, and the project's
insertion-delay check passes at 2.549 ns on
``u_core.u_lane2.product_carry_q_reg[20]/CLK`` at the slow corner, which
is also the latest sink that the hand-off files give. That check reads the
routed database with the project's constraints and the platform's cell
Liberty. Until ``7ed5b92`` it read the kit's cell Liberty and gave 2.583 ns
at ``product_carry_q_reg[19]`` on the same database.

The skew at the port registers is the spread that your budgets must absorb.
Sign-off measures it as the furthest port register from the mean arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Slow
     - Typical
     - Fast
     - Limit
   * - ``core_clk``
     - 152
     - 0.219 ns
     - 0.153 ns
     - 0.117 ns
     - 0.5 ns
   * - ``hclk``
     - 112
     - 0.050 ns
     - 0.034 ns
     - 0.024 ns
     - 0.6 ns

The furthest ``core_clk`` port register is
``u_core.u_tx_path.out_valid_reg`` at every corner, and it is clocked late.
In shift mode the scan ports add 24 port registers on ``core_clk``. The
furthest is then ``u_core.probe_symbols[554]_reg``, clocked early, and the
skew is 0.254 ns at the slow corner and 0.153 ns at the fast corner, against
a limit of 1.2 ns.

Timing budgets at the ports
---------------------------

Each budget is the time outside the block. An input budget of 3.3 ns means
that the data may reach the pin up to 3.3 ns after the clock edge reaches the
budget's reference register inside the block, and the path inside the block
takes the rest of the period. An output budget of 3.3 ns means that the
block's output settles at the pin 3.3 ns before the next edge at that
register. The
minimum budget of 0 ns holds the data until the edge at the reference
register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside the block, max and min
     - Clock
   * - ``cnv_rx_*``
     - in
     - 3.3 ns, 0 ns
     - ``core_clk``
   * - ``cnv_tx_*``
     - out
     - 3.3 ns, 0 ns
     - ``core_clk``
   * - ``rpt_tx_*``
     - in
     - 3.6 ns, 0 ns
     - ``core_clk``
   * - ``rpt_rx_*``
     - out
     - 3.6 ns, 0 ns
     - ``core_clk``
   * - ``ahb_*`` inputs, ``hresetn``
     - in
     - 9 ns, 0 ns
     - ``hclk``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 9 ns, 0 ns
     - ``hclk``
   * - ``core_rst_n``, ``scan_in``
     - in
     - at most 7.2727 ns inside, hold not checked
     - none (asynchronous)
   * - ``scan_en``, ``test_mode``
     - in
     - held at 0
     - none (static)

In scan shift, the stream ports, ``scan_in[11:0]`` and ``scan_out[11:0]``
have 10 ns of the 40 ns period outside the block, both ways, against
``core_clk``. The AHB ports, ``hresetn``, ``scan_in[12]`` and
``scan_out[12]`` have the same against ``hclk``. That mode holds
``scan_en``, ``test_mode`` and ``core_rst_n`` at 1.

The written SDC names the reference registers. In the hand-off of the run
of commit ``9e04305`` they are ``u_core.u_history.write_data_reg[89]/CLK``
for ``core_clk`` and ``u_regs.data_write_reg/CLK`` for ``hclk``, in both
modes. The block was closed with ``sg13g2_buf_2`` driving every input and
20 fF on every port. The slow Liberty view gives each input pin's
capacitance, from 24 fF to 39 fF, and 109 fF for ``hclk``. The inputs that
the register file does not read (``ahb_hburst``, ``ahb_hprot``,
``ahb_htrans[0]`` and ``ahb_hwdata[31:9]``) are connected to nothing inside
the block and load the bus with no capacitance.

Resets
------

``core_rst_n`` and ``hresetn`` are active low, and either may be applied
alone. Each domain's reset is synchronized into the other, so that a
handshake between the domains never takes a reset for a request.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` edge that samples ``core_rst_n``
     - Effect
   * - first and second low
     - the two-flop synchronizer takes the reset
   * - third low
     - every output valid and data register clears
   * - fifth low
     - the core's internal registers are reset
   * - second high
     - the output clear ends
   * - third high
     - the internal reset ends, and the memory clear of 256 cycles starts

``core_clk`` must run while ``core_rst_n`` is low, and the pulse must last at
least 100 ns with ``hclk`` running too, so that the fabric domain sees it.
After the memory clear, the core waits for the register file to send its
configuration, and it is ready from the edge after the one at which it
applies it. The output ports change only on ``core_clk`` edges, also when
the reset asserts.

``hresetn`` resets the fabric domain directly, as the AHB protocol allows.
It may assert at any time and must be released on an ``hclk`` edge, within
the AHB input budget. While it is low, ``ahb_hreadyout`` is high and
``ahb_hresp`` low. The first transfer after its release is served, and
STATUS reads ``core_ready`` as 0 for the first two ``hclk`` cycles. After
the release the register file sends its reset values to the core, which
applies them at its next slot start.

At power-up, hold both resets low with both clocks running for at least
100 ns, then release them in either order.

Test
----

Thirteen scan chains are stitched by location after placement. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``, and ``scan_chains.csv`` lists the
flops of each chain from the scan input onwards.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Inputs
     - Outputs
   * - 0 to 11
     - ``core_clk``
     - 292
     - ``scan_in[11:0]``
     - ``scan_out[11:0]``
   * - 12
     - ``hclk``
     - 112
     - ``scan_in[12]``
     - ``scan_out[12]``

The lengths are from the hand-off of the run of commit ``9e04305``. In
release 1.2, chain 10 holds the 34 new scan flops of the ECO and is 326
flops long, and the other chains are unchanged (``scan_chains.csv`` of the
run of commit ``6999caf``).

To shift, hold ``test_mode`` high for the whole test, and hold ``scan_en``
high while shifting. Run both clocks at 40 ns or slower, with ``core_rst_n``
and ``hresetn`` high. In test mode ``core_rst_n`` reaches every core
register's reset directly instead of through its synchronizer, and
``hresetn`` always does so for the fabric registers. ``scan_en`` also opens the test enable of
every clock gate, so every flop shifts. Each ``scan_out`` is the chain's
last flop gated by ``scan_en``, so it reads low whenever ``scan_en`` is low
and shows the last flop as soon as ``scan_en`` rises. Capture with
``scan_en`` low. The paths between the two clocks are not timed in either
mode, so pulse one clock at a time in capture, or mask the crossing
registers.

The SRAMs are not in the chains, and their BIST ports are not brought out.
Inside the block each macro's BIST inputs are tied inactive.

.. list-table::
   :header-rows: 1

   * - Macro pins
     - Tied to
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN`` (and ``B_`` on the two-port macros)
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM`` (and ``B_``)
     - 0 on every bit
   * - ``A_DLY`` (and ``B_DLY``)
     - 1, as the datasheet asks

The memories can therefore be tested only through the block's function, for
example by tap readback over the AHB slave. Keep ``scan_en`` and
``test_mode`` low in functional operation.

What the models leave out
-------------------------

The Liberty views are written by OpenROAD's ``write_timing_model`` from the
routed database, one corner per session, with the functional constraints.
They leave out or estimate the following.

- They model the functional mode only. ``scan_en`` and ``test_mode`` have
  no arcs, ``scan_out`` has none, and the ``scan_in`` arcs come from their
  asynchronous bound. Time scan shift at the chip with ``fbc.v``, the SPEF
  files and ``fbc_shift.sdc``.
- ``core_rst_n`` has only a setup arc from its bound of one core period, and
  no recovery or removal arc.
- Input setup and hold are single values, written with the port drivers
  removed, so they do not follow your input slew. Output delays are tables
  over the load.
- The SRAM timing comes from the kit's slow, typical and fast views of
  both macros. No macro relies on a typical view alone. The fast macro view
  is at -55 C where the cells' fast corner is at -40 C.
- There is no typical view, no power and no noise data.

The two SPEF files are one extraction. The platform's extraction rules are
nominal only, so ``fbc_slow.spef`` and ``fbc_fast.spef`` hold the same
nominal parasitics and differ only in their ``*C_UNIT`` line, which scales
every capacitance by 1.12 and 0.88. The resistances are nominal in both.
OpenSTA honours the scale. A reader that ignores the multiplier of
``*C_UNIT`` sees both files as the same nominal corner, so check one net at
both corners after you read them. For example, ``clknet_port`` runs from the
port buffer to the correlator's root gate, two root gate copies, a balancing
buffer and the trunk repeater. Its wire capacitance reads 0.047 pF from the
slow file and 0.037 pF from the fast one. Sign-off extracts its own
parasitics with the same scaling.

What was not run or not checked
-------------------------------

- The sign-off verdict of the run of commit ``9e04305`` is SIGNOFF PASS,
  with 28 checks passed. Setup passes with +0.016 ns at the slow corner and
  hold with +0.055 ns at the fast corner. Recovery, removal and shift mode
  pass, and the clock slew at the typical corner passes at every register
  clock pin. The frozen, rebuilt, levels, faults and record items were not
  applicable, so they checked nothing.
- Every one of the project's checks in that run passes. These are the
  floorplan, the slices, the insertion delay at 2.583 ns against 2.7 ns (2.549 ns with the
  platform's Liberty, see above), the
  idle power at 5.65%, four-state simulation of the RTL and of the final
  netlist, and scan shift.
- Sign-off's lock check was not applicable in the build's clone, which has
  no lock beside it. Run in the project's checkout, it compared 2 of 2 items
  and passed.
- The LEF abstract is not compared with the GDS by any check.
- The Liberty views are not compared with the timing of the netlist in any
  wrapper or chip context, and no typical view is handed off.
- No crosstalk or noise analysis was run, and only the static IR drop was
  analysed. Electromigration was not checked.
- DRC and LVS treat the SRAM macros as black boxes, and density was not
  checked.
- Equivalence with the RTL was proved with ``scan_en`` at 0 only. The scan
  chains were checked by simulating a shift through all 13 of them. No ATPG
  was run, so there is no fault coverage figure.
- The SRAMs have no test access from outside the block.

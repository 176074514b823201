Antares-FBC integration notes
=============================

The chip carries one instance of ``fbc``, a hard block of 1038.46 x 1557.69 um
on IHP SG13G2. Its signal pins are on Metal3 at the west and east edges and on
Metal4 at the north edge, and its supply pins are straps on TopMetal1.
TopMetal2 is left free for the chip's grid. The ports and registers are
described in the *Antares-FBC interface*, and the behaviour in the
*Antares-FBC specification*.

This page describes release 1.6. The release is built in three levels from
one commit. The level ``fbc`` is the spare-cell base. It is the RTL of
commit ``16e71fc`` built by the flow of release 1.4, with 45 groups of spare
cells placed before global placement. The level ``fbc_eco2`` is ECO 2, a
metal-only change on the base's final database, which sets the ID register
to 0x4642_4302 and adds the receive mute, CTRL bit 3 (``rx_mute``). The
level ``fbc_eco3`` is ECO 3, a metal-only change on ECO 2's final database,
which changes what short ``core_rst_n`` pulses do (section `ECO 3`_). No
cell is added, moved, removed or resized by either ECO, and only wires and
vias on Metal1 to Metal5 differ from the base. Every hand-off file comes
from ECO 3's final database.

The figures on this page come from the recorded run of release 1.6, one
``make signoff THREADS=10 SIGNOFF_ARGS=--record`` of commit ``0f76cad``
(``runs/eco3_01.rst``). Hand-off figures are from its build folder
``build/fbc_eco3``, sign-off figures from its sign-off of
``signoff/fbc_eco3.toml``, and own-check figures from its project checks on
the same folder. Earlier releases and their figures are in the
*Antares-FBC releases*.

Hand-off files
--------------

``make signoff`` builds the base in ``build/fbc``, ECO 2 in
``build/fbc_eco2`` and ECO 3 in ``build/fbc_eco3``. ``make eco3-hand-off``
runs the base's final stages on ECO 3's database and fills
``build/fbc_eco3/handoff/``. Every view comes from that one routed database,
and the Liberty views and the SDC are written from it with its extracted
parasitics loaded. The base's and ECO 2's databases are signed off as well,
but their ``handoff/`` folders are not delivered.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Written by
     - Checked by
   * - ``fbc.gds``
     - all
     - the finish stage
     - sign-off DRC and LVS, and the frozen check against ECO 2's final
       database
   * - ``fbc.lef``
     - all
     - the finish stage
     - the pin check against release 1.2's pin table. Nothing compares it
       with the GDS.
   * - ``fbc.v``
     - all
     - the finish stage
     - sign-off equivalence with the resynthesized RTL of ECO 3 and with its
       RTL, the gate-level bench, and the project's scan shift check
   * - ``fbc_slow.lib``
     - slow_1p08V_125C, ``func``
     - the view stage
     - the view check against the netlist's own timing
   * - ``fbc_fast.lib``
     - fast_1p32V_m40C, ``func``
     - the view stage
     - the view check against the netlist's own timing
   * - ``fbc_slow.spef``
     - slow, maximum capacitance
     - the finish stage
     - read back with the netlist and each SDC by the hand-off
   * - ``fbc_fast.spef``
     - fast, minimum capacitance
     - the finish stage
     - read back with the netlist and each SDC by the hand-off
   * - ``fbc_func.sdc``
     - ``func``
     - the hand-off
     - read back by the hand-off, and sign-off checks the source SDC
   * - ``fbc_shift.sdc``
     - ``shift``
     - the hand-off
     - read back by the hand-off, and sign-off checks the source SDC
   * - ``scan_chains.csv``
     - ``shift``
     - the base's placement stage
     - the project's scan shift check on ECO 3's database
   * - ``slice_sites.csv``, ``check_slices.py``
     - all
     - the base's placement stage
     - used by the slice check
   * - ``slice_check.txt``
     - all
     - the hand-off
     - the slice check on the final database
   * - ``idle_power.txt``
     - slow and typical, ``func``
     - the hand-off
     - the idle-power check on the final database
   * - ``view_check.txt``
     - slow and fast, ``func``
     - the hand-off
     - the view check's report
   * - ``fbc.sha256``
     - all
     - the hand-off
     - the SHA-256 sum of every other file

The two SDC files are written with OpenSTA's ``write_sdc`` after the design,
its parasitics and the project's constraints are read. They hold plain SDC
commands with every budget's reference register written out, so they read
without the project's Tcl files. Each one is then read in a fresh OpenSTA
session with the final netlist, both SPEF files and the kit's cell and macro
Liberty, and any warning from that reading fails the hand-off. The read-back
gave the worst slack below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, worst over both corners
     - Hold, worst over both corners
   * - ``func``
     - +0.107 ns
     - +0.059 ns
   * - ``shift``
     - +5.424 ns
     - +0.059 ns

Sign-off reads the source SDC once for each corner and picks each budget's
reference register at that corner alone. The hand-off SDC picks one register
for both corners, so the two can differ by a few picoseconds. Sign-off gave
setup +0.106 ns at the slow corner and hold +0.059 ns at the fast corner.

The view check compares each Liberty view with the timing of the netlist at
the view's corner, for input setup and hold and for clock-to-output at the
SDC load on every port. An arc more than 20 ps away fails unless
``checks/view_allowances.txt`` gives the cause. It passed on 1,020 arcs at
the slow and fast corners. The 92 arcs that it allowed are all on ports
with no timing in the functional mode, as the list gives.

The hand-off also runs two of the project's checks on the final database
and keeps their reports. A check that fails or cannot run fails the
hand-off, and its output is then left in the build folder's ``logs/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - slice registers against their scripted sites
     - 1,272 registers, largest distance 0.00 um
     - 5 um
   * - idle power of the standard cells against the workload, slow corner
     - 4.86% (1.287 mW against 26.463 mW)
     - 15%
   * - the same at the typical corner, not judged
     - 4.85% (1.602 mW against 32.994 mW)
     -

The slice registers are the lanes' capture, operand, product and accumulator
registers, placed in bit order beside the SRAM pins that feed them. If the
block's database is ever changed at chip level, for example by an ECO on a
flattened copy, run
``openroad -python -exit check_slices.py DATABASE --sites slice_sites.csv``
on the result to see that they have stayed in place. Run
``sha256sum -c fbc.sha256`` in the folder to confirm that the files are the
ones that the hand-off wrote.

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

The outline, the pins and their order are those of release 1.2. The tables
below give each pin's centre along its edge, with the bit at each end of a
bus, from the table ``tests/cases/fbc_pins_release_1_2.csv`` that
``checks/pin_reference.py`` wrote from the hand-off LEF of release 1.2
(commit ``6999caf``). ``flow/pin_table.py`` prints the same tables from an
abstract
(``$PYTHON_EXE flow/pin_table.py --rst --edge north build/fbc_eco3/handoff/fbc.lef``).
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

Two checks hold the abstract in place. The pin check compares the final
abstract with release 1.2's table and fails on any pin that is missing,
added or on another layer, side or rectangle, and on a change of the block's
size. You run it with
``make -f checks/checks.mk check-pins FBC_BUILD=build/fbc_eco3``, which reads
``6_final.lef`` there and ends with PASS or FAIL. Each ECO's sign-off also
holds its pins, pin order, outline and base layers to the database that it
changed (the frozen check). In the recorded run the pin check passed, with
227 pins, 259 shapes and the size equal to
``tests/cases/fbc_pins_release_1_2.csv``.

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

On the bench's workload at the typical corner, sign-off gives
50.79 mW for the block, about 42 mA from the
1.2 V supply. Of the workload's standard-cell power in the hand-off's
idle-power report, the clock network takes 9.09 mW at the typical corner
(7.08 mW at the slow corner), and the SRAMs take 21.35 mW besides. The spare
cells have their inputs tied and no clock, so they add only leakage. The
cells that ECO 2 uses switch with the configuration writes and the receive
path, and the one that ECO 3 uses only when the core leaves reset.

Sign-off checks the static drop inside the block against 3% of the supply on
each rail, with ideal supplies at the 17 strap pins of each net.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - ``VDD``
     - 0.0565% (0.678 mV)
     - ``clkbuf_trunk_2``, (961.68, 1175.07) um
   * - ``VSS``
     - 0.0373% (0.448 mV)
     - ``clkbuf_sram_3``, (488.117, 1201.74) um

What the block leaves of each rail's 3% is the chip grid's to use. Only the
static drop was analysed.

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

The Liberty views give the latency from each clock pin to the earliest and
the latest sink, counted from the pin with an ideal edge. Sign-off measures
the mean register arrival in its own timing session. All figures are rising
edges.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Liberty, earliest to latest
     - Mean register arrival (sign-off)
   * - ``core_clk``
     - slow
     - 1.081 to 2.217 ns
     - 2.097 ns
   * - ``core_clk``
     - fast
     - 0.450 to 0.905 ns
     - 0.869 ns
   * - ``hclk``
     - slow
     - 0.477 to 0.737 ns
     - 0.889 ns
   * - ``hclk``
     - fast
     - 0.207 to 0.319 ns
     - 0.361 ns

At the typical corner sign-off measured a mean arrival of
1.320 ns for ``core_clk`` and 0.556 ns for
``hclk``. The hand-off's read-back session reads the netlist, both SPEF
files and ``fbc_func.sdc``, so it counts from the clock source ahead of the
SDC's ``sg13g2_buf_2`` port driver and applies the 5% derates. From the
earliest sink at the fast corner to the latest at the slow corner, it gives
0.474 to 2.467 ns for ``core_clk`` and
0.287 to 1.064 ns for ``hclk``. Each SRAM clock
pin leads its flops by about 0.8 ns at the slow corner (*Antares-FBC
implementation*, section *Clocking*), so the earliest ``core_clk`` sinks are
SRAM clock pins. The specification allows 2.7 ns from the ``core_clk`` pin to
the latest sink at the slow corner. The project's insertion-delay check
gives 2.467 ns at ``u_core.u_taps.rb_data_reg[7]``. Balance the
converter neighbours to the Liberty figures above.

The skew at the port registers is the spread that your budgets must absorb.
Sign-off measures it as the furthest port register from the mean arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Limit
   * - ``core_clk``
     - 0.254 ns
     - 0.129 ns
     - 0.085 ns
     - 0.5 ns
   * - ``hclk``
     - 0.133 ns
     - 0.089 ns
     - 0.059 ns
     - 0.6 ns

The furthest ``core_clk`` port register at the slow corner is
``u_core.u_slot_ctrl.tx_count_reg[6]``. In shift mode the scan ports add 24 port
registers on ``core_clk``, and the skew at the slow corner is
0.254 ns against a limit of 1.2 ns.

Timing budgets at the ports
---------------------------

Each budget is the time outside the block. An input budget of 3.3 ns means
that the data may reach the pin up to 3.3 ns after the clock edge reaches the
budget's reference register inside the block, and the path inside the block
takes the rest of the period. An output budget of 3.3 ns means that the
block's output settles at the pin 3.3 ns before the next edge at that
register. The minimum budget of 0 ns holds the data until the edge at the
reference register.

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

The written SDC names the reference registers. In the hand-off they are
``u_core.u_taps.field_mask_reg[0]/CLK`` for ``core_clk`` and
``u_cdc.cfg_hold_reg[13]/CLK`` for ``hclk``. The block was closed with
``sg13g2_buf_2`` driving every input and 20 fF on every port. The slow Liberty
view gives each input pin's capacitance, from 4 fF to 21 fF, and 53 fF for
``hclk``. The inputs that the register file does not read (``ahb_hburst``,
``ahb_hprot``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:9]``) are connected to
nothing inside the block and load the bus with no capacitance.

Resets
------

``core_rst_n`` and ``hresetn`` are active low, and either may be applied
alone. Each domain's reset is synchronized into the other, so that a
handshake between the domains never takes a reset for a request.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` edge after ``core_rst_n`` falls
     - Effect
   * - first to third
     - the two-flop synchronizer takes the reset. A pulse that is sampled
       low at fewer than three consecutive edges has no effect.
   * - fifth, when the first three sampled the pin low
     - the core's internal registers are reset, whatever the pin does after
       the third edge
   * - sixth
     - every output valid and data register clears
   * - third that samples the pin high
     - the internal reset and the output clear end, and the memory clear of
       256 cycles starts

``core_clk`` must run while ``core_rst_n`` is low, and the pulse must last at
least 100 ns with ``hclk`` running too, so that the fabric domain sees it.
After the memory clear, the core waits for the register file to send its
configuration, and it is ready from the edge after the one at which it
applies it. The output ports change only on ``core_clk`` edges, also when
the reset asserts.

``hresetn`` resets the fabric domain directly, as the AHB protocol allows.
It may assert at any time and must be released on an ``hclk`` edge, within
the AHB input budget. While it is low, ``ahb_hreadyout`` is high and
``ahb_hresp`` low. The first transfer after its release is served, and the
cycles in which STATUS reads ``core_ready`` as 0 are given in the
*Antares-FBC interface*, section *Resets at the AHB port*. After the
release the register file sends its reset values to the core, which
applies them at its next slot start.

A set ``rx_mute`` survives a core reset alone, because CTRL keeps it and the
register file sends it again. ``hresetn`` clears CTRL, and the core mutes
until it applies the reset values. The edges are given in the
*Antares-FBC interface*, section *Receive mute*.

At power-up, hold both resets low with both clocks running for at least
100 ns, then release them in either order.

Test
----

Thirteen scan chains are stitched by location after the base's placement,
and ECO 2 leaves them as they are. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and ``scan_chains.csv`` lists the flops of each chain from
the scan input onwards.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Inputs
     - Outputs
   * - 0 to 11
     - ``core_clk``
     - 294 to 295
     - ``scan_in[11:0]``
     - ``scan_out[11:0]``
   * - 12
     - ``hclk``
     - 112
     - ``scan_in[12]``
     - ``scan_out[12]``

The spare registers are on no chain. Five of them carry ECO 2's new
registers, which stay off the chains with their scan enable tied low,
because joining a chain would take over a neighbour's scan data pin and its
shift-hold delay cell, which a spare buffer cannot replace. Scan neither
loads nor reads them, so your test patterns must treat them as non-scan
registers.

.. list-table::
   :header-rows: 1

   * - ECO 2 register
     - Clock
     - Holds
   * - ``ctrl_3``
     - ``hclk``
     - CTRL[3]
   * - ``cfg_hold_17``
     - ``hclk``
     - bit 17 of the held configuration word, no reset
   * - ``cfg_data_17``
     - ``core_clk``
     - bit 17 of the configuration word in the core domain
   * - ``cfg_next_17``
     - ``core_clk``
     - bit 17 of the word waiting for a slot start
   * - ``rx_mute``
     - ``core_clk``
     - the applied mute

The names are those of ``eco/fbc_eco2_change.json``. In the netlist each one
keeps its spare's instance name, which ``build/fbc_eco2/reports/eco2_cells.csv``
maps.

To shift, hold ``test_mode`` high for the whole test, and hold ``scan_en``
high while shifting. Run both clocks at 40 ns or slower, with ``core_rst_n``
and ``hresetn`` high. In test mode ``core_rst_n`` reaches every core
register's reset directly instead of through its synchronizer, and
``hresetn`` always does so for the fabric registers. ``scan_en`` also opens
the test enable of every clock gate, so every chained flop shifts. Each
``scan_out`` is the chain's last flop gated by ``scan_en``, so it reads low
whenever ``scan_en`` is low and shows the last flop as soon as ``scan_en``
rises. Capture with ``scan_en`` low. The paths between the two clocks are
not timed in either mode, so pulse one clock at a time in capture, or mask
the crossing registers.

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

Spare cells and later metal fixes
---------------------------------

The base carries 45 groups of spare cells, placed before global placement
so that every row site lies within 150 um of a group. Each group holds
two scan registers, two multiplexers, two inverters, one each of NAND, NOR,
AND, OR, XNOR, AOI and OAI gates, a buffer and its tie cells, with every
input tied low and every output open. The mix and the grid are given in the
*Antares-FBC implementation*, section *Spare cells*, and the place of every
spare in ``build/fbc/reports/spare_cells.csv``.

A later fix of function is made the way ECO 2 and ECO 3 were made
(*Antares-FBC implementation*, section *Metal-only ECO*). It rewires free
spares on the base's final database and changes only Metal1 to Metal5 wires
and vias, and its sign-off holds the outline, pins, pin order and base
layers to the base. For you this means the following:

* The block's footprint, pins and supply straps do not move, so the chip's
  floorplan, its routes to the pins and its grid stay valid.
* The layers below Metal1 do not change, so a chip-level fix needs new masks
  only for the metal and via layers from Metal1 to Metal5.
* Timing and the netlist do change. Replace the whole hand-off set together
  and run the chip's timing again with the new Liberty, SPEF and SDC.
* New registers of a fix stay off the scan chains, as ECO 2's do, and are
  listed with it.

This holds for fixes on the base of releases 1.5 and 1.6 only. The base
has a placement of its own, so its layers below Metal1 differ from those of
release 1.4.

ECO 2 uses 15 spares and ECO 3 one, given below by kind. Their places are
in ``build/fbc_eco2/reports/eco2_cells.csv`` and
``build/fbc_eco3/reports/eco3_cells.csv``.

.. list-table::
   :header-rows: 1

   * - Kind
     - In the base
     - Used by ECO 2
     - Used by ECO 3
     - Free
   * - ``sg13g2_sdfrbpq_1``
     - 90
     - 5
     - 0
     - 85
   * - ``sg13g2_mux2_1``
     - 90
     - 1
     - 0
     - 89
   * - ``sg13g2_or2_1``
     - 45
     - 3
     - 0
     - 42
   * - ``sg13g2_and2_1``
     - 45
     - 2
     - 1
     - 42
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 45 each
     - 1 each
     - 0
     - 44 each
   * - ``sg13g2_inv_1``
     - 90
     - 1
     - 0
     - 89
   * - ``sg13g2_buf_2``
     - 45
     - 1
     - 0
     - 44
   * - ``sg13g2_xnor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 45 each
     - 0
     - 0
     - 45 each

ECO 2 also takes one group's ``sg13g2_tiehi`` as the constant reset of
``cfg_hold_17``.

ECO 2
-----

ECO 2 makes the ID register read 0x4642_4302 and adds CTRL bit 3
(``rx_mute``). While ``rx_mute`` is set, ``rpt_rx_valid`` still rises for
every accepted receive strobe, but ``rpt_rx_i`` and ``rpt_rx_q`` are zero,
and the core goes on cancelling, adapting and counting. With ``rx_mute``
clear, release 1.5 behaves as release 1.4 at every port and register except
ID. The bit, its timing after a CTRL write and its behaviour around resets
are given in the *Antares-FBC interface*, sections *Registers* and *Receive
mute*.

Software tells release 1.5 from earlier releases by ID. A driver that
compares ID with 0x4642_4301 must accept 0x4642_4302 as well. Releases 1.1
to 1.4 ignore a write of CTRL[3] and read it back as 0, so software can
write the bit on every release and read CTRL back to learn whether the block
has the mute. The *Antares-FBC interface*, section *AHB transfers*, gives
the table of IDs and the readback test that tells release 1.1 from releases
1.2 to 1.4.

The mute bit crosses to the core as bit 17 of the configuration word,
through the same handshake as the other CTRL bits, and the core applies it
with them. The applied bit joins the condition that already zeroes the data
of the east output registers when no sample is valid, so ``rpt_rx_valid``
does not change. The ECO stage rewired 47 nets, and
sign-off's frozen comparison counts 63 nets whose routes differ from the
base's, because the detailed router also moved some neighbours. The timing
figures of this page include the new paths.

ECO 3
-----

ECO 3 changes two things around ``core_rst_n`` pulses shorter than the
100 ns that the block asks for. A pulse clears the output registers only
when it resets the core, which takes three consecutive ``core_clk`` edges
that sample it low, and the outputs then clear one edge after the internal
reset (section `Resets`_). A pulse sampled low at one or two edges has no
effect. After any core reset, an RB_ADDR write whose address phase follows
a STATUS read of ``core_ready`` 1 and ``rb_busy`` 0 starts the readback.
For a pulse of 100 ns or more, the only change at the ports is that the
outputs carry samples for three more edges after the reset asserts. Your
reset controller needs no change if it already holds ``core_rst_n`` low
for 100 ns.

The ID register reads 0x4642_4302 as in release 1.5, so software cannot
tell the two releases apart. Nothing that software does needs to change.

The port clear now comes from the internal reset register, which was one
pin moved on the base's gate ``_33642_``. The fabric's readback request is
also cleared while the synchronized ``core_ready`` is 0, through one spare
AND gate. The ECO stage routed 6 nets, and sign-off's frozen comparison
counts 7 nets whose routes differ from ECO 2's. The timing figures
of this page include the changed paths.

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
both corners after you read them. The slow file must read about 1.27 times
the wire capacitance of the fast one, for example on ``clknet_port``, the
net from the port buffer to the trunk. Sign-off extracts its own parasitics
with the same scaling.

What was not run or not checked
-------------------------------

- The sign-off of ECO 3 in the recorded run gave SIGNOFF PASS (30 checks
  passed), that of ECO 2 SIGNOFF PASS (30 checks passed) and that of the
  base SIGNOFF PASS (29 checks passed). ``signoff run --release`` on the same
  build gave SIGNOFF PASS for the three, with 30 checks passed for ``fbc``,
  31 for ``fbc_eco2`` and 31 for ``fbc_eco3``.
- ECO 3's frozen check found no cell added, removed, moved or resized
  against ECO 2's final database, and 7 nets rerouted.
- The project's own checks on ECO 3's database passed, all eight of them.
  These are the floorplan and chains, the slices, the pins, the insertion
  delay against 2.7 ns, the idle power against 15% at the slow corner with
  the clock network against 11 mW at the typical corner, four-state
  simulation of ECO 3's RTL and of its final netlist, and scan shift.
- Equivalence of the final netlist with the resynthesized RTL of ECO 3 gave
  PASS (6 of 6 items), as did the comparison with ECO 3's RTL. Both were run with
  ``scan_en`` at 0 only.
- The LEF abstract is not compared with the GDS by any check.
- The Liberty views are compared with the netlist's timing only at the
  ports of the block on its own, not in a wrapper or chip context, and no
  typical view is handed off.
- No crosstalk or noise analysis was run, and only the static IR drop was
  analysed. Electromigration was not checked.
- DRC and LVS treat the SRAM macros as black boxes, and density was not
  checked.
- The scan chains were checked by simulating a shift through all 13 of
  them. No ATPG was run, so there is no fault coverage figure. ECO 2's five
  registers and every spare register are outside the chains.
- The free spare cells are tested by nothing, so a later fix relies on cells
  that no test has exercised.
- Simulation applies a CTRL write at the lower of the two edge counts that
  the interface allows, so the later count was not simulated.
- The SRAMs have no test access from outside the block.

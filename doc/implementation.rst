Antares-FBC implementation
==========================

The hardened ``fbc`` is built from the units below, each a module of the
RTL, around six SRAM macros. Each figure in this guide names the run in
``runs/`` that produced it.

Release 1.5 builds this design in two levels. The spare-cell base ``fbc``
is the RTL of commit ``16e71fc`` with groups of spare cells placed before
global placement, and ECO 2 (``fbc_eco2``) changes the base's routed
database on the metal layers only (sections *Spare cells* and *Metal-only
ECO*). The history of earlier releases is in the *Antares-FBC releases*.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Receive path
     - ``fbc_rx_path``
     - input register at the west pins, residual register (subtract and
       saturate), output register at the east pins
   * - Transmit path
     - ``fbc_tx_path``
     - input register at the east pins, probe add with saturation, output
       register at the west pins, the four queue entries
   * - Probe
     - ``fbc_probe``
     - LFSR and the probe register of 2 + 48 ``LANES`` symbols
   * - History
     - ``fbc_history``
     - two 1P 64x64 banks, the row-shift write
   * - Taps
     - ``fbc_taps``
     - two 1P 64x64 banks, masked update writes, readback
   * - MAC lane
     - ``fbc_mac_lane`` (``LANES`` copies)
     - capture, operand, carry-save product and accumulator registers
   * - Estimate
     - ``fbc_estimate``
     - sum of the lane sums, rounding, saturation
   * - Correlator
     - ``fbc_correlator``
     - residual times the conjugate probe sign, read-add-write of the two
       2P 256x32 accumulators, window counting
   * - Tap update
     - ``fbc_tap_update``
     - four rows a slot, round, add and saturate, accumulator clear
   * - Slot sequencer
     - ``fbc_slot_ctrl``
     - strobe acceptance, slot counter, write decisions, memory clear,
       readback service, configuration apply, readiness
   * - Applied configuration and counters
     - ``fbc_config``, ``fbc_counters``
     - the configuration in force, and the six event counters
   * - Registers
     - ``fbc_ahb_regs``
     - AHB-Lite slave and register file on ``hclk``
   * - Crossings
     - ``fbc_cdc``, ``fbc_sync``, ``fbc_reset_sync``
     - toggle handshakes, synchronizers, the core reset synchronizer

The memories, clock gates and synchronizers sit behind the wrappers
``fbc_sram_1p64x64``, ``fbc_sram_2p256x32``, ``fbc_clock_gate`` and
``fbc_sync``. The macros are ``u_hist_bank0``, ``u_hist_bank1``,
``u_tap_bank0``, ``u_tap_bank1`` (``RM_IHPSG13_1P_64x64_c2_bm_bist``) and
``u_acc_i``, ``u_acc_q`` (``RM_IHPSG13_2P_256x32_c2_bm_bist``). Their BIST
inputs are tied inactive, and ``A_DLY`` and ``B_DLY`` are tied to 1 as the
datasheet asks.

ECO 2 adds CTRL[3] to the register file, a bit 17 to the configuration word
in the crossing, the slot sequencer and the applied configuration, and the
mute at the receive path's output registers. All of it sits on spare cells,
and the RTL in ``rtl/`` stays that of the base.

Lane count
----------

``LANES`` was chosen at the first synthesis, to come nearest the planned
31,000 cells. Five lanes would need a split history field, a third tap bank
and another floorplan band, which the RTL does not provide.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Logic cells
     - Flops
     - Run
   * - 4
     - 30,303
     - 26,584
     - 3,651
     - ``runs/place_01.rst``
   * - 4
     - 34,009
     - 30,327
     - 3,608
     - ``runs/place_03.rst``
   * - 3
     - 26,973
     - 23,779
     - 3,120
     - ``make synth SYNTH_PARAMETERS="-G LANES=3"`` at commit ``7ba2e39``

Four lanes are the nearest, 3,000 cells above the planned count with the
final mapping against 4,000 below it with three. The count moves with the mapping:
once the correlator's priority chain was replaced (``runs/place_02.rst``),
ABC's delay-oriented mapping had a shorter critical path to work to and
duplicated more logic, which the 5.5 ns delay target of
``runs/place_03.rst`` partly undid.

Clock domain crossings
----------------------

The configuration word and the readback cross between ``hclk`` and
``core_clk`` on two-phase toggle handshakes. The register file loads the word
or readback address into a hold register and flips a request toggle on the
same ``hclk`` edge. The toggle crosses through a two-flop synchronizer and
one more register, and when it differs from the core side's copy, the core
side loads the held data and raises ``cfg_valid`` or ``rb_request`` for one
cycle. The acknowledge returns the same way, flipped at once for a
configuration and when ``rb_done`` arrives for a readback. A write made
during a crossing sets a pending flag, and the latest values are sent when the
acknowledge returns.

Each domain's reset reaches the other through a two-flop synchronizer. The
fabric reset crosses from an ``hclk`` register that ``hresetn`` clears,
because ``hresetn`` itself arrives 9 ns into the ``hclk`` period and would
leave no time within the crossing bound. The side that keeps running clears
its end of every handshake synchronously, so a reset is never taken for a
request.

Timing budgets
--------------

The core period is 7.2727 ns. At the slow corner (1.08 V, 125 C) the setup
uncertainty is 0.218 ns, and cell and net delays carry 5% derates.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - How it is met
   * - SRAM read to capture flop
     - CLK to DOUT is 5.15 to 5.45 ns, 5.4 to 5.7 ns derated, which leaves
       about 1.1 ns for setup, uncertainty, wire and skew
     - no logic after DOUT, the capture flop beside its pin, and the SRAM
       clock leading its flops by about 0.8 ns
   * - SRAM inputs
     - hold of 0.5 to 1.38 ns at the slow corner
     - every input comes straight from a flop, and the same clock lead covers
       the hold
   * - Multiply
     - 7.05 ns less clock-to-output, fanout and setup, about 5.9 ns of cells
     - Booth selection and 3:2 compression only, ending in carry-save
       registers, with the carry-propagate add in the accumulate stage
   * - Converter ports
     - 3.3 ns outside, 3.97 ns inside
     - port registers beside the west pins
   * - Repeater-core ports
     - 3.6 ns outside, 3.67 ns inside
     - port registers beside the east pins
   * - AHB ports
     - 9 ns outside, 11 ns inside for one register stage
     - every path from ``ahb_hwdata`` to the response is registered, so writes
       whose legality depends on the value take one wait state
   * - Crossings
     - 7.2727 ns, hold not checked
     - synchronizers and held data behind toggles

Timing exceptions
-----------------

Each mode has its own exceptions, ten in functional mode and seven in shift
mode, and each has its reason in a comment above it in the SDC. In the
recorded run of release 1.5 (``runs/eco2_01.rst``) sign-off counted 17
exceptions over 296 endpoints on the base and 17 over 300 on ECO 2. ECO 2's
configuration word has 18 bits where the base's has 17, so each exception from
``hclk`` to ``core_clk`` covers one endpoint more there.

The table gives the endpoints that each exception covers on the routed
database of commit ``e38ebf1`` (run record *Route 11: the clock trunk down
the east channel*), where ``flow/exception_endpoints.tcl`` counts 17
exceptions over 300 endpoints (172 in functional mode, 128 in shift mode).
Shift mode holds ``core_rst_n`` high by case analysis, because a shift needs
the reset released. Before release 1.0 the reset was timed as an
asynchronous input there, and the sign-off of that database counted 6,954 of
its 7,256 excepted endpoints under the shift mode's reset pair, which
nothing proved.

The sign-off command counts at the slow corner, with every ``set_max_delay``
applied and no false path yet. It takes the paths that the exception's
``-from``, ``-to`` and ``-through`` lists select, whatever its setup, hold,
rise or fall options, and counts once each pin where one of them ends. Case
analysis adds no endpoint to the count. ``flow/exception_endpoints.tcl``
counts one mode the same way:

.. code-block:: text

   flow/exception_endpoints.tcl build/fbc/6_final.odb -spef build/fbc/6_final_slow.spef \
       -sdc flow/constraints/fbc_func.sdc

It prints each exception's count with the launch and capture clocks of its
endpoints, and for each case analysis the pins that it alone holds constant.
Add ``-endpoints`` to list the pins. Under ``openroad -no_init -exit`` you
give the same arguments in ``EXCEPTION_ENDPOINTS_ARGS``. It ends with
``PASS``, or with ``FAIL`` and exit status 1 on a missing input or on an
exception that it cannot read, such as one that names a port the design
lacks. On the build of the
``e38ebf1`` round it gives the sign-off figures of both modes exactly,
although it reads the kit's Liberty where sign-off reads the platform's copy.
No make target runs it yet.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Endpoints
     - Where they end
     - Reason
   * - func
     - ``set_case_analysis 0`` on ``scan_en``
     - none counted
     - holds the scan enable of 3,616 registers, 5,067 pins in all
     - Scan shift is off in functional operation.
   * - func
     - ``set_case_analysis 0`` on ``test_mode``
     - none counted
     - holds the reset bypass off, 10 pins in all
     - The reset bypass is off in functional operation.
   * - func
     - ``set_max_delay 7.2727 -ignore_clock_latency`` and
       ``set_false_path -hold``, both from ``scan_in[*]``
     - 19 each
     - the scan data pins of the 13 chains' first flops, 12 on ``core_clk``
       and 1 on ``hclk``, and 6 antenna diodes
     - Functional operation never selects a scan data pin, so ``scan_in`` is
       bounded like an asynchronous input.
   * - func
     - the same pair from ``core_rst_n``
     - 2 each
     - the D pin of ``u_core_reset.stage1_reg``, and one gate input whose
       output ``test_mode`` holds constant
     - The reset is asynchronous and reaches only the first stage of its
       synchronizer.
   * - func
     - the same pair from ``core_clk`` to ``hclk``
     - 36 each
     - 4 synchronizer first stages and the 32 bits of the readback data
     - The clocks are asynchronous, and every crossing goes through a
       synchronizer or a toggle handshake.
   * - func
     - the same pair from ``hclk`` to ``core_clk``
     - 29 each
     - 3 synchronizer first stages, the 17 bits of the configuration word and
       the 9 of the readback address
     - The reason is that of the other direction.
   * - shift
     - ``set_case_analysis 1`` on ``scan_en``
     - none counted
     - holds the scan enable of 3,616 registers, 5,028 pins in all
     - Shift mode holds scan enable high.
   * - shift
     - ``set_case_analysis 1`` on ``test_mode``
     - none counted
     - holds the reset bypass on, 7 pins in all
     - Shift mode holds the reset bypass on.
   * - shift
     - ``set_case_analysis 1`` on ``core_rst_n``
     - none counted
     - holds the reset of 3,419 registers, 4,665 pins in all
     - A shift needs the reset released. Timed as an asynchronous input, the
       reset bypass put 3,477 endpoints under a false hold path that
       nothing proved.
   * - shift
     - the same pair from ``core_clk`` to ``hclk``
     - 35 each
     - the pins of functional mode but the reset synchronizer's first stage
     - The shift clocks have no fixed phase, and no chain crosses between
       them.
   * - shift
     - the same pair from ``hclk`` to ``core_clk``
     - 29 each
     - the same pins as in functional mode
     - The reason is that of the other direction.

Each ``set_max_delay`` and its ``set_false_path -hold`` cover the same pins,
so 150 distinct endpoints stand behind the 300. Of them, 7 are pins with no
timing check, the antenna diodes and the gate input, which only a
``set_max_delay`` constrains.

A false path or multicycle path inside one clock needs a proof or an
assertion in the bench, because sign-off does not prove it. Sign-off flags
only such paths between two registers, so it flags none here. Two pairs
start at a port whose input delay is on the clock of the flops that they
reach, and their hold false paths are inside one clock.

.. list-table::
   :header-rows: 1

   * - Pair
     - Clocks
     - Proof or assertion
   * - func, from ``scan_in[*]``
     - ``core_clk`` to ``core_clk`` for 12 endpoints, ``hclk`` to ``hclk``
       for 1
     - Proved. Sign-off's comparison of the final netlist with the RTL holds
       ``scan_en`` at 0 and proves all 84 outputs and the next states of all
       3,746 registers equal to the RTL, which reads no ``scan_in``. The
       bench holds ``scan_in`` at 0 and asserts nothing about it.
   * - func, from ``core_rst_n``
     - ``core_clk`` to ``core_clk`` for 1 endpoint
     - Structure and bench. Sign-off's crossing check finds the listed reset
       scheme, a two-flop synchronizer from ``u_core_reset.stage1_reg``.
       The bench run ``reset_edges`` asserts the reset at eight points across
       the core period and checks that outputs change only on ``core_clk``
       edges. Simulation does not model the synchronizer's settling.

The crossing pairs run between the two clocks, and case analysis is no path
exception, so no other exception is inside one clock. In functional mode,
sign-off's crossing check finds the listed scheme at all 65 crossing
endpoints. The bench runs are listed in *Antares-FBC verification*, section
*Bench runs*.

Floorplan
---------

Utilization counts cells plus macros over the core, as
``initialize_floorplan -utilization`` does. The macros take 0.395 mm2
(four 784.48 x 64.36 um and two 702.83 x 136.97 um). With the synthesized
cells at 54%, the first placement's core came out at 1002.7 x 1500.7 um
(``runs/place_01.rst``), a 3:2 outline with the west and east edges long.

Every macro is R0 or MX, so that its pin edge, which holds all its signal
pins, faces the logic it feeds. From north to south:

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
   * - north
     - AHB slave, registers, crossings, reset and scan control, with the AHB,
       clock, reset and scan pins
   * - accumulator I
     - ``u_acc_i``, R0, pins facing south
   * - correlator
     - correlator and probe register
   * - accumulator Q
     - ``u_acc_q``, MX, pins facing north
   * - tap bank 0
     - ``u_tap_bank0``, R0, pins facing south
   * - lanes 0 and 1
     - lane 0 under the low-half pins, lane 1 under the high half, with the
       tap update at the pin edge of ``u_tap_bank0`` and the history write
       staging of bank 0 at its own pin edge
   * - history bank 0
     - ``u_hist_bank0``, MX, pins facing north
   * - centre
     - estimate, receive and transmit paths, with the stream pins
   * - history bank 1
     - ``u_hist_bank1``, R0, pins facing south
   * - lanes 2 and 3
     - as lanes 0 and 1
   * - tap bank 1
     - ``u_tap_bank1``, MX, pins facing north

The band heights are whole rows, derived from the core height by
``flow/place_macros.py``, which shares the rows left by the macros between the
logic bands in the ratio 110 : 150 : 320 : 80 : 320 from north to south. Each
lane pair's band holds about 190,000 um2 of cells after the clock tree, so
global placement runs at a target density of 0.75. At 0.65 the lanes spilled
into the channels and across the banks, and half the nets that crossed
``u_tap_bank0`` and ``u_hist_bank1`` were a lane's own operand and product
wiring (``runs/route_04.rst``). Each macro has a 2 um hard halo and a 12 um
soft keep-out at its pin edge. The 784 um banks leave channels of about
110 um at the west and east, which carry every north-south connection,
because the macros block Metal1 to Metal4.

The slice script ``flow/place_slices.py`` finds each lane's registers by
name and places them with status FIRM. The capture flops stand beside the
DOUT pins that feed them, and the operand, product and accumulator registers
lie in bit-ordered rows between the banks, with the lanes in the order of
the banks' data pins. It writes
every site to ``slice_sites.csv``, against which the routed database is held
within 5 um. In the base, ``flow/place_spares.py`` then places the spare
groups in the logic bands before global placement (section *Spare cells*).

Clocking
--------

The ``core_clk`` pin sits on the north edge over the east channel, between
the SRAM rows and the core edge. A buf_16 beside it drives a trunk straight
down that channel. The trunk ends at the height of the band between the
history banks, which holds the stream ports, and four root clock gates
(``sg13g2_slgcp_1``, test enable from ``scan_en``) and the always-on buffer
hang on it. The gates serve the MAC lanes with the history and tap banks,
the correlator with the accumulators, probe and tap update, the stream paths
and counters, and the applied configuration. The always-on branch feeds the
slot sequencer, the strobe detectors, the synchronizers and the reset logic.
The correlator's registers lie 700 um north of the trunk end, beside the
trunk itself, so its root gate taps the trunk at their mean height, where a
second buf_16 repeats the trunk towards its end. Every root gate's loads
are divided by the bands between the SRAM rows, and each band away from the
gate gets a copy of the gate on the trunk at its own height (see *Branches
and banks* below). Below the first tap, the trunk is shared among buf_16
repeaters side by side, each on the port buffer, so that no trunk net
passes the fanout limit and every tap stands two stages from the pin.
Every root gate and copy drives only a buffer one row above it, because the
gate cell comes in one size and is too weak for a branch wire.

Synthesis adds fine gates for enabled registers of four or more flops. Each
fine gate is cloned for every group of up to five of its registers within
40 um (``CTS_GATE_GROUP``), and each copy stands at its group's centre and
drives those registers directly. Groups of four gave 917 gate cells, and
groups of five 762, because the 40 um limit binds as often as the count;
the fewer copies carry about 1.2 mW less clock power (``runs/cts_03.rst``). The copies share the gate's enable and test inputs. With
seven or eight registers, a copy broke the 150 ps clock slew limit at the
typical corner. A copy whose register wires detour can still break it, so
the repair round on the routed database splits every copy whose output slew
passes 0.22 ns at the slow corner (about 143 ps at the typical corner,
``ECO_GATE_SLEW``), with a second copy for half of its registers.

The tree builder then builds each branch below a root gate, the always-on
branch and the ``hclk`` tree, with buf_16 every 250 um, clusters of up to
eight registers within 60 um, and clusters of up to eight gate copies,
which it treats as macros, within 150 um. Within 60 um the lanes' 291
copies formed 76 clusters, and the H-tree above them took a level more.
Eight loads a buffer is the fanout limit of the IHP Liberty, on clock nets
too. The ``core_clk`` net itself is
the trunk and gets no tree. A copy takes the place of a leaf buffer, and its
registers come about 0.1 ns after their ungated neighbours. In a scratch run
that built every branch bottom up by script instead (``CTS_DISTRIBUTION =
own``), the upper levels gathered eight buffers from across a branch on one
net, and at global route the insertion delay was 0.27 ns longer and setup
0.62 ns worse than with the tree builder (``runs/route_12.rst``, runs G and
H). The copies' enables are repaired with the test inputs free of case
analysis, because their test enables hang on the ``scan_en`` tree.

A register that the tree builder hangs on a net between its levels, more
than 100 um from that net's buffer, gets a buf_16 beside the buffer, so
that its long wire leaves the level net.

The subtrees that hang on each branch are then balanced. Each subtree whose
mean register arrival lies more than 60 ps before the latest subtree's gets
buf_2 delay stages at its root, one at a time, until it is within 60 ps.
Each subtree's mean is read on the parasitics of a global route with the
route stage's settings, and each stage's delay on placement parasitics,
since a stage and its net stand one row from the subtree's root. Read on
placement parasitics alone, the always-on branch came 0.2 ns earlier at
global route than it had been balanced for, and its sequencer's port
registers came 0.58 ns before the mean at sign-off (tree t8,
``runs/cts_03.rst``). A buf_2 stage adds about the same
0.1 ns as a buf_8 stage, since both have 0.128 ns of intrinsic delay at the
slow corner, for a quarter of the internal energy. For the stream gate and its copy
(``CTS_ROOT_DELAY``), and for the always-on buffer, the delay that all of
their subtrees need goes in front of the gate's clock pin instead, so that
the gate's clock arrives later and its enable from the ports has that much
more time. The other gates keep their delay below them, where it is gated.
The subtrees are balanced again after the SRAM clock pins are hung, and no
SRAM pin hangs on a balancing stage. In
the run of ``e38ebf1`` the tree builder balanced its branches before the
wide leaves got buffers of their own, and the receive-path registers were
clocked 1.09 ns after the correlator registers that capture them, which
cost 0.42 ns of setup (``runs/route_11.rst``).

Each SRAM clock pin is meant to lead its flops by about 0.8 ns at the slow
corner, which covers most of the macros' input hold of up to 1.38 ns and
lengthens their read path by the same amount. Because the subtrees are
balanced again after the SRAM pins hang, the routed leads came out at 0.81
to 1.34 ns in the run of ``a73aed5`` (``runs/route_13.rst``), and every SRAM
input met setup and hold. Hold repair adds the rest on the inputs whose lead
is short, mostly at the fast corner, where the lead is about half as long.
The SRAM clock pins are taken off the tree while it is built. Each then
gets a buf_8 of its own beside the driver of the branch net whose arrival
gives that lead (see *Branches and banks*).

The stream gate's enable comes from the ``cnv_rx_valid`` and
``rpt_tx_valid`` pins, which arrive 3.3 and 3.6 ns into the period, while
the gate's clock arrives well before the registers' mean. The logic cells
that feed only a root gate's enable are therefore moved beside the gate,
long enable wires get buffers of their own, and the stream gate's clock
passes the delay stages described above. Up to ``bc7c904`` the script put
those cells at the mean of their drivers and loads instead, and the
enable from ``rpt_tx_valid``, whose pin lies 90 um from the gate, ran
500 um west, 400 um north and back (1.62 ns from the port on tree t6);
beside the gate it takes 1.38 ns, and sign-off found no setup miss
(``runs/cts_03.rst``). The other gates are
enabled by always-on sequencer registers with 4 to 5 ns to spare.

Branches and banks
~~~~~~~~~~~~~~~~~~

The SRAM macros span the core from x = 127 to 911 um and stand in five rows,
the tap bank 0 and the correlator's Q accumulator touching. The clock
routes over no macro, so a net from one side of a row to the other runs
round it through the west or east channel, up to 400 um longer than its
straight distance. The rows divide the core into bands, and every clock
net below a root gate should stay within one band.

The tree builder places a branch's top buffers at the centre of its sinks'
bounding box. The correlator's 1,149 sinks reach from y = 470 to 1,525 um,
so on the trees of release 1.3 that centre fell inside the tap and
accumulator rows and was legalized to their south edge at y = 918 um, while
670 of the sinks lie in the band north of the accumulator row. The latest
sink's level net ran round both rows (0.25 ns of wire routed) into a buf_4
leaf that then took 0.43 ns on the slow input slew. The lanes' and the
stream's trees cross the history banks the same way between their levels.

Each root gate's loads are therefore divided by band. A load in a side
channel beside a row joins the band that its nearer end of the row faces.
The band with the gate keeps the gate, and every other band with at least
``CTS_BAND_MIN`` (4) loads gets a copy of the gate, which shares its enable
and test enable and taps the trunk at that band's mean height. Smaller bands
join the nearest kept band. The tree builder then builds each copy's tree
inside its own band, and the balancing treats it as a branch of its own.
This takes the place of the split at the widest gap (``CTS_SPLIT_GAP``) of
release 1.3, which left the correlator alone because its gate taps the
trunk.

The SRAM clock pins, hung on level nets of the lanes and correlator trees,
slowed those trees as a whole. On the tree stage of release 1.3, taking the
two history and tap pins and the lead buffer off the lanes tree brought its
sinks' mean 0.14 ns earlier (2.41 to 2.27 ns, placement parasitics), and
the second balancing had raised every other subtree to that later mean.
Each SRAM pin's lead buffer therefore stands beside the driver of the net
that gives its lead, not beside the macro, so the long wire to the pin is
the buffer's own and the level net carries one buffer input.

The budget from the ``core_clk`` pin to the latest sink at the slow corner,
with the SDC's derates, is given below. It was set against the routed path
of release 1.3, whose balancing stages and leaf ran over it (*Antares-FBC
releases*, section *Release 1.3*).

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ns)
   * - Pin wire, port buffer and trunk wire
     - 0.29
   * - Root gate and its buf_16 driver with the branch wire
     - 0.50
   * - Balancing stages at the subtree root
     - 0.20
   * - Tree builder levels (four buf_16)
     - 0.70
   * - Level net into the leaf and the leaf buffer
     - 0.41
   * - Fine gate copy and its register wire
     - 0.32
   * - Latest sink
     - 2.42 to 2.62

Branches that pass the trunk repeater add about 0.2 ns before their gate
and take correspondingly fewer balancing stages. The balancing target is
the latest subtree's mean, within the balancing tolerance of 60 ps, so the
insertion delay is that mean plus the latest branch's spread above its own
mean, which was 0.17 to 0.18 ns on the routed release 1.3. On trees t8 to t11 the latest sink came 0.10 to 0.15 ns earlier
routed than at global route, and each branch's latest 0.03 to 0.15 ns
earlier. A tree goes on to detailed routing only when every branch's latest
sink at global route is at most 2.70 ns, the clock group of the workload at
the tree stage at most 9.0 mW, its port registers within 0.35 ns of the
mean at the tree stage, and setup and hold met at global route. The clock
slew at the typical corner is judged at sign-off.

The base of release 1.5 is built with tree t13 of release 1.4
(``runs/cts_04.rst``) on its own placement. On its routed database the
insertion-delay check reads 2.467 ns at ``u_core.u_taps.rb_data_reg[7]``, and
the SRAM clock pins lead their own flops by 0.72 to 0.89 ns. ECO 2 hangs three
new registers on ``core_clk`` leaves or gate copies with room and reads 2.467
ns.

Clock power
~~~~~~~~~~~

On the sustained workload the clock network is the largest group of
standard-cell power. On release 1.2's routed database it took 19.35 mW of
43.72 mW, of which 14.57 mW went to the 466 buf_16 of the tree builder and
2.40 mW to the 897 fine gate copies (*Antares-FBC releases*, section
*Release 1.3*).

The tree builder picks its strongest buffer for every level when it is
given buf_16, so a leaf that drives eight registers (about 23 fF) loads its
own parent with 17 fF. The Liberty figures at the typical corner set the
plan.

.. list-table::
   :header-rows: 1

   * - Cell
     - Input (fF)
     - Energy per rise (fJ)
     - Load for 105 ps (fF)
   * - sg13g2_buf_1
     - 2.26
     - 5.8
     - 23
   * - sg13g2_buf_2
     - 2.62
     - 10.2
     - 47
   * - sg13g2_buf_4
     - 3.70
     - 18.9
     - 94
   * - sg13g2_buf_8
     - 8.57
     - 39.1
     - 187
   * - sg13g2_buf_16
     - 17.05
     - 77.8
     - 374

The slow corner's transitions are 1.55 times the typical ones for the same
load. After the tree and its added buffers are built, every buffer on the
two clocks is sized from the deepest level up, one level at a time with
fresh placement parasitics. Each takes the smallest of buf_1 to buf_16 for
which its loads see at most 0.16 ns of slew at the slow corner (about
0.10 ns typical, under the 150 ps limit with room for routing) and its
latest sink stays 0.10 ns inside the clock's latest arrival before sizing,
or on ``core_clk`` within ``CTS_SIZE_CEILING`` (2.30 ns at global route)
where that is later.
The loads are read from a global route with the route stage's settings,
made for the sizing, because the placement estimate missed the detours
round the banks: a leaf sized on it for 24 fF of wire drove 157 fF once its
net went round a bank, and the latest sink came 0.56 ns later at global
route than after the tree (``runs/cts_02.rst``). The level below is timed
again with each candidate, because its delay follows the new slew. Without the margin, the slew that each level passes
down reached below the level that was being sized, and the latest sink
came 0.10 ns later after sizing than before. The latest branches therefore keep strong buffers and
the insertion delay, while every earlier branch is sized down, which
also leaves the balancing less to add. The port buffer, trunk repeater and
gate drivers pass the same test. The tree builder adds no dummy loads
(``-dont_use_dummy_load``), because the subtree balancing below does their
work. The ceiling came with the branches split by band. Their latest sink
came 1.91 ns from the pin before sizing and the rest within 0.2 ns of it,
so the margin alone kept 108 buf_16 and 154 buf_8, and the clock group read
10.54 mW after the tree (tree t12 of ``runs/cts_04.rst``). With the
ceiling, 21 buf_16 stay and the group reads 8.41 mW after the tree (tree
t13). About 0.3 ns comes on top of the ceiling from the lead buffers, the
balancing and the first global route, which leaves the latest sink about
0.15 ns inside the limit at global route.

Gating stays where it is. The four root gates at the trunk end make the
idle figure, and each fine gate copy with up to five registers keeps the
enabled registers' skew and slew. On release 1.2's database the copies'
outputs switched only 0.46 mW of their 2.40 mW, because their enables are
mostly low on the workload, and their clock pins (4.98 fF each) are loads of
the sized leaves.

In release 1.5 the base's clock network takes 9.09 mW of 32.99 mW of
standard-cell power on the workload (the idle-power check on the routed
database, typical corner), under the target of 11.0 mW. ECO 2 reads 9.09 mW.

Latency budget
~~~~~~~~~~~~~~

The specification allows 2.7 ns from the ``core_clk`` pin to the latest
sink at the slow corner. The present tree is held to it by the stage budget,
the sizing ceiling and the gates at global route of section *Branches and
banks*, where the routed figures of release 1.5 are given. The stage tables
of the latest paths of releases 1.0 and 1.1 (``flow/clock_stages.tcl`` on
the routed databases of ``e38ebf1``, ``a73aed5`` and ``e4104c2``), with the
structural costs that they showed, are in the *Antares-FBC releases*,
section *Release 1.1*.

Power grid
----------

Metal1 follow-pin rails join TopMetal1 straps, 4 um wide at a 60 um pitch,
which are also the block's supply pins. Each SRAM has a macro grid of Metal5
straps across its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``),
joined to the TopMetal1 straps. Nothing is drawn on TopMetal2.

Metal5 straps were planned over the logic as well. Where they lay beside the
TopMetal1 straps, the grid generator could not join the Metal1 rails to
TopMetal1 (PDN-0178 and PDN-0179), so Metal5 carries power only over the
macros and stays free for signals elsewhere. The static drop is checked by
sign-off against 3% a rail.

Routing channels
----------------

The macros block Metal1 to Metal4, Metal5 runs east-west and TopMetal1
carries only power, so every north-south wire must pass through the channels
beside the banks (about 114 um each side of a 784 um bank). The two lane sums
of each band are added inside the band, so one sum crosses each history bank
instead of two.

The channels' Metal2 and Metal4 tracks are all the capacity that these nets
have, so the global router reserves only 30% of Metal2 and Metal3 for pin
access and none of Metal4 and Metal5. With 0.65 on Metal2 and 0.15 above, the
router left about 180 nets over the banks, about 2,500 tracks of overflow
(``runs/route_04.rst``), and with the lower figures the same clock-tree
database routes without overflow (``runs/route_06.rst``). Three further
options exist, all off by default because none removed the overflow by
itself and the first two cost placed timing. ``CHANNEL_DENSITY`` holds the
cells beside each macro to a density limit. ``CHANNEL_BUFFERS=1`` runs
``flow/channel_buffers.py``, which puts a buffer in the nearer channel on
every net with its driver on one side of a macro and loads on the other.
``DETOUR_ROUNDS`` sets how many times the global route step buffers the nets
that it left over a bank (``flow/detour_buffers.tcl``) and routes them again.
The state of routability is recorded in ``runs/``.

Repair on the routed database
-----------------------------

``flow/eco.tcl`` is the flow's last repair round (``make route-eco``), on
the routed database with the flow's own extraction (``flow/extract.tcl``),
and the final views come from its result. It runs these steps in order:

#. Gate copies whose clock output slew passes ``ECO_GATE_SLEW`` (0.22 ns at
   the slow corner) are split in two (see Clocking).
#. Leaf buffers of a register tree whose output comes within
   ``ECO_LEAF_WINDOW`` (0.15 ns) of the latest leaf's, and which lie more
   than ``ECO_LEAF_REACH`` (200 um) from their driver, move to the nearest
   driver of another leaf of the same tree that is within half that
   distance, has an earlier output and stays within the fanout limit of 8.
#. Drivers of slew and capacitance misses go up one size. A driver that
   has no larger size (an sg13g2_a22oi_1 that gave 2.515 ns of slew on
   tree t10, ``runs/cts_03.rst``) gets an sg13g2_buf_4 beside it for all
   its loads.
#. Setup is repaired by sizing and pin swaps only, aiming 0.1 ns above zero
   (``ECO_REPAIR_MARGIN``), since sign-off's extraction read the worst paths
   about 0.1 ns slower than the flow's own. Buffering on routed nets stopped
   the repair (RSZ-0074).
#. On each path within ``ECO_SETUP_MARGIN`` (0.3 ns) of a setup miss, the
   loads of a net that lie more than ``ECO_WIRE_REACH`` (150 um) from its
   logic driver (up to eight) get an sg13g2_buf_4 beside that driver, and
   the nearer loads stay on the driver. Up to ``642df7b`` only nets with a
   single load were buffered, and an sg13g2_o21ai_1 that drove a lane
   register and one more load over 363 um missed setup by 0.161 ns on
   tree t10. Lane product registers sit in
   their slices about 400 um from the adder cells of their lane, and an
   sg13g2_xnor2_1, which comes in one size, took 1.57 ns and 1.9 ns of slew
   on such a wire. Nets already driven by a buffer are left to sizing: a
   second buffer halfway along the stream gate's 711 um enable wire cost
   that path 0.1 ns.
#. Hold is repaired with a margin of 0.08 ns, and each scan chain's first
   scan data pin gets a delay cell for the shift mode.
#. Only new and resized cells are legalized, the wires of every touched net
   are cleared, and the nets are routed again, with up to three antenna
   rounds. Before each detailed route the guides that the global router
   marked congested are written again unmarked, since the detailed router
   refuses them (DRT-0352 stopped tree t9's round after an antenna
   repair); a round that leaves routing markers is discarded, and the
   markers go on to sign-off. A resized slice register stays FIRM at its
   site, and the unchanged cells of its row within 30 um are freed for the
   legalization instead (``runs/cts_04.rst``).

The new buffers' wires have no extracted parasitics until the round ends,
so the round judges them only by the next extraction. In release 1.1 three
rounds ran on the same routed database before these steps gave positive
setup at sign-off (-0.126 ns at ``fee3bcb``, -0.108 ns at ``183408e`` and
+0.016 ns at ``e4104c2``, ``runs/route_15.rst``).

The round runs on the base only. ECO 2 takes the base's final database as it
is and may add no cell, so its new paths are reported before they are routed
and judged by its sign-off (section *Metal-only ECO*).

Scan
----

Every flop is replaced by its scan twin before the power grid is built, and
the chains are stitched by location after global placement: twelve chains
on ``core_clk`` of about 290 flops each and one on ``hclk`` of about 110.
The first placement had eight core chains of 437 flops, because synthesis
gave 3,500 core-clock flops where 2,700 had been planned. Four chains were
added to keep the shift time near that of 300-flop chains. No chain ends on
a synchronizer's first stage, and the SRAMs stay out of the chains. ``scan_en`` drives every scan
enable and the test enable of every clock gate.

The spare registers stay out of the chains (section *Spare cells*). ECO 2
changes no chain, so the chains of release 1.5 are the base's. Its five new
registers keep their scan enable tied low and are listed as off the chains,
because joining a chain would take over a neighbour's scan data pin and the
delay cell that the shift mode needs there, which a spare buffer cannot
replace (*Antares-FBC design review*, case S-5).

Spare cells
-----------

The layout carries groups of spare cells, so that a small change of
function can be made on the metal and via layers alone. The groups are
planned before any change is known, from the floorplan and from what metal
fixes usually need: a register or two, a few simple gates, a multiplexer for
an enable, an exclusive-or for an inversion or a compare, and a buffer.

Group content
~~~~~~~~~~~~~

Each group holds the cells below, in three rows of 25.4 to 26.4 um.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a new register, of the design's own scan type
   * - ``sg13g2_mux2_1``
     - 2
     - a register's load enable, or a select
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - decodes and gating
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - gating without an inversion
   * - ``sg13g2_inv_1``
     - 2
     - polarity
   * - ``sg13g2_xnor2_1``
     - 1
     - a compare, or an inversion that a select controls
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a term added to a sum or a product
   * - ``sg13g2_buf_2``
     - 1
     - a long new wire, or a hold delay
   * - ``sg13g2_tielo``
     - 5
     - hold the 35 inputs of the group low, seven each
   * - ``sg13g2_tiehi``
     - 1
     - unloaded, a constant 1 for a fix

A group takes 292.1 um2 of cells, of which 33.6 um of row are the two
registers. Every input of the group is tied low, seven to a tie cell, which
stays under Liberty's default fanout limit of 8. The tie cells have no
capacitance limit of their own, so the default of 0.3 pF applies, against
about 25 fF for seven inputs and their short wires. Every output is left
open, with no net. The rows are packed by hand, so that the group's outline
is exactly the three rows that the script keeps clear.

A spare register has its clock, data, scan data, scan enable and reset
pins tied low. It is held in reset with its output at 0, it is no load of
either clock tree, and it is on no scan chain (``flow/stitch_scan.py`` leaves
out every cell named ``spare_*``). It therefore adds nothing to the clock
power, the insertion delay, the skew or the shift length of the base.

Count and grid
~~~~~~~~~~~~~~

The reach from a register to a group sets the grid. A fix wires a group's
cells to the registers that it changes, and within 150 um such a wire takes
about 0.1 ns at the slow corner on Metal2 to Metal4, which any path of the
design can absorb. The spares are then sized at about 2% of the
standard-cell area, which is 595,240 um2 in release 1.4, so about
11,900 um2.

``flow/place_spares.py`` finds the rows, the macros, the blockages and the
slice registers by query, in the database after the slice script. It finds
the logic bands between the SRAM rows from the macros' outlines, gives each
band a row of groups for every 250 um of its height or part of it, and puts
five groups across each such row. Each group goes to the free room nearest
to its grid point, on any row segment, since the rows beside a macro row are
cut in two. Free room keeps 4 um clear of every macro and blockage, which
covers the macros' halos and the 12 um keep-outs at their pin edges, keeps
8 um clear of every row that holds slice registers, stays out of the side
channels beside the SRAM rows, which carry every north-south net, and keeps
one row clear of other groups. The script then samples every 20 um of every
row segment outside the macros and adds a group beside the sample farthest
from any group, until every sample lies within 150 um of one. The side
channels beside the macro rows need these extra groups, at the ends of the
rows.

On the floorplan of release 1.4 this gives 35 groups on the grid and 10
added, with every row site within 148.5 um of a group. At 11,900 um2 the
45 groups would have 265 um2 each, less than the two registers, the kinds
above and their ties take. The group above is the smallest that holds them,
so the spares take 13,145 um2 in all, 2.2% of the standard-cell area.

The groups are placed with status FIRM and marked ``dont_touch`` before
global placement, so the placer fills the logic around them and no repair
step resizes, buffers or removes them. Their list, with each cell's place,
is written to ``spare_cells.csv`` in the build's reports. The flow's
placement check allows exactly the spare registers' clock pins as
unclocked pins.

Sign-off treats the spares as cells of the layout. Equivalence sees
registers held in reset with no loads, and gates with constant inputs and
open outputs, none of which reaches an output or a register of the design.

Using a spare register
~~~~~~~~~~~~~~~~~~~~~~

To use a spare register, an ECO must rewire it as follows:

* the clock pin to a leaf net of its clock with fewer than eight sinks, or
  to the gated leaf of the clock gate whose enable it shares;
* the reset pin to its domain's reset net, or to the group's ``tiehi`` for a
  register without reset;
* the data pin to its logic, and its output to its loads;
* the scan enable and scan data pins to a chain, or left tied with the
  register listed as off the chains.

One more sink on a leaf adds its clock pin (2.75 fF at the slow corner)
and the wire to it, 0.15 to 0.17 fF/um, so about 18 fF for a register 90 um
from the leaf's buffer. On a buf_2 leaf of five sinks that moves the leaf's
sinks about 40 ps later at the slow corner and 17 ps at the fast corner, and
on a buf_1 leaf with 150 um of new wire about 0.15 ns. The ECO stage
therefore takes the leaf nearest to the spare, within 120 um
(``ECO_CLOCK_REACH``), and times the leaf's sinks again before routing. The
clock pin's internal power is about 4 uW at 137.5 MHz, and about 8 uW with
its wire. The insertion delay and the skew of the other leaves do not
change. A register left off the chains is not tested by scan,
so it must be listed with its reason.

Metal-only ECO
--------------

A change after masks is made on the base's routed database, with the base's
RTL and scripts unchanged, so that ``make`` rebuilds the base exactly. The
change of RTL, model and testbench is a set of patches in ``eco/`` that
``make`` applies to a copy. The patched RTL is synthesized there with the
base's synthesis script, and that netlist is the reference for equivalence.

A later ECO is made the same way on the final database of the ECO before
it, with the patches of every earlier ECO applied first (``flow/eco.mk``).
ECO 3 changes ECO 2's database.

No tool maps a change onto spare cells, so the change is written by hand as
a small netlist of spare kinds (``eco/fbc_eco2_change.json`` for ECO 2 and
``eco/fbc_eco3_change.json`` for ECO 3).
Each new cell names its kind and, for each pin, a new net or a net of the
base. A net of the base is named by a pin on it (``pin:``), a port
(``port:``, the net behind its input buffer), or a pin below a buffer tree
(``root:``, the net above the tree). A register's clock (``clock:``) and
reset (``reset:``) name a register of the base whose clock gate or buffer
tree it joins. Gates of the base are named as the base's synthesis names
them, which does not change while the RTL and the synthesis script are
frozen. Rewired pins of the base, and the loads moved from one net to a new
one, are listed after the cells. The ECO stage ``flow/eco_spares.py`` then
takes these steps on the base's final database:

#. Read every named net before any edit, so that a rewire does not change
   what a later name means.
#. Give each new cell the unused spare of its kind nearest to the base
   cells and the new cells already placed on its nets. A register also
   weighs its distance to the nearest clock net with room. A spare is
   unused while its outputs drive nothing and its inputs sit on tie nets,
   so the spares and antenna loads of an earlier ECO are left alone.
#. Clear ``dont_touch`` on the cells that it uses and on the tie nets that
   it changes, because the database refuses a connection to a
   ``dont_touch`` cell (ODB-0369) and a disconnection from a ``dont_touch``
   net (ODB-0372), take their inputs off the tie nets, and connect them.
#. Hang a used register's clock pin on the copy of its clock gate, or the
   leaf of its clock tree, that has room and lies nearest, within 120 um.
#. Check that no net passes the fanout limit of 8, and report setup and
   hold through every new pin on placement parasitics.
#. Clear the wires of every net that gained or lost a pin, and route them
   again by an incremental global route and a detailed route, on Metal2 to
   Metal5.
#. Check antennas. A net over the ratio gets the inputs of an unused spare
   gate beside its failing pin, and is routed again, up to three times.
#. Count the cells of the database before and after, and stop if any cell
   was added, removed, moved or resized, or if routing markers or antenna
   violations remain.

A metal fix can add no diode, and new wires of 200 um or more on one layer
reach the kit's antenna ratio of 200 at a small gate. The first routes of
ECO 2 left three nets at ratios of 213 to 243, among them a reset net of
the base that the router had moved. ``repair_antennas -jumper_only`` found
the violations on the detailed routes and inserted no jumper, so the stage
adds gate area instead: an unused spare gate's inputs, joined to the net
beside the failing pin, halve the ratio. The gate's output stays open.

The group's ``tiehi`` has no net in the base, so the netlist that sign-off
writes from the base's database leaves it out, and its frozen comparison
counts it as an added cell once a fix connects it. A fix therefore takes a
constant 1 from a tie net of the base with room, such as the tie cell of a
register without reset.

A fix cannot add hold buffers, so the stage reports setup and hold of every
new path at both corners before it routes. A path that fails hold takes the
group's buffer as a delay. If the spares cannot carry a change, because a
kind runs out within reach or a path fails on distance, no cell is added:
the cause is recorded, the spare plan of the base is changed, and the base
is built again.

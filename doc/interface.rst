Antares-FBC interface
=====================

``fbc`` connects to the chip through four sample streams on ``core_clk``, an
AHB-Lite slave on ``hclk``, the two clocks with their resets, and the scan
ports. The behaviour behind the streams (slots, history writes, estimate,
correlation and tap update) and their cycle rules are given in the
*Antares-FBC specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Clock
     - Meaning
   * - ``cnv_rx_valid``, ``cnv_rx_i[11:0]``, ``cnv_rx_q[11:0]``
     - in
     - west
     - ``core_clk``
     - received sample from the down-converter
   * - ``cnv_tx_valid``, ``cnv_tx_i[11:0]``, ``cnv_tx_q[11:0]``
     - out
     - west
     - ``core_clk``
     - transmitted sample to the up-converter
   * - ``rpt_rx_valid``, ``rpt_rx_i[11:0]``, ``rpt_rx_q[11:0]``
     - out
     - east
     - ``core_clk``
     - cancelled received sample to the repeater core
   * - ``rpt_tx_valid``, ``rpt_tx_i[11:0]``, ``rpt_tx_q[11:0]``
     - in
     - east
     - ``core_clk``
     - sample to transmit, from the repeater core
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - north
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - north
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``core_clk``, ``core_rst_n``
     - in
     - north
     - n/a
     - core clock (137.5 MHz) and its active-low reset
   * - ``hclk``, ``hresetn``
     - in
     - north
     - n/a
     - fabric clock (50 MHz) and its active-low reset
   * - ``scan_en``, ``test_mode``, ``scan_in[12:0]``
     - in
     - north
     - shift clocks
     - scan control and chain inputs
   * - ``scan_out[12:0]``
     - out
     - north
     - shift clocks
     - chain outputs, low in functional mode

The sample data are two's complement. A ``valid`` is a one-cycle strobe, at
most once every 64 core cycles, with no back-pressure. The output data ports
are zero whenever their ``valid`` is low. ``scan_en`` and ``test_mode`` must
be low in functional operation.

Sample streams
--------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Receive strobe, core ready, 64 or more cycles after the last accepted
       one
     - accepted, output three cycles later (edge t + 2 loads the port)
   * - Receive strobe sooner
     - ignored, ``rx_overrun`` counts
   * - Transmit strobe, core ready, 64 or more cycles after the last accepted
       one
     - accepted, output two cycles later (edge t + 1 loads the port)
   * - Transmit strobe sooner
     - ignored, ``tx_overrun`` counts
   * - Either strobe while the core is in reset, clearing its memories or
       waiting for its configuration
     - ignored, not counted
   * - Receive and transmit strobes at the same edge
     - both accepted, independently. Their order is free.
   * - ``core_rst_n`` asserted while outputs are active
     - output valids and data clear at the sixth ``core_clk`` edge, counting
       the first that samples the reset low as the first, when three
       consecutive edges sample it low (*Antares-FBC specification*, section
       *Resets*), never between edges

Registers
---------

The slave decodes ``ahb_haddr[4:2]`` within its select. Every register is 32
bits wide and is accessed as a word.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4642_4302
     - identification (changed in release 1.5)
   * - 0x04
     - CTRL
     - RW
     - 0
     - [0] ``cancel_en``, [1] ``adapt_en``, [2] ``probe_en``,
       [3] ``rx_mute`` (changed in release 1.5)
   * - 0x08
     - PROBE_LEVEL
     - RW
     - 10
     - [3:0] k, probe amplitude 2^(11-k), legal 4 to 10
   * - 0x0C
     - WINDOW
     - RW
     - 10
     - [4:0] W, window of 2^W slots, legal 10 to 16
   * - 0x10
     - SHIFT
     - RW
     - 12
     - [4:0] s, tap update shift, 0 to 31
   * - 0x14
     - STATUS
     - RO
     - 0
     - [0] ``core_ready``, [1] ``cfg_busy``, [2] ``rb_busy``,
       [3] ``rb_error``
   * - 0x18
     - RB_ADDR
     - RW
     - 0
     - [8:0] readback address. A write starts a readback.
   * - 0x1C
     - RB_DATA
     - RO
     - 0
     - data of the last completed readback

Unused bits read as zero and are ignored on write. The readback addresses
are given in the *Antares-FBC specification*, section *Readback and
counters*. Taps are at 0 to 48 ``LANES`` - 1 and counters at 256 to 262, of
which 262 is new in release 1.2.

AHB transfers
-------------

Every OKAY transfer completes with no wait state, except a write to
PROBE_LEVEL, WINDOW or RB_ADDR. Such a write takes one wait state
(``ahb_hreadyout`` low with ``ahb_hresp`` low), so that the written value is
registered before it is checked. An ERROR response takes the two cycles that
AHB-Lite prescribes, with ``ahb_hreadyout`` low and ``ahb_hresp`` high in the
first and both high in the second. It follows the wait state where there is
one. A transfer refused for its size, its alignment, its offset or a write to
a read-only register gets the ERROR response at once, without a wait state.
A transfer that is refused changes nothing.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
   * - IDLE or BUSY, or ``ahb_hsel`` low
     - OKAY, no effect
   * - Read or write of a mapped register, word size, aligned
     - OKAY
   * - Any size other than word, or ``ahb_haddr[1:0]`` not zero
     - ERROR
   * - Offset 0x20 or above
     - ERROR
   * - Write to ID, STATUS or RB_DATA
     - ERROR
   * - Write to PROBE_LEVEL or WINDOW outside its legal range
     - ERROR
   * - Write to RB_ADDR while ``core_ready`` is low, while ``rb_busy`` is
       set, or with an address that is neither a tap nor a counter (see the
       table below)
     - ERROR
   * - Write to CTRL, PROBE_LEVEL, WINDOW or SHIFT while ``cfg_busy`` is set
     - OKAY. The register changes at once and its value is sent when the
       crossing in progress ends.
   * - Read of RB_DATA while ``rb_busy`` is set
     - OKAY, returns the previous readback's data

A readback is started by a write of RB_ADDR. While ``core_ready`` is set and
``rb_busy`` is clear, the address written decides the outcome.

.. list-table::
   :header-rows: 1

   * - Address written to RB_ADDR
     - Release 1.1
     - Releases 1.2 to 1.6
   * - 0 to 48 ``LANES`` - 1 (taps)
     - readback starts
     - readback starts
   * - 48 ``LANES`` to 255
     - ERROR
     - ERROR
   * - 256 to 261 (counters)
     - readback starts
     - readback starts
   * - 262 (``rx_saturated``)
     - ERROR
     - readback starts (changed in release 1.2)
   * - 263 to 511
     - ERROR
     - ERROR

The ID register tells releases 1.5 and 1.6 from the releases before them,
which share one ID. Releases 1.5 and 1.6 share 0x4642_4302, and differ only
in the reset behaviour marked "Changed in release 1.6". To tell release 1.1 from releases 1.2 to 1.4, write 262 to RB_ADDR
while the core is ready and no readback is in progress. Release 1.1 answers
ERROR and changes nothing, and the later releases start the readback.

.. list-table::
   :header-rows: 1

   * - Release
     - ID
     - RB_ADDR write of 262
     - CTRL[3]
   * - 1.1
     - 0x4642_4301
     - ERROR
     - unused
   * - 1.2 to 1.4
     - 0x4642_4301
     - readback starts
     - unused
   * - 1.5 and 1.6
     - 0x4642_4302 (changed in release 1.5)
     - readback starts
     - ``rx_mute`` (changed in release 1.5)

``rb_busy`` is set from the next cycle until the data arrive in RB_DATA.
``rb_error`` is set when the core entered reset before it served the
readback, and is cleared by the next readback's start. ``cfg_busy`` is set
while a configuration crossing is in progress or pending.

Receive mute
------------

When CTRL[3] (``rx_mute``) is set, ``rpt_rx_valid`` still rises for every
accepted receive strobe at its usual edge, but ``rpt_rx_i`` and ``rpt_rx_q``
are zero. The core goes on cancelling, correlating, updating its taps and
counting as it does without the mute, so the canceller keeps adapting
while the repeater core receives zeros. ``rx_mute`` crosses to the core in
the configuration word with the other CTRL bits and is applied with them.

.. admonition:: Changed in release 1.5

   CTRL[3] is new. In releases 1.1 to 1.4 the bit is unused, reads as zero
   and is ignored on write, and ``rpt_rx_i`` and ``rpt_rx_q`` always carry
   the residual.

The timing below holds for a CTRL write made while STATUS reads ``cfg_busy``
as 0, with both resets high and the core ready. H is the ``hclk`` rising edge
that ends the write's data phase, which is the edge that samples
``ahb_hreadyout`` high for the write, since a CTRL write takes no wait state.
The ``core_clk`` rising edges after H are numbered from 1.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - The register file sends the word (request toggle of the crossing)
     - H, so no further ``hclk`` edge is needed
   * - The core takes the word, behind a two-flop synchronizer and one more
       register
     - ``core_clk`` edge 4 or 5
   * - The word waits in the core for a slot start
     - from ``core_clk`` edge 5 or 6
   * - The core applies the word
     - the first ``core_clk`` edge from 6 or 7 on at which a receive strobe
       is accepted or receive is idle

The two counts differ because the clocks are asynchronous. The synchronizer's
first flop catches the request at edge 1 or, when that edge comes too soon
after H, at edge 2. RTL simulation always gives the lower count. From the end
of the data phase the core therefore needs no further ``hclk`` edge and 6 to 7
``core_clk`` edges to apply the word in receive idle. While the stream runs,
it applies the word at the first accepted receive strobe from that edge on.

The first muted sample is the first one that the east output register loads
after the core applies the word. The core applies a word only at an edge that
accepts a receive strobe or in receive idle, when the receive path holds no
earlier sample, so the first muted sample is that of the first strobe
accepted at the applying edge or later. A strobe accepted at edge t leaves
its sample on the port in the cycle after edge t + 2. Clearing CTRL[3]
follows the same rule, and its first live sample carries the residual of the
specification.

.. list-table::
   :header-rows: 1

   * - Receive strobe accepted at ``core_clk`` edge t after H
     - Sample after a write of CTRL[3] = 1
     - Sample after a write of CTRL[3] = 0
   * - t = 5 or earlier
     - live
     - zero
   * - t = 6
     - zero in RTL simulation, either in silicon
     - live in RTL simulation, either in silicon
   * - t = 7 or later
     - zero
     - live

When STATUS reads ``cfg_busy`` as 1, the word waits for the crossing in
progress and leaves on the fourth or fifth ``hclk`` edge after the core has
taken the earlier word. Edges are then counted from that ``hclk`` edge
instead of H. For two configuration writes back to back, the later word
leaves on the fifth ``hclk`` edge after H. The core takes the earlier word
about 10 ns or more before the second ``hclk`` edge after H, so this count
does not vary.

A reset changes the mute as follows.

.. list-table::
   :header-rows: 1

   * - Event while CTRL[3] is 1
     - Effect on the mute
   * - ``core_rst_n`` alone, low for at least 100 ns
     - The core's copy of ``rx_mute`` clears to 0 with the core's internal
       reset, and the output registers clear and stay clear. CTRL keeps 1 in
       the ``hclk`` domain and reads it back. The register file holds its
       word while the core is in reset and sends it again when it sees the
       core leave reset. The core applies that word, with ``rx_mute`` set,
       when its memory clear ends, and is ready from the next edge. Every
       sample after the reset is therefore zero, and the mute returns
       without a write.
   * - ``core_rst_n`` alone, shorter, when it resets the core
     - The configuration need not be sent again. The core then applies the
       last word that crossed once more, or it stays not ready until the next
       configuration write. No live sample leaves in either case.
   * - ``hresetn`` alone
     - CTRL clears to 0 at once and reads 0. The core keeps its applied
       configuration, the mute included, while ``hresetn`` is low and until
       the reset values arrive. The register file sends the reset values on
       the third ``hclk`` edge after ``hresetn`` rises (the first edge after
       the rise being edge 1), and the core applies them by the rule above
       with that edge in place of H. The mute therefore ends with the first
       receive strobe accepted at ``core_clk`` edge 6 or 7 after that edge or
       later. The reset values also clear ``cancel_en``, ``adapt_en`` and
       ``probe_en``, so these samples leave uncancelled. A CTRL write in the
       first two ``hclk`` cycles after the rise goes out in place of the
       reset values (see `Resets at the AHB port`_).

Resets at the AHB port
----------------------

``core_rst_n`` must stay low for at least 100 ns with both clocks running, so
that the fabric domain sees the core reset. A shorter pulse resets the core
only when three consecutive ``core_clk`` edges sample it low, and has no
effect otherwise (*Antares-FBC specification*, section *Resets*). A short
pulse that resets the core can pass unseen by the fabric domain, and the
configuration is then not sent again until the next register write.

After every core reset, however short, STATUS reads ``core_ready`` as 0 until
the core is ready again, and a readback in progress ends with ``rb_error``.
An RB_ADDR write whose address phase follows a STATUS read of ``core_ready``
as 1 and ``rb_busy`` as 0 starts the readback.

.. admonition:: Changed in release 1.6

   In release 1.5 a core reset that the fabric domain misses, after an odd
   number of readbacks, can leave RB_ADDR writes refused with ERROR while
   STATUS reads ``core_ready`` as 1 and ``rb_busy`` as 0, until the core has
   served a readback of the last address written.

While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low, and
no transfer is taken. A transfer whose address phase is in the first cycle
after ``hresetn`` rises is taken at the first ``hclk`` edge after the rise
and served normally, with the wait states and response of the tables above.
``core_ready`` passes through a two-flop synchronizer, so a STATUS read or
RB_ADDR write whose address phase is in the first cycle after the rise sees
``core_ready`` as 0, and the write gets ERROR. From the second cycle on, both
see the core. The register file sends the reset values on the third ``hclk``
edge after the rise. A CTRL or SHIFT write whose address phase is in the
first or second cycle after the rise, or a PROBE_LEVEL or WINDOW write in the
first, changes its register and goes out in that same word, so a write of
CTRL[3] = 1 there keeps a mute on without a gap. A later configuration write
goes out when the crossing of the reset values ends.

A core reset alone does not stop the slave. Registers stay readable and
writable, ``core_ready`` reads 0, and every RB_ADDR write gets ERROR until
the core is ready again. For a reset that the fabric domain sees,
``cfg_busy`` reads 1 while the core is in reset, because the register file holds its word until the core leaves reset. The
core's internal reset ends on the third ``core_clk`` edge that samples
``core_rst_n`` high, and the slave sees this on the second ``hclk`` edge
after it. A transfer in the first ``hclk`` cycle after ``core_rst_n`` rises
is therefore served as during the reset. A configuration write there changes
its register at once and goes out in the word that the register file sends
on the next ``hclk`` edge after it sees the core leave reset. The core
applies that word when its memory clear ends.

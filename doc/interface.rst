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
     - output valids and data clear on the third ``core_clk`` edge that
       samples the reset low, never between edges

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
     - 0x4642_4301
     - identification
   * - 0x04
     - CTRL
     - RW
     - 0
     - [0] ``cancel_en``, [1] ``adapt_en``, [2] ``probe_en``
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
one. A transfer that is refused changes nothing.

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
     - Release 1.2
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

The ID register reads 0x4642_4301 in both releases. To tell them apart, write
262 to RB_ADDR while the core is ready and no readback is in progress.
Release 1.1 answers ERROR and changes nothing, and release 1.2 starts the
readback.

``rb_busy`` is set from the next cycle until the data arrive in RB_DATA.
``rb_error`` is set when the core entered reset before it served the
readback, and is cleared by the next readback's start. ``cfg_busy`` is set
while a configuration crossing is in progress or pending.

Resets at the AHB port
----------------------

``core_rst_n`` must stay low for at least 100 ns with both clocks running, so
that the fabric domain sees the core reset. A shorter pulse resets the core,
but the configuration is then not sent again until the next register write.

While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low, and
no transfer is taken. A transfer whose address phase is in the first cycle
after ``hresetn`` rises is served normally. ``core_ready`` passes through a
two-flop synchronizer, so STATUS reads it as 0 for the first two ``hclk``
cycles after ``hresetn`` rises, and an RB_ADDR write then gets ERROR. A core
reset alone does not stop the slave. Registers stay readable and writable,
``core_ready`` reads 0, and every RB_ADDR write gets ERROR until the core is
ready again.

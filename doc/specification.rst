Antares-FBC specification
=========================

Antares-FBC removes the echo of the transmit signal from the receive stream
of a single-channel DAB gap filler. A low-level QPSK probe is added to every
transmitted sample. The block keeps the last 192 transmitted samples and 192
complex taps in SRAM, forms an echo estimate for every received sample, and
subtracts it three cycles after the sample arrives. A correlator integrates the
residual against the probe, one lane of 48 lags per window, and at each window
end the taps of that lane are corrected by the scaled correlation.

The block is hardened flat as the level ``fbc`` on IHP SG13G2. Sample
processing runs on ``core_clk`` at 137.5 MHz. Configuration and readback use an
AHB-Lite slave on ``hclk`` at 50 MHz, which is asynchronous to the core.
Ports and registers are listed in the *Antares-FBC interface*. This document
gives the behaviour bit for bit. The reference model (``model/fbc_model.py``)
and the testbench implement and check the behaviour of releases 1.2 to 1.4,
the patches of release 1.5 in ``eco/`` add its change to both, and those of
release 1.6 add its change to the testbench.

The RTL is frozen at ``LANES`` = 4 from commit ``dae9547`` on. Its synthesized
netlist at 54% starting utilization and a 3:2 outline gives a die of
1038.46 x 1557.69 um (1.618 mm2) around a core of 1018.08 x 1527.12 um
(``runs/route_10.rst``). The first synthesis after the freeze gave a die of
1040.47 x 1560.70 um (``runs/route_05.rst``). Later changes are physical
only, or an ECO with a separate patch.

Release 1.2 was the first ECO after release 1.1. It added the event counter
``rx_saturated`` at readback address 262 as a patch on release 1.1's
database. The RTL in ``rtl/`` holds that counter since commit ``16e71fc``
and is frozen again from there, and release 1.3 is built from it. Each place
that the counter changes is marked "Changed in release 1.2" and states what
release 1.1 does.

Release 1.5 is the second ECO, a metal-only change of release 1.4's
database. Its patch (``eco/fbc_eco2_rtl.patch``) adds the receive mute,
CTRL bit 3 (``rx_mute``), and changes the ID register to 0x4642_4302. The
RTL in ``rtl/`` stays that of release 1.4. Each place that the mute changes
is marked "Changed in release 1.5" and states what release 1.4 does. The
rest of this document holds for both releases. With ``rx_mute`` clear,
release 1.5 behaves as release 1.4 at every port and register except ID.

Release 1.6 is the third ECO, a metal-only change of release 1.5's
database. Its patch (``eco/fbc_eco3_rtl.patch``) changes the core reset. A
``core_rst_n`` pulse now clears the output registers only when it resets the
core, and the fabric domain clears its end of the readback handshake while
the core is not ready. Each place that it changes is marked "Changed in
release 1.6" and states what release 1.5 does. The ID register reads
0x4642_4302 in both releases.

Sizes and arithmetic
--------------------

``LANES`` is the top-level parameter that sets the number of MAC lanes. Every
lane covers 48 lags, so the canceller spans lags 2 to 1 + 48 ``LANES``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Lanes
     - ``LANES`` = 4, or 3. Five lanes are not provided, and the RTL does
       not reject other values. Four lanes give 192 taps and lags 2 to 193.
   * - Sample
     - 12-bit I and Q, two's complement
   * - Tap
     - 16-bit I and Q, two's complement, 14 fraction bits
   * - Product term
     - hI xI - hQ xQ and hI xQ + hQ xI, 29 bits each
   * - Estimate sum
     - 36 bits (192 x 2 x 2^11 x 2^15 < 2^35, so no sum can overflow)
   * - Estimate
     - (sum + 2^13) >>> 14, saturated to 12 bits
   * - Residual
     - rx - estimate, saturated to 12 bits
   * - Probe
     - plus or minus 2^(11-k) on I and on Q, k = 4 to 10
   * - Transmit out
     - tx + probe, saturated to 12 bits
   * - Correlation term
     - eI sI + eQ sQ and eQ sI - eI sQ
   * - Accumulators
     - 32-bit I and Q per lag (2^16 x 2^13 < 2^31, so they cannot overflow)
   * - Window
     - 2^W slots, W = 10 to 16
   * - Tap update
     - tap + ((acc + 2^(s-1)) >>> s), saturated to 16 bits, s = 0 to 31
       (s = 0 adds acc unrounded)
   * - Probe register
     - 2 + 48 ``LANES`` symbols (194 at four lanes)

Saturation to n bits clamps to the range -2^(n-1) to 2^(n-1) - 1. The shift
``>>>`` is arithmetic, and every sum is formed wide enough that it cannot wrap
before the saturation.

Clocks and cycles
-----------------

All rules below count rising edges of ``core_clk``. An input strobe "at edge
t" is a ``valid`` that is high when edge t samples it. A register that "loads
at edge t" drives its new value from edge t until edge t + 1.

Readiness
---------

After its reset ends, the core clears its six memories and then waits for a
configuration from the register file. The clear takes the 256 edges after the
one that ends the internal reset. The core is *ready* from the edge after the
one at which it applies its first configuration after the clear, so a strobe
at the applying edge itself is ignored. A configuration that is already
waiting is applied at the next edge, so the first strobe that can be accepted
is at the 258th edge after the internal reset ends. While the core is
not ready, every strobe is ignored and not counted, the output valids are low,
and a readback is refused.

Receive stream and slots
------------------------

A receive strobe at edge t is *accepted* when the core is ready and no receive
strobe was accepted at edges t - 63 to t - 1. A strobe that is not accepted for
the spacing rule is counted in ``rx_overrun`` and produces no output. An
accepted strobe starts a *slot*: edge t is cycle 0 of the slot and edge t + 63
its last cycle.

The receive path has three register stages. The input register loads the
sample at edge t, the residual register at edge t + 1 and the output register
at edge t + 2. ``rpt_rx_valid`` is therefore high for the one cycle that
follows edge t + 2, with the residual on ``rpt_rx_i`` and ``rpt_rx_q``. The
port-to-port latency is three cycles. Both data outputs are zero whenever
``rpt_rx_valid`` is low.

The residual is rx - estimate, saturated, when all of these hold:

* ``cancel_en`` is set in the configuration that the slot applied,
* an estimate is held, and
* the estimate is fresh, with at most two history writes decided since its
  snapshot (see `Estimate`_).

Otherwise the residual is the received sample unchanged. A sample sent
unchanged while ``cancel_en`` is set is counted in ``rx_uncancelled``, and
this includes the first sample after a reset, which has no estimate.

When ``rx_mute`` is set in the configuration that the slot applied, the
output register loads zero in place of the residual. ``rpt_rx_valid`` keeps
its timing, and the residual still feeds the correlation, the tap update and
the counters, so the canceller keeps adapting under the mute. The first muted
sample after a CTRL write is given in the *Antares-FBC interface*, section
*Receive mute*.

.. admonition:: Changed in release 1.5

   ``rx_mute`` is new. Release 1.4 always outputs the residual.

A cancelled sample whose rx - estimate lies outside the 12-bit range in I, in
Q or in both is clipped by the saturation, and is counted once in
``rx_saturated``. A sample sent unchanged is not counted there, whatever its
value.

.. admonition:: Changed in release 1.2

   ``rx_saturated`` is new. Release 1.1 clips the residual in the same way
   but does not count the clipped samples.

Transmit stream
---------------

A transmit strobe at edge t is accepted when the core is ready and no transmit
strobe was accepted at edges t - 63 to t - 1. A strobe refused for the spacing
rule is counted in ``tx_overrun``. The transmit path has two register stages.
The input register loads at edge t and the output register at edge t + 1, so
``cnv_tx_valid`` is high for the cycle after edge t + 1 and carries tx + probe,
saturated. The data outputs are zero whenever ``cnv_tx_valid`` is low.

Probe
-----

The probe symbol comes from a 23-bit LFSR with the polynomial x^23 + x^18 + 1.
Its reset value is all ones. One step computes ``b = s[22] ^ s[17]`` and then
``s = {s[21:0], b}``. A symbol takes two steps. The first new bit gives the I
sign and the second the Q sign, and 1 means negative. The current symbol is
the one that the next two steps produce, so the first symbols after reset are
(+, +) nine times and then (-, -). When ``probe_en`` is set, every accepted
transmit sample takes the current symbol, the probe is plus or minus
2^(11-k) on each component, and the LFSR then advances two steps.
When ``probe_en`` is clear the probe is zero, the LFSR holds, and the symbol
is *null*.

Transmit queue and history writes
---------------------------------

Every accepted transmit sample, as transmitted (tx + probe, saturated), enters
a four-entry queue together with its symbol. A sample accepted at edge t can be
written into the history at a decision edge of t + 2 or later. A sample that
arrives while the queue holds four is transmitted but not queued, and is
counted in ``tx_dropped``. A write decision at the edge that accepts a sample
frees no entry for that sample.

The history advances only at *write decisions*. A write decision takes the
oldest queued sample and its symbol, or writes a zero sample with a null
symbol. There are two kinds:

Slot write
   A slot write is decided at edge e, cycle 51 of every slot. If the queue is
   not empty, the oldest entry is written. Otherwise, if no transmit strobe
   was accepted at edges e - 127 to e and the zero run is below 192, a zero
   sample is written. Otherwise nothing is written.

Idle write
   An idle write can be decided at any edge e in receive idle, which holds
   when no receive strobe was accepted at edges e - 127 to e. The last write
   decision must have been at e - 4 or earlier. If the queue is not empty, the
   oldest entry is written. Otherwise, if no transmit strobe was accepted at
   edges e - 127 to e, the zero run is below 192 and the last write decision
   was at e - 64 or earlier, a zero sample is written.

In these rules the queue is not empty when its oldest entry can be written,
and "the last write decision" is the last one that wrote. The *zero run*
counts zero writes since the last write of a transmitted sample. At 192 the
history holds only zeros, every probe position that the correlator can
select for a zero sample is null, and nothing more is written until a
transmit sample arrives.

The one slot write per slot keeps the transmit and receive indices locked
while both streams run at the same rate, whatever the jitter between their
strobes. A transmit sample that misses cycle 51 of one slot is written at
cycle 51 of the next, and the queue then keeps one sample in reserve. The
offset between the two indices can only change when the queue runs empty or
overflows, when the receive stream stops for 128 cycles, or at reset.

Between cycle 64 of a slot and receive idle (cycles 64 to 127 after the last
accepted strobe) no write is decided. A write decided before cycle 0 of a slot
completes before the slot's sweep starts at cycle 3.

History and probe register
--------------------------

The history holds the last 48 ``LANES`` written samples. History position p
(0 is the newest) is sample M - p, where M is the newest written sample. The
probe register holds 2 + 48 ``LANES`` symbols, P[0] being the symbol of the
newest write, and shifts by one at every write decision that writes. After
a core reset, every history sample is zero, every symbol null, the zero run
is 192 and no write decision is remembered, so an idle core makes no write
until a transmit sample arrives.

Estimate
--------

Each slot sweeps the history and the taps during cycles 3 to 50. The sweep's
*snapshot* is the history as left by every write decided before cycle 0 of
that slot. The estimate formed from it is

    sum = sum over lanes j and indices i of tap(j, i) x[48 j + i]

where x[p] is history position p of the snapshot, taken as a complex product,
followed by the rounding and saturation of `Sizes and arithmetic`_. Tap (j, i)
therefore acts on lag 2 + 48 j + i. The estimate is registered before the next
slot can start, and is used by the next accepted receive sample.

An estimate carries the count d of write decisions that wrote, from cycle 0 of
the slot that made it until the next slot's cycle 0. It is fresh while d is at
most 2. At the DAB rate d is 1 in every slot. After a reset no estimate is
held.

Correlation
-----------

The residual of a slot is correlated when all of these hold: ``adapt_en`` is
set, the residual was cancelled with a fresh estimate, and d is at least 1.
Otherwise, while ``adapt_en`` is set, the slot is counted in
``corr_skipped``. The requirement d >= 1 stops a frozen history from
integrating one residual offset against one fixed sign.

The correlation uses the lane L of the current window. For each index i from
0 to 47 the symbol is s = P[d + 48 L + i], taken at the slot's cycle 0. A null
symbol adds nothing. Otherwise

    accI[48 L + i] += eI sI + eQ sQ
    accQ[48 L + i] += eQ sI - eI sQ

with sI and sQ equal to +1 or -1 and e the residual.

Windows and tap update
----------------------

The window counter counts the slots that apply ``adapt_en`` = 1. When the
count reaches 2^W, the window of lane L ends in that slot, after the slot's
correlation into lane L. W is taken from the configuration of the slot, so a
shorter W set in mid-window ends the window at the next counted slot. The
counter then clears, the window moves to lane (L + 1) mod ``LANES``, and
``windows_done`` counts one. Lane 0 has the first window after a reset.

The tap update of lane L starts in the next slot. It updates four tap rows per
slot, rows 4k to 4k + 3 in the k-th slot after the window ended (k = 0 to
11), in the slot's maintenance cycles after that slot's sweep. Each row i
takes

    tapI(L, i) = sat16(tapI(L, i) + round(accI[48 L + i], s))
    tapQ(L, i) = sat16(tapQ(L, i) + round(accQ[48 L + i], s))

and then clears both accumulators of that lag. Here round(a, s) is a for s = 0
and (a + 2^(s-1)) >>> s otherwise, and s is the shift of the slot that updates
the row. The sweep of any later slot sees the new taps. The update proceeds
only in slots, and continues once started whatever ``adapt_en`` does.

Configuration
-------------

The configuration (``cancel_en``, ``adapt_en``, ``probe_en``, ``rx_mute``,
the probe level k, the window W and the shift s) crosses from the register
file as one word. A configuration that has crossed is *applied* at the next
slot start. It then governs that slot from cycle 0 and every transmit sample
from that edge, including a transmit strobe at the same edge. While the core
is in receive idle or not yet ready, the configuration is applied within two
cycles instead. The register file sends its whole configuration after every
write to a configuration register, after ``hresetn`` is released, and when
the core leaves reset. A write made while a crossing is in progress is sent
when that crossing ends, with the register values of that moment, so the last
write always reaches the core.

A crossing takes at most 8 ``hclk`` cycles plus 4 ``core_clk`` cycles from the
end of the AHB data phase. The edge at which the core applies a CTRL write is
derived in the *Antares-FBC interface*, section *Receive mute*.

Readback and counters
---------------------

A readback reads one tap or one counter in the core. The core takes the
request at the fifth edge after the ``hclk`` edge that ends the RB_ADDR write,
or at the sixth when the first comes too soon after that ``hclk`` edge. A
readback starts at cycle 51 of a slot when the core has taken its request by
cycle 50, and otherwise at cycle 51 of the next slot or at the first edge
with no receive strobe accepted at the 127 edges before it, whichever comes
first. In receive idle it therefore starts at the edge after the core takes
the request, and it finishes even if a receive strobe starts a slot meanwhile.
While the core is ready, ``rb_busy`` clears within 146 core cycles (53
``hclk`` cycles) of the end of the RB_ADDR write. A tap read in the same slot as that
row's update returns the value from before the update.

.. list-table::
   :header-rows: 1

   * - Readback address
     - Returns
   * - 0 to 48 ``LANES`` - 1
     - tap (a / 48, a mod 48) as {tapQ, tapI}
   * - 256
     - ``rx_overrun``
   * - 257
     - ``tx_overrun``
   * - 258
     - ``rx_uncancelled``
   * - 259
     - ``corr_skipped``
   * - 260
     - ``tx_dropped``
   * - 261
     - ``windows_done``
   * - 262
     - ``rx_saturated`` (changed in release 1.2)

Every counter is 32 bits wide, wraps, and is cleared by the core reset only.

.. admonition:: Changed in release 1.2

   Address 262 and its counter are new. In release 1.1 the counters are 256
   to 261, and an RB_ADDR write of 262 gets ERROR. Every other address has
   the same outcome in both releases. If you do not read address 262, the
   block behaves as release 1.1 at every port, cycle for cycle.

Resets
------

``core_rst_n`` is synchronized into the core clock domain on assertion and on
release, so the clock must run while it is low. A two-flop synchronizer
samples the pin, and the core is reset when three consecutive edges sample it
low. Counting the first of them as edge 1, the core's internal registers are
reset at edge 5, whatever the pin does after edge 3, and every output valid
and data register clears at edge 6 and stays clear while the reset lasts. A
pulse sampled low at one or two edges has no effect. With the period of
7.27 ns, a pulse of 25 ns or longer therefore always resets the core, and one
shorter than 14 ns never does. On release the
internal reset and the output clear end on the third edge that samples the
pin high, and the memory clear starts. The output ports change only on
``core_clk`` edges, so a reset cannot cut a sample in half. In scan test mode
(``test_mode`` = 1) the pin resets the core directly.

.. admonition:: Changed in release 1.6

   In release 1.5 the output registers clear at edge 3, and their clear ends
   on the second edge that samples the pin high. A pulse sampled low at one
   or two edges clears the output register that loads at edge 3, and the
   core runs on without a reset.

``hresetn`` resets the fabric domain directly, as the AHB protocol allows,
because it is released on an ``hclk`` edge. The first transfer after its
release is served normally.

Each domain's reset is synchronized into the other. While either domain is in
reset, both ends of every handshake are held in reset, by a synchronous clear
in the domain that keeps running. A core reset of one or two cycles can fall
between two ``hclk`` edges and pass unseen by the fabric domain, which then
does not send the configuration again. The fabric domain therefore also
clears its end of the readback handshake while it reads ``core_ready`` as 0,
which it does after every core reset, because the memory clear keeps the core
not ready for at least 256 cycles (changed in release 1.6). The effects are:

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` alone
     - Core state, counters, taps and history clear. STATUS.core_ready falls.
       A pending readback ends with ``rb_error``. When the core leaves a
       reset that the fabric domain has seen, the register file sends its
       whole configuration again, and the core is ready once it applies it
       after the memory clear. The core's
       ``rx_mute`` clears with the reset, but CTRL keeps its value, so a mute
       returns with that configuration before the first sample (changed in
       release 1.5).
   * - ``hresetn`` alone
     - Registers return to their reset values, and a pending readback is
       abandoned. The core keeps running with its applied configuration until
       the reset values, sent after the release, are applied at the next slot
       start. Registers and core therefore agree again within one slot. A
       mute set before the reset lasts until the reset values are applied
       (changed in release 1.5). A configuration word that is crossing when
       ``hresetn`` asserts may be applied or dropped. The reset values
       replace it either way.

Standby
-------

When both streams stop, idle writes advance the history with zero samples,
one every 64 cycles from 128 cycles after the last transmit strobe, until 192
zeros have been written. The first received sample after the standby then has
an estimate whose snapshot is more than two writes old, so it is sent
unchanged, and the next slot's sweep works on the zeroed history. With
strobes stopped and the history flushed, the root clock gates of the core
close.

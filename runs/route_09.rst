Route 9: wire parasitics fitted to extraction
============================================

In the full run of ``route_08.rst``, global route estimated -0.412 ns of
setup after its repair, and extraction of the routed database found
-4.448 ns. This record follows that gap to its cause and covers the other
changes that went into the next full run.

Layer figures against extraction
--------------------------------

``flow/fit_layer_rc.py`` reads the routed database of ``route_08.rst`` and
the slow-corner file of ``flow/extract.tcl`` for it, measures each net's
wire on Metal2 to Metal5 and its vias, and fits capacitance and resistance
per micron by least squares over the nets of 100 um and more.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform, C (fF/um)
     - Extraction, slow, C (fF/um)
     - Platform, R (ohm/um)
     - Extraction, R (ohm/um)
   * - Metal2
     - 0.169
     - 0.141
     - 2.535
     - 0.434
   * - Metal3
     - 0.183
     - 0.206
     - 1.543
     - 0.440
   * - Metal4
     - 0.166
     - 0.184
     - 0.631
     - 0.436
   * - Metal5
     - 0.086
     - 0.221
     - 0.684
     - 0.440

A via reads 20 ohm in extraction against the platform's 2 ohm. The
capacitance fit leaves a median error of 8% a net, the resistance fit 0.1%.
Long nets that detour round the history banks run mostly on Metal3 and
Metal5, where the platform reads 10% and 61% low, so the repair at global
route saw them as short.

The fit is written as ``flow/layer_rc.tcl``, which every back-end stage reads
after the platform's figures, with the slow figures scaled to the typical
and fast corners as extraction scales them (1/1.12 and 0.88/1.12).
``set_layer_rc`` sets the figure that it is not given to zero, so the first
version of the file (``5f2bf63``, capacitance alone) left the layers without
resistance; ``8483654`` sets both in one call.

To check the fit where it is used, a scratch session (``build/scratch/EST``)
ran global route on the clock-tree database of ``route_08.rst`` with the
flow's layer settings and wrote its estimate with ``estimate_parasitics
-global_routing -spef_file``. Against the extraction of the routed database,
for the 4,107 nets over 20 fF that both hold:

.. code-block:: text

   estimate / extraction: median 0.966, 10th percentile 0.831, 90th 1.166, total 0.988
   _04810_: 0.203 pF estimated, 0.216 pF extracted (slow)

Setup at global route before repair read -6.484 ns with the fitted figures
(-3.843 ns with the platform's). On the same clock-tree database
(``build/scratch/RC2``, four threads), the repair at global route then took it
to -0.522 ns, with 591 cells resized, 306 buffers from repair_design, 97 from
repair_timing and 98 hold buffers.

Band heights
------------

Most detoured nets belong to the centre band's logic (estimate, pair sums,
receive path), which the placer spreads across ``u_hist_bank0`` and
``u_hist_bank1``. Two placements with a taller centre band (commit
``7d322e5``, three threads each, stopped after the clock tree) counted the
nets with pins on both sides of a bank and inside its width:

.. list-table::
   :header-rows: 1

   * - ``BAND_WEIGHTS``
     - ``u_hist_bank0``
     - ``u_hist_bank1``
     - ``u_tap_bank0``
     - WNS placed, after the tree (ns)
   * - 110 150 320 80 320 (default)
     - 379
     - 277
     - 206
     - -0.033, +0.010
   * - 110 150 300 120 300
     - 406
     - 292
     - 213
     - -0.103, +0.003
   * - 110 150 280 160 280
     - 380
     - 442
     - 256
     - -0.233, -0.001

A taller centre band did not keep its logic together, so the default stays.

Shift-mode reset constraint
---------------------------

In shift mode, ``core_rst_n`` had the core ports' 10 ns budget, and its way
into the fabric domain's reset synchronizer missed the crossing bound of one
core period by 10.9 ns. Each variant was judged by ``signoff run --only
slack,constrained,crossings,exceptions,sdc`` on the final database of
``route_08.rst``:

- a bound of 28.8 ns (the shift period less the budget and uncertainty) fails
  ``sdc``: a maximum delay is at most 7.2727 ns;
- no bound, only an input delay of 0 ns, fails ``constrained`` (an
  asynchronous input keeps a bound) and ``sdc`` (a port timed against a clock
  has a 10 ns budget);
- the functional mode's bound (commit ``dda35b1``) passes those four checks
  and shift setup. Shift recovery then misses by 0.757 ns, from the pin
  through the reset bypass and the same reset tree that misses functional
  recovery by 0.918 ns.

RTL comparison names
--------------------

The RTL comparison pairs a flop by its name less a trailing ``_reg``, or by
the nets that it drives. A set flop sits between inverters after mapping,
and ABC drops the output inverter where the next stage can take the inverse
(the probe's symbol chain), so no net keeps the register's name, and
``probe_symbols_reg[2]`` does not reduce to ``probe_symbols[2]``. The 200 such
flops made the registers that read them look recoded. Commit ``9f73cc0``
names them ``probe_symbols[2]_reg``. On floorplan builds of the same RTL,
``signoff run --only rtl``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - ``9f73cc0``
   * - registers proved
     - 3,069 of 3,450
     - 3,746 of 3,746
   * - RTL registers without a partner
     - 289
     - 0
   * - macro inputs proved
     - 1,575 of 1,728
     - 1,728 of 1,728
   * - check time
     - 376 s
     - 64 s

ECO round
---------

The repair round's detailed route (``5_3_eco.odb``) ran its guide-tile passes
at 15 to 30 minutes each on a few dozen shorts in a rerun at ``a4c549c``. It
now stops after ``ECO_END_ITER`` passes (8), and a round that leaves markers
is discarded with a report, so that the routed database goes on unchanged
(commit ``5ef1c57``).

The full run
------------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit ``9f73cc0``, its ``build`` folder empty, and built every stage from
committed files through GDS, the hand-off views and the sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis (58 s)
     - 34,222 cells, 236 set flops named ``REGISTER[bit]_reg``
   * - floorplan (14 s)
     - die 1038.46 x 1557.69 um (1.618 mm2), core 1018.08 x 1527.12 um at 54%
   * - placement (177 s)
     - WNS -0.167 ns (TNS -0.63) at the slow corner, 60% utilization
   * - clock tree (175 s)
     - setup -0.022 ns, hold +0.020 ns slow and +0.047 ns fast; insertion
       delay 2.412 ns with estimated parasitics; SRAM clock leads 0.79 to
       1.01 ns slow
   * - global route (692 s)
     - no overflow, 3,415,312 um; setup -6.196 ns (TNS -2,882) before
       repair, -0.787 ns (TNS -1.2) after, hold +0.110 ns slow and
       +0.050 ns fast; 77 diodes and 83 jumpers
   * - detailed route (2,168 s with one antenna round)
     - 16,512, 7,220, 6,694, 122, 1, 0 violations; after the antenna round
       462, 64, 37, 1, 1, 0
   * - repair round (1,380 s)
     - extracted setup -0.78 ns, hold 0.00 ns before it; 28 cells resized, 7
       buffers, 61 hold buffers, 199 nets rerouted to 0 markers in two
       antenna rounds
   * - final views (63 s)
     - setup -0.781 ns (TNS -1.84), hold +0.106 ns slow and +0.031 ns fast,
       by the flow's own extraction

Detailed routing now kept to its global route's timing, with -0.78 ns
extracted against -0.787 ns estimated, where ``route_08.rst`` read
-4.448 ns against -0.412 ns. The stages from synthesis to the final views took 79 minutes
(4,727 s) at ten threads.

Sign-off
--------

``signoff run signoff/fbc.toml`` in the same run judged both modes. The
machine restarted while its drc and goals steps were still running, so the
run gave no verdict and wrote no record. The groups that had finished:

.. code-block:: text

   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.76415 ns (at least 0), rpt_tx_valid to
           u_core.u_gate_stream.u_cell/GATE; 16 of 7782 endpoints miss, by 1.806 ns in all
   OPEN  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 27 pins over; worst u_core.u_rx_path.residual_i_reg[6]/D 2.824 ns
           fail capacitance/func/slow_1p08V_125C: 14 pins over; worst u_core.u_lane2.capture_tap_reg[11]/Q 351.2 fF
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 322.63 ps (at most 150), u_core.u_config.shift_reg[3]/CLK; 65 of 3616 pins over
   FAIL  rtl          6 of 7 items passed
           fail pending/*: nothing fails under the pending row fbc:rtl: remove the row

The RTL comparison proved every register and macro input, so its only failure
was the pending row that the run's commit still carried. Hold, recovery and
the whole shift mode passed.

The setup miss is the enable of the stream branch's root clock gate. The
enable combines ``rpt_tx_valid`` (east edge), ``cnv_rx_valid`` (west edge) and
``u_core.u_tx_path.out_valid_reg``, and the gate stands with the other root
gates at the trunk end (490, 1149 um), about 650 um north of the stream pins,
where its clock arrives 2.2 ns before the port registers' mean:

.. code-block:: text

   3.600    6.334 v input external delay
   0.091    6.424 v rpt_tx_valid (in)
   ...
   0.136    8.096 v u_core.u_gate_stream.u_cell/GATE (sg13g2_slgcp_1)
            7.309   data required time (gate clock 0.55 ns after the edge)
           -0.787   slack (VIOLATED)

The other 15 endpoints are lane product registers (up to -0.301 ns), behind
``sg13g2_buf_1`` fanout buffers from placement and an ``xnor2_1`` driving
118 fF to its slice row. The remaining slew and capacitance misses are on nets
that detailed routing made longer than global route had them, and the clock
slew at the typical corner is under leaf buffers whose gated groups spread
over the die (one leaf 615 um from its sink).

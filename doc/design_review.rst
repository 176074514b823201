Antares-FBC design review
=========================

The table lists the failing cases that reviews of the design found before
each part was built or first run in full. Cases DR-1 to DR-12 come from a
review of the implementation plan against the requirements alone, and R2-1
to R2-5 from a second review of the same kind. Cases C-1 to C-8 come from a review of the clock tree of Antares-FBC
implementation, section Clocking, on a database built with it at the clock
tree stage, before its first full run. Cases C-9 to C-19 come from a review
of the split branches and the delay above the stream gate, made from the
requirements and a description of the changed tree before it was built.
Cases E-1 to E-10 are the failing cases of ECO 1 that were weighed while its
patches and its stage were written, and the route failures that its attempts
met. Cases P-1 to P-3 come from a review of the clock power plan of
release 1.3 (Antares-FBC implementation, section Clocking, Clock power),
made from the requirements, the plan and its sizing script before the tree
was built in full. Cases B-1 to B-8 come from a review of the branch split by
band and the SRAM lead buffers of release 1.4 (Antares-FBC implementation,
section Clocking, Branches and banks), made from the requirements and the
plan while the first tree with them was being built. Cases S-1 to S-6 come
from a review of the spare-cell and metal-only ECO plan of release 1.5
(Antares-FBC implementation, sections Spare cells and Metal-only ECO), made
from the specification, the implementation guide and the change, with the
placement script's first output and release 1.4's database as working
material. Cases S-7 and S-8 are failing cases that the attempts of ECO 2's
stage met. Cases F-1 and F-2 are failing cases of release 1.5 at its ports,
which ECO 3 mends.

Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none), and the bench run or flow run that
checks it. Bench runs are named by their ``+test=`` argument
(``tb/fbc_tb.sv``), and flow runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - DR-1
     - At the DAB spacing of 67 and 68 cycles, a history write started in
       the gap between slots collided with the sweep of the next slot on the
       single-port banks.
     - moderate
     - The sweep and correlation run in cycles 3 to 50, a write decided
       before cycle 0 completes by cycle 2, and the slot write moved to
       cycle 51 (see also R2-1).
     - ``dab_spacing``, with the transmit phase stepped across every edge of
       the gap, against the model
   * - DR-2
     - At five lanes the probe register, the history packing and the
       floorplan had no room for lane 4.
     - moderate
     - The probe register holds 2 + 48 ``LANES`` symbols. Five lanes would
       need a split history field, a third tap bank and a floorplan band.
       The first synthesis chose ``LANES`` (see Antares-FBC implementation,
       Lane count).
     - first synthesis cell counts, and ``workload`` adapts every lane
   * - DR-3
     - History write staging sat on the pinless side of both history banks,
       so about 200 row-shift nets looped round 784 um banks.
     - minor
     - Each bank's write staging sits at its own pin edge. Every north-south
       connection uses the west and east channels.
     - placed layout picture and global-route congestion maps
       (``runs/route_01.rst``, ``runs/route_04.rst``). With the lanes kept in
       their bands and the channels' vertical tracks kept for routing, the
       global route has no overflow (``runs/route_06.rst``).
   * - DR-4
     - The first AHB transfer after ``hresetn`` rose was lost behind a
       two-flop synchronizer.
     - serious
     - The fabric domain uses ``hresetn`` directly, timed by recovery and
       removal with the AHB input budget.
     - ``fabric_reset`` (write and read in the first cycle after release)
   * - DR-5
     - After a reset of one domain alone, toggle handshakes gave results
       that depended on the parity of earlier writes.
     - serious
     - Both ends of every handshake are held in reset while either domain
       is, the configuration is sent again after either reset, and a
       readback with the core not ready gets ERROR.
     - ``core_reset`` and ``fabric_reset``, each after an even and an odd
       number of writes
   * - DR-6
     - Receive without transmit froze the history, and the taps integrated
       a constant offset against fixed signs until they saturated.
     - serious
     - Zero samples with null symbols advance the history once transmit has
       stopped for 128 cycles, null symbols are not integrated, and a slot
       with no write since its estimate's snapshot skips correlation.
     - ``tx_stop`` (two windows without transmit), against the model
   * - DR-7
     - The first received sample after a receive gap was cancelled with a
       stale estimate.
     - minor
     - A sample whose estimate's snapshot is more than two writes old is
       sent uncancelled and counted.
     - ``rx_gap``
   * - DR-8
     - An asynchronous core reset cleared the output ports between clock
       edges.
     - minor
     - The output registers clear on a clock edge from the synchronized
       reset (see also R2-3).
     - ``reset_edges`` and ``core_reset``
   * - DR-9
     - A single-cycle 12x16 multiply with its carry-propagate adder left no
       slack at the slow corner.
     - moderate
     - The multiply stage ends in carry-save registers and the final add is
       merged into the accumulate stage.
     - placed timing at the slow corner with scan, OCV and uncertainty
       (``runs/place_02.rst``, ``runs/place_03.rst``)
   * - DR-10
     - The locked limits leave out the 2.7 ns insertion-delay cap, and the
       sign-off latency figure leaves out SRAM clock pins.
     - moderate
     - No change to the limits. The project's own script measures insertion
       delay over every core-clock sink.
     - ``checks/insertion_delay.tcl`` after clock tree synthesis (2.365 ns
       on the placement of ``runs/place_03.rst``), seen to fail with a 0.5 ns
       limit. It failed at 3.684 ns on the routed database of
       ``runs/route_11.rst`` (3.303 ns after the tree with estimated
       parasitics) and passes at 2.583 ns on that of ``runs/route_15.rst``, which reads
       2.549 ns with the platform's cell Liberty (``7ed5b92``).
   * - DR-11
     - SRAM input hold at the slow corner (0.7 to 1.2 ns) fails on about 700
       pins against 0.3 ns of flop clock-to-output.
     - moderate
     - Each SRAM clock pin leads its flops by about 0.8 ns at the slow
       corner.
     - hold at both corners after the clock tree: +0.051 ns fast, +0.073 ns
       slow, no hold buffer at an SRAM input (``flow/cts.tcl`` report)
   * - DR-12
     - The root gates were placed both after the clock port and at the die
       centre.
     - minor
     - One trunk runs from the ``core_clk`` pin down the east channel to
       the height of the stream ports, with the root gates together at its
       end.
     - idle-power ratio and insertion-delay script
   * - R2-1
     - Strobe jitter of one cycle at the DAB rate moved every tap by one lag
       in about one slot in seven, because the newest history sample
       depended on whether a write began before cycle 0.
     - serious
     - Exactly one write decision per slot, at cycle 51, from a four-entry
       transmit queue, so the transmit and receive indices stay locked
       whatever the jitter.
     - ``dab_spacing`` with the transmit phase stepped across the gap, and
       the model's lock rule
   * - R2-2
     - A tap readback with the strobes stopped, or across a core reset,
       never completed and could hang the AHB.
     - serious
     - Readback is polled through STATUS with zero-wait transfers, served
       in receive idle from the edge after the core takes the request, and
       ends with ``rb_error`` when the core resets.
     - ``registers`` (readback with strobes stopped) and ``core_reset``
   * - R2-3
     - An asynchronous reset assertion was sampled by the running output
       and handshake flops.
     - serious
     - The core reset is synchronized on assertion, and the internal reset
       and the output clear follow one register, on an edge. Cross-domain
       handshake ends are cleared synchronously.
     - ``reset_edges`` and ``core_reset``
   * - R2-4
     - After hot standby the canceller subtracted echoes of samples sent
       before the standby.
     - moderate
     - In receive idle the history is flushed with 192 zero writes, and the
       first estimate after standby is stale, so it is not used.
     - ``rx_gap`` (standby and flush)
   * - R2-5
     - A fabric reset alone left the registers and the core with different
       configurations.
     - moderate
     - The register file sends its whole configuration after ``hresetn`` is
       released, and the core applies it at the next slot start.
     - ``fabric_reset``
   * - C-1
     - The SRAM clock pins were hung after the subtrees had been balanced,
       and two of them landed on a balancing stage, which then took 0.4 ns
       instead of 0.09 ns and set the insertion delay of the whole tree.
     - serious
     - Balancing stages are no candidates for an SRAM pin, and the subtrees
       are balanced again once the SRAM pins hang on the tree.
     - ``route_12.rst`` (runs G and H, subtree means after the SRAM pins)
   * - C-2
     - The latency targets summed to 2.41 ns, and routing had added 0.30
       to 0.38 ns to the estimate after the tree in earlier runs, so the
       budget did not close by its own figures.
     - serious
     - None in the plan. The insertion delay is measured on the routed
       database of the full run, and the figure stands in the pending list
       if it misses.
     - ``route_13.rst`` (own insertion-delay check, 2.846 ns) and
       ``route_15.rst`` (2.583 ns, 2.549 ns with the platform's
       cell Liberty)
   * - C-3
     - The gate copies share the fine gates' test enables, and with
       ``scan_en`` under case analysis repair_design left 37 nets on the
       ``scan_en`` tree over the fanout of 8, up to 135 loads with a 4.9 ns
       slew.
     - serious
     - The enables of the copies are repaired with the test inputs free, as
       at placement.
     - ``route_12.rst`` (runs G and H, electrical report after the tree),
       and sign-off electrical in ``route_13.rst``
   * - C-4
     - A gate copy of the configuration branch hung straight on its gate's
       driver, so its clock came 0.7 ns before its registers' reference, and
       its enable from ``cnv_rx_valid`` met setup by -3 ps.
     - serious
     - Every copy hangs below at least one buffer of its branch, the tree
       builder's root buffer (or a scripted level, with
       ``CTS_DISTRIBUTION = own``), so each copy is in a balanced subtree.
     - ``route_12.rst`` (runs G and H), and sign-off slack (gating checks)
       in ``route_13.rst``
   * - C-5
     - The port registers spread 0.485 ns from the mean at the slow corner
       after the tree, against 0.5 ns allowed, because balancing aligns
       subtree means only.
     - serious
     - None in the plan beyond the balancing. The figure is tracked at
       each stage.
     - sign-off clocks (port skew) in ``route_13.rst``
   * - C-6
     - The subtree means spread 0.19 ns at the slow corner and 0.21 to
       0.23 ns at the fast corner, where the tapped correlator branch is
       made of delay stages and the lanes of wire.
     - minor
     - None. Hold repair runs at the fast corner after the tree, at global
       route and after routing.
     - sign-off slack (hold, both modes) in ``route_13.rst``
   * - C-7
     - Gate copies lag their ungated neighbours by 0.11 ns at the median
       and 0.25 ns at worst, more than the plan's 0.1 ns, which hold repair
       must absorb, in shift mode too.
     - minor
     - The Clocking section gives the measured lag. Shift-mode hold is
       checked by sign-off.
     - sign-off slack (``hold/shift``) in ``route_13.rst``
   * - C-8
     - The SRAM clock lead of 0.8 ns holds at the slow corner only, and is
       0.33 to 0.39 ns at the fast corner against a macro input hold of
       0.35 to 0.37 ns there.
     - minor
     - Hold repair buffers the SRAM inputs at the fast corner.
     - sign-off slack (fast hold into ``A_DIN`` and ``B_DIN``) in
       ``route_13.rst``
   * - C-9
     - The delay put above the stream gate only moves the gap between the
       stream branch and the latest subtree, which the split changes, and
       the stream copy's enable crosses about 870 um from the logic at the
       trunk end. Both gates could still miss enable setup.
     - serious
     - The stream gate and its copy both take their delay above the gate,
       measured stage by stage, so the copy's clock arrives late as well.
       The enable slack at both gates is read at global route.
     - ``route_14.rst`` (runs S5 and S6, setup at the stream gates), and
       sign-off slack in ``route_15.rst``
   * - C-10
     - Splitting off the far bands alone moves only 32 of the lanes' 1,734
       loads, which saves about 0.1 ns of the lanes' latency while 0.15 ns
       plus routing growth is needed.
     - serious
     - Confirmed by run S1 (the lanes' latest subtree fell from 2.30 to
       2.22 ns). The gate copies now cluster within 150 um, which halves the
       lanes' leaf clusters (76 to 43) and removes an H-tree level.
     - ``route_14.rst`` (runs S1, S5 and S6), and own insertion-delay check
       in ``route_15.rst``
   * - C-11
     - With the delay above the gates, a branch holding an SRAM may have no
       net that leads the macro's registers by 0.8 ns, and lost lead comes
       straight off the macro's read path.
     - serious
     - Delay goes above a gate only for the stream gates, whose branch holds
       no SRAM, and for the always-on buffer. Every other gate keeps its
       delay below it.
     - SRAM lead report after the tree (``4_cts_sram_clock.rpt``) in
       ``route_14.rst``, and sign-off slack in ``route_15.rst``
   * - C-12
     - Delay stages above a gate are never gated. Applied to every branch,
       60 to 80 stages would add 0.7 to 1 mW to the idle figure.
     - serious
     - Applied to the stream gates and the always-on buffer only. Run S6
       put 12 stages above the two stream gates and 3 above the always-on
       buffer.
     - own idle-power check in ``route_15.rst``
   * - C-13
     - A buffer placed beside a far register leaves the long wire on the
       level net, and the slew moves to the buffer's input (161 ps against
       158 ps at the typical corner).
     - serious
     - The buffer for far registers stands beside the net's driver and is a
       buf_16, so the long wire leaves the level net.
     - sign-off clocks in ``route_15.rst``
   * - C-14
     - A copy of a root gate on the trunk moves the common clock point of
       paths between the two bands up to the trunk, and 5% derating then
       costs about 0.1 ns of setup on such paths.
     - serious
     - A second gate driver beside the one gate, with the far band on its
       own net, was built instead (runs S3 and S4). Its 900 um wire north
       made the stream's far band the latest of the tree (2.38 to 2.48 ns
       against 2.29 ns), so the copies on the trunk stay. Setup between the
       bands is read at global route and by sign-off.
     - ``route_14.rst`` (runs S3 to S6), and sign-off slack in
       ``route_15.rst``
   * - C-15
     - A delay stage (about 0.1 ns) is larger than the 60 ps tolerance, so
       a branch could end later than the latest subtree and raise it.
     - minor
     - The target is fixed before the delay is added, and a stage that
       takes a branch more than 60 ps past it is taken out again.
     - ``route_14.rst`` (balancing log of runs S5 and S6)
   * - C-16
     - Registers hung on the nets between the tree builder's levels stay
       early, and a buffer there would cut an SRAM pin's lead.
     - minor
     - SRAM pins are off the tree at that step and are never buffered by
       it. The early registers are left to hold repair.
     - sign-off slack in ``route_15.rst``
   * - C-17
     - A copy on the trunk's lower segment would run back up to the
       repeater, and constraints that name a root gate would miss its copy.
     - minor
     - None needed. The copies stay on the trunk above the repeater, driven
       by the pin's buffer, and no constraint names a gate instance.
     - ``flow/constraints`` and ``route_14.rst``
   * - C-18
     - The gap rule has no minimum band size, so the configuration branch
       splits off 13 registers for an extra gate and buffer.
     - minor
     - None. The copy costs one gate cell and one buf_16.
     - ``route_14.rst``
   * - C-19
     - The skew between branches changes in scan shift, where hops between
       bands have almost no logic.
     - minor
     - None beyond hold repair. Sign-off checks shift-mode hold at the fast
       corner.
     - sign-off slack (``hold/shift``) in ``route_15.rst``
   * - E-1
     - A sample sent unchanged (``cancel_en`` clear, or a stale estimate)
       still passes through the subtractor, so its clip flags could count.
     - serious
     - The saturation event is the clip flags qualified by the same
       condition that selects the cancelled residual.
     - bench ``saturation`` (clipping with ``cancel_en`` clear and with a
       stale estimate)
   * - E-2
     - A residual that reaches +2047 or -2048 exactly is not clipped, and a
       flag taken from the saturated value would count it.
     - serious
     - The flags come from the 13-bit difference before the saturation.
     - bench ``saturation`` (residuals at both limits)
   * - E-3
     - A readback of 262 in the same slot as a clipped sample, or in the
       first cycle after a reset, could return a count that is neither the
       old nor the new value.
     - minor
     - The counter is read like the other six, from its register.
     - bench ``saturation`` (readback in the clipped slot and after each
       reset)
   * - E-4
     - The new flops on the release's clock leaves could take a leaf over
       the fanout limit of 8 or raise the latest insertion delay.
     - serious
     - The count's clock gates are copied for each group of up to eight
       registers, each drives one buffer, and they hang on the net that
       feeds their branch's leaves, which has room. Behind a leaf they put
       the count 2.844 ns from the clock port.
     - sign-off clocks and electrical items and the own insertion-delay
       check of the ECO's database (``runs/eco1_03.rst``)
   * - E-5
     - The new scan flops lengthen one chain, so the integrator's patterns
       of release 1.1 no longer fit.
     - minor
     - The stage writes a new ``scan_chains.csv``, handed off with the
       ECO's views, and the scan shift check runs through every chain.
     - own scan shift check on the ECO's database
   * - E-6
     - New nets between the bands of rows that the banks separate were
       guided over the banks, whose supply pins cover Metal4, and shorted
       with VSS after eight passes.
     - serious
     - Each new cell stays in the band of its release pins, and a net
       whose pins lie in one band is guided inside it.
     - ``runs/eco1_02.rst`` (attempts 5 to 10)
   * - E-7
     - The incremental global route, left to clear congestion, rerouted
       release nets far from the change, and detailed routing then met
       shorts between them.
     - serious
     - The incremental global route accepts congestion, and only the nets
       of the change lose their wires.
     - ``runs/eco1_02.rst`` (attempts 5 to 10)
   * - E-8
     - The count's flops took the places of their readback targets, up to
       560 um apart in a band with few free sites, and its carry chain
       missed setup by 2.7 ns.
     - serious
     - A bank of new registers of one name is packed, with the logic of its
       band that only it reads, into the nearest window of free sites.
     - sign-off slack of the ECO's database (``runs/eco1_03.rst``)
   * - E-9
     - The repair could not buffer in front of a release pin held as
       dont_touch, and the refusal ended ``repair_design`` on the first
       such net, so the slew of the count's reset net varied from run to
       run.
     - serious
     - The release cells on the change's nets stay free in the repair, and
       any that it resizes get their masters back.
     - sign-off electrical and frozen items (``cells_resized``) of the
       ECO's database (``runs/eco1_03.rst``)
   * - E-10
     - The address check took the ``ahb_hwdata`` port nets directly, with
       no buffer between the ports and the new logic.
     - minor
     - A port's own net takes new loads only when no buffered net of its
       tree has room, and they then get a buffer beside the port's own.
     - sign-off electrical item (``port_buffers``) of the ECO's database
       (``runs/eco1_03.rst``)
   * - P-1
     - A leaf sized down to buf_1 with eight registers and 30 um of wire
       reads 0.180 ns of slew at the slow corner and passes a sizing target
       of 0.18 ns. At the typical corner it reaches 150 ps at 34.9 fF, so
       66 um of routed detour breaks the clock slew limit, and the repair
       round on the routed database splits only gate copies.
     - serious
     - The sizing target is 0.16 ns at the slow corner (about 103 ps
       typical), which leaves about 47 ps for routing.
     - sign-off clock slew item of release 1.3's run
       (``runs/cts_02.rst``)
   * - P-2
     - The plan called the gate copies' split threshold of 0.22 ns at the
       slow corner about 135 ps typical. With the gate's ratio of 1.543 it is
       143 ps, so a copy can stay unsplit with 7 ps of margin.
     - minor
     - The implementation guide now gives 143 ps. The threshold stays, since
       the copies' wires are short and add about 1 ps.
     - sign-off clock slew item of release 1.3's run
       (``runs/cts_02.rst``)
   * - P-3
     - The SRAM input hold reaches 1.38 ns at the slow corner, not 1.2 ns,
       and the 0.8 ns lead shrinks to about 0.4 ns at the fast corner, so a
       flop with 0.17 ns of clock-to-output misses hold on an SRAM input
       without a hold buffer.
     - serious
     - No change to the lead. Hold repair after the tree and on the routed
       database adds the buffers, and their count at the SRAM inputs is
       reported after the tree. The guide now gives 1.38 ns.
     - sign-off hold at the fast and slow corners of release 1.3's run
       (``runs/cts_02.rst``)
   * - B-1
     - The SRAM clock pins are taken off before the split, and their lead
       was searched only in the tree below their original net. After the
       split the lanes' history and tap banks 1 face the band of a gate
       copy, so their leads would come from nets across two history rows,
       through a buf_8 with no reach limit.
     - serious
     - The search covers the nets of every copy of the gate. Candidates
       stand in the band on the macro's pin side within 450 um of the pin,
       and only when none does is any net of the branch taken.
     - SRAM lead report of the tree stage and the clock slew item of
       sign-off (``runs/cts_04.rst``)
   * - B-2
     - A band with fewer than ``CTS_BAND_MIN`` loads joins the nearest kept
       band across a row. One such sink reached over a row takes the
       0.25 ns detour and the slow leaf of release 1.3, which alone can
       break the 2.7 ns limit.
     - serious
     - No change to the rule. The band census of each tree lists the
       sinks that stand outside their branch's band. On tree t12 only one
       configuration register crosses a row (the 65 um history bank 0),
       and the latest sink of each branch is reported by
       ``flow/branch_latency.tcl``.
     - branch report at the tree stage, global route and routed
       (``runs/cts_04.rst``)
   * - B-3
     - The always-on branch is not split. It feeds registers in the bands
       north of the tap and accumulator rows and near the stream ports, and
       in tree t8 its port registers came 0.58 ns before the mean.
     - moderate
     - Not split, because its buffer is not a gate and its delay stands in
       front of it. Its latest sink and port registers are judged at each
       stage. On tree t12 it holds the latest subtree mean (1.914 ns at
       global route) and the port registers lie within 0.235 ns of the mean.
     - port skew item of sign-off (``runs/cts_04.rst``)
   * - B-4
     - The plan gated slew at global route with no figure at the typical
       corner, while the flow loads only the slow and fast corners.
     - moderate
     - The clock slew item of sign-off, read at the typical corner, decides.
       The sizing keeps its 0.16 ns limit at the slow corner (about 103 ps
       typical).
     - clock slew item of sign-off (``runs/cts_04.rst``)
   * - B-5
     - Moving only the lead buffer would leave the history and tap pins on
       the lanes' level nets, and the 0.14 ns was read on placement
       parasitics while the balancing reads global route.
     - moderate
     - Every SRAM clock pin gets its own buffer beside its driver. The
       lanes' latest subtree mean at global route is given in the record.
     - balancing log of the tree stage (``runs/cts_04.rst``)
   * - B-6
     - The budget gave the leaf row 0.35 ns where a routed lanes path read
       0.413 ns, and left out the 60 ps balancing tolerance.
     - minor
     - The budget is checked against each tree's measured branches, and a
       tree goes on only with every branch at most 2.70 ns at global route.
     - branch report at global route (``runs/cts_04.rst``)
   * - B-7
     - Port skew grew from 0.125 ns at global route to 0.190 ns at
       sign-off in t10, so a tree near 0.5 ns at global route can fail.
     - minor
     - A tree goes on only with its port registers within 0.35 ns of the
       mean at the tree stage.
     - port skew item of sign-off (``runs/cts_04.rst``)
   * - B-8
     - The trunk below the first tap carries the trunk end and every copy
       south of it, nine or more loads. The fanout split sorts by x, and all
       taps share one x, so it would add a buf_8 level on every branch.
     - moderate
     - Repeaters side by side beside the first tap, each on the port
       buffer, take runs of taps in order of height, so every tap keeps two
       stages from the pin.
     - fanout item of sign-off and the tree log (``runs/cts_04.rst``)
   * - S-1
     - The placement script read one row segment at each height, while the
       rows beside a macro row are cut in two. The east halves were neither
       searched nor sampled, and 187 samples there lay up to 200.7 um from a
       group, against the 142.4 um that the script reported. In release 1.4,
       18 registers (``u_taps.write_data_reg[29]`` at 182.6 um) were out of
       reach.
     - serious
     - Every row segment is searched and sampled. The grid gains east groups
       at the ends of the macro rows, 45 groups in all, with every row site
       within 148.5 um.
     - placement log of the base (``runs/spare_01.rst``)
   * - S-2
     - The cells were packed by a width budget that spilled the tie cells
       into a fourth row, so the keep-outs, the one-row gap and the group
       centre were computed on three rows. Tie rows came 7.56 um from slice
       rows, against 8 um, and two groups 0.22 um into the macro clearance.
     - moderate
     - The three rows are packed by hand in the script, and the footprint is
       their widest row.
     - spare list of the base (``runs/spare_01.rst``)
   * - S-3
     - The tie nets were marked ``dont_touch``, and the plan cleared the
       flag only on the cells, so the first disconnection from a tie net
       stops with ODB-0372.
     - moderate
     - The ECO stage clears the flag on every tie net that it changes.
     - ECO stage log (``runs/eco2_01.rst``)
   * - S-4
     - One more sink was budgeted at 5 fF without its wire. A register 88 um
       from a buf_2 leaf of five sinks adds 16 to 18 fF and moves the leaf
       40 ps at the slow corner, and a buf_1 leaf with 150 um of new wire
       about 0.15 ns.
     - minor
     - The guide gives the wire's share. The stage takes the nearest leaf
       with room within 120 um and reports the new paths before routing.
     - ECO stage reports and sign-off slack (``runs/eco2_01.rst``)
   * - S-5
     - Joining a new register to a chain takes over a neighbour's scan data
       pin, and the base needed delay cells on 88 scan data pins for shift
       hold (0.27 to 0.34 ns at the fast corner), which a spare buf_2
       (about 0.07 ns) cannot give.
     - moderate
     - The new registers stay off the chains, with their scan enable tied
       low, and are listed with this reason. The chains and their shift are
       those of the base.
     - scan shift and floorplan checks of ECO 2 (``runs/eco2_01.rst``)
   * - S-6
     - Used spares keep names such as ``spare_31_flop0``, while the patched
       RTL's synthesis names the registers ``u_regs.ctrl_reg[3]`` and so on,
       and the plan gave equivalence no name map.
     - moderate
     - Instance names are left as placed, since a renamed cell could read as
       one removed and one added in the frozen comparison. Equivalence is run
       on the ECO's database and its outcome recorded.
     - equivalence item of ECO 2's sign-off (``runs/eco2_01.rst``)
   * - S-7
     - A metal fix can add no diode, and ECO 2's first route left three
       nets at antenna ratios of 213 to 243 against 200, one of them a
       reset net of the base that the router had moved.
       ``repair_antennas -jumper_only`` inserted no jumper on the detailed
       routes.
     - serious
     - The stage joins the inputs of an unused spare gate beside the failing
       pin to the net, within the net's fanout room, and routes it again.
     - antenna item of ECO 2's sign-off (``runs/eco2_01.rst``)
   * - S-8
     - The group's ``tiehi`` has no net in the base, so the netlist that
       sign-off writes leaves it out, and the frozen comparison counted it
       as an added cell once ECO 2 connected it.
     - moderate
     - A fix takes constant 1 from a tie net of the base with room.
     - frozen item and goals of ECO 2's sign-off (``runs/eco2_01.rst``)
   * - F-1
     - A ``core_rst_n`` pulse sampled low at one or two edges cleared the
       output register that loaded two edges after the first low sample,
       while the core ran on without a reset, so one sample was lost. The
       port clear came from the synchronizer's second stage alone.
     - moderate
     - The port clear comes from the internal reset register, so a pulse
       either resets the core and clears the ports, or does neither.
     - ``reset_edges`` of ECO 3's bench (``runs/eco3_01.rst``)
   * - F-2
     - A pulse sampled low at three or four edges gives an internal reset of
       one or two cycles, which the fabric domain can miss. After an odd
       number of readbacks the readback handshake was then left unsettled,
       and RB_ADDR got ERROR while STATUS read ``core_ready`` 1 and
       ``rb_busy`` 0.
     - moderate
     - The fabric domain also clears its readback request toggle while it
       reads ``core_ready`` as 0, which follows every core reset.
     - ``reset_edges`` of ECO 3's bench (``runs/eco3_01.rst``)

Placement 2: placed timing within the target
============================================

The same flow after the fixes of ``place_01.rst``, from the tree of commit
``fa1ba94`` without its RB_ADDR response change, and with ``repair_timing
-setup`` added to ``flow/place.tcl`` (``make place BUILD=build/run2
THREADS=6``). Placement took 159 s.

The timer's own lines at the slow corner with scan flops, clock gates, 5% OCV
and 0.218 ns of setup uncertainty, ideal clocks::

    [INFO RSZ-0094] Found 224 endpoints with setup violations.
    [INFO RSZ-0051] Resized 76 instances: 76 up, 0 up match, 0 down, 0 VT
    tns max -0.311
    wns max -0.062
    worst slack min -0.671

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - WNS (ns)
     - -13.216
     - -0.062
   * - TNS (ns)
     - -306.3
     - -0.311
   * - Violating endpoints after repair
     - 50 or more
     - 13
   * - Design area with macros (um2)
     - 903,141
     - 947,332

The remaining endpoints are the MAC lanes' carry-save product registers and
two tap-update registers. On the worst one (``u_lane1.product_sum_q_reg[19]``)
the last XOR drives a 0.07 pF wire to its scripted slice site (0.82 ns), so
the product rows sit too far from the compression logic. The placed WNS is
within 5% of the period (0.36 ns), which is the target before the clock
tree.

The hold figure is for ideal clocks and is the SRAM input hold of review
finding DR-11, which the clock tree's SRAM clock lead must cover.

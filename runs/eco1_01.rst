ECO 1, first attempts at the stage
==================================

The stage (``flow/eco_functional.py``, ``make eco1``) ran on the final
database of release 1.1 (``build/fbc/6_final.odb`` of the signed-off build)
at 8 to 12 threads. Every attempt found the same change.

::

   ECO: 34 new registers: u_core.u_counters.saturated_count_reg[0], ...
   ECO: 293 cells in the new cones
   ECO: 339 cells to add (293 from the resynthesized cones, 46 from the patch)
   ECO: 34 scan flops stitched into chain 6 ahead of ...
   ECO: 13 gate copies and buffers for the fanout limit
   ECO: 476 nets to route

The 293 cells of the cones are the two 13-bit differences behind the clip
flags, the saturation event, the 32-bit count with its all-ones flag and the
two clock gates of its halves. The 46 cells of the patch are the 32
multiplexers ahead of ``u_core.u_taps.rb_data_reg`` and the fabric's check of
address 262 ahead of ``u_regs.value_illegal_reg``. The gate copies split
the count's clock gates to at most eight registers each.

Attempt 1
---------

The cells went into the nearest runs of fill cells to their targets, 595
fill cells were removed and 295 put back around the new cells. Detailed
routing did not converge, and the attempt was stopped in its ninth pass.

::

   [INFO DRT-0199]   Number of violations = 8800.
   [INFO DRT-0199]   Number of violations = 2330.
   [INFO DRT-0199]   Number of violations = 2267.
   [INFO DRT-0199]   Number of violations = 975.
   [INFO DRT-0199]   Number of violations = 805.
   [INFO DRT-0199]   Number of violations = 744.
   [INFO DRT-0199]   Number of violations = 723.
   [INFO DRT-0199]   Number of violations = 707.
   [INFO DRT-0199]   Number of violations = 686.

Most of the new cells sat in a few rows beside the counters and the receive
path, where the fill sites are the last free room of a full region. A test
for release Metal1 and Via1 wires over the chosen sites was added, and found
none, because signal routing starts on Metal2. Attempt 2, with that test
alone, placed the cells where attempt 1 did and was stopped before its
first pass ended.

Attempt 3
---------

Each 10 um of a row now takes at most 3 um of new cells (or one wider
cell), so that the change spreads over about twice the area. It removed 671
fill cells and put back 346.

::

   [INFO DRT-0199]   Number of violations = 2512.
   [INFO DRT-0199]   Number of violations = 2249.
   [INFO DRT-0199]   Number of violations = 808.
   [INFO DRT-0199]   Number of violations = 602.
   [INFO DRT-0199]   Number of violations = 562.
   [INFO DRT-0199]   Number of violations = 510.

Spreading cut the first pass's violations from 8800 to 2512. The eighth
pass still left 510, and the antenna rounds that follow raised them to
1037, so the attempt was stopped. The marker report of its eighth pass
holds 390 shorts and 120 spacing violations, 290 of them on Metal2, 128 on
Metal3, 70 on Metal4 and 22 on Metal5. Nearly all of them lie in one
window, x 100 to 150 um and y 500 to 600 um (455 of 510), between release
nets around the new cells there (for example
``u_core.u_tx_path.entry_sample[27]`` against ``net5641``). The row limit
let too many cells gather in that window.

Attempt 4
---------

Besides the row limit, each 20 um square now takes at most a tenth of its
area in new cells (or one cell). It removed 667 fill cells and put back 387,
and routes 479 nets.

::

   [INFO DRT-0199]   Number of violations = 9884.
   [INFO DRT-0199]   Number of violations = 2772.
   [INFO DRT-0199]   Number of violations = 2342.
   [INFO DRT-0199]   Number of violations = 786.
   [INFO DRT-0199]   Number of violations = 612.

After five passes it stands where attempt 3 stood, so the wider spread alone
does not make the route converge within eight passes. Its marker report was
not read. The next attempt should compare where these markers lie with
attempt 3's window, and look at the release nets whose wires the stage
destroys (clock leaves, scan enables, resets and the receive path's
registers, 140 of the 479 nets), since rerouting them in full may cost more
than the new nets do. Timing, the sign-off of ``signoff/fbc_eco1.toml`` and
the own checks of the ECO's database have not been run.

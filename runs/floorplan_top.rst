Top floorplan at 52%
====================

The clean sign-off run of the first floorplan left the top at 36.2% starting utilization of the area that it owns,
with a spine of 180 um and a north band of 234 um (eight rows under the tables, which stood beside the spine). The
locked outline asks for a die of 6.33 to 6.44 mm2. Counted over the core, which is how the plan and both area
checks count, that is 50% to 54% of the owned area. Shrinking the spine alone to the width that the area allows put
the spine far over its tracks, so the floorplan was redone in six trials, each judged at global route on the same
synthesized netlist. The layer adjustments were 0.3 on Metal1 and Metal2 and 0.15 on Metal3 to Metal5 in every trial.

.. list-table:: Trials, global route of the top after the clock tree and its repair
   :header-rows: 1

   * - Trial
     - Partition pins
     - Tables
     - Spine keep-out
     - Spine, south, north band (um)
     - Overflow (tracks)
     - Edges short of tracks
   * - A
     - middle of the east edge
     - beside the spine
     - none
     - 95.04, 37.80, 219.24
     - 12,208
     - 3,223
   * - B
     - middle of the east edge
     - beside the spine
     - whole spine
     - 88.32, 45.36, 219.24
     - 42,061
     - 16,319
   * - C
     - east edge, data at the south end, controls at the north end
     - beside the spine
     - whole spine
     - 88.32, 45.36, 219.24
     - 32,155
     - 10,112
   * - D
     - as C
     - beside the spine
     - none
     - 88.32, 45.36, 219.24
     - 12,960
     - 1,555
   * - E
     - as C
     - beside the spine
     - beside the south partitions
     - 88.32, 45.36, 219.24
     - 9,915
     - 819
   * - F
     - data on the south edge at the east corner, controls at the north end of the east edge
     - north corners, 8 rows under each
     - beside the south partitions
     - 81.12, 37.80, 234.36
     - 27
     - 0

The nets that cross a horizontal line were counted on each placed design (pin positions of the cells and of the
partition abstract). In A the placer spread the generator along the whole spine, pulled by the update pins at the
middle of the die, and 250 to 320 nets crossed every line of the spine. A soft blockage over the whole spine (B, C)
moved that logic into the south band instead, where 503 nets then had to leave the band through the spine
(``GRT-1285``: 503 nets across the band's edge, 301 tracks). Moving the partition's data and control pins to the ends
of its east edge (C to E) cut the spine's own need, but in D and E the generator was still squeezed into the spine
between the two tables: with the blockage only beside the south partitions (E), the overflow sat in the north band
(``GRT-9011``: tightest area at x = 1282 um, y = 2462 um, 200% of what detailed routing can fill) and in the spine
just under it.

Two changes then made F. The tables moved to the north corners, which leaves the middle of the north band, above the
spine, whole for the generator and the register port. The partition's data pins moved to its south edge at the
spine's corner, so that a south partition's data go straight into the south band and only the north partitions'
data use the spine there. Fences for the generator's registers were also tried. The placer stopped on them with an
internal error, so F has none.

.. list-table:: Nets across a horizontal line, trial F after detailed placement
   :header-rows: 1

   * - Line
     - Nets
   * - 60 um (above the south band)
     - 141
   * - 600 um and 1000 um (beside the south partitions)
     - 141, 142
   * - 1217 um (the channel)
     - 232
   * - 1400 um and 1800 um (beside the north partitions)
     - 117, 136
   * - 2200 um (under the north band)
     - 198

F's global route ended with 27 tracks over the reduced capacity on 27 gcell edges and none short of tracks. Its
tightest area, from (1195.2, 2246.4) to (1224.0, 2275.2) um, asked for 111% of what detailed routing can fill (the
router's lines are in ``tools/README.rst``, Log excerpts).

The picture ``img/rbf_top_congestion.png`` shows the use of the tracks across each gcell edge from the global
route's segments, against the reduced capacity. The two warm spots are the spine beside the north partitions'
control pins and the spine just below the channel, where the south partitions' controls leave it. Detailed routing
found 3,919 violations in its first pass and none after the first repair pass, so the adjustments were kept.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First floorplan (``signoff_clean``)
     - Trial F
   * - Die
     - 2529.12 um by 2661.12 um, 6.730 mm2
     - 2430.24 um by 2638.44 um, 6.412 mm2
   * - Top utilization at the floorplan (over the core)
     - 0.362
     - 0.515
   * - Spine
     - 180 um
     - 81.12 um
   * - Global route overflow
     - 506 tracks, none short
     - 27 tracks, none short
   * - Detailed routing violations
     - 0
     - 0
   * - Top setup and hold after the flow (slow, fast)
     - +0.778 ns, +0.030 ns
     - +0.405 ns, +0.053 ns
   * - Partition setup and hold after the flow (slow, fast)
     - +1.001 ns, +0.056 ns
     - +1.081 ns, +0.046 ns

F was built with the top's tree at a skew bound of 0.3 ns. The sign-off run that followed (``signoff_floorplan``)
used 0.15 ns, which also gave 25 tracks over the reduced capacity on 24 edges, none short, and a clean detailed route.
Not judged here: sign-off and the flat checks, which that record gives.

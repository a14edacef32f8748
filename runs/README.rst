Runs
====

One row for each run that decided something. Slack figures are at the slow corner (1.08 V, 125 C) with 5% derates
and 250 ps setup uncertainty; before the clock tree they use ideal clocks. Areas are standard-cell area with the
scan flops in. Each row's record is the ``.rst`` file named in its first column. ``signoff.csv`` holds the figures of
each sign-off configuration that the sign-off command's record check compares; the rows of ``rbf_lanes``, ``rbf_lanes_133``,
``rbf_top`` and ``rbf_top_133`` are those of release 1.5.0 (``release_1_5_0``), and those of ``rbf_top_131`` and
``rbf_top_132`` were recorded with releases 1.3.1 and 1.3.2.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - ``placement_first``
     - ``rbf_lanes``
     - detailed placement
     - +0.88
     - 0
     - -0.39 (before repair)
     - 0.0998 (placement density)
     - not run
     - 0.519 of the core
   * - ``placement_first``
     - ``rbf_top``
     - detailed placement
     - +0.79
     - 0
     - -0.69 (before repair)
     - 0.098 (placement density)
     - not run
     - 0.375 of the owned area
   * - ``route_first``
     - ``rbf_lanes``
     - GDS, full sign-off (open)
     - +1.001
     - 0
     - +0.056 (fast corner)
     - 0
     - 0
     - 555,800
   * - ``route_first``
     - ``rbf_top``
     - GDS, full sign-off (open)
     - +0.778
     - 0
     - +0.030 (fast corner)
     - 0 (676 tracks over the reduced capacity)
     - 0
     - 160,690
   * - ``signoff_clean``
     - ``rbf_lanes``
     - GDS, SIGNOFF PASS
     - +1.001
     - 0
     - +0.068
     - 0
     - 0
     - 555,598
   * - ``signoff_clean``
     - ``rbf_top``
     - GDS, SIGNOFF PASS
     - +0.904
     - 0
     - +0.054
     - 0 over the real capacity (some over the reduced one, as in ``route_first``)
     - 0
     - 160,282
   * - ``floorplan_top`` A
     - ``rbf_top``
     - global route, overflow
     - +0.538 (after the tree)
     - 0
     - +0.031
     - 12,208 tracks, 3,223 edges short
     - not run
     - 164,859
   * - ``floorplan_top`` B
     - ``rbf_top``
     - global route, overflow
     - -0.644 (after the tree)
     - not read
     - +0.047
     - 42,061 tracks, 16,319 edges short
     - not run
     - 177,409
   * - ``floorplan_top`` C
     - ``rbf_top``
     - global route, overflow
     - -0.699 (after the tree)
     - not read
     - +0.045
     - 32,155 tracks, 10,112 edges short
     - not run
     - 175,673
   * - ``floorplan_top`` D
     - ``rbf_top``
     - global route, overflow
     - +0.259 (after the tree)
     - 0
     - +0.041
     - 12,960 tracks, 1,555 edges short
     - not run
     - 165,991
   * - ``floorplan_top`` E
     - ``rbf_top``
     - global route, overflow
     - -0.575 (after the tree)
     - not read
     - +0.040
     - 9,915 tracks, 819 edges short
     - not run
     - 169,658
   * - ``floorplan_top`` F
     - ``rbf_top``
     - GDS (flow)
     - +0.405
     - 0
     - +0.053
     - 27 tracks, none short
     - 0 (router)
     - 160,109
   * - ``signoff_floorplan``
     - ``rbf_lanes``
     - GDS, SIGNOFF PASS
     - +1.046
     - 0
     - +0.040
     - 0
     - 0
     - 557,523
   * - ``signoff_floorplan``
     - ``rbf_top``
     - GDS, SIGNOFF PASS
     - +0.717
     - 0
     - +0.049
     - 25 tracks over the reduced capacity, none short
     - 0
     - 162,739
   * - ``antenna_strict``
     - both
     - stricter antenna deck on the GDS
     - as ``signoff_floorplan``
     - 
     - 
     - 
     - 0 antenna violations
     - 
   * - ``signoff_release``
     - ``rbf_lanes``
     - GDS, SIGNOFF PASS (clean checkout, and ``--release``)
     - +1.046
     - 0
     - +0.040
     - 0
     - 0
     - 557,523
   * - ``signoff_release``
     - ``rbf_top``
     - GDS, SIGNOFF PASS (clean checkout, and ``--release``)
     - +0.717
     - 0
     - +0.049
     - 25 tracks over the reduced capacity, none short
     - 0
     - 162,739
   * - ``eco_release_1_1``
     - ``rbf_top`` (ECO)
     - ECO on the routed 1.0 top to GDS, SIGNOFF PASS
     - +0.717
     - 0
     - +0.049
     - incremental route of 183 touched nets (overflow not reported by it); 365 router violations after the first pass, 0 after the second
     - 0
     - 165,021
   * - ``signoff_release_1_1``
     - ``rbf_top`` (ECO)
     - ECO to GDS from a clean checkout, SIGNOFF PASS (and ``--release``)
     - +0.717
     - 0
     - +0.049
     - as ``eco_release_1_1`` (0 opens, 0 shorts, 0 router violations)
     - 0
     - 165,021
   * - ``power_release_1_2``
     - ``rbf_lanes``
     - GDS, full sign-off of the first full pass (flow of ``5c94b55``)
     - +0.896
     - 0
     - +0.068
     - 0
     - 0
     - 502,610
   * - ``power_release_1_2``
     - ``rbf_lanes``
     - GDS, full sign-off from a clean checkout of ``6fb50a1`` (``record`` open, then recorded)
     - +0.742
     - 0
     - +0.067
     - 0
     - 0
     - 501,740
   * - ``power_release_1_2``
     - ``rbf_top``
     - GDS, full sign-off from a clean checkout of ``6fb50a1`` (``record`` and ``levels`` open, then recorded)
     - +0.441
     - 0
     - +0.041
     - 0 router violations
     - 0
     - 166,123
   * - ``power_sustained``
     - ``rbf_lanes``
     - release 1.1 (``f77b243``) rebuilt, sign-off ``power`` on the steady window: 50.31 mW
     - not run
     - not run
     - not run
     - not run
     - not run
     - as release 1.1
   * - ``power_sustained``
     - ``rbf_top`` (ECO)
     - release 1.1 (``f77b243``) rebuilt, sign-off ``power`` on the steady window: 218.31 mW
     - not run
     - not run
     - not run
     - not run
     - not run
     - as release 1.1
   * - ``power_sustained``
     - ``rbf_lanes``
     - GDS with the window change (``a555c73``), full sign-off: ``record`` open, then recorded; 36.32 mW
     - +0.682
     - 0
     - +0.085
     - 0
     - 0
     - 499,804
   * - ``power_sustained``
     - ``rbf_top``
     - GDS with stage flops chosen in the layout (``52fd86c``): ``equiv`` and ``rtl`` fail; 162.42 mW
     - +0.750
     - 0
     - +0.034
     - 0 router violations
     - 0
     - 167,130
   * - ``power_sustained``
     - ``rbf_top``
     - GDS with the RTL scan stages (``73bc687`` before the frozen outline): ``goals`` (width 2342.88 um), ``levels`` and ``record`` fail; 162.80 mW
     - +0.653
     - 0
     - +0.036
     - 0 router violations
     - 0
     - 170,380
   * - ``power_sustained``
     - ``rbf_lanes``
     - GDS from a clean checkout of ``b38e6bb``, SIGNOFF PASS; 36.32 mW on the steady window
     - +0.682
     - 0
     - +0.085
     - 0 router violations
     - 0
     - 499,804
   * - ``power_sustained``
     - ``rbf_top``
     - GDS from a clean checkout of ``b38e6bb``, SIGNOFF PASS and own checks; 162.51 mW on the steady window
     - +0.600
     - 0
     - +0.039
     - 0 router violations
     - 0
     - 170,200
   * - ``model_reset_ports``
     - ``rbf_top``
     - hand-off of the layouts of ``b38e6bb``: model check with a 20 ps limit fails on the reset ports (4,517 ps
       optimistic), then passes with the ideal-clock checks (``e5c122f``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - as ``power_sustained``
   * - ``scan_enable``
     - ``rbf_lanes``
     - GDS with the scan enable tree (``ee1a066``), ``scan_en`` timed in ``shift``, full sign-off: ``crossings`` and
       ``record`` fail; 36.26 mW
     - +0.787
     - 0
     - +0.050
     - 0 router violations
     - 0
     - 504,356
   * - ``scan_enable``
     - ``rbf_top``
     - same, root of the tree beside the port (``0325ba8``), SIGNOFF PASS; 162.16 mW; hand-off model check fails on
       ``scan_en`` (23.3 ps optimistic)
     - +0.605
     - 0
     - +0.036
     - 0 router violations
     - 0
     - 168,775
   * - ``scan_enable``
     - ``rbf_lanes``
     - GDS from a clean checkout of ``300aca1`` (root at the centre, a buffer beside the port), SIGNOFF PASS; 36.39 mW
     - +0.773
     - 0
     - +0.059
     - 0 router violations
     - 0
     - 504,269
   * - ``scan_enable``
     - ``rbf_top``
     - GDS from a clean checkout of ``300aca1``, SIGNOFF PASS, own checks, hand-off and ``--release``; 162.75 mW
     - +0.616
     - 0
     - +0.042
     - 0 router violations
     - 0
     - 170,053
   * - ``spare_cells``
     - ``rbf_lanes``
     - GDS from a clean checkout of ``162d3e1`` with 23 spare groups, SIGNOFF PASS; 36.26 mW
     - +0.838
     - 0
     - +0.062
     - 0 router violations
     - 0
     - 508,262
   * - ``spare_cells``
     - ``rbf_top``
     - GDS from a clean checkout of ``162d3e1`` with 8 spare groups and the revision row, SIGNOFF PASS, own checks,
       hand-off and ``--release``; 162.59 mW
     - +0.827
     - 0
     - +0.043
     - 0 router violations
     - 0
     - 177,107
   * - ``net_check_1_3_1``
     - ``rbf_top``
     - routed top of ``162d3e1`` in the top testbench against the RTL, 6 cases: the 9 nets that the 1.3.1 change
       joins match their RTL signals, and a wrong net (``_00335_``) fails
     - not run
     - not run
     - not run
     - not run
     - not run
     - as ``spare_cells``
   * - ``metal_change``
     - ``rbf_top``
     - the change of release 1.3.1 on the routed 1.3 top, routing trials (plan's cells, dont_touch neighbours, the MUX2,
       the long set wire): each stopped at the change's own route or the flow's timing
     - +0.173 to +0.842
     - 0
     - +0.148 to +0.153
     - 1 router violation, 1 antenna, or 53 nets moved (trials)
     - not run
     - 177,107
   * - ``metal_change``
     - ``rbf_top``
     - GDS of the change, no cell added, removed, resized or moved, 23 nets rerouted, SIGNOFF PASS of ``rbf_top_131``,
       own checks, hand-off and ``--release``; 162.85 mW
     - +0.827
     - 0
     - +0.044
     - 0 router violations
     - 0
     - 177,107
   * - ``partition_views``
     - ``rbf_lanes``
     - hand-off views of the routed 1.3 partition: the view check fails on the flow's views (``rst_core_n`` up to
       5,726 ps optimistic), passes on a view for each mode and corner with the ideal-clock checks (at most 12.6 ps
       pessimistic, every other table equal)
     - not run
     - not run
     - not run
     - not run
     - not run
     - as ``spare_cells``
   * - ``grade_133``
     - ``rbf_lanes``
     - first run at 7.5 ns: the 1.3 partition as ``rbf_lanes_133``, SIGNOFF PASS; 40.29 mW of 41.92, 0.098% drop
     - +0.005
     - 0
     - +0.062
     - 0 router violations
     - 0
     - as ``spare_cells``
   * - ``grade_133``
     - ``rbf_top``
     - first run at 7.5 ns: the routed 1.3.1 top, three bits of the geometry read register miss (flat −0.007 ns);
       180.94 mW of 181.91, 0.222% drop
     - −0.006
     - −0.014
     - +0.044
     - 0 router violations
     - not run
     - 177,107
   * - ``grade_133``
     - ``rbf_top``
     - attempts A to C of the change (read-register clock pins on other leaves), each judged at sign-off's slack and
       flat: A −0.010 (coupling into the table's clock branch), B +0.007, C +0.020 with 127 ps clock-pin slew
     - −0.010 to +0.020
     - 0 to −0.010
     - +0.043
     - 0 router violations
     - not run
     - 177,107
   * - ``grade_133``
     - ``rbf_top``
     - attempt D, the change of release 1.3.2: 4 pins moved, 8 nets rerouted, no cell changed; SIGNOFF PASS of
       ``rbf_top_132`` and ``rbf_top_133``; 162.86 and 180.94 mW
     - +0.851 (8.333 ns), +0.018 (7.5 ns)
     - 0
     - +0.043
     - 0 router violations
     - 0
     - 177,107
   * - ``views_signoff``
     - ``rbf_lanes``
     - hand-off B on the clean build of ``f0bd655``: views of both grades from the partition's sign-off parasitics,
       every port within 0.1 ps of the partition (the flow's views: 1,704 faults), the top with them within 9.7 ps
       of flat timing at every partition pin (the flow's views: 2,636 faults), the routed partition proved against
       its placed netlist and that against the RTL; no layout change
     - +0.838 (8.333 ns), +0.005 (7.5 ns)
     - 0
     - +0.062
     - 0 router violations
     - 0
     - as ``spare_cells``
   * - ``views_signoff``
     - ``rbf_top``
     - closing run of hand-off B at ``464118f``: both layouts equal the release digests; SIGNOFF PASS of the four
       configurations with the new views, own checks, hand-off and ``--release``; 162.85 and 180.94 mW
     - +0.851 (8.333 ns), +0.018 (7.5 ns)
     - 0
     - +0.043
     - 0 router violations
     - 0
     - 177,107
   * - ``port_reference``
     - ``rbf_top``
     - flat checks on the top's own port reference, closing run at ``d873604``: input hold at the block's ports
       36 ps less than on the flat mean (+0.289 ns slow, +0.084 ns fast), no port path failing; four bad inputs
       refused; layouts equal to the release digests, views unchanged; SIGNOFF PASS of the four configurations
     - +0.851 (8.333 ns), +0.018 (7.5 ns)
     - 0
     - +0.043
     - 0 router violations
     - 0
     - 177,107
   * - ``release_1_4_0``
     - ``rbf_lanes``
     - release 1.4.0: ready count 44, window shift before a load, ring pins cleared at a clock edge; laid out again with
       the frozen settings; tests seen failing on the RTL of release 1.3.2
     - +0.841 (8.333 ns), +0.008 (7.5 ns)
     - 0
     - +0.073
     - 0 router violations
     - 0
     - 509,304
   * - ``release_1_4_0``
     - ``rbf_top``
     - release 1.4.0: table pins cleared at a clock edge; the top's closure stage (tables one leaf early, slews to
       0.75 ns, setup repaired with 1.2 ns in hand); SIGNOFF PASS of the four configurations, own checks, hand-off and
       ``--release`` at ``bee595c``; 162.89 and 180.98 mW
     - +0.873 (8.333 ns), +0.040 (7.5 ns)
     - 0
     - +0.053
     - 0 router violations
     - 0
     - 177,349
   * - ``release_1_5_0``
     - ``rbf_lanes``
     - release 1.5.0: load flags of a lane that does not run dropped in every frame, test seen failing on the RTL of
       release 1.4.0; the partition's closure folder (tree built again from buffers, setup repaired with 0.95 ns in
       hand); 36.25 and 40.28 mW
     - +0.902 (8.333 ns), +0.069 (7.5 ns)
     - 0
     - +0.068
     - 0 router violations
     - 0
     - 508,823
   * - ``release_1_5_0``
     - ``rbf_top``
     - release 1.5.0: late read registers of the tables, layout constraints with slews held to 0.75 ns, later stages
       repaired with 1.2 ns in hand; SIGNOFF PASS of the four configurations at ``d588393``; 162.93 and 181.03 mW
     - +0.892 (8.333 ns), +0.059 (7.5 ns)
     - 0
     - +0.052
     - 0 router violations
     - 0
     - 186,315

Emmet-RBF integration notes
===========================

The block is delivered as the routed top ``rbf_top`` with the four copies of the hardened partition ``rbf_lanes``
merged into its GDS. It is 2340.96 um wide and 2532.60 um tall, with the sample interface on the south edge and the
register port on the north edge. ``make handoff``, run after ``make signoff``, builds every view below into
``build/handoff`` from the branch's layouts and their sign-off parasitics, and checks them.

The branch holds release 1.5.0, the signed-off release (design plan, Release 1.5.0). It repairs one fault of
release 1.4.0 in the RTL, and both levels are laid out again from synthesis, so every mask is new and ``REVISION``
reads 0x00010500. The outline, the pins, the pin order, the floorplan structure and the function, registers and
timing of the ports are those of release 1.4.0, but for the repair (Emmet-RBF interface, Registers). The partition's
timing views are written from the parasitics of its sign-off run of each grade (Views), as in hand-off B of release
1.3.2. The views of release 1.4.0 are built from commit ``bee595c``, those of release 1.3.2 from commit ``d873604`` (hand-off
B), those of release 1.3.1 from
``5e7fc76``, those of release 1.3 from ``162d3e1``, those of release 1.2 from ``300aca1`` and those of release 1.1
from ``f77b243`` (``git checkout COMMIT``, then ``make signoff`` and ``make handoff``). The figures in these notes come
from the clean-checkout run of commit ``d588393`` and the ``make handoff`` after it.

Grades
------

The masks serve two grades, which differ only in the core clock. The function, registers, pins, views and supplies
are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz grade
     - 133 MHz grade
   * - ``clk_core`` in ``func``
     - 8.333 ns
     - 7.5 ns
   * - cable sample rate
     - 40 MSPS
     - 44.4 MSPS
   * - sample input budget, sample output budget
     - 3.3 ns, 3.7 ns
     - 3.3 ns, 3.7 ns
   * - register port (``clk_reg``), ``shift``
     - 50 ns, 40 ns
     - 50 ns, 40 ns
   * - ``rst_core_n`` bound, register port crossing bound
     - 4.0 ns, 8.0 ns
     - 3.6 ns, 7.2 ns
   * - partition budgets in ``func``
     - 5.0 ns
     - 4.5 ns
   * - power on the steady window, top (partition)
     - 162.89 mW (36.33 mW)
     - 180.98 mW (40.37 mW)
   * - static drop, top (partition)
     - 0.208% (0.099%)
     - 0.231% (0.110%)
   * - worst setup slack, top's sign-off and flat
     - +0.873 ns, +0.841 ns
     - +0.040 ns, +0.008 ns
   * - constraints of the hand-off
     - ``rbf_top.MODE.CORNER.sdc``, ``rbf_lanes.MODE.CORNER.sdc``
     - ``grade_133/rbf_top/rbf_top.func.CORNER.sdc``, ``grade_133/rbf_lanes/rbf_lanes.func.CORNER.sdc``

The south budgets are the link and beam-sum blocks' own delays, so they stay in both grades, and the chip's other
blocks must meet them at 7.5 ns too. The tables of a probe geometry hold delays and slopes in cable samples, so they
are computed for the grade's sample rate (Emmet-RBF interface, Registers). ``REVISION`` names the mask set and reads
0x00010500 in both grades.

Both grades are signed off at the slow corner with the same 0.25 ns setup uncertainty and 5% derates, so every die
that is free of defects meets both. Production test sorts the dies by running the chip's functional test with the core
clock at 7.5 ns, for example the workload of the block's testbench (``tests/cases/workload``) driven at the sample
interface with its outputs compared: a die that passes it is a 133 MHz part, and one that fails it and passes at
8.333 ns a 120 MHz part. The block's scan test shifts and captures at the 40 ns test period, so it finds stuck-at
faults and does not grade speed. The macros' views give no cycle time, and at 7.5 ns the tables' and rings' read paths
keep the least slack of the block, so a functional test at speed is the test of the grade.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - ``rbf_top``
     - ``rbf_lanes``
   * - Layout
     - ``final.gds``, partitions merged
     - ``final.gds``
   * - Abstract
     - ``abstract.lef``: signal pins on Metal2, every layer from Metal1 to TopMetal2 blocked over the die, ``VDD`` and
       ``VSS`` pins on TopMetal2 (34 straps each)
     - ``abstract.lef``, ``VDD`` and ``VSS`` pins on TopMetal1 (14 and 15 straps)
   * - Timing
     - ``abstract_MODE_CORNER.lib`` for ``func`` and ``shift`` at the slow, typical and fast corners, ports timed
       against ``clk_core`` and ``clk_reg``
     - ``abstract_MODE_CORNER.lib`` for ``func`` and ``shift`` at the slow, typical and fast corners
   * - Netlist
     - ``final.v``
     - ``final.v``
   * - Parasitics
     - ``slow_1p08V_125C.spef``, ``typ_1p20V_25C.spef``, ``fast_1p32V_m40C.spef``
     - the same three corners
   * - Constraints
     - ``rbf_top.MODE.CORNER.sdc``, standalone
     - ``rbf_lanes.MODE.CORNER.sdc``, standalone, with the partition port budgets
   * - Pin order
     - ``pins_south.csv``, ``pins_north.csv``
     -
   * - Clock report
     - ``clock_slow.rpt``, ``clock_fast.rpt`` (flat, both levels)
     -

.. list-table:: Top's timing models against flat timing (``make handoff`` of the clean-checkout run of commit
   ``d588393``), largest model error in ps (optimistic / pessimistic) over every check, 120 MHz grade
   :header-rows: 1

   * - Mode, corner
     - Sample and register ports (324)
     - Scan ports (20, with ``scan_en`` in ``shift``)
     - Reset ports (``rst_core_n``, ``rst_reg_n``)
   * - ``func``, slow
     - 5.5 / 7.1
     - 5.5 / 7.5
     - 0 / 14.8
   * - ``func``, typical
     - 4.9 / 5.9
     - 4.9 / 6.3
     - 0 / 7.3
   * - ``func``, fast
     - 4.2 / 5.0
     - 4.5 / 7.1
     - 0 / 3.6
   * - ``shift``, slow
     - 5.5 / 7.1
     - 5.5 / 7.6
     - 0 / 11.1
   * - ``shift``, typical
     - 4.9 / 5.9
     - 4.9 / 6.3
     - 0 / 5.5
   * - ``shift``, fast
     - 4.2 / 5.0
     - 4.5 / 7.1
     - 0 / 2.8

Every port but the clocks is compared at the slow, typical and fast corners, 4,155 figures in all, and no port or
check is timed by one side only. The same models, timed with the 133 MHz constraints in ``func`` against flat timing
at 7.5 ns, give the same largest errors in each ``func`` row (2,073 figures).
``test_mode`` is held by case analysis in both modes and ``scan_en`` in ``func``, and neither side times them
there. On the sample and register ports the error keeps its sign and nearly its size from port to port, so it comes
from the model's clock arrival rather than from the paths. A scan input whose first flop lies far across the die
departs more, since the model and flat timing part where a slow edge reaches the flop: ``scan_in[8]``, whose chain
starts on the south edge, was 39.3 ps optimistic at a slew of 0.97 ns at that flop, and is within the limit since the
layout holds slews to 0.75 ns (design plan, Releases 1.4.0 and 1.5.0). The check fails where the model is more than 20 ps optimistic at any
port, and pessimistic errors are only reported. ``build/handoff/logs/model_check_ports.tsv`` gives every figure side
by side.

The reset ports are bounded in the constraints by ``set_max_delay -ignore_clock_latency``, which counts no clock
latency. Their checks in the models are therefore taken from a model of both levels flat with ideal clocks, and count
the reset path and the recovery time as flat timing does. The chip's constraints should keep these bounds. A reset
check timed against the clock without such a bound counts no clock latency inside the block, which can only make it
pessimistic. The models of ``b38e6bb`` took that latency off, and reported the reset ports up to 4,517 ps optimistic. The models
are written from both levels flat with the sign-off parasitics, since a model written from the top with the
partition's abstract carries the abstract's own error on every path into a partition (23 ps on ``scan_en``).

The partition's ``rst_core_n`` is bounded in the same way (4.0 ns in ``func`` at 120 MHz, 3.6 ns at 133 MHz, 20.0 ns
in ``shift``). Hand-off B writes the partition's views of each grade from the partition's sign-off run of that grade
(design plan, Release 1.3.2, hand-off B): from the routed partition, that run's parasitics of the corner and the
grade's constraints of the mode, with propagated clocks, one session a mode and corner. The constraints are a copy
without the input driving cells, which would enter every arc, and in ``func`` without the partition's removal
exception on ``rst_core_n``: at the top that pin is driven from the top's reset register stage, whose removal at the
partitions' reset synchronizers the top's ``func`` constraints time, so the ``func`` views carry that check. The
``rst_core_n`` bound takes its checks from a model of the same session with ideal clocks, since the model writer
would take the partition's clock latency off a bound that ignores it. The views of the two grades are equal but for
their library names.

The views are held to the partition itself and to flat timing:

* Every port figure of each view (input setup and hold, clock to output late and early, input pin capacitance)
  against the partition's own timing with the same parasitics and constraints: at most 0.1 ps optimistic, pin
  capacitance within 0.40% (limits 20 ps and 1%). ``rst_core_n`` is pessimistic, since the ideal clock reaches its
  registers with no transition.
* The top timed with the views of each mode against flat timing of both levels, at every pin of the four partitions
  but the clock, setup and hold, in both modes at the slow, typical and fast corners and at both grades: at most
  7.6 ps optimistic (``lane_in_data[16]`` setup in ``shift`` at the slow corner; limit 20 ps). The release of ``rst_core_n`` from the
  top's register stage is timed against the clock in ``func``, where the views count no clock latency inside the
  partition and are pessimistic by it.

The layout flow's own views, with which the top was floorplanned, placed and routed, are not handed off: written
with the layout tool's extraction, those of release 1.3.2 were up to 139.6 ps optimistic on clock to output and
84.0 ps on input hold at the slow corner against the partition's sign-off timing (runs record ``views_signoff``).

The sign-off command takes a block's view by corner, not by mode, so the top's sign-off reads the ``func`` views in
both modes. In ``shift`` those views carry neither the synchronizer bypass nor ``scan_en``: the top's own sign-off in
``shift`` was 4.35 ns optimistic on ``rst_core_n`` at the slow corner in release 1.3.2 (2.70 ns typical, 1.74 ns
fast), not measured again on the layouts of releases 1.4.0 and 1.5.0, and does not
time ``scan_en`` at the partition pins. Flat timing of both levels in ``shift`` at the slow and fast corners judges
every path across the partition pins there, and the hand-off's ``shift`` views carry both. A chip team timing
``shift`` with the block's views must take the ``shift`` views.

Each timing view and each model is written from the routed layout in a session that loads its corner alone. The
models hold no derate, so they are timed with the constraints' 5% early and late derates on cells and wires. They
carry no bound between ``clk_reg`` and ``clk_core``, so the chip's constraints must keep the crossing bound of the
top's SDC (8 ns each way, no hold check).

The constraints in ``constraints/`` take the reference of each port budget from the sign-off command's Tcl procedure, which
counts from the mean clock arrival at the level's own registers. The standalone SDCs name instead the register clock
pin that this procedure picks on the final layout at that corner, so each goes with the netlist and parasitics of its
corner. The top's are picked with the partitions as their views, and the project's flat timing of both levels counts
from the same registers. They read in a plain timer session with no warning about an unmatched object.

.. list-table:: Checks of the hand-off views (``make handoff`` in the clean-checkout run of commit ``d588393``)
   :header-rows: 1

   * - Check
     - Result
   * - Standalone SDCs read back with the level's netlist and sign-off SPEF, both levels, both modes, slow and fast
     - worst setup and hold slack within 0.1 ps of sign-off's in all 16 cases at 120 MHz and all 8 cases of ``func``
       at 133 MHz, and the worst input and output ends within 0.5 ps (limit 5 ps)
   * - Top's timing models against flat timing of every port but the clocks, ``func`` and ``shift``, slow, typical
       and fast, and ``func`` at 7.5 ns
     - no port more than 20 ps optimistic (at most 5.5 ps at both grades), reset ports at most 14.8 ps pessimistic
       (table above)
   * - Partition's views against the partition's own timing with the same parasitics, every port, ``func`` and
       ``shift``, slow, typical and fast, both grades
     - at most 0.1 ps optimistic, input pin capacitance within 0.48% (limits 20 ps and 1%)
   * - Top with the partition's views against flat timing at every partition pin, setup and hold, ``func`` and
       ``shift``, slow, typical and fast, both grades
     - at most 11.6 ps optimistic (limit 20 ps)
   * - Supply pins of each abstract on the level's top supply layer
     - pass at both levels
   * - Pin tables below against the final layout
     - pass on both edges

Clock
-----

``clk_core`` enters at the middle of the south edge, between lane 3's and lane 4's pins. One tree runs from it as a
trunk up the spine to the split between the partitions' clock pins and from there to every flop and to all 18 macro
clock pins. ``clk_reg`` enters on the north edge and serves only the register port.

The sample budgets (3.3 ns in, 3.7 ns out) count from the mean clock arrival at the top's own registers, midway
between early and late, so the chip must balance its link block's and beam-sum block's registers to that arrival,
not to the pin. The budgets assume that those registers see the clock at that moment, and they hold the top's own
spread of arrivals inside the block (0.379 ns at the slow corner, the tables' clock pins, which take their clock one
leaf early, and the read registers that take theirs one buffer late included).

.. list-table:: Mean clock arrival behind ``clk_core`` (clean-checkout run of commit ``d588393``, flat, ``func``)
   :header-rows: 1

   * - Corner
     - Top's own registers (1,319)
     - South band's I/O registers (241)
   * - Slow (1.08 V, 125 C)
     - 2.205 ns
     - 2.247 ns
   * - Fast (1.32 V, -40 C)
     - 0.917 ns
     - 0.932 ns

Each partition contains 77 clock gates (cell ``sg13g2_slgcp_1``): one for each of its two lanes, one always enabled
for its shared flops, below those 72 slot gates, which clock the window, the slot state and the next values of each
of its 24 slots (design plan, Power), and the two spare gates. The top has one spare gate, with eleven buffers ahead of
it that bring its flops to the arrival of the others. ``test_mode`` forces every one of them open. They concern the chip only in
its scan, which must hold ``test_mode`` high, and in its clock tree, which sees them only as part of the internal
latency in the partition's timing views.

.. list-table:: Flat clock report (clean-checkout run of commit ``d588393``, late arrivals unless marked)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Partition clock pins, early to late
     - 0.840 to 0.977 ns
     - 0.375 to 0.439 ns
   * - Lane and shared gates' clock pins (12)
     - 1.140 to 1.180 ns
     - 0.502 to 0.525 ns
   * - Slot gates' clock pins (288)
     - 1.718 to 1.832 ns
     - 0.746 to 0.820 ns
   * - Spare gates' clock pins (8 in the partitions, 1 at the top)
     - 1.470 to 1.511 ns
     - 0.625 to 0.647 ns
   * - Ring clock pins (16)
     - 2.230 to 2.266 ns
     - 0.984 to 1.004 ns
   * - Table clock pins (2), one leaf early
     - 2.145 and 2.141 ns
     - 0.891 and 0.906 ns
   * - Sinks, first to last, spare flops and macro pins included
     - 2.141 to 2.520 ns
     - 0.891 to 1.062 ns
   * - Skew over both levels (limit 0.7 ns)
     - 0.379 ns
     - 0.171 ns
   * - Inside a partition, worst
     - 0.152 ns
     - 0.105 ns
   * - Between the levels
     - 0.379 ns
     - 0.161 ns
   * - Insertion delay (limit 5.1 ns)
     - 2.520 ns
     - 1.062 ns
   * - Gating checks, worst setup and hold slack
     - 1.795 ns and 1.258 ns
     - 5.675 ns and 0.462 ns
   * - Hold buffers (limit 10% of cell area)
     - 1,492 cells, 0.80%
     - the same cells

The share between the levels, 0.3 ns in the plan (Clock tree), is exceeded at the slow corner: the tables' clock pins
arrive first, and 31 of their read registers, which take their clock one buffer late, arrive last (design plan,
Release 1.5.0). The tables' read at 7.5 ns needs that spread; the skew over all sinks stays within its limit, and
every path across the levels is timed flat.

``clock_slow.rpt`` and ``clock_fast.rpt`` give the arrival at each partition clock pin and each macro clock pin one
by one, and the clock gates of each partition by group with the arrivals at the flops below them.

Partition budgets
-----------------

The partition is placed four times (``u_lanes0`` and ``u_lanes1`` as drawn in the west column, ``u_lanes2`` and
``u_lanes3`` mirrored about the vertical axis in the east column) with one set of budgets. Every partition port is
registered at its edge, so a boundary path runs from a register on one side to a register on the other. The
available 8.083 ns (the period less the setup uncertainty; 7.25 ns at 133 MHz) is split 60% to the top and 40% to the
partition, since everything that differs between the placements lies on the top's side (plan, Partition port budgets).
The top's layout
is timed with budget views of the partition, so that it meets these budgets at every pin, and ``make
partition-budget`` measures the top's part of every path through every partition pin in both modes at the slow and
fast corners. A partition built again against the same budgets therefore closes wherever the top stands.

.. list-table:: Budgets in the partition's own constraints
   :header-rows: 1

   * - Mode
     - Ports
     - Budget
   * - ``func``
     - every input but ``clk_core`` and ``rst_core_n``
     - input delay 5.0 ns max (4.5 ns at 133 MHz), 0.0 ns min
   * - ``func``
     - every output
     - output delay 5.0 ns max (4.5 ns at 133 MHz), 0.0 ns min
   * - ``shift``
     - every input and output but ``scan_en``
     - 10.0 ns max, 0.0 ns min
   * - ``shift``
     - ``scan_en``
     - input delay 14.0 ns max, 0.0 ns min
   * - both
     - ``rst_core_n``
     - 4.0 ns (``func``, 3.6 ns at 133 MHz) and 20.0 ns (``shift``) from the port, no removal check

.. list-table:: Worst slack of whole boundary paths (clean-checkout run of commit ``d588393``, flat, ``func``, 120 MHz)
   :header-rows: 1

   * - Placement
     - Inputs, setup (slow)
     - Inputs, hold (fast)
     - Outputs, setup (slow)
     - Outputs, hold (fast)
   * - ``u_lanes0``
     - 3.630 ns
     - 0.298 ns
     - 5.287 ns
     - 0.547 ns
   * - ``u_lanes1``
     - 3.725 ns
     - 0.287 ns
     - 5.261 ns
     - 0.466 ns
   * - ``u_lanes2``
     - 3.762 ns
     - 0.264 ns
     - 5.281 ns
     - 0.505 ns
   * - ``u_lanes3``
     - 3.630 ns
     - 0.286 ns
     - 5.248 ns
     - 0.527 ns

At 133 MHz each setup figure is 0.833 ns less (``make own-checks-133``: 2.797 ns into ``u_lanes0`` and ``u_lanes3`` and
4.415 ns out of ``u_lanes3`` at the worst), and the hold figures are the same.

The top's part of these paths, measured at each partition pin by ``make partition-budget`` in the same run, is at
most 3.346 ns in ``func`` (``cfg_lane_en[1]`` into ``u_lanes0``, budget 5.0 ns, and 4.5 ns at 133 MHz, where
``make own-checks-133`` measures it against the 133 MHz constraints) and 12.091 ns on ``scan_en`` in
``shift`` (``u_lanes0``, budget 14.0 ns), and no input reaches a partition pin before the partition's reference clock
edge (worst hold margin 0.143 ns at the fast corner, ``cfg_skew[0]`` of ``u_lanes2``).

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in each domain that they clear. No
port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_core_n`` alone
     - 3 ``clk_reg`` cycles (150 ns)
   * - ``rst_reg_n`` alone, or both together
     - 24 ``clk_reg`` cycles (1.2 us)

What each reset clears and keeps is given in the plan (Resets) and the interface document (Emmet-RBF interface).

Scan
----

Scan is full, with ten chains from ``scan_in[i]`` to ``scan_out[i]``. Each of chains 0 to 7 runs through a scan
stage of the top (``scan_head[i]``), the partition's chain and a second stage (``scan_tail[i]``), so it is two flops
longer than the partition's chain. ``scan_en`` selects shift and ``test_mode``
opens every clock gate, the 300 of the four partitions included, and bypasses every reset synchronizer. Both must be
low in functional mode. Shift runs at 25 MHz. ``test_mode`` may change only while ``rst_core_n`` and ``rst_reg_n`` are
both asserted, and both resets must be asserted for their minimum lengths after a scan test and before the block is
used again (design plan, Resets).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 and 1 (``u_lanes0``), 2 and 3 (``u_lanes1``), 4 and 5 (``u_lanes2``), 6 and 7 (``u_lanes3``)
     - ``clk_core``
     - 2,174 and 2,175 in each partition, 23 spare flops on each, and two scan stages of the top
   * - 8
     - ``clk_core``
     - 1,301 (top), 12 spare flops among them
   * - 9
     - ``clk_reg``
     - 143 (top), 4 spare flops among them

``shift`` times ``scan_en`` from the top's port, set by the tester within 10 ns after a ``clk_core`` edge and held
until that edge. It reaches every scan flop of the ``clk_core`` domain, the four partitions' ``scan_en`` pins and the
partitions' own enable trees within the 40 ns test period, so the capture cycle after a shift is timed at that period
too. The register side's scan flops take ``scan_en`` across the clock crossing, bounded to 30 ns with no hold check.
Each level buffers ``scan_en`` as a tree of its own (design plan, Scan and clock gates).

Spare cells and the revision register
-------------------------------------

``REVISION`` (0x0011) reads 0x00010500 in release 1.5.0, 0x00010400 in release 1.4.0, 0x00010302 in release 1.3.2, 0x00010301 in release 1.3.1
and 0x00010300 in release 1.3, and software tells the releases apart by its major and minor fields and a metal-only
change by its metal field (interface, Registers). Its 24 bits come from one fixed row of 48 tie cells at the top row of the north band, in the
middle of the register port's pins (instances ``u_reg_core.g_revision[i].u_bit.u_high`` and ``u_low``). Each bit is
wired to one cell of its pair, and the other cell's output is open, so a metal-only change moves a bit within the
pair's footprint.

Each partition holds 23 spare groups on a grid of about 221 um, and the top holds 8: two beside the register port,
two in the north band between the tables, two in the spine beside the north partitions and two in the south band. A
group (``spare_NN_*``) holds two NAND2, two NOR2, two inverters, a MUX2, a buffer of drive 4, an AND-OR, two scan flops
with clear and their four tie cells. Every cell is fixed, its inputs are tied low, the flops' clears high, and its
outputs open. The spare flops are on the scan chains (table above). Those of each lane are clocked through a spare
clock gate (``spare_clock_lane0`` and ``spare_clock_lane1`` in each partition, ``spare_clock_core`` at the top)
whose enable is tied low and whose test enable is ``test_mode``, so they switch only in test. The four spare flops
beside the register port are clocked by ``clk_reg`` directly. A metal-only change may rewire these cells and move a
gate's enable to a tie-high or to a lane's run enable. It may not move, add or resize a cell (design plan, Release
1.3). The constraints hold the spare gates' enables high by case analysis, so the chip's timing sees the spare
branches as such a change will clock them.

Release 1.3.1 was such a change (design plan, Release 1.3.1), and release 1.3.2 moved only clock pins and ties.
Release 1.4.0 carries their function in its RTL, and releases 1.4.0 and 1.5.0 are laid out again, so every spare cell
of both levels is unused and every spare gate closed, as in release 1.3.

Supplies
--------

The top's grid is on Metal5, TopMetal1 and TopMetal2. ``VDD`` and ``VSS`` run as straps on TopMetal2 across the
whole die (2.2 um wide at a 75.6 um pitch, 34 of each), and the chip's grid meets them on TopMetal2. Each partition's
supply pins are on TopMetal1 and joined from the top's TopMetal2. The static drop limit of 3% is shared as 1.5% a
level. The clean-checkout run of commit ``d588393`` gives 0.108% in the partition and 0.210% at the top at the
steady-window power of the 120 MHz grade, and 0.120% and 0.234% at that of the 133 MHz grade, each with its
grid fed over all its top straps, not from the chip's bumps, so these figures show little of what the chip's grid
will add.

The block's power is that of sustained operation, in which every lane gives an output in every cycle. Sign-off judges
it on the steady window of the testbench's ``workload`` run at the typical corner (1.20 V, 25 C): the clean-checkout
run of commit ``d588393`` gives 36.25 mW for a partition and 162.93 mW for the top, the four partitions included, at
120 MHz (goals 37.73 and 163.73 mW), and 40.28 and 181.03 mW at 133 MHz (goals 41.92 and 181.91 mW, the same energy a
cycle). Release 1.4.0 drew 36.33 and 162.89 mW, release 1.3.2 162.86 mW at the top, release 1.3.1 162.85 mW, release 1.3 162.59 mW, release 1.2 36.39 and 162.75 mW and release
1.1 50.31 and 218.31 mW. The spare gates are closed at both levels, so the spare flops switch only in test. Averaged over the whole workload run, which is mostly register set-up with the
lanes stopped, release 1.2 as frozen drew 11.00 and 53.95 mW; that figure describes the test, not the chip's budget.
The static drop is judged at the steady-window power.

Pin order
---------

The south edge follows the link block's order, lane by lane from lane 0 at the west end. Positions are the pin
centres from the die's west edge. The pins of both edges are centred on the narrower die of release 1.2, and the south
pins are now 9.12 um apart (the north pins 3.84 um), so the positions are not those of release 1.1. Both tables are
generated from the final layout by ``make pin-tables`` and held to it by ``make handoff``, which found both to match in
the clean-checkout run of commit ``d588393``.

.. include:: pins_south.rst

.. include:: pins_north.rst

What is not covered
-------------------

In the clean-checkout run of commit ``d588393`` the partition and the top give SIGNOFF PASS at both grades
(``rbf_lanes``, ``rbf_top``, ``rbf_lanes_133`` and ``rbf_top_133``), and every one of the project's own checks and of
the checks of ``make handoff`` passes at both grades.
Sign-off ran the kit's DRC deck with its extra rules at every level and found nothing, and the top's run takes the partitions' insides as checked in
the partition's own run. These points are still worth the chip team's attention:

* The stricter antenna deck of the kit (runs record ``antenna_strict``) runs by hand, outside ``make signoff``. It
  found no violation on the partition and the top of release 1.5.0 (``make antenna-strict`` on the layouts of the
  clean-checkout runs of commits ``f68b159`` and ``d588393``), nor on those of release 1.4.0.
* The 133 MHz grade rests on the macros' timing arcs at 7.5 ns, and the kit's views give no cycle time for them. The
  table read and the partition's fraction powers keep the least slack of the block at that period, so the grade is sorted by a
  functional test at speed, which the block's scan test does not replace (Grades).
* The top's own sign-off reads the partition's ``func`` views in both modes (the command takes a block's view by
  corner only), so in ``shift`` it is 4.35 ns optimistic on ``rst_core_n`` at the slow corner and does not time
  ``scan_en`` at the partition pins. Flat timing of both levels in ``shift`` judges those paths, and the ``shift``
  views carry them.
* The top was floorplanned, placed and routed with the layout flow's partition views, which the sign-off extraction
  showed up to 139.6 ps optimistic on clock to output in release 1.3.2 (not measured again). The top's layout is not made again; its sign-off, flat timing
  and the check of the hand-off views at every partition pin pass with the views from the sign-off parasitics.
* The standalone SDCs and the project's flat checks take the top's reference registers from the project's timer,
  which at some corners picks another register than the sign-off's own session, where two lie equally near the mean
  (in release 1.4.0 ``u_reg_core.next_set[1]`` against ``u_gen.u_slope.slot_group_stage[0][0]`` at the typical
  corner, at most 0.5 ps apart). The pairs of release 1.5.0 were not listed again; its standalone SDCs read back
  within 0.5 ps of sign-off at the worst input and output ends.
* The static drop was computed with ideal supplies on the block's own top straps.
* ``test_mode`` is held by case analysis in every mode as a static test pin, so it is not timed.
* ``make scan-entry`` changes ``test_mode`` under both resets on the final netlists, once each way, with one line of
  frames after it. The resets are released during the shift, since with ``test_mode`` high they reach every flop.
* ``REVISION`` tells release 1.3 and later from the earlier ones, but a read alone cannot tell 1.0 from 1.1 or 1.2
  at 1 and 2 lanes a group, nor 1.1 from 1.2 (interface, Registers).
* The spare pool is sized by its share of the cells, not by a worked change. Release 1.3.1 used seven cells of one
  north-band group, a buffer of the spine and a tie-high, and opening the top's spare gate cost 0.26 mW. A change that
  opens a partition's spare gate clocks 23 flops and their branch in each partition, which no run has measured (design
  review W1 and W3).
* A later metal-only change would start from release 1.5.0's layout. The change files and start digests in ``eco/``
  belong to releases 1.3.1 and 1.3.2 and apply only to the layouts of commit ``d873604``, and no digest of the 1.5.0
  layouts is kept yet.
* Mutants that survive and that no run can show are argued in the verification plan (Emmet-RBF verification).

Emmet-RBF integration notes
===========================

The block is delivered as the routed top ``rbf_top`` with the four copies of the hardened partition ``rbf_lanes``
merged into its GDS. It is 2430.24 um wide and 2638.44 um tall, with the sample interface on the south edge and the
register port on the north edge. ``make handoff``, run after ``make signoff``, builds every view below from the final
databases and the sign-off parasitics into ``build/handoff``, and checks them. The figures in these notes come from
the release run of release 1.1 (doc/release.rst gives its commit), whose top is the ECO's layout on the routed top of
release 1.0. The ECO left the partitions, the outline, the pins and their order, and every placed cell of 1.0 where
they were, so the views of 1.1 differ from those of 1.0 only by the 17 registers and 113 other cells that it added.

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
       ``VSS`` pins on TopMetal2 (36 and 35 straps)
     - ``abstract.lef``, supply pins on TopMetal1
   * - Timing
     - ``abstract_MODE_CORNER.lib`` for ``func`` and ``shift`` at the slow, typical and fast corners, ports timed
       against ``clk_core`` and ``clk_reg``
     - ``abstract_slow.lib``, ``abstract_typ.lib``, ``abstract_fast.lib``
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

.. list-table:: Top's timing model against flat timing, ``func``, model error in ps (optimistic / pessimistic)
   :header-rows: 1

   * - Port group
     - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Sample inputs (``in_data``, ``in_valid``, ``in_frame``)
     - 105
     - 4.1 / 0.0
     - 0.0 / 4.5
     - 2.8 / 0.0
     - 0.0 / 3.1
   * - Sample outputs (``out_data``, ``out_valid``)
     - 136
     - 0.0 / 7.6
     - 4.1 / 0.0
     - 0.0 / 4.4
     - 2.6 / 0.0
   * - Register inputs (``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``)
     - 50
     - 2.3 / 0.0
     - 0.0 / 2.5
     - 1.3 / 0.0
     - 0.0 / 1.4
   * - Register outputs (``reg_ack``, ``reg_rdata``)
     - 33
     - 0.0 / 3.3
     - 2.2 / 0.0
     - 0.0 / 1.9
     - 1.2 / 0.0

Within a group the error keeps its sign and nearly its size from port to port, so it comes from the model's clock
arrival rather than from the paths (about 4 ps late on ``clk_core`` and 2 ps on ``clk_reg`` at the slow corner). The
shift models, the typical corner and the scan and reset ports are not compared.

Each timing view and each model is written from the routed layout in a session that loads its corner alone. The
models hold no derate, so they are timed with the constraints' 5% early and late derates on cells and wires. They
carry no bound between ``clk_reg`` and ``clk_core``, so the chip's constraints must keep the crossing bound of the
top's SDC (8 ns each way, no hold check).

The constraints in ``constraints/`` take the reference of each port budget from the sign-off command's Tcl procedure, which
counts from the mean clock arrival at the level's own registers. The standalone SDCs name instead the register clock
pin that this procedure picks on the final layout at that corner, so each goes with the netlist and parasitics of its
corner. They read in a plain timer session with no warning about an unmatched object.

.. list-table:: Checks of the hand-off views (``make handoff``)
   :header-rows: 1

   * - Check
     - Result
   * - Standalone SDCs read back with the level's netlist and sign-off SPEF, both levels, both modes, slow and fast
     - worst setup and hold slack within 0.3 ps of sign-off's in all 16 cases (limit 5 ps)
   * - Top's timing model against flat timing of all 324 sample and register ports, ``func``
     - at most 4.1 ps optimistic and 7.6 ps pessimistic at the slow corner, 2.8 ps and 4.4 ps at the fast corner
       (table below)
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
spread of arrivals (0.132 ns at the slow corner) inside the block.

.. list-table:: Mean clock arrival behind ``clk_core`` (release run, flat, ``func``)
   :header-rows: 1

   * - Corner
     - Top's own registers (1,290)
     - South band's I/O registers (241)
   * - Slow (1.08 V, 125 C)
     - 1.978 ns
     - 1.964 ns
   * - Fast (1.32 V, -40 C)
     - 0.830 ns
     - 0.822 ns

.. list-table:: Flat clock report (release run, late arrivals unless marked)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Partition clock pins, early to late
     - 0.842 to 0.951 ns
     - 0.380 to 0.424 ns
   * - Ring clock pins (16), late
     - 1.857 to 1.904 ns
     - 0.826 to 0.849 ns
   * - Table clock pins (2), late
     - 2.086 and 2.093 ns
     - 0.876 and 0.881 ns
   * - Flops, first to last
     - 1.857 to 2.148 ns
     - 0.826 to 0.949 ns
   * - Skew over both levels (limit 0.7 ns)
     - 0.291 ns
     - 0.123 ns
   * - Inside a partition, worst
     - 0.224 ns
     - 0.117 ns
   * - Between the levels
     - 0.132 ns
     - 0.090 ns
   * - Insertion delay (limit 5.1 ns)
     - 2.148 ns
     - 0.949 ns
   * - Hold buffers (limit 10% of cell area)
     - 942 cells, 0.46%
     - the same cells

``clock_slow.rpt`` and ``clock_fast.rpt`` give the arrival at each partition clock pin and each macro clock pin one
by one.

Partition budgets
-----------------

The partition is placed four times (``u_lanes0`` and ``u_lanes1`` as drawn in the west column, ``u_lanes2`` and
``u_lanes3`` mirrored about the vertical axis in the east column) with one set of budgets. Every partition port is
registered at its edge, so a boundary path runs from a register on one side to a register on the other. The
available 8.083 ns (the period less the setup uncertainty) is split 60% to the top and 40% to the partition, since
everything that differs between the placements lies on the top's side (plan, Partition port budgets).

.. list-table:: Budgets in the partition's own constraints
   :header-rows: 1

   * - Mode
     - Ports
     - Budget
   * - ``func``
     - every input but ``clk_core`` and ``rst_core_n``
     - input delay 5.0 ns max, 0.0 ns min
   * - ``func``
     - every output
     - output delay 5.0 ns max, 0.0 ns min
   * - ``shift``
     - every input and output
     - 10.0 ns max, 0.0 ns min
   * - both
     - ``rst_core_n``
     - 4.0 ns (``func``) and 20.0 ns (``shift``) from the port, no removal check

.. list-table:: Worst slack of whole boundary paths in the flat run, ``func``
   :header-rows: 1

   * - Placement
     - Inputs, setup (slow)
     - Inputs, hold (fast)
     - Outputs, setup (slow)
     - Outputs, hold (fast)
   * - ``u_lanes0``
     - 1.511 ns
     - 0.253 ns
     - 1.534 ns
     - 0.274 ns
   * - ``u_lanes1``
     - 1.348 ns
     - 0.185 ns
     - 2.524 ns
     - 0.361 ns
   * - ``u_lanes2``
     - 1.816 ns
     - 0.189 ns
     - 2.727 ns
     - 0.378 ns
   * - ``u_lanes3``
     - 1.087 ns
     - 0.242 ns
     - 1.177 ns
     - 0.321 ns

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

Scan is full, with ten chains from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` selects shift and ``test_mode``
opens every clock gate and bypasses every reset synchronizer. Both must be low in functional mode. Shift runs at
25 MHz.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 and 1 (``u_lanes0``), 2 and 3 (``u_lanes1``), 4 and 5 (``u_lanes2``), 6 and 7 (``u_lanes3``)
     - ``clk_core``
     - 2,151 and 2,152 in each partition
   * - 8
     - ``clk_core``
     - 1,271 (top)
   * - 9
     - ``clk_reg``
     - 139 (top)

Supplies
--------

The top's grid is on Metal5, TopMetal1 and TopMetal2. ``VDD`` and ``VSS`` run as straps on TopMetal2 across the
whole die (2.2 um wide at a 75.6 um pitch), and the chip's grid meets them on TopMetal2. Each partition's supply pins
are on TopMetal1 and joined from the top's TopMetal2. The static drop limit of 3% is shared as 1.5% a level. The
release run gives 0.080% in the partition and 0.131% at the top, each with its grid fed over all its top straps, not
from the chip's bumps, so these figures show little of what the chip's grid will add.

Pin order
---------

The south edge follows the link block's order, lane by lane from lane 0 at the west end. Positions are the pin
centres from the die's west edge. Both tables are generated from the final layout by ``make pin-tables`` and held to
it by ``make handoff``.

.. include:: pins_south.rst

.. include:: pins_north.rst

What is not covered
-------------------

The partition, the 1.0 top and the ECO's top pass sign-off and every one of the project's own checks in the release
run. These points are still
worth the chip team's attention:

* The static drop was computed with ideal supplies on the block's own top straps.
* The kit's extra DRC rules were not run; the sign-off command leaves them out at this size.
* The stricter antenna deck of the kit (runs record ``antenna_strict``) runs by hand, outside ``make signoff``; it
  found no violation on the release layout.
* The timing models were compared with flat timing in ``func`` at the slow and fast corners only.
* ``ID`` reads the same in releases 1.0 and 1.1, so software must know the release it drives (interface, Registers).
* Mutants that survive and that no run can show are argued in the verification plan (Emmet-RBF verification).

Release 1.4.0, three repairs and a new layout
=============================================

Release 1.4.0 repairs the ready count, the window rule and the SRAM pins through a core reset, and lays out both
levels again from synthesis (design plan, Release 1.4.0). This record gives the tests seen failing, the first layout
runs of the new RTL at both grades, the change to the top's layout settings and the closing run.

Faults and tests
----------------

A partition was ready when its fill count reached 42, which covers the newest tap of a load but not the three older
ones, read in the three frames before it, and a skew of 5 to 7 writes a word up to two frames ahead of its aligned time.
A line that started 42 or 43 frames after a realignment therefore used a word written under the old phase. The ready
count is now 44 (``READY_FRAMES``). The window's shift came from the growth alone (``step_shift <= !grew``), so a slot
growing in its run-up held its window and reached its load with zeros from reset, or taps read before a realignment,
in ``p2`` and ``p3``. It now shifts in every step while ``slot_en`` is clear. The tables' and the rings' pin registers
were cleared asynchronously, so a core reset near a clock edge changed macro pins inside their setup and hold window.
They now clear at a clock edge, as do the registers that decide the table ports.

The tests were committed before the repair (``8a45b3c``, RTL of release 1.3.2) and run there with ``make -k
bench-repair bench-table-reset``. All five runs failed:

.. code-block:: text

   run fill: 3680 cycles, 115 register accesses, 4608 errors
   ERROR cycle 1624 lane 0: out_valid 1 data d19f, expected 0 0000
   run fill3: 3784 cycles, 167 register accesses, 6912 errors
   run runup: 3813 cycles, 117 register accesses, 647 errors
   ERROR cycle 1325 lane 1: out_valid 1 data df92, expected 1 d94c
   run runup3: 3909 cycles, 165 register accesses, 983 errors
   ERROR geometry table A_MEN: an input pin changed at 1746494.875 ns, after the core reset at 1746494.875 ns and before the clk_core edge at 1746502.209 ns

The ``fill`` errors are the two lines that start 42 and 43 frames after a realignment, whose 2,304 outputs each the
old RTL makes valid. Of those, the model's rerun with other words before the realignment finds 72 at 2 lanes a group
that read a word of the old phase. On RTL with only the ready count repaired ``fill`` passes and ``runup`` fails, and
with only the window rule the other way round. The table-reset bench read back all 1,024 table words unchanged on the
old RTL too, since the kit's SRAM model does not corrupt a word on a violation, so its pin check is what shows the
fault. At ``4b5f27d`` all five runs pass, with every sign-off run at 2 lanes, ``make bench-sizes`` and ``make
bench-partition``, and once more at 7.5 ns.

First layout of the new RTL
---------------------------

Both levels were laid out from synthesis with the RTL of ``4b5f27d`` and the frozen stage scripts and settings of
release 1.3, and timed by ``signoff run --only slack,electrical`` at both grades, the top with the layout flow's views
of the partition:

.. list-table::
   :header-rows: 1

   * - Sign-off setup slack, slow corner
     - 120 MHz
     - 133 MHz
   * - partition
     -
     - +0.008 ns (hold +0.073 ns)
   * - top
     - +0.703 ns
     - −0.130 ns (TNS −0.46 ns)

Six endpoints failed at 7.5 ns in the top:

.. code-block:: text

   u_gen.u_slope.high[2][21]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.47    9.60   -0.13 (VIOLATED)
   u_gen.u_slope.high[2][20]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.47    9.60   -0.13 (VIOLATED)
   u_gen.geometry_data[20]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.48    9.58   -0.09 (VIOLATED)
   u_gen.geometry_data[47]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.46    9.54   -0.07 (VIOLATED)
   u_gen.zone_data[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.46    9.49   -0.03 (VIOLATED)
   u_gen.zone_data[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.47    9.48   -0.01 (VIOLATED)

The first two start at a read register of the geometry table (``geometry_data[3]``) that drives 110.9 fF from its
smallest size (0.83 ns clock to output, 0.70 ns slew) into two ``sg13g2_inv_1`` repair buffers. The top's repairs keep
0.5 ns in hand, so they stop at 7.833 ns and leave such drivers. The others leave the table 6.83 ns after its clock,
which comes from a leaf of its own (``sg13g2_buf_1``, 0.16 ns), and reach read registers up to about 400 um away, so no
size change helps.

A first attempt raised the top's margin to 0.9 ns and moved each table's clock in ``flow/cts.tcl`` (``2cfb76d``).
Sign-off timing then passed at both grades (+0.021 ns at 7.5 ns), but those two scripts are frozen, and sign-off's lock check failed on them
(``2 of 50 locked files are missing or changed: flow/cts.tcl, flow/rbf_top.tcl``), so they went back as frozen.

Closure stage
-------------

The top of the release takes the top's clock tree into ``build/flow/rbf_top_140``, where ``flow/grade_closure.tcl``
moves each table's clock pin to the net above its leaf and removes the leaf buffer, and repairs setup with a margin of
its own. The frozen stages from the tree's repair to the GDS follow there with the top's settings.

.. list-table::
   :header-rows: 1

   * - Margin of the closure stage
     - Tables' clocks earlier, slow corner
     - Sign-off setup slack at 7.5 ns
     - Worst endpoint
   * - 0.9 ns
     - 0.117 ns (geometry), 0.118 ns (zone)
     - −0.047 ns
     - ``u_gen.u_slope.high[1][20]``
   * - 1.2 ns
     - the same
     - +0.025 ns
     - ``u_gen.geometry_data[20]``, then ``geometry_data[47]`` +0.03 ns

At 0.9 ns the stage's own estimate kept the slope datapath above the margin, but its path from ``geometry_data[16]``
(still the smallest register, 94.5 fF) came out 47 ps short once routed. At 1.2 ns every slope datapath path passes,
and the worst endpoints are read bits of the geometry table. This layout passed all four sign-off configurations and
the own checks at both grades (top 162.72 and 180.80 mW), but ``make handoff`` failed its model check:

.. code-block:: text

   func slow scan_in[8] clk_core setup: flat 0.2337 ns, model 0.1944 ns, 39.3 ps optimistic
   model_check: FAIL, 6 figures more than 20 ps optimistic (worst 39.3 ps)

Chain 8 starts at ``u_south.lane_in_data[90]`` on the south edge, 2.5 mm from ``scan_in[8]`` on the north edge, and
the top's repairs had left that wire with two buffers and a slew of 0.97 ns at the flop's scan input at the slow
corner, where the model's setup time parts from flat timing (hold 42 ps pessimistic). The closure stage now repairs
every slew to 30% of the cells' limit of 2.5 ns before its setup repair (``repair_design -slew_margin 70``), which
inserts 232 buffers in 212 nets and resizes 228 cells. The slew at that scan input is then 0.53 ns.

.. list-table:: Top of the closure stage, sign-off with the partition's views
   :header-rows: 1

   * - Figure
     - Margin 1.2 ns
     - Margin 1.2 ns and slews to 0.75 ns
   * - setup slack, 120 / 133 MHz
     - +0.858 / +0.025 ns
     - +0.873 / +0.040 ns
   * - hold slack, fast corner
     - +0.052 ns
     - +0.053 ns
   * - power on the steady window, 120 / 133 MHz
     - 162.72 / 180.80 mW
     - 162.89 / 180.98 mW (goals 163.73 / 181.91)

Other failures on the way
-------------------------

The clean-checkout run of ``f1237df`` stopped before the top's sign-off: the check of the partition views' provenance
read ``$views`` in the top's configuration literally (``reads the slow view $views/abstract_func_slow.lib, not a func
view of build/views/rbf_lanes``), and now puts in the configuration's ``[vars]`` (``eaa8eef``). Run again, both
partition configurations passed, and both tops failed two checks:

.. code-block:: text

   fail synth/test=workload: fails from ones: %Error: ring_ram.sv:54: Assertion failed in rbf_tb.dut.u_u_lanes0.u_lane0.u_ring: ring ports address word 511 in one cycle
   fail wire_length_um: 1.1017e+06, recorded as 1.1292e+06 (within 2.26e+04)

From an all-ones start the rings' pin registers hold ones until the first clock edge of the reset, which now clears
them, so both ports of every ring addressed word 511 at that edge, in every gate-level run of both netlists of the
top, where the partitions are RTL. The ring wrapper's port check now rests while the partition's reset is asserted
(``519aadb``), and the synthesized partition did not change. The recorded figures of ``runs/signoff.csv`` were those
of release 1.3.2, whose top had 2.4% more wire, and are recorded again from this release's layouts.

Closing run
-----------

One ``make signoff`` in a clean checkout of ``bee595c`` with an empty home, 8 threads, then ``make handoff`` and
``signoff run --release`` for the four configurations (36.3, 7.0 and 26.5 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 133 MHz
   * - verdict, partition / top
     - SIGNOFF PASS (29 checks) / SIGNOFF PASS (30)
     - SIGNOFF PASS (29) / SIGNOFF PASS (30)
   * - setup slack, partition / top, slow corner
     - +0.841 / +0.873 ns
     - +0.008 / +0.040 ns
   * - hold slack, partition / top, fast corner
     - +0.073 / +0.053 ns
     - the same
   * - flat ``func``, setup slow / fast, hold slow / fast
     - +0.841 / +2.781 ns, +0.193 / +0.053 ns
     - +0.008 / +2.381 ns, the same hold
   * - power on the steady window, partition / top
     - 36.33 / 162.89 mW
     - 40.37 / 180.98 mW
   * - static drop, partition / top
     - 0.099 / 0.208%
     - 0.110 / 0.231%
   * - geometry read bits at 7.5 ns, flat (``endpoint-margin``, at least 10 ps)
     -
     - worst ``u_gen.geometry_data[20]`` +29.3 ps

.. code-block:: text

   SIGNOFF PASS rbf_lanes: 29 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rbf_top: 30 passed; not applicable: frozen, rebuilt, faults
   endpoint_margin: func slow 64 endpoints, worst u_gen.geometry_data[20]$_DFF_P_/D 0.0293 ns, 0 under the margin of 0.010 ns PASS
   model_check: PASS, 4155 figures compared in 6 tables, none on one side only, at most 11.3 ps optimistic and 29.3 ps pessimistic
   antenna_count: rbf_top 31 rules, 0 violations, 0 within 220 PASS

Not run again: the top's own sign-off in ``shift`` with the ``func`` views against flat timing, and the layout flow's
views against the partition, whose figures in the integration notes are those of release 1.3.2. No digest of the new
layouts is written.

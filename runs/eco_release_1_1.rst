ECO of release 1.1
==================

Release 1.1 adds ``STATUS.repeated`` and ``LINE`` to the top as an ECO on the routed top of release 1.0 (design plan,
Release 1.1). ``make eco`` applies it from ``build/flow/rbf_top/final.odb`` in six stages (``eco/README.rst``), in 25 s
with 4 threads. The figures below are from ``signoff run signoff/rbf_top_eco.toml --record`` on the layout of commit
``f77b243`` and from the own checks on it, and were repeated by the clean-checkout run of that commit (runs record
``signoff_release_1_1``).

Netlist difference
------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Notes
   * - registers
     - 17
     - ``u_gen.line_number[15:0]`` and ``u_reg_core.repeated``, scan flops (``sg13g2_sdfrbpq_1``) with the names that
       synthesis of the patched RTL gives them
   * - line count, command decode, ``repeated``, read path
     - 102
     - written as commands in ``flow/eco_netlist.tcl``; the read path ORs ``LINE`` and bit 6 into the D inputs of
       ``u_reg_core.read_data[15:0]``
   * - zone tick buffer
     - 1
     - the net that drives the partitions' ``zone_tick`` pins takes this buffer as its one new load
   * - fanout tap
     - 1
     - ``u_gen.take_zone`` drove 8 loads; the scan data pin of ``u_gen.compute_zone[5]`` moved to ``eco_tap_0``
       with the new loads
   * - tree buffers
     - 9
     - three clock leaves on ``clknet_6_24__f`` and ``clknet_6_25__f`` beside leaves of the generator, three reset
       and three scan-enable buffers

The 17 registers sit in the ``clk_core`` chain between ``u_reg_core.read_data[11]`` and ``u_reg_core.read_data[4]``,
which grows from 1271 to 1288 flops. Equivalence of the ECO's netlist with the synthesized patched RTL, and with the
patched RTL itself, passed in sign-off.

.. list-table:: Frozen check (start: the routed 1.0 top)
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells added
     - 130
     - 129 to 150 (plan)
   * - cells removed, resized, moved
     - 0, 0, 0
     - moved at most 0
   * - nets rerouted
     - 320
     -
   * - ports, pins, pin order, outline, placement
     - no change
     -

Of the 320 rerouted nets, 183 were touched by the change (53 of them had wires, which were destroyed), and the rest are neighbours
that the detailed router moved.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 top
     - 1.1 ECO
   * - Sign-off setup slack, slow corner
     - +0.717 ns
     - +0.717 ns
   * - Sign-off hold slack, fast corner
     - +0.049 ns
     - +0.049 ns
   * - Flat ``func``, setup slow / hold fast
     - +0.715 / +0.049 ns
     - +0.715 / +0.049 ns
   * - Flat ``shift``, setup slow / hold fast
     - +6.889 / +0.049 ns
     - +6.890 / +0.049 ns
   * - Geometry table read (``u_gen.u_geom.u_mem`` to ``geometry_data[4]``), flat, slow
     - +0.715 ns
     - +0.715 ns, still the worst path
   * - Skew over both levels, slow
     - 0.290 ns
     - 0.291 ns
   * - Top sinks behind ``clk_core``, mean arrival (slow)
     - 1273, 2.074 ns
     - 1290, 2.077 ns
   * - Worst boundary margin, slow (``u_lanes3`` inputs, setup)
     - 1.119 ns
     - 1.087 ns
   * - Sample outputs, hold at the fast corner (boundary report)
     - 0.103 ns
     - 0.099 ns
   * - Hold-buffer share
     - 0.464%
     - 0.463%
   * - Static drop, workload power
     - 0.131%, 83.99 mW
     - 0.131%, 84.13 mW

The new paths have margin. With the flow's extraction at the slow corner the line count's worst setup is +2.43 ns
(from ``u_frame.locked`` through the zone tick), ``repeated`` +1.91 ns and the read data +1.59 ns, and at the fast
corner their hold is at least +0.25 ns.

The boundary margins moved by tens of picoseconds. The worst, ``cfg_lane_en`` of ``u_lanes3`` from
``u_gen.take_zone``, lost 32 ps, because that register's output now also drives the fanout tap. The first layout of
the ECO had the four new gates of the zone tick on the net to the partitions' ``zone_tick`` pins, which cost that
path 0.76 ns of its 2.37 ns (flow timing, slow). With one buffer in front of them it keeps 2.37 ns. The ECO's cells sit beside the register core and the generator (picture
``img/rbf_top_eco_cells.png``), away from the table read path.

One figure moved in the flow's own stage report, not in sign-off: the fast-corner hold of the ``in_data`` inputs read
+0.031 ns against +0.056 ns. The input budgets are set against the register whose clock arrival is nearest to the mean
of ``clk_core`` (constraints, sign-off's mean-arrival procedure). The 17 new registers moved the mean by 4 ps, and the
procedure then picked another register, whose arrival at the fast corner is 0.02 ns earlier (input delay 0.77 ns
before, 0.75 ns after). Sign-off, which picks the register per corner, read +0.049 ns before and after.

What failed on the way
----------------------

* The first netlist difference copied the new registers' cones from the resynthesized netlist: 172 gates, as the
  synthesized 16-bit count with clear and hold took about six gates a bit, and the take and frame logic was copied
  again. The change was then written by hand as commands that reuse the zone tick and the D inputs of
  ``start_delay[0]`` and ``take_zone``: 102 gates.
* The first hand-written count put the step at the head of the carry chain. Flow timing at the slow corner read
  -2.44 ns, because the zone tick comes late. With the carries formed from the count alone it still read -2.52 ns:
  each new cell had been placed at the median of its pins and the legalizer spread them up to 94 um, so outputs drove
  0.05 to 0.09 pF. The placement stage now runs the global placer on the new cells alone, with every old cell locked,
  and the path met with +2.52 ns.
* The zone tick's four new loads took 0.76 ns from the path to the partitions' ``zone_tick`` pins (above). A buffer
  now takes them.
* Sign-off's netlist reader stopped on a cell and a net with the same name (``eco_clock_leaf_0``). New nets now end
  in ``_out``.
* 43 nets had partial parasitics: the new registers' names had unescaped brackets, so the written netlist read
  ``line_number [0]`` as a bus bit. They are now escaped as the database keeps the old registers' names.
* Sign-off's fanout check found 16 loads on the step, the clear and the ``LINE`` select, and 10 on
  ``u_gen.take_zone``. Each is now made once for each half of the count, and an old net at the limit hands a load to a
  new buffer.
* The frozen check could not read the router's database of the start (schema revision); it now reads the start's DEF.
* The first review of the 1.1 change found that the prologue's take did not set ``repeated``; the RTL patch and the
  ECO now set it at every take with the enable high and ``pending`` clear (design review E1).

The stricter antenna deck (``make antenna-strict``, by hand) found no violation in the ECO's GDS:
``antenna_count: rbf_top 31 rules, 0 violations, 0 within 220 PASS``. Nothing was waived.

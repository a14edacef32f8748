Release 1.3.1, a metal-only change
==================================

Release 1.3.1 adds ``STATUS.realigned`` and the metal revision 1 as a change of metal and vias alone on the routed
top of release 1.3 (design plan, Release 1.3.1). This record covers how the nets were found, the routing trials that
decided the cells of the change, the frozen check and the figures before and after. The figures of the last sections
come from the clean-checkout run named there.

Nets
----

The change joins seven nets of the 1.3 netlist. They were found by function: the netlist's gates were evaluated over
16,384 random states of its registers, ports and macro outputs, biased so that the ``STATUS`` address, the register
addresses and equal candidate and expected phases occur often, and each net's values were compared with the RTL
expression of the signal (or its complement)::

    realign && locked       pos: _00334_
    realign                 pos: _00495_              neg: _00335_ _00468_
    locked                  pos: u_frame.locked        neg: _00324_
    status_write            pos: _05582_              neg: _01144_
    address == 16'h0002     pos: _01143_ net2240
    data[7]                 pos: u_reg_core.data[7] (and 8 buffered copies)  neg: _00379_ net3526 net3603
    status_write && data[7] none

Synthesis had merged ``realign`` and ``locked`` into ``_00334_``, so no gate of the change forms the set term. No net
carries the clear (``status_write && data[7]``), so a NAND2 of the change forms it. The read value's bit 7 was found
by tracing the D input of ``u_reg_core.read_data[7]``: its load term is ``!(_04992_ & _05085_)``, and ``_04992_`` is
``!((_04986_ & _05074_) | (hold_high[7] & net2989))``, where ``_04986_`` is bit 7 of the register value outside the
table words. ``make net-check`` then simulates the RTL and the 1.3 netlist with the same testbench cases and compares
each net with its RTL signal in every cycle.

Routing trials
--------------

The stages were judged on the change's own routing run (10 s a run) and the flow's timing at its last stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Decision
   * - Other nets marked dont_touch
     - 0 violations, but 53 nets outside the change had moved wires
     - other nets are held as special wires in the routing session, and their wires never leave it
   * - Plan's cells: MUX2 for the read, enable to group 3's tie-high
     - 1 Metal1 spacing fault at the MUX2's output against ``spare_03_buf_0/X`` (1359.51 um), 1 antenna fault on
       the enable's 1 mm wire (Metal4 ratio 660 against 200)
     - enable to group 4's tie-high, 160 um from the gate: no antenna fault
   * - ``-via_in_pin`` on Metal1, and ``-spread_off_track``
     - the same MUX2 fault
     - the MUX2's output lies under ``u_reg_core.next_first[3]`` on Metal2 and three Metal3 wires
   * - Group 2's MUX2
     - a short with ``u_gen.u_slope.term_y[13]`` on Metal2 and a spacing fault at its ``A0``
     - the read uses group 3's AND-OR
   * - Next value from NAND2, NAND2, INV, NOR2, INV, in all 8 orders of the like cells
     - 1 fault in each, always at the output of ``spare_03_inv_1``, which stands against the MUX2
     - the second NOR2 inverts in its place, its other input on the tie-low: 0 faults
   * - ``_00334_`` into group 3 directly
     - func slow setup +0.173 ns at the flow's last stage (1.3: +0.842 ns); ``remap2373`` (NOR3) drove 0.16 pF with a
       1.56 ns transition, and ``u_frame.expected[3]`` to ``u_gen.compute_zone[7]`` lost 0.67 ns
     - group 5's buffer, 70 um from the driver, drives the long wire: +0.842 ns again

Each trial starts from the same database, so only the change file differs between rows.

Frozen check and masks
----------------------

Sign-off's ``frozen`` check compares the change with the rebuilt 1.3 top, which ``make start-digest`` holds to the
digest of ``162d3e1``. ``scripts/eco_wires.py`` compares the DEF files and gives the masks::

    eco_wires: 32743 cells, 10517 nets in the start; 23 nets touched, 23 rerouted
    eco_wires: layers changed Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    eco_wires: layers held Cont TopVia1 TopMetal1 TopVia2 TopMetal2
    eco_wires: PASS

The old wires of ``REVISION`` bit 0's tie-low and of the spare gate's enable ran on Metal5, so every mask from Metal1
to Metal5 changes whatever the new route. The four top layers carry only the supply straps and are held.

The top's own power from release 1.2 to 1.3
-------------------------------------------

The top's own power on the steady window rose from 17.204 mW (release 1.2, clean-checkout run of ``300aca1``) to
17.560 mW (release 1.3, clean-checkout run of ``162d3e1``), and the spare cells with their balance buffers were
0.026 mW of it. Both runs use the same workload and window, and all 1,443 flop outputs that both netlists hold toggle
at the same rates, so the rise comes from cells and capacitance, not from activity. ``scripts/power_classes.py`` on
both runs gives it by class:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2 (mW)
     - 1.3 (mW)
     - Difference (mW)
   * - sequential
     - 8.055
     - 8.118
     - +0.063
   * - clock
     - 2.996
     - 3.095
     - +0.099
   * - combinational
     - 2.413
     - 2.609
     - +0.196
   * - macros (2 tables, 4 partitions' pins)
     - 3.740
     - 3.738
     - -0.002
   * - total
     - 17.204
     - 17.560
     - +0.356

Each buffer and delay cell was then charged to the register, port or pin at the start of its chain, whose names both
netlists share. The rise sits in these groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Difference (mW)
     - Cause
   * - partition outputs into ``u_south.out_data``
     - +0.116
     - hold buffers on these paths 106 to 167 and slew buffers 1 to 10; the fast corner's clock reaches the top's
       flops 15 to 50 ps later than in 1.2, which takes hold margin from these buses
   * - core clock tree
     - +0.081
     - 239 buffers against 217 (188 leaves against 168), and the trunk +0.010 mW
   * - ``u_south.lane_in_data`` into the partitions, and the south ports
     - +0.011
     - heavier loads on the flops' outputs (+0.069), less on the port paths (-0.058)
   * - ``u_gen.geometry_data`` and ``geometry_address``
     - +0.064
     - 70 repair buffers against 57, 11 of them of drive 4 or 8
   * - ``u_gen.u_slope`` flops
     - +0.054
     - their own output loads
   * - spare cells and the buffers ahead of their gate
     - +0.026
     - as planned
   * - the rest
     - +0.004
     - the revision row and the read multiplexer's new input add nothing measurable; about 0.01 mW is spread over
       many small groups

About 95% of the rise is buffering that repair added or sized up and a somewhat larger clock tree. Which placement
change moved the clock's arrival and grew the tree was not traced cell by cell; the spare groups and the revision row,
fixed before global placement, are the likely cause. The signal wiring of the top grew from 166.9 to 177.7 pF, of which
the idle scan-enable tree (+1.06 pF) and the spare branch (+0.75 pF) draw nothing in ``func``.

Sign-off of the change
----------------------

``signoff/rbf_top_131.toml`` gave SIGNOFF PASS (31 checks) on the change, in the project's build and in the
clean-checkout run of ``5e7fc76``, each with the partition signed off on the same GDS. Its frozen check against the rebuilt 1.3 top::

    PASS  frozen       11 of 11 items passed
          ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
          layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
    cells_added 0   cells_removed 0   cells_resized 0   cells_moved 0   nets_rerouted 23

Sign-off's ``equiv`` proved the changed netlist equal to the synthesized patched RTL at every compare point, with the
used flop matched with ``u_reg_core.realigned`` and the opened gate proved as an enable (6 of 6). That is a proof
against the synthesized netlist, not against the RTL: sign-off's ``rtl`` check of the same netlist against the patched
RTL left 93 of its 5,441 compare points (the generator's slope products) to 64 random runs of 20,000 cycles. An
earlier version of this record said that equivalence proved every register, which the run did not support. The
own equivalence proof of release 1.3.2 (``make eq-top``) compares the routed top with its patched RTL at every output
and at the pins of the partitions and table SRAMs, with every point decided. The bench passed all 12 runs on
the patched RTL and on the synthesized and final netlists from three random starts and all ones, coverage was 99.3%
of lines and 98.3% of branches, and 29 of 30 mutants (17 of 20 in control logic) were caught.

Before and after
----------------

The 1.3 column is the clean-checkout run of ``162d3e1``; the 1.3.1 column is the change's sign-off and own checks in
the clean-checkout run of ``5e7fc76`` (48 minutes of ``make signoff`` with 8 threads), which gave the same figures as
the run in the project's build. That run's rebuild of release 1.3 matched the start digests at both levels, and its
hand-off of the changed top passed with the same model errors as release 1.3 (at most 11.4 ps optimistic).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.3.1
   * - Sign-off setup slack, slow corner
     - +0.827 ns
     - +0.827 ns
   * - Sign-off hold slack, fast corner
     - +0.043 ns
     - +0.044 ns
   * - Flat timing ``func``, setup slow / fast
     - +0.826 / +2.805 ns
     - +0.826 / +2.805 ns
   * - Flat timing ``func``, hold slow / fast
     - +0.188 / +0.043 ns
     - +0.190 / +0.044 ns
   * - Flat timing ``shift``, setup slow / fast
     - +6.551 / +7.468 ns
     - +6.552 / +7.468 ns
   * - Flat timing ``shift``, hold slow / fast
     - +0.188 / +0.043 ns
     - +0.190 / +0.044 ns
   * - ``realigned``'s next value, setup slow / hold fast (layout timer)
     - 
     - +3.34 / +0.28 ns
   * - Skew over both levels, slow / fast
     - 0.170 / 0.089 ns
     - 0.163 / 0.089 ns
   * - Insertion delay, slow / fast
     - 2.509 / 1.083 ns
     - 2.509 / 1.083 ns
   * - Hold buffers
     - 0.84% of the cell area
     - 0.84%, none added
   * - Power on the steady window, top with its partitions (goal 163.73 mW)
     - 162.59 mW
     - 162.85 mW
   * - The top's own power
     - 17.560 mW
     - 17.818 mW
   * - The top's clock class, sequential class
     - 3.095, 8.118 mW
     - 3.292, 8.180 mW
   * - Static drop, top (VSS)
     - 0.199%
     - 0.200%

Opening ``spare_clock_core`` (design review W3) added 0.258 mW to the top: the 15 buffers of its branch went from
0.000 to 0.190 mW, and the spare cells, whose 12 flops now take the clock, from 0.026 to 0.093 mW
(``scripts/power_classes.py`` on both runs). That leaves 0.88 mW of the top's margin.

What failed on the way
----------------------

* The first check target of the change's own checks overrode the RTL folder for the patched package. Since the flow's
  stages are redone when their inputs' content changes, a leftover check process began to rebuild the 1.3 top from
  the patched RTL; it was stopped at its last stage, the build restored from the clean build of ``162d3e1`` (``make
  start-digest`` passes on it), and the checks now take the package by a variable of their own.
* A sign-off run of the change in a build copied from another folder failed ``lvs`` on the partition: the partition's
  GDS had been written again after its own sign-off run, so the top's run found no signed-off partition and checked
  its inside, which took the extra DRC rules over 40 minutes. The partition was signed off again in the build, and the
  change then passed.
* The routing trials above.

Not run or not checked
----------------------

* None of the 50 mutants that sign-off draws on the patched top falls in the new logic. Ten faults placed by hand in
  copies of the patched RTL stand in, and each fails a bench run (verification plan, Release 1.3.1).
* The hold of the new paths was met by route alone; group 3's buffer was not needed and stays a spare.

Closing run
-----------

A clean checkout of ``5e7fc76`` with an empty home and 8 threads::

    start-digest rbf_lanes: PASS 77408 instances and 12 base layers as in eco/start/rbf_lanes.digest (162d3e1)
    start-digest rbf_top: PASS 32743 instances and 16 base layers as in eco/start/rbf_top.digest (162d3e1)
    SIGNOFF PASS rbf_lanes: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS rbf_top_131: 31 passed; not applicable: lock, rebuilt, faults
    own-checks: PASS
    own-checks-131: PASS
    model_check: PASS, 4155 figures compared in 6 tables, none on one side only, at most 11.4 ps optimistic and 24.7 ps pessimistic
    sdc_check: PASS
    antenna_count: rbf_top 31 rules, 0 violations, 0 within 220 PASS      (the changed GDS)

``make signoff`` took 48 minutes and ``make handoff`` 5. ``signoff run --release`` on the same layouts gave SIGNOFF
PASS for ``rbf_lanes``, ``rbf_top`` and ``rbf_top_131``, and the stricter antenna deck found no violation in the
partition, the 1.3 top or the changed top.

Spare cells and the revision row
================================

Release 1.3 places 23 spare groups in each partition and 8 at the top, a spare clock gate for each lane and one for
the top's core logic, and the 48 cells of the revision row, all before global placement (design plan, Release 1.3).
This record covers the flow's change and what failed on the way. The figures of the last section come from the
clean-checkout run of commit ``162d3e1`` (``make signoff``, then ``make handoff``).

Placement
---------

``flow/spare_cells.tcl`` runs at the end of the floorplan stage, after the macros and the scan flop swap. It reads
the rows, cuts from each the macros with their halo, the placement blockages and every cell already fixed, and places
each group on the nearest free two-row footprint to its planned point::

    spare_cells: 23 groups, 345 cells, 2 clock gates                 (rbf_lanes)
    spare_cells: revision row of 48 cells at (1082.40, 2525.04)      (rbf_top)
    spare_cells: 8 groups, 120 cells, 1 clock gates                  (rbf_top)

The top's two north-band groups were first placed at a quarter and three quarters of the core's width, which put
them under the tables in the rows that carry the tables' pin wires, 480 to 680 um from the generator (review W1).
They now sit between the tables at (962.88, 2407.86) and (1344.00, 2407.86).

Two faults of the first version were found by its own output. The rows of one height were kept in a table by height,
one row each, so the west half of every row cut by a ring was lost and the first two groups landed 125 um above their
points. And the floorplan stage had reused the name of the partition's cell for its database object, so the top's
script found no partition and put its groups in the middle of the die. Both were fixed before any later stage ran.

Timing of the spare branches
----------------------------

With a spare gate's enable tied low, the two timers disagree. The layout's timer opens the gate with ``test_mode`` in
``shift`` and closes it in ``func``, as the circuit does. The sign-off timer takes the gate's output as constant from
its enable alone, whatever the test enable, so it saw the spare flops unclocked in both modes. The early sign-off run
of the first placement failed::

    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 29 endpoints are unconstrained: u_lane0.u_logic.u_farrow.product2_q[17]$_DFF_P_/SCD, ...
            fail endpoints/shift: 29 endpoints are unconstrained: ...

These are the scan data pins of the flops that follow a spare flop on a chain. CI's placed check failed as well, on
46 unclocked spare flops and 75 unconstrained endpoints in ``func``. Setting the gate's output unknown
(``set_logic_dc``) satisfied the sign-off timer, but the layout's timer takes that command only in place of an earlier
``set_logic_zero``, and ``set_disable_clock_gating_check`` is not a command of the sign-off timer. The constraints now
hold the spare gates' enables high by case analysis in both modes, which both timers honour: every spare branch is
timed as a change that uses it will clock it, and the early runs of both levels pass ``constrained``, ``sdc`` and
``exceptions``.

Clock tree
----------

In the partition the tree builder builds and balances the spare gates' branches with the others. At the top, where the
tree is built from the end of the clock trunk with its nets named, the first build left the spare gate's net, which was
not named, with no tree: the gate drove its 12 flops across the die with transitions of 5.97 ns, and the tree builder
balanced the whole top to that branch. Every top flop arrived at about 5 ns, and the bounded ``rst_core_n`` path, whose
input delay takes the mean arrival, failed by 1.28 ns at the flow's last stage. The tree builder warned that the
spare gate's clock net might not reach the rails within a pulse, with slews of 5,968 and 4,982 ps (the line is in
``tools/README.rst``, Log excerpts)::

    final: func_slow setup -1.279 hold 0.158

The gate was then taken off the trunk while the main tree was built, hung on the trunk's end and given its own tree.
That fixed the slew but not the balance, which the flow's own figures hid: compared with every sink of the top, the
partition clock pins included, the spare flops seemed to lie inside the spread. The flat clock report of the sign-off
netlists showed them 0.85 ns early against the top's other flops, and the own checks failed::

    top          spare           1     12       0.773-0.773       1.579-1.596
    skew over both levels                            0.941 ns (limit 0.7) FAIL

Review finding W2 had predicted it. The clock tree stage now puts buffers ahead of the gate, one at a time, until the
spare flops' mean arrival is within 50 ps of the top's other flops; eight ``sg13g2_buf_1`` do it::

    cts: 8 buffers ahead of the spare gate, its flops 0.015 ns before the others on average
    top          spare           1     12       1.590-1.590       2.345-2.393
    skew over both levels                            0.172 ns (limit 0.7) PASS

The partition's spare branches needed nothing: their flops arrive at 2.333 to 2.397 ns against 2.333 to 2.520 ns for
all the partition's sinks.

Scan order and the top's timing model
-------------------------------------

The first clean-checkout run of the change (commit ``4072646``) passed sign-off and the own checks, but the hand-off's
model check failed on ``scan_in[9]``, 28.3 ps optimistic at the slow corner and 32.9 ps at the typical one, which
the model check now compares too::

    scan_in     clk_reg   setup      1      1.2756   1.2427    32.9           0.0             scan_in[9]
    model_check: FAIL, 6 figures more than 20 ps optimistic (worst 32.9 ps)

The ``clk_reg`` chain began on a flop of the core reset's copy for the register side, which detailed placement then
moved beside ``rst_core_n``'s pin on the south edge, so the wire from the north pin ran 2.5 mm through two repair
buffers. Release 1.2's models were at most 10.8 ps optimistic on every scan port, and its chain order was not
traced to see whether it began elsewhere. The scan stitch now keeps such a cell
off the start of a chain, so ``scan_in[9]`` reaches a flop beside its pin, and a model check on the layout of
``162d3e1`` passed with at most 11.4 ps optimistic over 4,155 figures.

Netlist names
-------------

The first sign-off run of the partition stopped in every check that reads the netlist, since each tie net had the name
of its tie cell, which a Verilog reader refuses (``Cannot add cell \spare_00_tiehigh_0 because a signal with the same
name was already created``), and the parasitics check missed the 94 tie nets. The tie nets now take the suffix
``_out``.

Checks
------

The floorplan check in CI now reads the spare groups and the revision row at both levels. It was seen to fail on two
hand-made bad layouts: a partition with one spare flop's ``RESET_B`` moved to a tie-low net and one spare cell left
placed instead of fixed, and a top whose revision bit 5 was wired to its tie-high::

    FAIL spare fixed: 1 spare cells not fixed, such as ['spare_07_nand2_0']
    FAIL spare ties: 1 pins not tied as planned, such as ['spare_05_flop_0/RESET_B']
    FAIL revision: [], value 0x010320 for 0x010300, 1 rows

The top's floorplan check had been failing since the scan stages of release 1.2, which it counted as flops off the
chains, and no target that CI or sign-off runs called it. It now follows each partition chain through its two scan
stages, and CI runs it on the top too. ``make spare-kept`` (an own check) holds the routed layout's spare and
revision cells to their floorplan places, masters and orientations, and failed on the first bad layout::

    FAIL spare cells kept: 1 of 345 changed, such as ['spare_07_nand2_0']

Results
-------

The clean-checkout run of commit ``162d3e1`` with an empty home and 8 threads gave SIGNOFF PASS for ``rbf_lanes`` (29
checks) and ``rbf_top`` (30) in 24 minutes, and the own checks passed. ``make handoff`` passed (models at most 11.4 ps
optimistic over 4,155 figures, SDC readback within 0.3 ps), ``signoff run --release`` gave SIGNOFF PASS at both
levels, and ``make antenna-strict`` found no violation. The top's release run was given a folder of its own after its
first attempt refused one that held the files of an earlier run stopped by hand. Figures against release 1.2's
clean-checkout run of ``300aca1``: The spare cells' power comes from ``scripts/power_classes.py`` on each
level's sign-off power listing, on the steady window of the workload run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This run
   * - Spare cells, partition (groups, gates and their ties)
     -
     - 349, 1.26% of 27,766 cells, 5,626 um2 (1.11% of the cell area)
   * - Spare cells, top
     -
     - 122, 1.20% of 10,149 cells, 1,969 um2 (1.11%), and 8 buffers ahead of the gate (58 um2)
   * - Power on the steady window, partition
     - 36.39 mW
     - 36.26 mW, of which the spare cells 0.016 mW and the 23 buffers of their two branches 0.000 mW
   * - Power on the steady window, top
     - 162.75 mW (own 17.20 mW)
     - 162.59 mW (own 17.56 mW), of which the spare cells 0.010 mW and the buffers ahead of their gate 0.016 mW
   * - Setup and hold slack, partition
     - +0.773 ns, +0.059 ns
     - +0.838 ns, +0.062 ns
   * - Setup and hold slack, top
     - +0.616 ns, +0.042 ns
     - +0.827 ns, +0.043 ns
   * - Flat skew and insertion delay, slow
     - 0.200 ns, 2.49 ns
     - 0.170 ns, 2.51 ns
   * - Hold buffers
     - 0.67% of the cell area
     - 0.84%
   * - Chains, partition and top
     - 2,151 and 2,152; 1,288 and 139
     - 2,174 and 2,175 (23 spare flops each); 1,300 (12) and 143 (4)
   * - Wire length, partition and top
     - 1.242 and 1.081 m
     - 1.293 and 1.129 m

The spare branches draw nothing that the listing shows in mission mode. The top's own power rose by 0.36 mW, of which
the spare cells and the buffers ahead of their gate are 0.026 mW; the rest comes with the new layout and was not
traced further. Both power goals still hold, the top's with 1.14 mW of
margin. Not run: a power figure with a spare gate open, which a change that uses spare flops would bring.

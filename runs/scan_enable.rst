Scan enable timed in shift
==========================

Until this run both levels held ``scan_en`` by case analysis in ``shift``, so no timer saw the enable tree or the
capture cycle after a shift, and the tree was whatever repair had made of a net with 4,303 loads in the partition
and 1,447 at the top. ``shift`` now holds only ``test_mode``, a static test pin, and times ``scan_en`` from its port.
At the top the tester sets it against ``clk_core`` with the shift budget of 10 ns, and the 139 scan flops of the
register side take it across the clock crossing, bounded to 30 ns with no hold check. The partition's ``scan_en``
pin has 14 ns, the chip's 10 ns at the top's port and 4 ns for the top's tree, since the enable passes through the
top without a register (design plan, Partition port budgets).

Tree
----

The repaired tree of ``b38e6bb`` was a string of single-drive cells: 490 ``sg13g2_buf_1`` and 259 ``sg13g2_inv_1``
in 16 levels in the partition, and 204 buffers and 25 inverters in 20 levels at the top. Its deepest branch took
about 9 ns at the slow corner to the register side's flops. The flow now builds the tree itself in detailed
placement (``flow/scan_enable.tcl``), after the reset cells have moved to their ports: the loads are split by
location into groups of at most eight, the leaf groups no wider than 120 um, each group gets a buffer at its centre,
and a buffer beside the port drives the root. Later repairs leave it alone::

    scan_enable: 4303 loads, 642 buffers in 5 levels: 559 sg13g2_buf_2 (widest group 118 um), 70 sg13g2_buf_8
      (widest group 309 um), 9 sg13g2_buf_8 (widest group 698 um), 2 sg13g2_buf_8 (widest group 1021 um),
      1 sg13g2_buf_8 (widest group 561 um), 1 sg13g2_buf_8 beside the port
    scan_enable: 1447 loads, 270 buffers in 4 levels: 234 sg13g2_buf_2 (widest group 116 um), 30 sg13g2_buf_8
      (widest group 2228 um), 4 sg13g2_buf_8 (widest group 1666 um), 1 sg13g2_buf_8 (widest group 2787 um),
      1 sg13g2_buf_8 beside the port

At the slow corner the largest transition on the tree is 0.20 ns in the partition and 0.61 ns at the top (the far
end of the root's wire), and the partition's tree takes about 1.5 ns from its pin to a scan flop. These were read by
hand in a timer session on each level's sign-off netlist and parasitics of this build. Three versions came before this one. Built right
after global placement, the tree was rebuilt by repair into chains of small buffers again. Built there and kept from
repair, it left one leaf buffer with a transition of 1.18 ns once detailed placement had moved the reset cells to
their ports. Built in detailed placement with the root beside the port, the root's wire crossed the top's die with a
transition of 1.14 ns at its far end. Hence the tree is built in detailed placement, kept out of repairs, and driven
at its centre.

Results
-------

Figures of "this run" come from the clean-checkout run of commit ``300aca1`` (``make signoff``, then ``make
handoff``), whose layouts are those of the project's build of the same commit, DEF for DEF.

.. list-table:: Worst paths from ``scan_en``, flat over both levels, ``shift`` (slack and arrival in ns)
   :header-rows: 1

   * - Corner, check
     - Layout of ``b38e6bb``, anywhere
     - Layout of ``b38e6bb``, in a partition
     - This run, anywhere
     - This run, in a partition
   * - slow, setup
     - 8.250 (21.323, ``clk_reg`` flop, bound)
     - 18.818 (22.662)
     - 15.258 (14.369, ``clk_reg`` flop, bound)
     - 25.585 (15.897)
   * - slow, hold
     - 0.353
     - 2.657
     - 1.356
     - 2.326
   * - fast, setup
     - 15.402 (14.445, ``clk_reg`` flop, bound)
     - 25.631 (14.916)
     - 17.980 (11.880, ``clk_reg`` flop, bound)
     - 28.078 (12.435)
   * - fast, hold
     - 0.127
     - 0.956
     - 0.548
     - 0.919

The layout of ``b38e6bb`` was timed with the new constraints for the first two columns. The top's part at the
partition pins (``make partition-budget``) is at most 12.081 ns of 14.0 at the slow corner (``u_lanes0``), and no
input reaches a pin early (hold margin 0.561 ns at the fast corner). On the layout of ``b38e6bb`` the same check
fails, 14.749 ns into ``u_lanes0``::

    partition_budget: shift slow u_lanes0 scan_en          input  setup top  14.749 budget  14.0 margin  -0.749 (1 bit)   over budget
    partition_budget: shift slow FAIL

With the enable free, ``shift`` also times every functional path at 40 ns. Flat ``shift`` setup is +6.542 ns at the
slow corner and hold +0.042 ns at the fast one. Power on the steady window is 36.39 mW a partition and 162.75 mW for
the top (goals 37.73 and 163.73 mW), against 36.32 and 162.51 mW in ``b38e6bb``. ``scan_en`` does not switch in the
workload run, so the tree adds leakage and the small shifts of placement around it, and the top's own power is
17.20 mW.

The top's timing models, written from the top with the partition's abstract, were 23.3 ps optimistic on ``scan_en``
in ``shift`` at the slow corner, past the model check's limit of 20 ps, because the abstract's own error lies on every
path into a partition. They are now written from both levels flat (runs record ``model_reset_ports``).

What failed on the way
----------------------

* The first netlist gave each tree buffer and its output net one name, which a netlist cannot hold. Sign-off's
  gate-level simulation stopped on it.
* ``crossings`` failed in ``shift`` with 3,441 unlisted crossings from ``rst_core_n``: with ``test_mode`` high the
  resets pass the synchronizers and, with the scan multiplexers no longer held, reach data and gate-enable pins. Each
  level lists the resets for ``shift`` (scheme other, not verified by sign-off) with its reason.
* A first top SDC gave ``scan_en`` an input delay against each clock and cut the paths across with false paths.
  ``constrained`` found no bound on the crossing paths and ``exceptions`` found the false paths matching nothing, since
  ``-through`` at a start point matches no path. The single input delay and the 30 ns bound replaced them.
* CI's early check of the top, on the synthesized netlist, failed ``exceptions``: the bound of ``scan_en`` into the
  register side matches no path before the scan flops are in. The check now reads the top's global placement.
* The hand-off's model check failed on ``scan_en`` (23.3 ps optimistic, above) until the models were written flat.
* ``record`` failed on the partition's recorded timed endpoints (24,299 against 28,602 with the enable pins) and
  exceptions (8 against 7), which were recorded again.
* The first version of the partition-budget change reused the previous pin's figures for ``scan_en`` and gave a top
  part of 2.2 ns. It was found on the layout of ``b38e6bb`` before the change was committed.

Sign-off
--------

Clean-checkout run of commit ``300aca1`` (``make signoff``, 1,953 s with 8 threads), then ``make handoff`` and
``signoff run --release`` on the same layouts::

    PASS  slack        39 of 39 items passed, 106 s
    PASS  power        3 of 3 items passed, 250 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS rbf_lanes: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  slack        45 of 45 items passed, 41 s
    PASS  power        4 of 4 items passed, 144 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS rbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    own-checks: PASS
    model_check: PASS, 2770 figures compared in 4 tables, none on one side only, at most 10.8 ps optimistic and 14.5 ps pessimistic
    sdc_check: PASS
    --release: SIGNOFF PASS rbf_lanes: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    --release: SIGNOFF PASS rbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Not checked
-----------

The crossings check takes ``scan_en`` as 0, so no check traces the chains under the shift constraints beyond timing.
The scan shift simulation and ``make scan-entry`` shift every chain on the final netlists. The partition's own timing
views carry the ``scan_en`` arcs from this run on, but the top's layout is timed for ``shift`` with them only where
no budget replaces them.

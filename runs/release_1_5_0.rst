Release 1.5.0, load flags of a lane that does not run, and a new layout
=======================================================================

Release 1.5.0 repairs the load flags of a lane that does not run and lays out both levels again from synthesis (design
plan, Release 1.5.0). This record gives the test seen failing, the first layout runs of the new RTL, the changes to the
closure stages and the closing run.

Fault and test
--------------

A lane that did not run cleared a slot's load flag only at the slot's phase in a zone frame. At 3 lanes a group the last
lane's updates reach the partition at zone cycles ``143 + p``, so in a stopping zone that a realignment has shortened by
1 to 11 cycles they arrive after their slots' swaps in the zone frame at which the generator goes idle. The realignment
has already cleared the flags and stopped every lane, no zone frame follows, and the flags stayed set. At the next start
the prologue's zone frame loaded them with ``slot_en`` set, so lane 11 gave 144 valid outputs before line 0 with the
stopped line's start delay, the first three of each slot from taps read before the realignment. The flag is now cleared
at the slot's phase in every frame in which its lane does not run.

The test was committed before the repair (``d7de4dc``, RTL of release 1.4.0): the model follows the repaired rule, and
the new runs ``stopcut`` (2 lanes a group) and ``stopcut3`` (3 lanes a group) each stop the generator six times, with
the top and the partitions realigned in frame 0, 1, 2, 4, 7 or 10 of the stopping zone, which then ends 9, 1, 11, 6, 3
or 8 cycles early, and start it again after 48 frames in idle. Run there with ``make bench-repair``:

.. code-block:: text

   run stopcut3: 10900 cycles, 326 register accesses, 1080 errors
   ERROR cycle 2608 lane 11: out_valid 1 data 4f19, expected 0 0000

All 1,080 errors are on lane 11, in six bursts from cycles 2608, 4203, 5788, 7378, 8971 and 10559, one after each
start. ``stopcut`` passes on that RTL, as it must: at 2 lanes a group the last lane's updates arrive by zone cycle 106,
before any shortened zone ends. The case generator also refuses the old rule: with the model's clear put back to zone
frames it stops at ``stopcut3: loads are left a frame after the stop at 2008``, and the new model test
``test_stopped_lane_drops_load_in_any_frame`` fails on it. Two checks of the generator that described the old rule now
describe the new one (the last stop of ``restart`` and the drop rounds of ``update_swap``), and each refuses the old
model: ``update_swap: lane 0 runs, or holds a load, before the drop frame`` and ``restart: no load reaches a lane that
does not run, or a lane runs or holds a load at the stop after the realignment``. Only ``update_swap``'s vectors change;
every other case was generated again unchanged. At ``616455f`` (the repair) every run of ``make bench-repair``,
``make bench-partition``, ``make bench-sizes`` and ``make bench-table-reset`` passes.

First layout of the new RTL
---------------------------

Both levels were laid out from synthesis with the RTL of ``616455f``, the frozen stage scripts and settings and the
top's closure stage of release 1.4.0.

* Partition, sign-off at 7.5 ns: −17.5 ps, ``u_lane1.u_logic.u_powers.g1[3]`` to
  ``u_lane1.u_logic.u_farrow.product1_q[32]``, 1 of 8,794 endpoints. The layout flow's own final report gave +0.870 ns
  at 8.333 ns, about 0.05 ns more than sign-off reads.
* Top, the layout flow's final report: +0.806 ns at 8.333 ns, so about −0.03 ns at 7.5 ns, on the geometry table's read
  bits 22, 30, 31 and 32. The table's clock is on a level-7 net after the stage's move, and these read registers sit
  200 to 300 um to its right under a branch that leaves the table's at level 3, so the paths keep only 0.12 ns of
  reconvergence credit where the registers beneath the table keep 0.18 ns or more.

Closure stages
--------------

Each change below was judged by ``signoff run --only slack`` or ``--only power`` on the changed layout before the
next, in the project's build folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Cause found
     - Result
   * - Partition in ``build/flow/rbf_lanes_150``, setup repaired with 0.95 ns in hand after the tree
     - the partition's repairs keep no margin at 8.333 ns
     - +0.090 ns at 7.5 ns; 36.68 / 40.76 mW. The top then failed its power goals (164.27 against 163.73 mW,
       182.51 against 181.91 mW)
   * - (tried and dropped) ``repair_timing -recover_power 100`` after that repair
     - spare slack given back for power
     - 36.73 mW, no gain, so it was taken out
   * - Partition's tree built again from buffers alone (``-no_inverters``) in the closure stage
     - the tree builder had put inverter pairs on the upper levels: 923 cells against 793 in release 1.4.0; the
       partition's clock took 4.26 mW against 4.10 mW, and the partition without the closure 36.62 mW against
       36.33 mW
     - 744 tree buffers, 36.25 / 40.28 mW, +0.069 ns at 7.5 ns
   * - Top: read registers of the tables one buffer later (``grade_read_margin`` 0.95 ns, ``sg13g2_buf_1``)
     - the geometry read bits 22, 30, 31 and 32 share the tree with the table only to level 3 (0.12 ns of
       reconvergence credit)
     - the worst table read on estimated wires from 0.713 to 0.806 ns at 8.333 ns; sign-off then failed at 7.5 ns on
       ``u_reg_core.address[8]`` to ``u_reg_core.read_data[6]``, −0.050 ns
   * - Top: layout constraints with slews held to 0.75 ns (``constraints/rbf_top_140.*``)
     - on that path the tree repair had left ``_10324_`` (``sg13g2_a22oi_1``, 77 fF, 1.01 ns slew) and
       ``remap8355`` (``sg13g2_nand4_1``, 64 fF, 1.22 ns slew); the flow's final report gave the path +1.41 ns at
       8.333 ns, sign-off +0.78 ns
     - −0.0076 ns at 7.5 ns, on ``u_gen.geometry_data[35]`` to ``u_gen.u_slope.high[0][21]`` (read with the layout
       flow's partition views)
   * - Top: the later stages repair with the grade's 1.2 ns as well
     - the tree repair's area sizing at 0.5 ns ("most of these are on paths that met") weakened the slope datapath
     - +0.059 ns at 7.5 ns, hold +0.052 ns

The tables' read registers that take a later clock and the tables' early clock together spread the top's own sinks
0.379 ns at the slow corner, over the plan's share of 0.3 ns between the levels, which the flat clock report marks
OVER; the skew over all sinks stays under its 0.7 ns limit.

On the way, ``make port-reference-probes`` failed: its raised scan output budget of 5.8 ns no longer exceeded the slack
of the new layout (``port-reference-probes: FAIL raised_budget_sdc was not refused``; ``scan_out[6]`` keeps
2.2145 ns). The probe now raises the budget to 8.0 ns of the 8.333 ns period and is refused at −2.0855 ns.

Closing runs
------------

A clean checkout of ``f68b159`` with an empty home passed ``make signoff`` (38.2 minutes, with CI running beside it),
and ``make antenna-strict`` on its layouts found nothing, but ``make handoff`` stopped at the partition's first
standalone SDC:

.. code-block:: text

   [ERROR ORD-0007] build/flow/rbf_lanes/final.odb does not exist.

The rule took the partition's database from the folder of its stages up to the tree. It reads the closure folder
from ``d588393``, and ``make handoff`` with that rule passed in the same checkout. CI passed on ``f68b159`` in 780 s.

One ``make signoff`` in a clean checkout of ``d588393`` with an empty home, 8 threads, then ``make handoff``,
``signoff run --release`` for the four configurations and ``make antenna-strict`` (36.8, 6.4 and 26.4 minutes; the antenna deck, 15.8 minutes, ran beside the release runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 133 MHz
   * - verdict, partition / top
     - SIGNOFF PASS (29 checks) / SIGNOFF PASS (30)
     - SIGNOFF PASS (29) / SIGNOFF PASS (30)
   * - setup slack, partition / top, slow corner
     - +0.902 / +0.892 ns
     - +0.069 / +0.059 ns
   * - hold slack, partition / top, fast corner
     - +0.068 / +0.052 ns
     - the same
   * - flat ``func``, setup slow / fast, hold slow / fast
     - +0.882 / +2.893 ns, +0.224 / +0.052 ns
     - +0.049 / +2.493 ns, the same hold
   * - power on the steady window, partition / top
     - 36.25 / 162.93 mW
     - 40.28 / 181.03 mW
   * - static drop, partition / top
     - 0.108 / 0.210%
     - 0.120 / 0.234%
   * - geometry read bits at 7.5 ns, flat (``endpoint-margin``, at least 10 ps)
     -
     - worst ``u_gen.geometry_data[22]`` +49.5 ps

.. code-block:: text

   SIGNOFF PASS rbf_lanes: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   endpoint_margin: func slow 64 endpoints, worst u_gen.geometry_data[22]$_DFF_P_/D 0.0495 ns, 0 under the margin of 0.010 ns PASS
   model_check: PASS, 4155 figures compared in 6 tables, none on one side only, at most 5.5 ps optimistic and 14.8 ps pessimistic
   antenna_count: rbf_top 31 rules, 0 violations, 0 within 220 PASS

Every figure of both clean runs equals that of the project build in which the layouts were made and recorded. Not
run again: the top's own sign-off in ``shift`` with the ``func`` views against flat timing, and the layout flow's views
against the partition. No digest of the new layouts is written.

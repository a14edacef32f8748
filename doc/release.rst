Emmet-RBF release 1.0
=====================

Release 1.0 is the design at commit ``8360c0a``: the RTL as frozen (runs record ``rtl_freeze``), the floorplan at 52%
starting utilization (runs record ``floorplan_top``), the constraints and the flow that rebuild both levels from
synthesis to GDS, and the hand-off views that ``make handoff`` builds from them. The commits after it change
documents, records and the settings of CI's equivalence job, none of which ``make signoff`` or ``make handoff``
reads.

Sign-off state
--------------

One ``make signoff`` from a clean checkout of the release commit (runs record ``signoff_release``) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run``
     - ``signoff run --release``
   * - ``rbf_lanes``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - ``rbf_top``
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 31 checks passed

``signoff run --release`` ran on the same layouts in the project's build folder, whose final DEFs equal the clone's.
Its bars found nothing open; the partition's run noted that the kit's extra DRC rules were not run, as for any release
of over 10,000 cells. The project's own checks passed in the clean run: flat timing in ``func`` and ``shift`` at the slow and fast corners,
the flat clock report at both corners, the boundary margins of the four placements, the scan shift through all ten
chains, the four-state simulation after reset, the area check and the clock-path slew rule.

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - ``rbf_lanes``
     - ``rbf_top``
   * - Setup slack, slow corner
     - +1.046 ns
     - +0.717 ns
   * - Hold slack, fast corner
     - +0.040 ns
     - +0.049 ns
   * - Flat timing across both levels, ``func``
     -
     - setup +0.715 ns (slow), hold +0.049 ns (fast)
   * - Flat timing across both levels, ``shift``
     -
     - setup +6.889 ns (slow), hold +0.049 ns (fast)
   * - Skew over both levels, insertion delay (slow)
     -
     - 0.290 ns, 2.15 ns
   * - Die
     - 1169.76 um by 1168.02 um
     - 2430.24 um by 2638.44 um
   * - Starting utilization
     - 52.0%
     - 51.5% of the core less the partitions and channels
   * - Static drop
     - 0.080%
     - 0.131%
   * - Workload power
     - 18.5 mW
     - 84.0 mW, partitions and tables included

Pending
-------

``signoff/pending`` has no rows. Nothing is waived.

Not covered by this release:

* The static drop is computed with ideal supplies on each level's own top straps, not from the chip's bumps.
* CI's equivalence proof of the placed partition runs with the equivalence checker's control rule off, so it does
  not look for glitches on clocks and resets. With the rule on, the job did not finish within its 15 minutes after
  the partition's pins were regrouped (tools notes).
* The kit's extra DRC rules were not run. The sign-off command leaves them out of a level of over 10,000 cells, and
  both levels are larger.
* The stricter antenna deck (runs record ``antenna_strict``) runs by hand, outside ``make signoff``. It found no
  violation on the release layouts.
* The top's timing models were compared with flat timing on lane 0's sample ports only, where they stayed within
  5.3 ps.
* Mutants that survive and that no run can show are argued in the verification plan (Emmet-RBF verification).

Hand-off files
--------------

``make handoff`` after ``make signoff`` writes, in ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``rbf_top``
     - ``final.gds`` (partitions merged), ``abstract.lef``, ``abstract_func_slow.lib``, ``abstract_func_typ.lib``,
       ``abstract_func_fast.lib``, ``abstract_shift_slow.lib``, ``abstract_shift_typ.lib``, ``abstract_shift_fast.lib``,
       ``final.v``, ``slow_1p08V_125C.spef``, ``typ_1p20V_25C.spef``, ``fast_1p32V_m40C.spef``,
       ``rbf_top.func.slow.sdc``, ``rbf_top.func.fast.sdc``, ``rbf_top.shift.slow.sdc``, ``rbf_top.shift.fast.sdc``,
       ``pins_south.csv``, ``pins_north.csv``, ``clock_slow.rpt``, ``clock_fast.rpt``
   * - ``rbf_lanes``
     - ``final.gds``, ``abstract.lef``, ``abstract_slow.lib``, ``abstract_typ.lib``, ``abstract_fast.lib``,
       ``final.v``, the same three SPEF files, ``rbf_lanes.func.slow.sdc``, ``rbf_lanes.func.fast.sdc``,
       ``rbf_lanes.shift.slow.sdc``, ``rbf_lanes.shift.fast.sdc``
   * - ``logs``
     - the checks of the views: standalone SDCs against sign-off, the top's model against flat timing, supply pins,
       pin tables

The integration notes (Emmet-RBF integration notes) describe the views, the clock contract, resets, scan and
supplies.

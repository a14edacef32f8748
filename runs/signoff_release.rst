Release run
===========

``make signoff THREADS=14`` and then ``make handoff`` ran in a fresh clone of commit ``8360c0a``, beside the project's
own checkout and with an empty home folder. The clone rebuilt both levels from synthesis to GDS, ran the full sign-off
of the partition and then of the top, and the project's own checks, in 30 minutes 48 seconds; the hand-off took
1 minute 16 seconds more. Both layouts came out identical to those of run ``signoff_floorplan`` (the final DEFs
compare equal), so every figure of that record holds for this run too::

    SIGNOFF PASS rbf_lanes: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 31 passed; not applicable: frozen, rebuilt, faults
    own-checks: PASS

With the recorded figures in ``signoff.csv`` the ``record`` check passed at both levels, and ``lock`` passed, since
the clone stood beside the project's checkout.

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, ``func``, slow and fast
     - setup +0.715 and +2.679 ns, hold +0.186 and +0.049 ns
   * - Flat timing, ``shift``, slow and fast
     - setup +6.889 and +7.562 ns, hold +0.186 and +0.049 ns
   * - Flat clock report, slow and fast
     - skew 0.290 and 0.123 ns, insertion delay 2.148 and 0.949 ns, hold buffers 0.46% of cell area
   * - Boundary report, slow and fast
     - every partition port and sample port met, worst 1.119 ns setup (slow) and 0.094 ns hold (fast)
   * - Scan shift, partition and top
     - pass, ten chains
   * - Four-state simulation after reset
     - no unknown control output in 14,185 cycles
   * - Area check
     - top 51.5%, partition 52.0% at the floorplan, channels 22.68 um

The hand-off's checks::

    Standalone SDC read back by a plain timer, against sign-off (limit 5 ps)
    Level      Mode   Corner  Check  Readback ns  Sign-off ns  Diff ps
    rbf_lanes  func   slow    setup  1.0461       1.0461       +0.0
    rbf_lanes  func   fast    hold   0.0406       0.0405       +0.1
    rbf_top    func   slow    setup  0.7171       0.7171       +0.0
    rbf_top    func   fast    hold   0.0489       0.0489       -0.0
    (16 cases, every one within 0.3 ps)
    sdc_check: PASS

    Top timing model against flat timing, lane 0 sample ports, mode func
    Corner  Figure                  Flat ns  Model ns  Optimistic ps  Pessimistic ps
    slow    input setup time        -0.4190  -0.4231   4.1            0.0
    slow    clock to output, late   3.5348   3.5401    0.0            5.3
    fast    input hold time         0.7037   0.7068    0.0            3.1
    fast    clock to output, early  1.1463   1.1484    2.5            0.0

    supply_pins: rbf_top pin VDD USE POWER, 36 shapes on TopMetal2
    supply_pins: rbf_top pin VSS USE GROUND, 35 shapes on TopMetal2
    pin tables: doc/pins_south.rst matches the south edge of the layout
    pin tables: doc/pins_north.rst matches the north edge of the layout

``signoff run --release`` was then run at each level on the same layouts (in the project's build folder, whose final
DEFs equal the clone's)::

    SIGNOFF PASS rbf_lanes: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 31 passed; not applicable: frozen, rebuilt, faults

The release bars found nothing open. The partition's run noted that the kit's extra DRC rules were not run, as for
any release of over 10,000 cells.

Not run in this clone: the stricter antenna deck, which ran on the identical layouts (runs record ``antenna_strict``).

CI (``.ci/run``, that is ``make ci``) on a fresh clone of commit ``1800938`` with an empty home folder passed in 8
minutes 3 seconds. An earlier CI run of commit ``13e5424`` failed: the equivalence job of the placed partition ran out
of its 900 s with 180 compare points of the Farrow products open. The tools notes give the cause and the change.

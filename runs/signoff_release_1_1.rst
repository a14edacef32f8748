Release 1.1 run
===============

``make signoff THREADS=8`` and then ``make handoff`` ran in a fresh clone of commit ``f77b243``, beside the project's
own checkout, with an empty home folder and the sign-off command at version 1.6d. The clone rebuilt the partition
and the 1.0 top from synthesis to GDS, ran the ECO's stages on the routed 1.0 top (``make eco``), ran the full
sign-off of all three configurations and the project's own checks on the 1.0 top and on the ECO's top, and wrote
the hand-off views of release 1.1, in 41 minutes 19 seconds in all::

    SIGNOFF PASS rbf_lanes: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS rbf_top_eco: 32 passed; not applicable: rebuilt, faults
    own-checks: PASS
    own-checks-eco: PASS
    sdc_check: PASS

The ``record`` check passed in all three, so every figure equals the one recorded in ``signoff.csv`` (runs records
``signoff_release`` for the partition and the 1.0 top, ``eco_release_1_1`` for the ECO), and ``lock`` passed, since
the clone stood beside the project's checkout and the RTL is that of release 1.0.

Sign-off of the ECO's top
-------------------------

Excerpt of the run's report (``build/signoff/rbf_top_eco/report.json``)::

    frozen     ports, pins, pin_order, outline, placement: 0 changes
               cells_added 130, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 320
    goals      cells_moved 0 (at most 0); cells_added 130 (at least 129, at most 150)
    slack      setup 0.7171 ns (slow), hold 0.048782 ns (fast), 8130 endpoints timed
    equiv      6 of 6 items passed; rtl 7 of 7 (the ECO's netlist against the patched RTL)
    bench      16 of 16 items passed; gatesim 24 of 24
    mutants    2 of 2 items passed
    ir         drop/VDD 0.13117 %, drop/VSS 0.10508 % (at most 1.5)
    routing    0 of 9915 signal nets open, 0 violations, 0 shorts
    lvs        compared 32587 instances, 9919 nets and 352 ports
    drc        ran 862 KLayout rules, 0 shapes of the database missing from the GDS
    power      84.126 mW on the workload, the four partitions and the tables included

``signoff run signoff/rbf_top_eco.toml --release`` then ran on the clone's layout, with its own output folder, in
8 minutes 32 seconds::

    SIGNOFF PASS rbf_top_eco: 32 passed; not applicable: rebuilt, faults

The release bars found nothing open. The same command then ran on the partition and the 1.0 top, side by side with
7 jobs each, in 9 minutes 6 seconds and 10 minutes 29 seconds::

    SIGNOFF PASS rbf_lanes: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 31 passed; not applicable: frozen, rebuilt, faults

Own checks of the ECO's top
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, ``func``, slow and fast
     - setup +0.715 and +2.679 ns, hold +0.186 and +0.049 ns
   * - Flat timing, ``shift``, slow and fast
     - setup +6.890 and +7.562 ns, hold +0.186 and +0.049 ns
   * - Flat clock report, slow and fast
     - skew 0.291 and 0.123 ns, insertion delay 2.148 and 0.949 ns, hold buffers 0.463% of cell area; 1290 top
       sinks, mean arrival 2.077 ns (slow)
   * - Boundary report, slow and fast
     - every partition port and sample port met, worst 1.087 ns setup (``u_lanes3`` inputs, slow) and 0.094 ns hold
       (top inputs, fast)
   * - Scan shift, top
     - pass, ten chains through 18,639 scan flops, the ``clk_core`` chain of 1288 flops
   * - Four-state simulation after reset, patched RTL
     - no unknown control output in 14,185 cycles
   * - Floorplan and area checks
     - pass; the top's two chains through all 1427 of its scan flops, the pin tables matched the layout

The own checks on the 1.0 top in the same run gave the figures of runs record ``signoff_release`` (flat ``func``
setup +0.715 ns, hold +0.049 ns, skew 0.290 ns).

Hand-off
--------

The hand-off's checks, on the views that ``make handoff`` wrote from the ECO's layout::

    Standalone SDC read back by a plain timer, against sign-off: 16 cases, each within 0.2 ps
    rbf_top    func   slow    setup  0.7171       0.7171       +0.0
    rbf_top    func   fast    hold   0.0488       0.0488       +0.0
    sdc_check: PASS

    Top timing model against flat timing, every sample port and the register port, mode func
    slow setup: at most 4.1 ps optimistic (in_data) and 7.6 ps pessimistic (out_data) over 324 ports
    slow hold: at most 4.1 ps optimistic (out_data) and 4.5 ps pessimistic (in_data) over 324 ports
    fast setup: at most 2.8 ps optimistic (in_data) and 4.4 ps pessimistic (out_data) over 324 ports
    fast hold: at most 2.6 ps optimistic (out_data) and 3.1 ps pessimistic (in_data) over 324 ports

    supply_pins: PASS (top and partition)

The worst difference of the model from flat timing is 7.6 ps, pessimistic, on the late clock-to-output of
``out_data[22]`` at the slow corner; the worst optimistic one is 4.1 ps. The integration notes (Emmet-RBF
integration notes, Views) give the table by port group.

Not run in this clone: the stricter antenna deck, which found no violation in the ECO's GDS (runs record
``eco_release_1_1``), and the kit's extra DRC rules, which the sign-off command leaves out at this size.

CI (``.ci/run``, that is ``make ci``) on a fresh clone of commit ``3446968``, whose inputs to the build are those of
``f77b243``, passed with an empty home folder in 12 minutes 51 seconds, the function checks of the ECO's
configuration on the patched copy and its bench at 1 and 3 lanes a group included.

Sign-off of the floorplan at 52%
================================

After the floorplan of trial F (``floorplan_top``) and the top's tree at a skew bound of 0.15 ns, both levels were
rebuilt in the project's build folder at commit ``e71f02c`` and signed off with ``--record``, the partition first.
The partition had moved its pins, so its wire length (+3%) had left the recorded figure; the run wrote every figure of
both levels to ``signoff.csv``::

    SIGNOFF PASS rbf_lanes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

An earlier run of the same top with a skew bound of 0.3 ns passed every check but the outline goals of
``rbf_top.toml``, which still held the first floorplan's width and height, and the partition level, whose run had
failed only ``record``. The goals now hold the new outline.

.. list-table::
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
   * - Clock latency and skew at the level's own registers
     - 1.168 ns, 0.077 ns
     - 1.975 ns, 0.125 ns
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Static drop
     - 0.080%
     - 0.131%
   * - Workload power
     - 18.54 mW
     - 83.99 mW
   * - Mutants caught, all and control
     - 90.0%, 85.0%
     - 96.7%, 85.0%
   * - Lines and branches covered
     - 99.3%, 98.3%
     - 99.3%, 98.2%

The top's worst path is the geometry table's read data into its read register (0.715 ns in the flat run), where
the first floorplan's was 0.904 ns. The table's clock to output (about 6.8 ns with the derate) leaves little room for
the wire from a pin at the table's far end.

The own checks (``make own-checks``) then passed on the same netlists and parasitics:

.. list-table:: Flat timing across both levels
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``func``
     - +0.715 ns
     - +0.186 ns
     - +2.679 ns
     - +0.049 ns
   * - ``shift``
     - +6.889 ns
     - +0.186 ns
     - +7.562 ns
     - +0.049 ns

::

    skew over both levels                            0.290 ns (limit 0.7) PASS
      share inside a partition (worst)               0.224 ns (limit 0.3) PASS
      share between levels                           0.131 ns (limit 0.3) PASS
    insertion delay                                  2.148 ns (limit 5.1) PASS
    hold buffer share of cell area                   0.464 %  (limit 10) PASS
    clock_report: slow PASS
    skew over both levels                            0.123 ns (limit 0.7) PASS
    insertion delay                                  0.949 ns (limit 5.1) PASS
    clock_report: fast PASS
    boundary_report: func slow PASS
    boundary_report: func fast PASS
    scan_shift: rbf_top PASS
    reset_x: no unknown control output in 14185 core cycles from the first reset, every lane valid in 402
    PASS top utilization at the floorplan 0.515 (planned 0.52 within 0.02)
    own-checks: PASS

The sample ports' budgets count from the mean clock arrival at the top's own registers, 1.975 ns at the slow corner
and 0.829 ns at the fast one (1.964 ns and 0.822 ns over the south band's I/O registers alone). Against those the
sample inputs keep 3.266 ns of setup slack and 0.094 ns of hold, and the outputs 2.688 ns and 0.103 ns, at the slow and
fast corner respectively.

.. list-table:: Before and after, flat checks
   :header-rows: 1

   * - Figure
     - First floorplan (``signoff_clean``)
     - Floorplan at 52%
   * - Flat setup, ``func`` slow
     - +0.904 ns
     - +0.715 ns
   * - Flat hold, ``func`` fast
     - +0.054 ns
     - +0.049 ns
   * - Skew between levels, slow
     - 0.361 ns (over the 0.3 ns share)
     - 0.131 ns
   * - Skew over both levels, slow
     - 0.444 ns
     - 0.290 ns
   * - Top utilization at the floorplan
     - 0.362
     - 0.515

The stricter antenna deck is recorded in ``antenna_strict``.

Sign-off from a clean checkout
==============================

``make signoff THREADS=14`` in a fresh clone of commit ``779f181`` rebuilt both levels from synthesis to GDS (RTL as
frozen, with the change after the freeze at ``539b19b``), ran the full sign-off of the partition and then of the top,
and then the project's own checks. It took about 20 minutes for the two sign-off runs.

The first such run, at commit ``62d56a3``, failed only the ``record`` check at each level: the workload power had moved
by 3% after the load-flag changes (17.68 to 18.24 mW in the partition, 80.71 to 82.85 mW at the top), against 2%.
The power figures were recorded again with ``--only power --record`` (commits ``62d56a3`` and ``779f181``), and the
second run gave::

    SIGNOFF PASS rbf_lanes: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` was not applicable because the clone stood outside the project's usual place; it passes in the project's own
checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbf_lanes``
     - ``rbf_top``
   * - Setup slack, slow corner
     - +1.001 ns
     - +0.904 ns
   * - Hold slack
     - +0.068 ns
     - +0.054 ns
   * - Clock latency and skew at the level's own registers
     - 1.127 ns, 0.062 ns
     - 2.114 ns, 0.213 ns
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Static drop
     - 0.066%
     - 0.109%
   * - Workload power
     - 18.24 mW
     - 82.85 mW
   * - Mutants caught, all and control
     - 90.0%, 85.0%
     - 96.7%, 85.0%
   * - Lines and branches covered
     - 99.3%, 98.3%
     - 99.3%, 98.2%

The own checks on the same netlists and parasitics::

    flat_timing: func slow setup WNS    0.904 ns TNS      0.000 ns PASS
    flat_timing: func fast hold  WNS    0.054 ns TNS      0.000 ns PASS
    skew over both levels                            0.444 ns (limit 0.7) PASS
      share between levels                           0.361 ns (limit 0.3) OVER
    insertion delay                                  2.330 ns (limit 5.1) PASS
    hold buffer share of cell area                   0.422 %  (limit 10) PASS
    scan_shift: rbf_top PASS
    reset_x: no unknown control output in 14185 core cycles from the first reset, every lane valid in 402
    FAIL top utilization at the floorplan 0.362 (planned 0.52 within 0.02)

At the fast corner the skew is 0.173 ns and the insertion delay 1.026 ns. The slow-corner share between the levels is
0.061 ns over the plan's allotment, while the total skew is within its limit. The top's utilization is the one miss,
listed under ``area_check`` in ``signoff/pending``. ``make signoff`` therefore ends with an error from the own checks.

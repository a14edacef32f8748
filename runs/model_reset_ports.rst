Reset ports in the top's timing models
======================================

The top's timing models are written by ``write_timing_model`` on the routed top with propagated clocks, one for each
mode and corner. An input's check arc in such a model is the delay to the register plus its setup or recovery time,
less the clock latency at that register, so that it counts from the edge at the block's clock pin. ``rst_core_n`` and
``rst_reg_n`` are bounded in the constraints by ``set_max_delay -ignore_clock_latency`` (4.0 ns in ``func``, 20.0 ns in
``shift``) and have no hold check. Flat timing measures such a bound without clock latency, but the model still takes
the latency off, so the model reported the reset paths better than the layout by the insertion delay of the
registers that they reach. The model check had no limit on the error, so it passed.

Check
-----

``scripts/model_compare.py`` now fails where the model is optimistic at any port by more than a limit given by the
Makefile (``--tolerance-ps 20``, the same for every port). Pessimistic errors are reported only. The failures it
already had, for a figure on one side only or a port that is timed by neither side, are kept. On the port tables of
the clean-checkout run of ``b38e6bb`` it fails on both reset ports in every mode and corner::

    Optimistic by more than 20 ps:
      func slow rst_core_n clk_core max_delay: flat 0.4426 ns, model -1.7790 ns, 2221.6 ps optimistic
      ...
      shift slow rst_core_n clk_core max_delay: flat 7.9085 ns, model 3.3918 ns, 4516.7 ps optimistic
      ...
    model_check: FAIL, 12 figures more than 20 ps optimistic (worst 4516.7 ps)

Fix
---

The first attempt wrote a second model with ideal clocks in the session of the normal model and took the reset
checks from it. It cleared ``func``, but in ``shift`` ``rst_core_n`` against ``clk_core`` stayed 2358.5 ps (slow) and
745.6 ps (fast) optimistic. In ``shift`` the reset reaches every register of the partitions through the synchronizer
bypass, and that session times the partitions with their own abstract. The abstract takes the partition's clock
latency off its ``rst_core_n`` check in the same way, and it is written from the ``func`` constraints only.

The ideal-clock model is therefore written from both levels flat (``scripts/ideal_model.tcl``), with the netlists
and sign-off parasitics that flat timing reads. The same session lists each input whose late or early paths all end
in a path delay exception with no capture clock latency. ``scripts/model_splice.py`` then replaces the setup and
recovery checks of those inputs (hold and removal for an early bound) in the normal model by those of the ideal one,
and copies the lookup-table templates that they use under new names. The rest of the model is unchanged, byte for
byte, from the model of ``b38e6bb``. The session found the same two ports in every mode and corner::

    ideal_model: func slow, bounded without clock latency: rst_core_n max (8 ends), rst_reg_n max (3 ends)
    ideal_model: shift slow, bounded without clock latency: rst_core_n max (14306 ends), rst_reg_n max (39 ends)
    model_splice: rst_core_n (2 arcs), rst_reg_n (1 arcs) from the ideal-clock model, 2 templates added

Results
-------

``make handoff THREADS=4 CHECK_THREADS=4`` on the layouts of ``b38e6bb`` (hand-off of the layouts of ``b38e6bb``,
model fix commit ``e5c122f``) gave::

    model_check: PASS, 2764 figures compared in 4 tables, none on one side only, at most 16.4 ps optimistic and
    17.6 ps pessimistic

.. list-table:: Reset ports, delay to the checks against the bound (ns), and the model's error (ps)
   :header-rows: 1

   * - Mode, corner
     - Port, clock
     - Flat
     - Model before
     - Error before
     - Model after
     - Error after
   * - ``func``, slow
     - ``rst_core_n``, ``clk_core``
     - 0.4426
     - -1.7790
     - 2221.6 optimistic
     - 0.4583
     - 15.7 pessimistic
   * - ``func``, slow
     - ``rst_core_n``, ``clk_reg``
     - 0.3285
     - -0.4385
     - 767.0 optimistic
     - 0.3353
     - 6.8 pessimistic
   * - ``func``, slow
     - ``rst_reg_n``, ``clk_reg``
     - 0.3623
     - -0.4513
     - 813.6 optimistic
     - 0.3709
     - 8.6 pessimistic
   * - ``func``, fast
     - ``rst_core_n``, ``clk_core``
     - 0.1804
     - -0.7225
     - 902.9 optimistic
     - 0.1842
     - 3.8 pessimistic
   * - ``func``, fast
     - ``rst_core_n``, ``clk_reg``
     - 0.1304
     - -0.1966
     - 327.0 optimistic
     - 0.1324
     - 2.0 pessimistic
   * - ``func``, fast
     - ``rst_reg_n``, ``clk_reg``
     - 0.1427
     - -0.2228
     - 365.5 optimistic
     - 0.1448
     - 2.1 pessimistic
   * - ``shift``, slow
     - ``rst_core_n``, ``clk_core``
     - 7.9085
     - 3.3918
     - 4516.7 optimistic
     - 7.9243
     - 15.8 pessimistic
   * - ``shift``, slow
     - ``rst_core_n``, ``clk_reg``
     - 3.3870
     - 2.5694
     - 817.6 optimistic
     - 3.4034
     - 16.4 pessimistic
   * - ``shift``, slow
     - ``rst_reg_n``, ``clk_reg``
     - 1.8642
     - 1.0495
     - 814.7 optimistic
     - 1.8715
     - 7.3 pessimistic
   * - ``shift``, fast
     - ``rst_core_n``, ``clk_core``
     - 2.9550
     - 1.3141
     - 1640.9 optimistic
     - 2.9590
     - 4.0 pessimistic
   * - ``shift``, fast
     - ``rst_core_n``, ``clk_reg``
     - 1.3780
     - 1.0080
     - 370.0 optimistic
     - 1.3823
     - 4.3 pessimistic
   * - ``shift``, fast
     - ``rst_reg_n``, ``clk_reg``
     - 0.7286
     - 0.3579
     - 370.7 optimistic
     - 0.7307
     - 2.1 pessimistic

The flat tables and every model figure of the sample, register and scan ports are the same as in ``b38e6bb``'s
hand-off (at most 16.4 ps optimistic and 17.6 ps pessimistic, both on ``scan_in[8]`` at the fast corner). The six
spliced models read in the router, OpenROAD and OpenSTA with no warning. The remaining reset error is pessimistic in
every case. The ideal clocks reach the registers with no transition, which changes their recovery time, and this is
the likely cause. It was not looked into further.

Scan enable and the flat model
------------------------------

Once ``shift`` timed ``scan_en`` (runs record ``scan_enable``), the top's ``scan_en`` was bounded into the register
side's scan flops (30 ns, ``-ignore_clock_latency``) and timed against ``clk_core`` everywhere else. The bounded
inputs are therefore found clock by clock, and only the checks against that clock are spliced::

    top_model: shift slow, bounded without clock latency: rst_core_n to clk_core max (14221 ends), rst_core_n to
      clk_reg max (85 ends), rst_reg_n to clk_reg max (39 ends), scan_en to clk_reg max (139 ends)
    model_splice: rst_core_n (2 arcs against clk_core/clk_reg), rst_reg_n (1 arcs against clk_reg), scan_en (1 arcs
      against clk_reg) from the ideal-clock model, 3 templates added

The models written from the top with the partition's abstract then failed the check on ``scan_en`` against
``clk_core`` in ``shift`` at the slow corner, 23.3 ps optimistic: the worst path runs through a partition's own
enable tree, and the abstract's arc carries its own error on it. Both models of each mode and corner are now written
in one session on both levels flat (``scripts/top_model.tcl``), and the top's own session writes only the abstract.
On the layouts of the scan enable tree (build of commit ``300aca1``, the same layouts as the closing run)::

    scan_en     clk_core  setup      1      1.9977   1.9932    4.5            0.0             scan_en
    model_check: PASS, 2770 figures compared in 4 tables, none on one side only, at most 10.8 ps optimistic and
      14.5 ps pessimistic

Reset ports there: at most 14.5 ps pessimistic (``func`` slow), 11.1 ps (``shift`` slow), 3.6 and 3.0 ps at the fast
corner, none optimistic.

Not checked
-----------

``make handoff`` compares the models at the slow and fast corners only. The typical models are written and spliced
by the same rule. A comparison by hand at the typical corner, with the port timing script on the same netlists,
gave the reset ports at most 8.3 ps pessimistic (before the fix, 483.1 to 2659.2 ps optimistic) and every other port
within 16.4 ps. ``make signoff`` and the own checks were not run again, since no layout, constraint or sign-off input
changed.

The partition's own timing views (``rbf_lanes/abstract_*.lib`` of the hand-off) still take the partition's clock
latency off the ``rst_core_n`` check, and they are written from the ``func`` constraints only. They are written by
the layout flow and feed the top's budget views, so changing them would run the top's layout again. They were left
as they are.

Flat checks on the interface's port reference
=============================================

The top's port budgets count from the mean clock arrival at the top's own registers (Emmet-RBF integration notes,
Clock). The constraints take that reference from ``at_mean_arrival``, which picks the register clock pin nearest the
mean. The top's sign-off and the view-against-flat check timed the top with the partition views, so the procedure saw
the top's registers only. Every other flat session of the own checks read the constraints as they are, and with both
levels flat the procedure counted the partitions' registers too (runs record ``views_signoff``). It picked a
partition register at both corners, on the build of ``464118f``::

    probe: func slow core u_lanes0/u_lane0.u_logic.u_farrow.c3_q[6]$_DFF_P_/CLK early 2.202796 late 2.434669 mean 2.318736772023485
    probe: func slow top-ref u_south.out_data[37]$_DFF_PP0_/CLK early 2.166759 late 2.394839
    probe: func fast core u_lanes2/u_lane0.u_logic.u_step.u_state[11].state_r[31]$_DFF_PP0_/CLK early 0.950742 late 1.050820 mean 1.0007829637213
    probe: func fast top-ref u_gen.u_slope.term_r[25]$_DFF_P_/CLK early 0.928387 late 1.026112

The flat reference was 36.0 ps later (early arrival) and 39.8 ps later (late arrival) than the top's at the slow
corner, and 22.4 and 24.7 ps later at the fast corner. ``clk_reg`` has no register in a partition, so its reference
was the same either way.

Fix
---

``scripts/port_reference.tcl`` times the top's routed netlist with the partition views that the top's sign-off reads
and the top's sign-off parasitics, and writes ``build/checks/GRADE/reference/MODE-CORNER.ref``::

    port_reference: func slow clk_core counts from u_south.out_data[37]$_DFF_PP0_/CLK, mean arrival of the top's registers 2.2808 ns
    port_reference: func slow clk_reg counts from u_reg_side.command_address[13]$_DFFE_PP_/CLK, mean arrival of the top's registers 1.3142 ns

Every flat session (flat timing, boundary report, endpoint margin, partition budget, clock report, the top's models
and port tables of the hand-off), both sessions of ``make view-flat`` and the top's standalone SDCs read that file.
``scripts/reference_sdc.tcl`` replaces each ``at_mean_arrival`` call in a copy of the constraints with the register,
and once the constraints are read it writes them back from the timer and requires every input and output delay of
that clock to count from it. A flat session now reports, for example::

    reference_sdc: 519 port budgets of clk_core count from u_south.out_data[37]$_DFF_PP0_/CLK, the top's own reference (mean arrival of the top's registers 2.2808 ns)
    flat_design: func slow mean clk_core arrival over every register, the partitions' included, 2.3187 ns; the budgets count from the top's registers' reference

Flat timing now also reports the worst setup and hold slack of the ``clk_core`` paths from the block's inputs and to
its outputs.

Port figures before and after
-----------------------------

Worst slack in ns of the ``clk_core`` paths from the block's inputs and to its outputs, flat, before (the constraints
as they are) and after (the top's reference). The before figures come from the flat sessions of ``9b8d186`` with the
new report lines added, on the build of ``464118f``; the after figures from ``make own-checks-132`` and ``make
own-checks-133`` of this change on the same build. Input setup is the recovery check of ``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - Grade, mode, corner
     - Input setup (``rst_core_n``)
     - Input hold (``scan_in[2]``)
     - Output setup (``scan_out[1]``)
     - Output hold
   * - 120 MHz, ``func``, slow
     - +1.206 → +1.245
     - +0.326 → +0.289
     - +2.084 → +2.087
     - +0.239 → +0.317 (``scan_out[4]``)
   * - 120 MHz, ``func``, fast
     - +2.805 → +2.830
     - +0.106 → +0.084
     - +3.572 → +3.600
     - +0.046 → +0.088 (``out_data[22]``)
   * - 133 MHz, ``func``, slow
     - +0.806 → +0.845
     - +0.326 → +0.289
     - +1.251 → +1.254
     - +0.239 → +0.317 (``scan_out[4]``)
   * - 133 MHz, ``func``, fast
     - +2.405 → +2.430
     - +0.106 → +0.084
     - +2.739 → +2.767
     - +0.046 → +0.088 (``out_data[22]``)
   * - both grades, ``shift``, slow
     - +10.053 → +10.092
     - +0.326 → +0.289
     - +27.451 → +27.453
     - +0.239 → +0.317 (``scan_out[4]``)
   * - both grades, ``shift``, fast
     - +16.061 → +16.085
     - +0.106 → +0.084
     - +28.939 → +28.967
     - +0.046 → +0.088 (``out_data[22]``)

No port path fails. Input hold lost what the earlier reference had given it, 36.0 ps at the slow corner and 22.4 ps
at the fast corner. Output setup moved by only 2.5 ps, not by the 36 ps of the reference: the top's register shares
more of the tree with the launching registers than the partition's did, so the timer's reconvergence credit grew by
as much (``scan_out[1]``, slow)::

    before  u_lanes0/u_lane0.u_logic.u_farrow.c3_q[6]$_DFF_P_/CLK  10.5358   clock reconvergence pessimism 0.0709   slack 2.0840
    after   u_south.out_data[37]$_DFF_PP0_/CLK                     10.4998   clock reconvergence pessimism 0.1094   slack 2.0865

Output hold counts from the reference's late arrival and gains the later reference's 39.8 ps and the larger credit.
The top's sign-off counts the same way and passes on every one of these paths.

Other figures that moved, both grades alike but for the period:

* Flat ``func`` setup at the fast corner, whose worst path is the recovery of ``rst_core_n``: +2.805 → +2.830 ns at
  120 MHz and +2.405 → +2.430 ns at 133 MHz. The top's sign-off gives +2.8295 and +2.4295 ns on that path, so flat
  timing now agrees with it where it had been 24.6 ps lower. Every other flat WNS is unchanged.
* Boundary report, sample ports (120 MHz, slow / fast): inputs setup 2.812 → 2.852 / 4.065 → 4.090 ns, inputs hold
  0.356 → 0.320 / 0.107 → 0.085 ns, outputs setup 2.680 → 2.760 / 3.796 → 3.791 ns, outputs hold 0.258 → 0.407 /
  0.047 → 0.088 ns. At 133 MHz each setup figure is 0.833 ns less and the hold figures are the same.
* ``scan_en`` in ``shift``: 40 ps earlier at the slow corner. Flat setup +14.918 → +14.958 ns, hold +1.480 → +1.444
  ns (slow), +0.599 → +0.577 ns (fast); into a partition +25.231 → +25.271 and +1.047 → +1.024 ns. The top's part at
  the partitions' ``scan_en`` pins fell from 12.457 to 12.417 ns against its 14.0 ns budget.
* The partition-budget figures of ``func``, the view-against-flat tables, the clock reports and the partition
  boundary rows are unchanged.

The hand-off's views, the top's models and the standalone SDCs came out byte for byte as before. The port tables of
the model check moved by 0.1 ps at most, in the last digit.

The project's checks and the sign-off's own session can pick different registers where two lie equally near the
mean: at the slow corner the sign-off's session names ``u_south.out_data[55]``, whose arrival differs from
``out_data[37]``'s by 0.4 ps early and 0.5 ps late. Over the three corners and both clocks the two picks are at most
0.5 ps apart (the fast corner's ``u_reg_core.hold_high[2]`` against ``u_gen.u_slope.term_r[25]``, 0.1 ps).

Seen failing
------------

``make port-reference-probes`` runs flat timing of ``func`` at the slow corner on four bad inputs from
``tests/cases/port_reference`` and passes only when each is refused::

    port-reference-probes: partition_register_ref refused: Error: flat_timing.tcl, 1 reference_sdc: a port budget of clk_core counts from u_lanes0/u_lane0.u_logic.u_farrow.c3_q[6]$_DFF_P_/CLK, a register of the partition u_lanes0
    port-reference-probes: other_corner_ref refused: Error: flat_timing.tcl, 1 reference_sdc: build/checks/rbf_top_132/reference/func-fast.ref is not written for func slow (mode func corner fast)
    port-reference-probes: partition_register_sdc refused: Error: flat_timing.tcl, 1 reference_sdc: a port budget of clk_core counts from u_lanes0/u_lane0.u_logic.u_farrow.c3_q[6]$_DFF_P_/CLK, a register of the partition u_lanes0
    port-reference-probes: raised_budget_sdc refused: flat_timing: func slow setup clk_core output ports, worst slack -0.0135 ns at scan_out[1] (145 ports timed)
    port-reference-probes: PASS, 4 bad inputs refused

The first is the reference file with the register that the procedure picks flat; the third names the same register
in a copy of the constraints; the fourth raises the output budget of the core's scan ports from 3.7 to 5.8 ns, past
the 2.087 ns slack of ``scan_out[1]``.

Closing run
-----------

A clean checkout of ``d873604`` with an empty home and 8 threads; CI (``.ci/run`` in a fresh clone of the same commit,
empty home) ran beside it and passed in 978 s.

* ``make signoff`` took 32.1 minutes. The rebuilt levels of 1.3 matched the start digests of ``162d3e1`` and the
  rebuilt 1.3.1 top its digest, and after the 1.3.2 change ``make layout-digest`` found both final layouts equal to the
  digests in ``eco/132/release``. SIGNOFF PASS for ``rbf_lanes`` (29 checks), ``rbf_top_132`` (31), ``rbf_lanes_133``
  (29) and ``rbf_top_133`` (30), and the 72 figures of these four configurations in ``signoff.csv`` came out equal.
  ``make own-checks-132`` and ``make own-checks-133`` passed with the port figures of the table above, to the last
  digit, and with ``port-reference-probes`` (four bad inputs refused), ``eq-top`` (1,133 points), ``eq-partition``
  (627 and 22,380 points), ``view-arcs`` and ``view-flat`` (at most 9.7 ps optimistic) at both grades.
* ``make handoff`` took 6.1 minutes and passed at both grades. Every view, model, standalone SDC, abstract, netlist and
  pin table equals that of the closing run of ``464118f`` byte for byte; the GDS files differ only in the dates of their
  library and structure records, the SPEF files in their date line, and the views' provenance records name this
  run's files.
* ``signoff run --release`` of the four configurations on the same build: SIGNOFF PASS for each, in 13.5 minutes,
  two at a time. The stricter antenna deck was not run again: both layouts equal the digests of the build on which it
  found no violation.

::

    layout-digest: PASS
    SIGNOFF PASS rbf_lanes: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rbf_lanes_133: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rbf_top_132: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS rbf_top_133: 30 passed; not applicable: lock, frozen, rebuilt, faults
    flat_timing: func slow hold  clk_core input ports, worst slack 0.2895 ns at scan_in[2] (114 ports timed)
    flat_timing: func fast hold  clk_core input ports, worst slack 0.0838 ns at scan_in[2] (114 ports timed)
    eq-top: EQUIVALENT in 7.4 s, 1133 compare points (169 outputs, 0 register inputs, 964 box pins), registers 1436 and 1460, 6 boxes, 22588 fill and decap cells dropped, 1 load cells let off, 220 MB
    port-reference-probes: PASS, 4 bad inputs refused
    own-checks-132: PASS
    own-checks-133: PASS
    model_check: PASS, 4155 figures compared in 6 tables, none on one side only, at most 11.4 ps optimistic and 24.8 ps pessimistic

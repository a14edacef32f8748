Partition views from sign-off parasitics (hand-off B)
=====================================================

Release 1.3.2's top signed off, and its hand-off shipped, with partition views that the layout flow wrote with its own
extraction (runs record ``partition_views``). Hand-off B writes the views again from the parasitics of the partition's
sign-off run of each grade and holds them to the partition's own timing and to flat timing. No layout changes: the
partition and the 1.3.2 top are held to the digests in ``eco/132/release``.

The first figures below come from the clean-checkout build of ``f0bd655`` (the release's own closing run), with the
views and checks of this hand-off run on it by hand; the closing figures come from the clean-checkout run named at
the end.

Layouts held
------------

``scripts/start_digest.py --with-metal`` wrote the digests from that build: 77,408 instances and 32 layers of the
partition, 32,743 instances and 36 layers of the 1.3.2 top (the partition's shapes included, since the top's GDS holds
them), in 7 s and 8 s. ``make layout-digest`` was seen failing on a copy of each GDS with one wire moved 0.48 um up::

    start-digest rbf_lanes: FAIL 1 records differ from eco/132/release/rbf_lanes.digest (f0bd655)
      layer Metal2.drawing 10/0: digest 708602 7175e0c1..., rebuilt 708602 b91f6215...
    start-digest rbf_top: FAIL 1 records differ from eco/132/release/rbf_top.digest (f0bd655)
      layer Metal3.drawing 30/0: digest 1587201 7d1c45ed..., rebuilt 1587201 45910217...

The moved wires were a Metal2 segment of net ``_00021_`` in the partition and a Metal3 segment in the top: the shape
count stays and only the digest tells them apart.

Provenance of the parasitics
----------------------------

``scripts/view_provenance.py`` passed on both runs of the build and was seen failing on each way that a wrong file can
come in::

    copy of the run in another folder:
      FAIL .../a/rbf_lanes/parasitics/slow_1p08V_125C.tcl was not written for .../a/rbf_lanes/parasitics
    routed partition written after the run (a copy of final.odb):
      FAIL build/signoff/rbf_lanes/parasitics/slow_1p08V_125C.spef (2026-12-25 14:48:35) is older than the routed
      partition (2026-12-25 17:28:25)
    the 133 MHz run's typical parasitics copied into a replica of the 120 MHz run:
      FAIL .../typ_1p20V_25C.spef (2026-12-25 17:28:27) was not written during the run .../rbf_lanes
      (2026-12-25 14:48:16 to 2026-12-25 15:01:42)
    the 133 MHz top configuration given to the 120 MHz run:
      FAIL signoff/rbf_top_133.toml takes the partition's verdict from build/signoff/rbf_lanes_133/report.json, not
      from build/signoff/rbf_lanes/report.json

It does not tell apart a file copied with its time stamp (``cp -p``) from the other grade's run of the same minute.
The two runs extract the same layout with the same rules, and their files are equal but for the date line
(``14:48:32`` and ``14:48:34``), so such a copy changes no figure.

Views against the partition's own timing
----------------------------------------

The six views of each run took 17 s with four threads, one session each. ``make view-arcs-rbf_lanes`` on them, and the
same tables taken on the flow's views (``build/flow/rbf_lanes/abstract_CORNER.lib``, one view for both modes), gave the
ranges below: the view's figure less the partition's, positive where the view is optimistic (ps; capacitance in %).

.. list-table:: Optimism of each view against the partition's own timing, ``func`` views, both grades alike
   :header-rows: 1

   * - Figure
     - Corner
     - Flow's views
     - New views
   * - Input setup (``rst_core_n`` apart)
     - slow / typical / fast
     - -75.8 to +9.3 / -49.9 to -2.3 / -51.7 to -9.5
     - -0.1 to +0.1 at every corner
   * - ``rst_core_n`` (bound with recovery)
     - slow / typical / fast
     - +1,295.5 / +821.7 / +550.8
     - -12.5 / -6.1 / -3.0
   * - Input hold
     - slow / typical / fast
     - +8.9 to +84.0 / +6.9 to +54.2 / +8.3 to +48.6
     - -0.1 to +0.1
   * - Clock to output, late
     - slow / typical / fast
     - +70.9 to +139.6 / +21.5 to +42.6 / +0.9 to +19.3
     - -2.2 to -1.5 / -0.4 to -0.1 / -0.4 to 0.0
   * - Clock to output, early
     - slow / typical / fast
     - -120.2 to -65.3 / -39.3 to -21.7 / -18.0 to -2.5
     - -0.4 to +0.1
   * - Input pin capacitance (view against partition)
     - slow / typical / fast
     - -9.2 to +3.3% / +0.4 to +6.3% / +1.9 to +17.9%
     - -0.3 to +0.3%
   * - Verdict
     -
     - FAIL, 1,704 faults in the six cases
     - PASS

The new views are within 0.1 ps of the partition on every clocked figure and pessimistic on the rest: ``rst_core_n``
takes its check from an ideal-clock model whose registers see a clock with no transition, and the late clock to output
is read from the view's table at the output load rather than computed on the wire. In ``shift`` the figures are the
same but for ``rst_core_n``, which reaches 3,441 ends through the synchronizer bypass (-10.1, -5.6 and -3.6 ps), and
``scan_en``, which only the ``shift`` views time (the flow's views: +11.2 ps on its setup and +11.5 ps on its hold at the
slow corner, +27.5 ps on its hold at the fast corner; the new views 0.1 ps at most). The flow's views were worst on ``rst_core_n`` in ``shift``: 5,658.8 ps
optimistic at the slow corner. The own side counts ``rst_core_n`` in ``shift`` at 5.366 ns at the slow corner; the
runs record ``partition_views`` gave 5.401 ns, with the driving cell that the constraints copy now leaves out.

The views of the two grades are equal but for the library name: the period enters no arc, and the 133 MHz bound of
``rst_core_n`` (3.6 ns) is not an arc either.

Tables against the flow's views
-------------------------------

``scripts/view_tables.py`` read every table of each new view at the indices of the flow's view of its corner
(``rst_core_n`` left out). New less flow's, ps:

.. list-table:: ``func`` views, new less flow's
   :header-rows: 1

   * - Tables
     - Slow
     - Typical
     - Fast
   * - Clock to output (``rising_edge`` cell rise and fall)
     - +65.0 to +136.2
     - +17.1 to +44.7
     - -1.9 to +24.7
   * - Output transition
     - 0.0 to +7.6
     - -0.1 to +7.1
     - -0.8 to +6.9
   * - Input setup (``setup_rising``)
     - -75.8 to +12.2
     - -51.1 to +1.0
     - -51.8 to -5.0
   * - Input hold (``hold_rising``)
     - -1.7 to +84.1
     - +2.6 to +55.3
     - +5.4 to +52.9
   * - Clock tree path, min and max
     - +51.8 to +78.8
     - +25.3 to +37.1
     - +2.4 to +30.6
   * - Minimum pulse width
     - +5.1 to +21.0
     - +3.6 to +34.8
     - +1.2 to +36.0
   * - Minimum period
     - +37.2
     - -44.1
     - -68.4
   * - Input pin capacitance (%)
     - -3.1 to +9.3
     - -5.8 to -1.0
     - -15.2 to -1.9

The flow's views also carry ``scan_en`` arcs in ``func``, since the flow writes them with ``scan_en`` free; the new
``func`` views hold it low as the ``func`` constraints do, and only the ``shift`` views time it. The ``shift`` views
differ from the flow's as the ``func`` views do, but for input setup, which reaches +15.8 ps at the slow corner.

The sign-off extraction gives larger wire capacitance (its scale is 1.12) and so a later clock tree inside the
partition: clock to output and input hold grow, input setup shrinks. The minimum period of the slow view is now the
partition's own: 7.495 ns, 4.7 ps under the 133 MHz period, as the partition's sign-off at 7.5 ns gives (+5 ps).

The top with the views against flat timing
------------------------------------------

``make view-flat`` times the top with the views of each mode in one session and both levels flat in another, mode by
mode and corner by corner, and takes at each pin of the four partitions but the clock the worst setup and the worst
hold slack of the paths through it. Each session took 0 to 6 s; a grade took about 30 s with four threads.

The first run on the new views failed with 36 faults at each grade, on two causes:

* ``rst_core_n`` in ``func``, removal (12 faults, one side only). The top drives the pin from its reset register
  stage, and flat timing times removal at the partition's reset synchronizer (1.945 ns at the slow corner, 0.64 ns at
  the fast corner). The views had no removal arc, since the partition's ``func`` constraints exempt it for an
  asynchronous port. The ``func`` constraints copy of the views now leaves that exception out, so the ``func`` views
  carry the check and the top's sign-off times it as flat timing does.
* ``scan_en`` and ``rst_core_n`` in ``shift``, setup, up to 49.0 ps optimistic. Both start at a top port, whose budget
  counts from the mean clock arrival at the top's own registers (Emmet-RBF integration notes, Clock). With the views
  the procedure counts the top's 1,318 registers, as the top's sign-off does; flat, it counts the partitions' too and
  lands 37.9 ps later at the slow corner (2.3187 against 2.2808 ns; 37.1 ps typical, 23.6 ps fast), which moved the
  ports' launch by as much. The flat session now reads a copy of the top's constraints that names the register that
  the views session picks. The views' own error on those two pins was then 9.2 ps optimistic on ``scan_en`` and
  pessimistic on ``rst_core_n``.

The flat timing of the project's own checks keeps the constraints as they are, so its port paths count from the later
reference: against the interface, its hold at the block's input ports and its setup at the block's output ports are
up to 38 ps optimistic at the slow corner, and the other two sides as much pessimistic. The top's sign-off counts
from the top's own registers, as the interface does, and passes on those paths. Later, every flat session was put on
the top's own reference (runs record ``port_reference``): input hold lost 36 ps, and output setup moved by only 2.5 ps,
because the timer's reconvergence credit grew with the new reference.

.. list-table:: ``make view-flat``, views of the run of each grade against flat timing (identical at both grades but
   for the slacks of ``func``)
   :header-rows: 1

   * - Views
     - Result
   * - New views, each mode its own
     - PASS at both grades; at most 9.7 ps optimistic (``u_lanes0/upd_slope[12]`` setup, slow), 8.2 ps typical, 8.5 ps
       fast (``u_lanes1/scan_in[1]`` hold); 528 pins compared in ``func`` and 532 in ``shift`` (``scan_en`` and
       ``test_mode`` are constant in ``func``, ``test_mode`` in ``shift``)
   * - New ``func`` views in both modes, as the top's sign-off reads them
     - FAIL, 36 faults: in ``shift``, ``rst_core_n`` 4,350.9 ps optimistic at the slow corner (2,700.9 typical,
       1,736.9 fast), and ``scan_en`` timed by flat alone (setup +25.312 ns at the slow corner, hold +1.024 ns at the
       fast corner at ``u_lanes1``)
   * - The flow's views (one view for both modes)
     - FAIL, 2,636 faults: ``scan_out[1]`` setup 135.0 ps optimistic in ``func`` at the slow corner, ``lane_in_data``
       hold up to 46.1 ps at the typical corner, ``rst_core_n`` removal timed by flat alone in ``func``, and
       ``rst_core_n`` 5,711.6 ps optimistic in ``shift`` at the slow corner

The ``func`` views are pessimistic on the release of ``rst_core_n`` from the top's register stage by the partition's
clock latency (1,370.4 ps at the slow corner, 878.9 typical, 593.8 fast), since its check comes from the ideal-clock
model; flat timing gives that path +3.239 ns at the slow corner.

The check was also seen failing on tables cut short, on a table whose session did not finish, on a slack that is not
a number, on a pin missing from one placement, on a folder in place of a table, on a view that does not exist, and on
the partition's parasitics given as the top's (10,286 drivers unannotated).

Equivalence of the routed partition
-----------------------------------

``make eq-partition`` on the same build, with four threads:

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
   * - Global-placement netlist against the RTL, ``scan_en`` and ``test_mode`` low, scan outputs taken off
     - EQUIVALENT, 627 compare points (34 outputs, 225 register inputs, 368 SRAM pins), 4,378 and 4,426 registers,
       10.0 s
   * - Routed netlist against the global-placement netlist, register by register, ``scan_en`` and ``test_mode``
       free, ``scan_out`` kept
     - EQUIVALENT, 22,380 compare points (36 outputs, 21,976 register pins, 368 SRAM pins), 4,426 registers each
       side, 49,640 fill cells dropped, 2 antenna diodes let off, 1.0 s
   * - Detailed-placement netlist against the RTL (tried, not kept)
     - no answer: 78 points open in the fraction powers and the Farrow products when its 900 s budget ran out
       (exit 2). Detailed placement's setup repair rebuilds 86 cones, after which the synthesis hints no longer lead
   * - Routed netlist against the detailed-placement netlist (tried)
     - EQUIVALENT, 22,380 points, 1.0 s

Seen failing: the routed copy with the scan data nets of two flops swapped (NOT-EQUIVALENT at both flops), the routed
copy with one NAND2 made a NOR2 (13 bits of a Farrow product), the placed copy with one NAND2 made a NOR2
(``lane_out_data[22]``), and a budget of 3 s (no answer, exit 2, ``eq-partition: FAIL``).

Closing run
-----------

A clean checkout of ``464118f`` with an empty home and 8 threads; CI (``.ci/run`` in a fresh clone of the same commit,
empty home) ran beside it for its first 17 minutes and passed in 1,036 s.

* ``make signoff`` took 33.2 minutes. The rebuilt levels of 1.3 matched the start digests of ``162d3e1``, the rebuilt
  1.3.1 top its digest, and after the 1.3.2 change ``make layout-digest`` found both final layouts equal to the
  digests in ``eco/132/release``. SIGNOFF PASS for ``rbf_lanes`` (29 checks), ``rbf_top_132`` (31),
  ``rbf_lanes_133`` (29) and ``rbf_top_133`` (30). ``view_provenance`` passed on both partition runs between the
  partition's and the top's sign-off, and ``make own-checks-132`` and ``make own-checks-133`` passed, with
  ``eq-partition`` (627 and 22,380 points, EQUIVALENT), ``view-arcs`` and ``view-flat`` at both grades.
* The twelve views equal those written by hand on the clean build of ``f0bd655`` byte for byte, and so do the arc
  tables; the figures above stand.
* ``make handoff`` took 6.9 minutes and passed at both grades: the standalone SDCs within 0.4 ps of sign-off, the
  top's models at most 11.4 ps optimistic (4,155 and 2,073 figures), the supply pins and pin tables, and the views'
  checks, ``view_arcs`` and ``view_flat``, with the views of both modes in ``build/handoff/rbf_lanes`` and
  ``build/handoff/grade_133/rbf_lanes``.
* ``signoff run --release`` of the four configurations on the same build: SIGNOFF PASS for each, in 13 minutes, two
  at a time. The stricter antenna deck was not run again: both layouts equal the digests of the build on which it
  found no violation.

.. list-table:: Sign-off figures that moved, ``rbf_top_132`` and ``rbf_top_133`` against the clean run of ``f0bd655``
   :header-rows: 1

   * - Figure
     - First hand-off
     - Hand-off B
     - Cause
   * - Minimum period at the partitions' clock pin, slow / typical / fast, ``func``, 120 MHz
     - +0.875 / +3.520 / +5.089 ns
     - +0.838 / +3.565 / +5.158 ns
     - the view's ``minimum_period`` is now the partition's own (7.495 ns at the slow corner, 37.2 ps more than the
       flow's view; 44.1 and 68.4 ps less at the typical and fast corners)
   * - The same at 133 MHz, slow
     - +0.042 ns
     - +0.005 ns
     - the same: the partition's own slack at 7.5 ns is +5.2 ps
   * - Minimum pulse width at the partitions' clock pin, ``func``, slow / typical / fast
     - +3.605 / +3.823 / +3.938 ns (120 MHz)
     - +3.594 / +3.788 / +3.902 ns
     - the views' pulse-width tables, 5 to 36 ps larger with the sign-off extraction's later clock tree
   * - ``shift``: minimum period and pulse width
     - +32.542 and +19.438 ns at the slow corner
     - +32.505 and +19.427 ns
     - as in ``func``
   * - Timed endpoints
     - 9,693
     - 9,689
     - the ``func`` views hold ``scan_en`` low, as the ``func`` constraints do, so its four pins are no longer
       endpoints of the top in sign-off; ``scan_en`` is judged by flat timing and the ``shift`` views
   * - Power on the steady window, 120 / 133 MHz
     - 162.856 / 180.942 mW
     - 162.855 / 180.940 mW
     - the views' input pin loads (the top's nets into the partitions), -0.5 uW of clock power and -1.2 uW of
       switching
   * - Static drop, VSS, 120 / 133 MHz
     - 0.19992 / 0.22208%
     - 0.19975 / 0.22200%
     - follows the power

Every other figure of the four runs, setup and hold slack included (+0.851 and +0.018 ns, +0.043 ns at the top), is
unchanged; the partition's runs do not read the views and did not move at all.

Excerpts of the closing run (``make signoff`` log and ``build/views/rbf_lanes/arcs.log``)::

    SIGNOFF PASS rbf_lanes: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rbf_lanes_133: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rbf_top_132: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS rbf_top_133: 30 passed; not applicable: lock, frozen, rebuilt, faults
    eq-partition: PASS
    eq-placed: EQUIVALENT in 10.7 s, 627 compare points (34 outputs, 225 register inputs, 368 box pins) ...
    eq-routed: EQUIVALENT in 1.1 s, 22380 compare points (36 outputs, 21976 register inputs, 368 box pins) ...
    layout-digest: PASS
    own-checks-132: PASS
    own-checks-133: PASS
    view_arcs: PASS, 6 views, none optimistic by more than 20 ps, every input pin capacitance within 1%
    view_flat: PASS
    view_provenance: PASS rbf_lanes, 3 corners of parasitics written from 2026-12-25 17:53:46 to 2026-12-25 18:08:39, after the routed partition (2026-12-25 17:51:48), 2 modes, 1 top configurations
    view_provenance: PASS rbf_lanes_133, 3 corners of parasitics written from 2026-12-25 17:53:44 to 2026-12-25 18:09:08, after the routed partition (2026-12-25 17:51:48), 2 modes, 1 top configurations
    rbf_top_132 func slow: 528 pins compared (1056 checks), worst optimism +9.7 ps (u_lanes0/upd_slope[12] setup), worst pessimism +1370.4 ps (u_lanes2/rst_core_n setup), 0 faults
    rbf_top_132 func typ: 528 pins compared (1056 checks), worst optimism +8.2 ps (u_lanes1/scan_in[1] hold), worst pessimism +878.9 ps (u_lanes2/rst_core_n setup), 0 faults
    rbf_top_132 func fast: 528 pins compared (1056 checks), worst optimism +8.5 ps (u_lanes1/scan_in[1] hold), worst pessimism +593.8 ps (u_lanes2/rst_core_n setup), 0 faults
    rbf_top_132 shift slow: 532 pins compared (1060 checks), worst optimism +9.7 ps (u_lanes0/upd_slope[12] setup), worst pessimism +12.3 ps (u_lanes3/lane_out_data[12] setup), 0 faults
    rbf_top_132 shift typ: 532 pins compared (1060 checks), worst optimism +8.2 ps (u_lanes1/scan_in[1] hold), worst pessimism +8.9 ps (u_lanes0/lane_out_data[22] setup), 0 faults
    rbf_top_132 shift fast: 532 pins compared (1060 checks), worst optimism +8.5 ps (u_lanes1/scan_in[1] hold), worst pessimism +9.0 ps (u_lanes1/scan_in[1] setup), 0 faults
    func slow: 134 ports, 460 figures compared, untimed on both sides: scan_en max, scan_en min, test_mode max, test_mode min
        input setup              optimism of the view from   -12.5 ps (rst_core_n) to    +0.1 ps (upd_delay[20])
        input hold               optimism of the view from    -0.1 ps (cfg_skew[12]) to    +0.1 ps (lane_in_data[18])
        clock to output, late    optimism of the view from    -2.2 ps (lane_out_data[6]) to    -1.5 ps (scan_out[1])
        clock to output, early   optimism of the view from    -0.1 ps (lane_out_data[25]) to    +0.1 ps (lane_out_data[5])
        input pin capacitance    at most +0.35% (cfg_lane_en[1])
    ...
    view_arcs: PASS, 6 views, none optimistic by more than 20 ps, every input pin capacitance within 1%

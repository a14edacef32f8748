Emmet-RBF releases
==================

Release 1.5.0 is the signed-off release. Each release below is rebuilt from its commit in a clean checkout (``git
checkout COMMIT``, then ``make signoff`` and ``make handoff``), and its runs record gives the figures of its closing
run.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change
     - Runs record
   * - 1.5.0
     - ``d588393``
     - load flags of a lane that does not run dropped in every frame; both levels laid out again, ``REVISION``
       0x00010500
     - ``release_1_5_0``
   * - 1.4.0
     - ``bee595c``
     - ready count, window rule and SRAM pins through a core reset repaired; both levels laid out again, ``REVISION``
       0x00010400
     - ``release_1_4_0``
   * - 1.3.2, hand-off B
     - ``464118f``; own checks on the interface's port reference at ``d873604``
     - partition views from the partition's sign-off parasitics; masks, GDS and ``REVISION`` of 1.3.2
     - ``views_signoff``, ``port_reference``
   * - 1.3.2
     - ``f0bd655``
     - 133 MHz grade, metal-only change on the 1.3.1 top, ``REVISION`` 0x00010302
     - ``grade_133``
   * - 1.3.1
     - ``5e7fc76``
     - ``STATUS.realigned``, metal-only change on the 1.3 top, ``REVISION`` 0x00010301
     - ``metal_change``
   * - 1.3
     - ``162d3e1``
     - ``REVISION`` register and spare cells, both levels rebuilt
     - ``spare_cells``, ``scan_enable``
   * - 1.2
     - ``300aca1``
     - lower power (slot clock gates, shifting windows), both levels rebuilt
     - ``power_release_1_2``
   * - 1.1
     - ``f77b243``
     - ``STATUS.repeated`` and ``LINE`` as an ECO on the routed 1.0 top
     - ``eco_release_1_1``, ``signoff_release_1_1``
   * - 1.0
     - ``8360c0a``
     - first release
     - ``signoff_release``

The current branch builds release 1.5.0 alone. The change files, patches, stage scripts and sign-off configurations of
the metal-only changes of releases 1.3.1 and 1.3.2 stay in ``eco/``, ``flow/``, ``scripts/`` and ``signoff/``, and
commit ``d873604`` runs them.

Release 1.5.0
-------------

Release 1.5.0 is the design at commit ``d588393``, which builds it and its sign-off (``make signoff``, then ``make
handoff``). It repairs one fault of release 1.4.0 and lays out both levels again from synthesis, so every mask is new
(design plan, Release 1.5.0), and ``REVISION`` reads 0x00010500.

Changes against release 1.4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A slot's load flag is cleared at its phase in every frame in which its lane does not run, not only in a zone frame.
  At 3 lanes a group a stop whose stopping zone a realignment shortens no longer leaves the last lane load flags that
  the next prologue takes, so its outputs stay low until line 0 (design review AD1).
* The partition of the release is made in ``build/flow/rbf_lanes_150`` from the partition's clock tree by the closure
  stage, which builds the tree again from buffers alone and repairs setup with 0.95 ns in hand; the partition's
  abstract, views and GDS are written there.
* In the top's folder the closure stage gives each table read register whose setup slack from its table is short a
  clock buffer of its own, and the stages read the top's constraints with slews held to 0.75 ns
  (``constraints/rbf_top_140.*``, layout only) and repair with 1.2 ns in hand. The frozen stage scripts are unchanged.
* New runs ``stopcut`` and ``stopcut3`` (``make bench-repair``), and a last step of the partition's ``update_swap``
  run; ``restart`` and ``update_swap`` check the new rule. The raised-budget probe of ``make port-reference-probes``
  now raises the scan output budget to 8.0 ns, since the new layout met the old probe's 5.8 ns.

Sign-off state
~~~~~~~~~~~~~~

One ``make signoff`` in a clean checkout of commit ``d588393`` with an empty home rebuilt both levels from synthesis
and gave SIGNOFF PASS for ``rbf_lanes`` (29 checks) and ``rbf_top`` (30 checks) at 120 MHz and for ``rbf_lanes_133``
(29 checks) and ``rbf_top_133`` (30 checks) at 133 MHz, the record of ``runs/signoff.csv`` included. The lock is
compared only in the project's own folder, where the same configurations pass it. The project's own checks passed at
both grades (``make own-checks``, ``make own-checks-133``), the new runs and the three proofs included. ``make
handoff`` after it wrote and checked the views of both grades, and ``signoff run --release`` on the same build gave
SIGNOFF PASS for all four configurations. ``make antenna-strict`` found no violation on either level. The sign-off
command was at version 1.6d. ``make signoff`` took 36.8 minutes with 8 threads, two sign-off runs at a time.

.. list-table:: Main figures of release 1.5.0 against release 1.4.0
   :header-rows: 1

   * - Figure
     - 1.4.0, 120 / 133 MHz
     - 1.5.0, 120 / 133 MHz
   * - setup slack, partition, slow corner
     - +0.841 / +0.008 ns
     - +0.902 / +0.069 ns
   * - setup slack, top, slow corner
     - +0.873 / +0.040 ns
     - +0.892 / +0.059 ns
   * - hold slack, partition / top, fast corner
     - +0.073 / +0.053 ns
     - +0.068 / +0.052 ns
   * - power on the steady window, partition
     - 36.33 / 40.37 mW
     - 36.25 / 40.28 mW (goals 37.73 / 41.92)
   * - power on the steady window, top
     - 162.89 / 180.98 mW
     - 162.93 / 181.03 mW (goals 163.73 / 181.91)
   * - static drop, partition / top
     - 0.099 / 0.208%, 0.110 / 0.231%
     - 0.108 / 0.210%, 0.120 / 0.234%
   * - clock skew flat, slow / fast
     - 0.298 / 0.159 ns
     - 0.379 / 0.171 ns
   * - cells, partition / top, synthesized
     - 23,556 / 6,831
     - 23,674 / 6,821
   * - ``REVISION``
     - 0x00010400
     - 0x00010500

Open
~~~~

Nothing stands in ``signoff/pending``. At 133 MHz the partition keeps 69 ps of setup slack and the top 59 ps, and the
top's power stays 0.80 and 0.88 mW under its goals at 120 and 133 MHz. The tables' early clock and their late read
registers spread the top's own sinks 0.379 ns at the slow corner, over the plan's 0.3 ns share between the levels,
within the 0.7 ns skew limit. The top's own sign-off in ``shift`` at the partition pins and the layout flow's views
were not measured again, and no digest of the 1.5.0 layouts is kept. The other open points of release 1.4.0 stand.

Release 1.4.0
-------------

Release 1.4.0 is the design at commit ``bee595c``, which builds it and its sign-off (``make signoff``, then ``make
handoff``). It repairs three faults of release 1.3.2 and lays out both levels again from synthesis, so every mask is new
(design plan, Release 1.4.0), and ``REVISION`` reads 0x00010400.

Changes against release 1.3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A partition is ready 44 frames after a realignment, not 42, so a line that starts 42 or 43 frames after one no
  longer uses a sample written under the old phase (design review AC1).
* A slot's window shifts in every step while its ``slot_en`` is clear, so a lane that joins a line after a run-up no
  longer uses taps from reset or from before a realignment (AC2).
* The registers at the tables' and the rings' pins, and those that decide the table ports, take the core reset at a
  clock edge, so a core reset never changes a macro pin between two edges (AC3). The crossing entries of the core reset
  name them.
* ``STATUS.realigned`` and ``REVISION``, which releases 1.3.1 and 1.3.2 carried as patches and metal changes, are in
  the RTL. Every spare cell of both levels is unused again.
* The top of the release is made in ``build/flow/rbf_top_140`` from the top's clock tree by a closure stage
  (``flow/grade_closure.tcl``): the tables take their clock one level above their leaves, slews are repaired to
  0.75 ns, and setup is repaired with 1.2 ns in hand, so the layout meets 7.5 ns. The frozen stage scripts are unchanged.
* New runs and benches: ``fill``, ``fill3``, ``runup``, ``runup3`` (``make bench-repair``) and ``make
  bench-table-reset``, run by CI and ``make own-checks``; ``realign`` and ``lanes`` carry the new scenarios.

Sign-off state
~~~~~~~~~~~~~~

One ``make signoff`` in a clean checkout of commit ``bee595c`` with an empty home rebuilt both levels from synthesis
and gave SIGNOFF PASS for ``rbf_lanes`` (29 checks) and ``rbf_top`` (30 checks) at 120 MHz and for ``rbf_lanes_133``
(29 checks) and ``rbf_top_133`` (30 checks) at 133 MHz, the record of ``runs/signoff.csv`` included. The lock is
compared only in the project's own folder, where the same configurations pass it. The
project's own checks passed at both grades (``make own-checks``, ``make own-checks-133``), the new benches, both proofs
of the routed partition and the proof of the routed top included. ``make handoff`` after it wrote and checked the views
of both grades, and ``signoff run --release`` on the same build gave SIGNOFF PASS for all four configurations. The
stricter antenna deck, run by hand on the same layouts, found no violation on either level. The sign-off command was at version 1.6d. ``make signoff``
took 36.3 minutes with 8 threads, two sign-off runs at a time.

.. list-table:: Main figures of release 1.4.0 against release 1.3.2
   :header-rows: 1

   * - Figure
     - 1.3.2, 120 / 133 MHz
     - 1.4.0, 120 / 133 MHz
   * - setup slack, partition, slow corner
     - +0.838 / +0.005 ns
     - +0.841 / +0.008 ns
   * - setup slack, top, slow corner
     - +0.851 / +0.018 ns
     - +0.873 / +0.040 ns
   * - hold slack, partition / top, fast corner
     - +0.062 / +0.043 ns
     - +0.073 / +0.053 ns
   * - power on the steady window, partition
     - 36.26 / 40.29 mW
     - 36.33 / 40.37 mW (goals 37.73 / 41.92)
   * - power on the steady window, top
     - 162.86 / 180.94 mW
     - 162.89 / 180.98 mW (goals 163.73 / 181.91)
   * - static drop, partition / top
     - 0.088 / 0.200%, 0.098 / 0.222%
     - 0.099 / 0.208%, 0.110 / 0.231%
   * - clock skew flat, slow / fast
     - 0.163 / 0.089 ns
     - 0.298 / 0.159 ns
   * - cells, partition / top, synthesized
     - 23,572 / 6,828
     - 23,556 / 6,831
   * - ``REVISION``
     - 0x00010302
     - 0x00010400

Open
~~~~

Nothing stands in ``signoff/pending``. The partition keeps 8 ps of setup slack at 7.5 ns and the top 40 ps, the top's
power at 133 MHz stays 0.93 mW under its goal, and the tables' early clock takes 0.298 ns of the 0.3 ns share of skew
between the levels. Two figures of release 1.3.2 were not measured again on the new layouts: the top's own sign-off in
``shift`` at the partition pins (4.35 ns optimistic on ``rst_core_n``) and the layout flow's views (up to 139.6 ps
optimistic), and no digest of the 1.4.0 layouts is kept. The other open points of release 1.3.2 stand.

Release 1.3.2, hand-off B
-------------------------

Hand-off B is a corrected timing hand-off of release 1.3.2, built by commit ``464118f`` (``make signoff``, then ``make
handoff``). It is not a new die and not a new release of the masks: the layouts of both levels, their GDS and
``REVISION`` (0x00010302) are those of release 1.3.2, and ``make signoff`` holds the rebuilt partition and 1.3.2 top
to digests of every instance and every layer, metal and vias included, of the release's clean build. Only the
partition's timing views, the top's sign-off inputs that name them, the project's checks and the proofs change
(design plan, Release 1.3.2, hand-off B). Release 1.3.2 as first handed off stays rebuildable at ``f0bd655``.

Changes against the first hand-off of release 1.3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's views of each grade are written for each mode and corner from the routed partition, the parasitics
  of the partition's sign-off run of that grade and the grade's constraints of the mode without driving cells, in
  place of the layout flow's views with their own extraction. They are tied to the run that the grade's top
  configuration names (``make views-rbf_lanes``, ``make views-rbf_lanes_133``).
* The ``func`` views carry the removal check of ``rst_core_n``, which the top's ``func`` constraints time from the
  top's reset register stage; the partition alone exempts it.
* ``rbf_top_132`` and ``rbf_top_133`` read the new ``func`` views. The hand-off ships the views of both modes at both
  grades (``build/handoff/rbf_lanes`` and ``build/handoff/grade_133/rbf_lanes``), with a record of the parasitics
  that made them.
* New checks in ``make signoff``, the own checks and ``make handoff``: the release's layout digests, every arc of each
  view against the partition's own timing, the top with the views against flat timing at every partition pin, and
  the equivalence of the routed partition with its placed netlist and of that with the RTL on the signed-off build.

Sign-off state
~~~~~~~~~~~~~~

One ``make signoff`` in a clean checkout of commit ``464118f`` with an empty home rebuilt both levels of release 1.3,
found them equal to the start digests of ``162d3e1``, made the 1.3.1 change and found it equal to its digest, made the
1.3.2 change, and found the partition and the 1.3.2 top equal to the digests of the release's clean build, every layer
included. It wrote the partition's views of each grade from that grade's partition run, found both runs tied to their
tops' configurations, and gave SIGNOFF PASS for ``rbf_lanes`` (29 checks) and ``rbf_top_132`` (31 checks) at 120 MHz and
for ``rbf_lanes_133`` (29 checks) and ``rbf_top_133`` (30 checks) at 133 MHz. The project's own checks passed at both
grades, with the views' arcs within 0.1 ps of the partition's own timing, the top with the views within 9.7 ps of
flat timing at every partition pin, and the two proofs of the routed partition (627 and 22,380 points, EQUIVALENT).
``make handoff`` after it wrote and checked the views of both modes at both grades, and ``signoff run --release`` on
the same build gave SIGNOFF PASS for all four configurations. ``make signoff`` took 33.2 minutes with 8 threads, two
sign-off runs at a time. The sign-off command was at version 1.6d.

Against the first hand-off, the top's setup and hold slack, the partition's figures and every flat figure are
unchanged. The top's power moves from 162.856 to 162.855 mW (180.942 to 180.940 mW at 133 MHz) with the views' input
pin loads, its timed endpoints from 9,693 to 9,689 since the ``func`` views hold ``scan_en`` low, and the minimum
period at the partitions' clock pins now comes from the partition's own timing: +0.838 ns at 120 MHz and +0.005 ns
at 133 MHz at the slow corner (the flow's views gave +0.875 and +0.042 ns). The runs record ``views_signoff`` lists
every figure that moved.

Open
~~~~

The top's own sign-off reads the ``func`` views in both modes, since the command takes a block's view by corner only,
so in ``shift`` it is 4.35 ns optimistic on ``rst_core_n`` at the slow corner and does not time ``scan_en`` at the
partition pins; flat timing of both levels in ``shift`` judges those paths. The top's layout was made with the flow's
views and is not made again. The other open points of the first hand-off stand, but for the two that hand-off B
closes: the partition's views now come from the sign-off extraction, and a proof covers the routed partition.

Own checks on the interface's port reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``d873604`` changes the project's own checks and documents only; the layouts, the views and the sign-off
inputs are those of ``464118f``. Every flat session now counts the top's port budgets from the register that the
top's own timing picks, as the interface and the top's sign-off do, where it had counted from the mean over both
levels' registers, which falls on a partition register 36 ps later at the slow corner. The flat checks' input hold at
the block's ports therefore lost up to 36 ps (``scan_in[2]``: +0.326 to +0.289 ns at the slow corner, +0.106 to
+0.084 ns at the fast corner), and no port path fails (runs record ``port_reference``). The proof of the routed top
now reports its own figure line and fails on an open point, as the partition's proofs do. The README is shorter,
and the history that it held is the table above.

One ``make signoff`` in a clean checkout of ``d873604`` with an empty home found both layouts equal to the release's
digests and gave SIGNOFF PASS for ``rbf_lanes``, ``rbf_top_132``, ``rbf_lanes_133`` and ``rbf_top_133``, with every
recorded sign-off figure as before and the project's own checks passing at both grades on the corrected reference.
``make handoff`` after it wrote views, models and constraints equal byte for byte to those of ``464118f``, and
``signoff run --release`` gave SIGNOFF PASS for all four configurations. The run took 32.1 minutes for ``make signoff`` and 6.1 minutes for ``make handoff``.

Release 1.3.2
-------------

Release 1.3.2 is the design at commit ``f0bd655``, which builds it and its sign-off (``make signoff``, then ``make
handoff``). Its masks serve two grades of the chip, with ``clk_core`` at 120 MHz (8.333 ns) and at 133.3 MHz (7.5 ns),
and its function is that of release 1.3.1 (design plan, Release 1.3.2: a 133 MHz grade). It is a change of metal and
vias alone on the routed top of release 1.3.1, and ``REVISION`` reads 0x00010302. The partition with its layout is that
of release 1.3. Release 1.3.1 stays buildable from commit ``5e7fc76``, and this commit rebuilds it, holds it to its
digest and makes the change on it.

Changes against release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The 133 MHz grade: constraints of both levels at 7.5 ns (``constraints/rbf_top_133.func.sdc``,
  ``constraints/rbf_lanes_133.func.sdc``), with partition budgets of 4.5 ns and the bounds written in core periods
  scaled, and the sign-off configurations ``rbf_lanes_133`` and ``rbf_top_133`` with the locked 133 MHz limits.
* Clock pins of two registers of the geometry table's read data moved to other existing leaves of the core tree:
  ``u_gen.geometry_data[32]`` from ``clknet_leaf_90`` to ``clknet_leaf_88``, and ``u_gen.geometry_data[35]`` from
  ``clknet_leaf_87`` to ``clknet_leaf_86``. The added wire delays the two leaves by 37 and 24 ps at the slow corner,
  which closes the three read bits that missed 7.5 ns by up to 6.6 ps.
* ``REVISION`` reads 0x00010302: the read inputs of its bits 0 and 1 move to their other ties.
* Netlist change: 4 pins moved, 8 nets rerouted, no cell added, removed, resized or moved, no net created.
* Masks changed: Metal1 to Metal5 and Via1 to Via4. Held: every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2.
* Hand-off: the constraints and the top's models of the 133 MHz grade in ``build/handoff/grade_133``, and the
  partition's views by mode and corner (``abstract_MODE_CORNER.lib``), accurate or pessimistic on the bounded
  ``rst_core_n`` check.

Sign-off state
~~~~~~~~~~~~~~

One ``make signoff`` in a clean checkout of commit ``f0bd655`` with an empty home rebuilt both levels of release 1.3,
found them equal to the start digests of ``162d3e1``, made the 1.3.1 change and found it equal to its digest with
every layer, made the 1.3.2 change, and gave SIGNOFF PASS for ``rbf_lanes`` (29 checks) and ``rbf_top_132`` (31 checks,
the frozen check, the zero-cell goals, the power goal and the partition's level included) at 120 MHz, and for
``rbf_lanes_133`` (29 checks) and ``rbf_top_133`` (30 checks) at 133 MHz. The lock is compared only in the project's own
folder, where ``signoff run --only lock`` passes. The project's own checks passed at both grades (``make
own-checks-132`` and ``make own-checks-133``), the equivalence proof of the changed top, the net check, the wire
comparison and the read register's margin included. ``make handoff`` after it wrote and checked the views of both
grades, the stricter antenna deck found no violation on the partition and the changed top, and ``signoff run
--release`` on the same layouts gave SIGNOFF PASS for all four configurations. The sign-off command was at version
1.6d. ``make signoff`` took 31.5 minutes with 8 threads, two sign-off runs at a time.

.. list-table:: Main figures of release 1.3.2 against release 1.3.1 (the partition is that of 1.3)
   :header-rows: 1

   * - Figure
     - 1.3.1
     - 1.3.2, 120 MHz
     - 1.3.2, 133 MHz
   * - setup slack, partition / top, slow corner
     - +0.838 / +0.827 ns
     - +0.838 / +0.851 ns
     - +0.005 / +0.018 ns
   * - setup slack flat, ``func``, slow / fast
     - +0.826 / +2.805 ns
     - +0.838 / +2.805 ns
     - +0.005 / +2.405 ns
   * - hold slack, partition / top, fast corner
     - +0.062 / +0.044 ns
     - +0.062 / +0.043 ns
     - +0.062 / +0.043 ns
   * - power on the steady window, partition / top
     - 36.26 / 162.85 mW
     - 36.26 / 162.86 mW (goals 37.73 / 163.73)
     - 40.29 / 180.94 mW (goals 41.92 / 181.91)
   * - static drop, partition / top
     - 0.088 / 0.200%
     - 0.088 / 0.200%
     - 0.098 / 0.222%
   * - clock skew flat, slow / fast; clock-pin slew at typical
     - 0.163 / 0.089 ns; 57 ps
     - 0.163 / 0.089 ns; 72 ps
     - the same
   * - top's part at the partition pins, ``func``
     - 3.366 ns of 5.0
     - 3.366 ns of 5.0
     - 3.366 ns of 4.5
   * - ``REVISION``
     - 0x00010301
     - 0x00010302
     - 0x00010302

Open
~~~~

Nothing stands in ``signoff/pending``. The 133 MHz grade rests on the macros' timing arcs, whose views give no cycle
time, and it is told from the 120 MHz grade only by a functional test at 7.5 ns, which belongs to the chip's
production test. The top's power at 133 MHz leaves 0.97 mW of its goal. The other open points of release 1.3.1 stand,
but for the two closed in this release: the partition's hand-off views are now accurate or pessimistic on the bounded
``rst_core_n`` check, and CI proves the placed partition's equivalence with no pin of the reset synchronizer tied.

Release 1.3.1
-------------

Release 1.3.1 is the design at commit ``5e7fc76``, which builds it and its sign-off (``make signoff``, then ``make
handoff``). It is a change of metal and vias alone on the routed top of release 1.3: ``STATUS.realigned`` tells a
realignment of the top's frame counter from a lone misplaced marker, and ``REVISION`` reads 0x00010301 (design plan,
Release 1.3.1). Every cell of the 1.3 top, fill included, keeps its master, place, orientation and status, so the base
layers are those of 1.3, and the partition with its layout and views is that of 1.3. Release 1.3 stays buildable from
commit ``162d3e1``, whose RTL, constraints and stage scripts are unchanged here, since ``make`` rebuilds the 1.3 top as
the start of the change.

Changes against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``STATUS`` bit 7 ``realigned`` (write one to clear), set when the top's frame counter takes a marker while locked,
  cleared by a core reset and kept by a register reset alone (interface, Registers).
* ``REVISION`` reads 0x00010301: its bit 0 moves from the tie-low to the tie-high of its pair.
* The top's spare gate ``spare_clock_core`` is open, so its 12 spare flops clock in ``func``, and one of them,
  ``spare_03_flop_0``, holds ``realigned`` at its place in the ``clk_core`` chain.
* Netlist change: 24 pins of ten cells moved (seven of spare group 3, the buffer of group 5, the spare gate and two
  inputs of the read multiplexer), seven nets created for spare outputs, no cell added, removed, resized or moved.
* Masks changed: Metal1 to Metal5 and Via1 to Via4. Held: every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2.

Netlist change
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cell
     - Pins moved
     - Function in the change
   * - ``spare_05_buf_0`` (``sg13g2_buf_4``)
     - ``A`` to ``_00334_`` (``realign && locked``), ``X`` to ``realigned_set``
     - drives the set term from the frame counter to group 3
   * - ``spare_03_nand2_0``, ``spare_03_nand2_1`` (``sg13g2_nand2_1``)
     - ``A``, ``B``, ``Y`` each
     - the inverted clear (``status_write`` and write data bit 7), and the held bit inverted
   * - ``spare_03_inv_0`` (``sg13g2_inv_1``)
     - ``A``, ``Y``
     - the held bit
   * - ``spare_03_nor2_0``, ``spare_03_nor2_1`` (``sg13g2_nor2_1``)
     - ``A``, ``B``, ``Y``; ``A``, ``Y``
     - the next value, inverted and then inverted back
   * - ``spare_03_flop_0`` (``sg13g2_sdfrbpq_1``)
     - ``D``, ``RESET_B`` to ``net1397`` (core reset of the register file)
     - ``realigned``
   * - ``spare_03_a21o_0`` (``sg13g2_a21o_1``)
     - ``A1`` (``STATUS`` select ``_01143_``), ``A2`` (``realigned``), ``B1`` (``_04986_``), ``X``
     - bit 7 of the register read value with ``realigned`` added
   * - ``_10342_`` (``sg13g2_a22oi_1``)
     - ``A1`` from ``_04986_`` to the AND-OR's output
     - takes the new bit 7 into the read data register's load term
   * - ``spare_clock_core`` (``sg13g2_slgcp_1``)
     - ``GATE`` to group 4's tie-high
     - opens the top's spare branch
   * - ``_10306_`` (``sg13g2_a221oi_1``)
     - ``B2`` from ``REVISION`` bit 0's tie-low to its tie-high
     - metal revision 1

Sign-off state
~~~~~~~~~~~~~~

One ``make signoff`` in a clean checkout of commit ``5e7fc76`` with an empty home rebuilt both levels of release 1.3,
found them equal to the start digests of ``162d3e1`` (every instance, the base layers and the held top layers), made
the change, and gave SIGNOFF PASS for ``rbf_lanes`` (29 checks), the 1.3 ``rbf_top`` (30 checks) and the change
``rbf_top_131`` (31 checks, the frozen check, the zero-cell goals, the power goal and the partition's level included;
the lock is compared only in the project's own folder, where ``signoff run --only lock`` passes). The kit's extra DRC
rules ran at every level. The project's own checks passed on the 1.3 top and on the changed one, the net check and the
wire comparison included. ``make handoff`` after it wrote and checked the views from the changed top, the stricter
antenna deck found no violation at any level, and ``signoff run --release`` on the same layouts gave SIGNOFF PASS for
all three configurations. The sign-off command was at version 1.6d. ``make signoff`` took 48 minutes with 8 threads.

.. list-table:: Main figures of release 1.3.1 against release 1.3 (the partition is that of 1.3)
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.3
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 23
     -
   * - Masks changed
     - Metal1 to Metal5, Via1 to Via4
     -
   * - Power on the steady window, top with its partitions (goal 163.73 mW)
     - 162.85 mW, the top's own 17.82 mW
     - 162.59 mW, the top's own 17.56 mW
   * - Setup slack, slow corner, top
     - +0.827 ns
     - +0.827 ns
   * - Hold slack, fast corner, top
     - +0.044 ns
     - +0.043 ns
   * - Flat timing, ``func``, setup slow / fast, hold slow / fast
     - +0.826 / +2.805 ns, +0.190 / +0.044 ns
     - +0.826 / +2.805 ns, +0.188 / +0.043 ns
   * - Flat timing, ``shift``, setup slow / fast, hold slow / fast
     - +6.552 / +7.468 ns, +0.190 / +0.044 ns
     - +6.551 / +7.468 ns, +0.188 / +0.043 ns
   * - Skew over both levels, slow / fast; insertion delay, slow / fast
     - 0.163 / 0.089 ns; 2.509 / 1.083 ns
     - 0.170 / 0.089 ns; 2.509 / 1.083 ns
   * - Hold buffers, share of cell area
     - 0.84%
     - 0.84%
   * - Static drop, top
     - 0.200%
     - 0.199%
   * - Coverage, lines and branches, top
     - 99.3% (586 of 590), 98.3% (282 of 287)
     - 99.3% (583 of 587), 98.2% (279 of 284)
   * - Mutants, top, all and control
     - 96.7%, 85.0%
     - 96.7%, 85.0%

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

The runs record ``metal_change`` gives each failure with its lines. In short: the router moved 53 other nets' wires when
they were only marked dont_touch, so the routing session holds them as special wires; the MUX2 of the plan and the
inverter beside it could not be reached under other nets' wires, so the read uses the AND-OR and the next value the
NAND2, NOR2 and inverter cells; the frame counter's NOR3 lost 0.67 ns driving the long wire to group 3, so group 5's
buffer drives it; the spare gate's enable on group 3's tie-high broke the antenna rule on Metal4, so it takes group 4's;
the first check target of the change overrode the RTL folder and a leftover process began to rebuild the 1.3 top from
the patched RTL, which the content-hashed stages allowed, and was stopped; the first bench of the change had the model
and vectors of 1.3 (design review X3).

Open in release 1.3.1
~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` has no rows, and nothing is waived. These points are listed for the next release:

* None of the mutants that sign-off draws on the patched top falls in the new logic. Ten hand-placed faults stand in,
  and each fails a bench run.
* The new checks are appended to three bench runs, since sign-off takes at most twelve runs a bench.
* A later metal-only change starts from this release's change file on the rebuilt 1.3 top, since ``make`` rebuilds 1.3
  and applies ``eco/change.tcl``; its own change must be written after that one.
* The open points of release 1.3 stand: a read alone cannot tell 1.0 from 1.1 or 1.2 at 1 and 2 lanes a group, nor 1.1
  from 1.2; the spare pool is sized by share, and opening a partition's spare gate is not measured; the partition's
  own bench is not in sign-off; ``test_mode`` is held by case analysis; the partition's views take latency off the
  bounded ``rst_core_n``; the static drop uses the levels' own straps; CI's equivalence copy ties two scan data pins.

Release 1.3
-----------

Release 1.3 is the design at commit ``162d3e1``, which builds it and its sign-off (``make signoff``, then ``make
handoff``). It adds the ``REVISION`` register, whose value can be changed in metal alone, and spare cells at both
levels, so that the next release can be a metal-only change on its routed database (design plan, Release 1.3). Its
function is otherwise that of release 1.2, with the same outline, south pin order, floorplan structure, clock
structure and power goals. Both levels are rebuilt from synthesis. The RTL was frozen at commit ``ac12d23`` and has
not changed since (runs record ``rtl_freeze``). Release 1.2 stays buildable from commit ``300aca1``.

Changes against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``REVISION`` at 0x0011 reads 0x00010300 at every lane count, from a fixed row of 24 tie-cell pairs in the north
  band beside the core's read multiplexer (interface, Registers).
* 23 spare groups in each partition and 8 at the top, of 15 cells each, fixed before global placement, with a spare
  clock gate for each lane and one for the top's core logic, and the spare flops on the scan chains (runs record
  ``spare_cells``).
* The constraints hold the spare gates' enables high by case analysis in both modes, so every spare branch is timed.
* The testbench reads ``REVISION`` and ``ID`` at 1, 2 and 3 lanes a group and first after every reset, and a bench of
  the partition at its own pins covers an update in the swap cycle of its own slot (design review G7, verification
  plan).
* The top's timing models are compared with flat timing at the typical corner too.
* The floorplan check in CI reads the spare groups and the revision row at both levels, and ``make spare-kept`` holds
  the routed layouts to them.

Sign-off state
~~~~~~~~~~~~~~

One ``make signoff`` in a clean checkout of commit ``162d3e1`` with an empty home gave SIGNOFF PASS for ``rbf_lanes``
(29 checks) and ``rbf_top`` (30 checks, the power goal and the partition's level included; the lock is compared only in
the project's own folder, where ``signoff run --only lock`` passes), the kit's extra DRC rules included, and the
project's own checks passed. ``make handoff`` after it wrote and checked the views, the timing models now at the
typical corner too, and ``signoff run --release`` on the same layouts gave SIGNOFF PASS at both levels. The sign-off
command was at version 1.6d. The stricter antenna deck found no violation at either level on the same GDS. The run took 24 minutes for ``make signoff`` and 4 for ``make
handoff`` with 8 threads.

.. list-table:: Main figures of release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - Power on the steady window, partition and top (goals 37.73 and 163.73 mW)
     - 36.26 mW, 162.59 mW
     - 36.39 mW, 162.75 mW
   * - Spare cells' power, partition and top
     - 0.016 mW; 0.010 mW, and 0.016 mW for the 8 buffers ahead of the top's spare gate
     -
   * - Spare cells, partition and top
     - 349 (1.26% of 27,766 cells, 1.11% of the cell area); 122 (1.20% of 10,149, 1.11%)
     -
   * - Utilization at the floorplan, partition and top, with and without spare cells
     - 52.4% and 51.9%; 52.0% and 51.8%
     - 52.0%; 51.8%
   * - Utilization routed, partition and top, with and without spare cells
     - 55.9% and 55.4%; 55.9% and 55.7%
     -
   * - Setup slack, slow corner, partition and top
     - +0.838 ns, +0.827 ns
     - +0.773 ns, +0.616 ns
   * - Hold slack, fast corner, partition and top
     - +0.062 ns, +0.043 ns
     - +0.059 ns, +0.042 ns
   * - Flat timing, ``func``, setup slow and hold fast
     - +0.826 ns, +0.043 ns
     - +0.604 ns, +0.042 ns
   * - Flat timing, ``shift``, setup slow and hold fast
     - +6.551 ns, +0.043 ns
     - +6.542 ns, +0.042 ns
   * - Skew over both levels, insertion delay (slow)
     - 0.170 ns, 2.51 ns
     - 0.200 ns, 2.49 ns
   * - Hold buffers, share of cell area
     - 0.84%
     - 0.67%
   * - Scan chains, partition and top
     - 2,174 and 2,175 in the partition (2,176 and 2,177 with the top's stages), 1,300 and 143
     - 2,151 and 2,152, 1,288 and 139
   * - Static drop, partition and top
     - 0.088%, 0.199%
     - 0.089%, 0.197%
   * - Top's timing models against flat timing
     - at most 11.4 ps optimistic at the slow, typical and fast corners (4,155 figures)
     - at most 10.8 ps optimistic at the slow and fast corners (2,770 figures)

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

The runs record ``spare_cells`` gives each failure with its lines. In short: the sign-off timer saw the spare flops
unclocked through their gates with the enable tied low, whatever ``test_mode``, and the layout's timer saw them
unclocked in ``func``, so the constraints now hold the enables high; a tie net named like its cell stopped sign-off's
netlist reader; the top's spare branch was first left without a tree and then, with one, 0.85 ns early (flat skew
0.941 ns), and now has buffers ahead of its gate; the first clean-checkout run (commit ``4072646``) failed the
hand-off's model check on ``scan_in[9]`` (32.9 ps optimistic), whose chain began on a flop that later moved to the
south edge.

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

``signoff/pending`` has no rows, and nothing is waived. These points are listed for the next release:

* A read alone cannot tell release 1.0 from 1.1 or 1.2 at 1 and 2 lanes a group, nor 1.1 from 1.2.
* The spare pool is sized by its share of the cells, not by a worked change. The top's 12 core-clock spare flops and
  72 logic cells would not hold a change the size of release 1.1's (design review W1). A change that opens a spare gate
  clocks 23 flops in each partition, and that power was not measured (W3).
* The partition's own bench runs in CI and the own checks, not in sign-off, so the sign-off mutant scores do not count
  it.
* ``test_mode`` is held by case analysis in every mode, as a static test pin that changes only under both resets.
* The partition's own timing views take its clock latency off the bounded ``rst_core_n`` check. The top's models
  and flat timing count it.
* The static drop is computed with ideal supplies on each level's own top straps, not from the chip's bumps.
* The stricter antenna deck runs by hand, outside ``make signoff``.
* CI's equivalence proof of the placed partition ties the scan data pins of the two reset synchronizer flops low in
  its netlist copy (tools notes).

Release 1.2
-----------

Release 1.2 is the design at commit ``300aca1``, which builds it and its sign-off (``make signoff``, then ``make
handoff``). It was the signed-off release until release 1.3. It lowers the power by a clock gate for each slot's window, state and next values, and by window flops
that shift their own window (design plan, Power). Its function is that of release 1.1, whose change is now part of
the RTL, and both levels are rebuilt from synthesis with the outlines derived at 52%, which the floorplan takes as
frozen. The RTL was frozen at commit ``5c94b55``, and two changes followed with their reasons (runs record
``rtl_freeze``).

Changes against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Slot clock gates in each partition in place of the hold multiplexers, and window flops that take their own
  shifted window (design plan, Power).
* Partition outline 1116.96 by 1115.10 um and top outline 2340.96 by 2532.60 um, both derived at 52% utilization,
  with new pin positions (pin tables of the integration notes).
* The top's layout is held to the partition's port budgets at every partition pin, with scan stages of the top at
  both ends of each partition chain (design plan, Partition port budgets).
* ``shift`` times ``scan_en`` from its port, and so the enable tree and the capture cycle after a shift. The flow
  builds the enable tree at both levels, and the partition's ``scan_en`` budget is 14 ns (runs record
  ``scan_enable``).
* The top's timing models are written from both levels flat, and the checks of inputs bounded without clock latency
  (the resets, and ``scan_en`` into the register side) come from an ideal-clock model. The model check fails where
  a model is more than 20 ps optimistic (runs record ``model_reset_ports``).
* The power goals of the locked limits are 75% of release 1.1's figures on the steady window of the workload run.

Sign-off state
~~~~~~~~~~~~~~

One ``make signoff`` in a clean checkout of commit ``300aca1`` with an empty home gave SIGNOFF PASS for ``rbf_lanes``
(29 checks) and ``rbf_top`` (30 checks, the power goal and the partition's level included; the lock is compared only in
the project's own folder, where ``signoff run --only lock`` passes), the kit's extra DRC rules
included, and the project's own checks passed. ``make handoff`` after it wrote and checked the views, and ``signoff run
--release`` on the same layouts gave SIGNOFF PASS at both levels. The sign-off command was at version 1.6d. The
stricter antenna deck found no violation at either level, on the GDS of a build of the same commit whose DEF files
equal those of the clean run.

.. list-table:: Main figures of release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Power on the steady window, partition and top (goals 37.73 and 163.73 mW)
     - 36.39 mW, 162.75 mW
     - 50.31 mW, 218.31 mW
   * - Power on the whole workload run, partition and top (for comparison only)
     - 11.00 mW, 53.95 mW (as frozen, commit ``6ad99ed``)
     - 18.54 mW, 84.13 mW
   * - Die, partition
     - 1116.96 by 1115.10 um
     - 1169.76 by 1168.02 um
   * - Die, top
     - 2340.96 by 2532.60 um
     - 2430.24 by 2638.44 um
   * - Setup slack, slow corner, partition and top
     - +0.773 ns, +0.616 ns
     - +1.046 ns, +0.717 ns
   * - Hold slack, fast corner, partition and top
     - +0.059 ns, +0.042 ns
     - +0.040 ns, +0.049 ns
   * - Flat timing, ``func``, setup slow and hold fast
     - +0.604 ns, +0.042 ns
     - +0.715 ns, +0.049 ns
   * - Flat timing, ``shift``, setup slow and hold fast
     - +6.542 ns, +0.042 ns (``scan_en`` timed)
     - +6.890 ns, +0.049 ns (``scan_en`` held)
   * - Top's part at a partition pin, worst (budget 5.0 ns)
     - 3.378 ns
     - not measured
   * - Skew over both levels, insertion delay (slow)
     - 0.200 ns, 2.49 ns
     - 0.291 ns, 2.15 ns
   * - Static drop, partition and top
     - 0.089%, 0.197% (steady-window power)
     - 0.080%, 0.131% (whole-run power)
   * - Top's timing models against flat timing
     - at most 10.8 ps optimistic, reset ports pessimistic
     - reset ports optimistic by the clock insertion delay

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

``signoff/pending`` has no rows, and nothing is waived. These points are listed for the next release:

* ``ID`` reads the same in releases 1.0, 1.1 and 1.2 (design review E4), and the load-flag write by an update in the
  swap cycle of its own slot is reached by no run (design review G7). Both need a change of the testbench, which is
  locked for this release.
* ``test_mode`` is held by case analysis in every mode, as a static test pin that changes only under both resets.
* The partition's own timing views take its clock latency off the bounded ``rst_core_n`` check. The top's models
  and flat timing count it.
* The timing models are compared with flat timing at the slow and fast corners, not at the typical one.
* The static drop is computed with ideal supplies on each level's own top straps, not from the chip's bumps.
* The stricter antenna deck runs by hand, outside ``make signoff``.
* CI's equivalence proof of the placed partition ties the scan data pins of the two reset synchronizer flops low in
  its netlist copy (tools notes).

Release 1.1
-----------

Release 1.1 is the design at commit ``f77b243``, which builds it and its sign-off (``git checkout f77b243``, then
``make signoff`` and ``make handoff``). It was the signed-off release until release 1.2. The later branch no longer holds its ECO configuration. It adds
``STATUS.repeated`` and the ``LINE`` register (design plan, Next-line settings and Release 1.1) as an ECO on the
routed top of release 1.0. At that commit release 1.0's RTL, bench and scripts are unchanged, and ``make`` rebuilds
its partition and top. The change is the patch set in ``eco/`` of that commit, which ``make`` applies to a copy of the
sources, and the ECO stages that ``make eco`` runs on the routed 1.0 top (runs record ``eco_release_1_1``). The partition, its GDS and views, the top's outline, pins and pin order, and the place of every
cell of 1.0 are those of release 1.0.

Sign-off state
~~~~~~~~~~~~~~

One ``make signoff`` from a clean checkout of the release commit, followed by ``make handoff`` (runs record
``signoff_release_1_1``), gave:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Design
     - ``signoff run``
   * - ``rbf_lanes``
     - the partition of 1.0
     - SIGNOFF PASS, 30 checks passed
   * - ``rbf_top``
     - the routed top of 1.0
     - SIGNOFF PASS, 31 checks passed
   * - ``rbf_top_eco``
     - the top after the ECO, against the patched RTL
     - SIGNOFF PASS, 32 checks passed, frozen check and ECO goals included

``signoff run --release`` on the clone's layouts also gave SIGNOFF PASS in each of the three configurations, with
the same counts: the release bars found nothing open. The sign-off command was at version 1.6d.

The project's own checks passed on the 1.0 top and on the ECO's top: flat timing in ``func`` and ``shift`` at the
slow and fast corners, the flat clock report at both corners, the boundary margins of the four placements, the scan
shift through all ten chains (the ``clk_core`` chain now of 1288 flops), the four-state simulation after reset (of
the patched RTL for the ECO), the floorplan check and the area check.

.. list-table:: Main figures of the ECO's top (release run)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Setup slack, slow corner (sign-off)
     - +0.717 ns
     - +0.717 ns
   * - Hold slack, fast corner (sign-off)
     - +0.049 ns
     - +0.049 ns
   * - Flat timing, ``func``, setup slow and hold fast
     - +0.715 ns, +0.049 ns
     - +0.715 ns, +0.049 ns
   * - Flat timing, ``shift``, setup slow and hold fast
     - +6.890 ns, +0.049 ns
     - +6.889 ns, +0.049 ns
   * - Skew over both levels, insertion delay (slow)
     - 0.291 ns, 2.15 ns
     - 0.290 ns, 2.15 ns
   * - Cells added, removed, resized, moved
     - 130, 0, 0, 0
     -
   * - Static drop, workload power
     - 0.131%, 84.1 mW
     - 0.131%, 84.0 mW

Pending
~~~~~~~

``signoff/pending`` has no rows. Nothing is waived.

Not covered by this release:

* The static drop is computed with ideal supplies on each level's own top straps, not from the chip's bumps.
* The kit's extra DRC rules were not run. The sign-off command leaves them out of a level of over 10,000 cells.
* The stricter antenna deck runs by hand, outside ``make signoff``. It found no violation in the ECO's GDS.
* CI's equivalence proof of the placed partition runs with the control rule on, on a copy of the netlist in which
  the scan data pins of the two reset synchronizer flops are tied low (tools notes). With ``scan_en`` low they are
  never selected, and the scan shift simulation covers the chains.
* The top's timing models are compared with flat timing on every sample and register port, but only in ``func`` and
  only at the slow and fast corners.
* Software cannot tell release 1.0 from 1.1 by ``ID`` (design review E4), and ``repeated`` does not say how many or
  which lines repeated (E3).
* The bit 15 of ``LINE`` and its wrap at 65536 lines are shown only by the model's own test, since no run reaches
  32768 lines. Mutants that survive and that no run can show are argued in the verification plan.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` after ``make signoff`` writes, in ``build/handoff``, the views of release 1.1: the top's from the
ECO's layout and its sign-off parasitics, the partition's as in release 1.0.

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

Release 1.0
-----------

Release 1.0 is the design at commit ``8360c0a``: the RTL as frozen (runs record ``rtl_freeze``), the floorplan at 52%
starting utilization (runs record ``floorplan_top``), the constraints and the flow that rebuild both levels from
synthesis to GDS, and the hand-off views that ``make handoff`` builds from them. The commits after it change
documents, records and the settings of CI's equivalence job, none of which ``make signoff`` or ``make handoff``
reads.

Sign-off state
~~~~~~~~~~~~~~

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
~~~~~~~

``signoff/pending`` has no rows. Nothing is waived.

Not covered by this release:

* The static drop is computed with ideal supplies on each level's own top straps, not from the chip's bumps.
* At release 1.0, CI's equivalence proof of the placed partition ran with the equivalence checker's control rule off, so it did
  not look for glitches on clocks and resets. With the rule on, the job did not finish within its 15 minutes after
  the partition's pins were regrouped. Release 1.1 found the cause (tools notes).
* The kit's extra DRC rules were not run. The sign-off command leaves them out of a level of over 10,000 cells, and
  both levels are larger.
* The stricter antenna deck (runs record ``antenna_strict``) runs by hand, outside ``make signoff``. It found no
  violation on the release layouts.
* The top's timing models were compared with flat timing on lane 0's sample ports only, where they stayed within
  5.3 ps.
* Mutants that survive and that no run can show are argued in the verification plan (Emmet-RBF verification).

Hand-off files
~~~~~~~~~~~~~~

Release 1.0's hand-off held the same files, with the top's from the routed 1.0 top.

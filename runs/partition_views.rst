Partition views for hand-off
============================

The layout flow writes the partition's timing views (``abstract_slow.lib``, ``abstract_typ.lib`` and
``abstract_fast.lib``) with ``write_timing_model`` from the routed partition, one corner a session, from the ``func``
constraints and the layout tool's own extraction. The top was floorplanned and signed off with them, and the hand-off
copied them as they were. ``rst_core_n`` is bounded by ``set_max_delay -ignore_clock_latency`` (4.0 ns in ``func``,
20.0 ns in ``shift``) with no removal check. The model writer turns the bound into a ``setup_rising`` arc of the
delay and the recovery time less the clock latency at the register, as it did in the top's models (runs record
``model_reset_ports``), so the views took the partition's clock latency off the check. Written from ``func`` only,
they also miss the synchronizer bypass of ``shift``, through which the reset reaches 3,367 clear pins and the
enables of 74 clock gates.

Check
-----

``scripts/view_timing.tcl`` times every input whose paths to a clock all end in such a bound, once on the routed
partition with its sign-off parasitics and once on a view in a shell with the partition's ports, each with the
constraints of its mode. Its figure is the time from the port to the worst end with the recovery time.
``scripts/view_check.py`` fails where the hand-off view's figure is more than 1 ps under the partition's own, where a
bound is seen on one side only, or where any other table of the view differs from the flow's view by more than 1 ps
(read at the flow table's indices) or any attribute differs. A file that is missing or not understood stops it, and
a timing session that fails stops make before it.

With the flow's views copied over the six hand-off views, ``make build/handoff/logs/rbf_lanes/view_check.log`` gave::

    func   slow    rst_core_n    clk_core  max   1.0378  -0.3247    -0.3247        1362.5 optimistic     1362.5 optimistic ...
    shift  slow    rst_core_n    clk_core  max   5.4012  -0.3247    -0.3247        5725.9 optimistic     5725.9 optimistic ...
    Other arcs of the hand-off views against the flow's views: 4080 tables, at most 0.00 ps apart
    func slow: the hand-off view is 1362.5 ps optimistic on rst_core_n max
    ...
    shift fast: the hand-off view is 2310.8 ps optimistic on rst_core_n max
    view_check: FAIL, 6 faults

It also failed on a view with one value of ``scan_en``'s setup table raised by 5 ps (``5.0 ps apart``), on an empty
table of the partition's own timing, and, through make, on a missing sign-off SPEF (``STA-1640``).

Fix
---

The hand-off holds a view for each mode and corner (``abstract_MODE_CORNER.lib``). ``scripts/partition_model.tcl``
reads the routed partition, the sign-off SPEF of the corner and the mode's constraints without the driving cells,
lists the bounded inputs, and writes a model with ideal clocks. It fails if a driver of a load has no parasitics or
no bounded input is found. ``scripts/model_splice.py`` then puts that model's checks of the bounded inputs into the
flow's view of the corner and names the library after the mode and corner. Every other line of the flow's view is
kept. The six model sessions, the 18 timing sessions and the check took 23 s in all with 4 threads::

    partition_model: func slow, bounded without clock latency: rst_core_n max (2 ends)
    model_splice: rst_core_n (1 arcs against clk_core) from the ideal-clock model, 1 templates added
    partition_model: shift slow, bounded without clock latency: rst_core_n max (3441 ends)
    ...
    Other arcs of the hand-off views against the flow's views: 4080 tables, at most 0.00 ps apart
    view_check: PASS, 6 bounded checks in 6 views, none optimistic by more than 1 ps, every other table within 1 ps of the flow's view

The six views read in the router, OpenROAD and OpenSTA with no warning.

Results
-------

The partition was the routed partition of release 1.3 as rebuilt from ``dc209ba`` (its start digest passes), with
the parasitics of its sign-off run. The parasitics of the 133 MHz grade's run of the same layout are the same apart
from their date, and gave the same views byte for byte.

.. list-table:: ``rst_core_n``, time from the port to the worst clear pin with its recovery time (ns), and each
   view's error (ps)
   :header-rows: 1

   * - Mode, corner
     - Own timing
     - Flow's view
     - Error before
     - Hand-off view
     - Error after
   * - ``func``, slow
     - 1.0378
     - -0.3247
     - 1,362.5 optimistic
     - 1.0504
     - 12.6 pessimistic
   * - ``func``, typical
     - 0.6203
     - -0.2405
     - 860.8 optimistic
     - 0.6275
     - 7.2 pessimistic
   * - ``func``, fast
     - 0.3951
     - -0.1759
     - 571.0 optimistic
     - 0.3992
     - 4.1 pessimistic
   * - ``shift``, slow
     - 5.4012
     - -0.3247
     - 5,725.9 optimistic
     - 5.4113
     - 10.1 pessimistic
   * - ``shift``, typical
     - 3.3272
     - -0.2405
     - 3,567.7 optimistic
     - 3.3340
     - 6.8 pessimistic
   * - ``shift``, fast
     - 2.1349
     - -0.1759
     - 2,310.8 optimistic
     - 2.1395
     - 4.6 pessimistic

The ideal clock reaches the registers with no transition, which raises their recovery time. In ``func`` at the slow
corner that is 12.5 ps of the 12.6 ps.

The checks do not depend on the period. ``make handoff`` also writes and checks the ``func`` views of the 133 MHz
grade (``constraints/rbf_lanes_133.func.sdc``, 7.5 ns and a bound of 3.6 ns) in ``build/handoff/grade_133``. Run
alone on the same partition they were the same byte for byte as those of 120 MHz, and so were the ideal-clock models
and the partition's own figures. Its slack on the path at the slow corner went from 1.306 ns to 0.906 ns.

At the top
----------

The views were also timed in the routed top with its sign-off parasitics, against flat timing of both levels. The
top was a later metal-only change of release 1.3.1 in the same build, and release 1.3.1 itself gave the same figures
at the slow corner. In ``shift`` the top bounds ``rst_core_n`` to 20 ns without clock latency, through the
partitions' pins:

.. list-table:: Top's ``rst_core_n`` in ``shift``, time from the port to the worst clear pin in a partition (ns)
   :header-rows: 1

   * - Corner
     - Flat
     - With the flow's views
     - With the hand-off views
   * - Slow
     - 7.4985
     - 1.7873
     - 7.4842 (14.3 ps optimistic)
   * - Typical
     - 4.5646
     - 1.0197
     - 4.5708 (6.2 ps pessimistic)
   * - Fast
     - 2.8821
     - 0.5940
     - 2.8972 (15.1 ps pessimistic)

At the slow corner the top drives the partitions' ``rst_core_n`` with a transition of 0.75 ns, and the flow's view
gives the pin a load of 19.9 fF where the sign-off parasitics give 21.9 fF. With the sign-off load on that pin alone
the view gave 24.5 ps more, 10 ps pessimistic. In ``func`` the release from the top's register stage into the
partitions is timed against the clock. There the hand-off views count no latency inside the partition, and the
worst such path at the slow corner keeps 3.239 ns of slack against 4.575 ns with the flow's views.

Extraction
----------

A view written again in another session with the layout tool's extraction equals the flow's view in every table.
Written from the sign-off parasitics instead, which carry other rules and a capacitance scale of 1.12, the tables
move as below (``func`` views, ``rst_core_n`` left out). The input pin loads move by -4% to +10% at the slow
corner, where ``rst_core_n`` has the largest rise, and by -15% to -2% at the fast corner.

.. list-table:: Tables of a view written from the sign-off parasitics, less the flow's view (ps)
   :header-rows: 1

   * - Corner
     - Clock to output
     - Input hold
     - Input setup
     - Clock tree path
   * - Slow
     - 0 to +136.2
     - -1.7 to +84.1
     - -75.8 to +15.8
     - 0 to +78.8
   * - Typical
     - 0 to +44.7
     - 0 to +55.3
     - -51.1 to +1.8
     - 0 to +37.1
   * - Fast
     - -1.9 to +24.7
     - 0 to +52.9
     - -51.8 to +8.0
     - 0 to +30.6

Not checked
-----------

* ``make handoff`` as a whole was not run, only its partition views and their check at both grades. The build held
  no finished sign-off run of the final top, so the top's models, standalone constraints and their checks were not
  made. The top's standalone constraints are still read back with the flow's views, which the top's sign-off read.
* The views' other attributes and arcs were left as the flow wrote them, so the extraction difference above and the
  lower pin loads stay in the hand-off views. The top's figures above were taken by hand, and ``make handoff`` does
  not compare the partition's views with flat timing.
* ``make signoff`` and the own checks were not run again, since no layout, constraint or sign-off input changed.

Later
-----

Hand-off B of release 1.3.2 replaced these views with views written wholly from the sign-off parasitics of each
grade's partition run, and the check above with checks of every arc and of every partition pin against flat timing
(runs record ``views_signoff``).

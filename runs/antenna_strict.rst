Stricter antenna deck
=====================

The kit's antenna deck counts a gate as protected when a diode joins its net through any metal, also through one
above the metal being checked. Sign-off reads no antenna values across a partition's edge either, so a wire in the top
that ends on a partition's input could break the rule unseen. ``make antenna-strict`` makes a run-time copy of the
kit's deck that credits a diode only where it touches the net below the metal being checked, runs it on the GDS of
each level, and counts the report with ``scripts/antenna_count.py``. Ratios up to 220 against the limit of 200 would be
listed as standing; the count fails on any other violation, and on a report that is not the deck's or not of the
named cell.

The run was on the GDS of both levels from the build of run ``signoff_floorplan`` (commit ``e71f02c``)::

    antenna_count: rbf_lanes 31 rules, 0 violations, 0 within 220 PASS
    antenna_count: rbf_top 31 rules, 0 violations, 0 within 220 PASS

The partition took 7.5 minutes and the top, with its four partitions merged, 18.6 minutes, each on one core.

To see the count fail, the deck was run on a small layout drawn for the purpose: a gate of 0.13 um by 1 um whose
poly contact carries a Metal1 plate of 100 um by 98 um and no diode. It reported one violation on each metal from
Metal1 to TopMetal2 (``Ant.b_Metal1`` ratio 75,385), and the count failed with 7 violations.

The deck runs outside ``make signoff`` because of its time; it is rerun by hand after a layout change.

Release 1.2
-----------

The deck was run again on the GDS of both levels from the project's build of commit ``300aca1``, whose DEF files equal
those of that commit's clean-checkout run (the GDS files differ only in their time stamps)::

    antenna_count: rbf_lanes 31 rules, 0 violations, 0 within 220 PASS
    antenna_count: rbf_top 31 rules, 0 violations, 0 within 220 PASS

The partition took 7 minutes and the top 11 minutes, each on one core.

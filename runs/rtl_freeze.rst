RTL freeze
==========

Release 1.3
-----------

The RTL of release 1.3 is frozen at commit ``ac12d23``, which adds the ``REVISION`` register: 24 ``revision_bit``
wrappers, each a tie-high and a tie-low cell with the bit wired to the one that its parameter selects, enter the
core's register read multiplexer at 0x0011 (design plan, Release 1.3). Nothing else in ``rtl/`` changed, and the RTL
has not changed since. The freeze is taken there because the release after 1.3 is planned as a metal-only change on
its routed database, so every later change of function must be made in metal on the spare cells that the flow
places, and the revision bits record it. The outlines of release 1.2 stand as the locked goals. The testbench, the
model and the case generator gain the ``REVISION`` reads and the partition bench (verification plan).

Release 1.2
-----------

The RTL of release 1.2 is frozen at commit ``5c94b55``, which adds a clock gate for each slot's window, state and
next values (design plan, Power). The first full pass of both levels called for no RTL change: every bench run passed
at 1, 2 and 3 lanes a group, on the RTL and on the synthesized and final netlists, the final netlists were proved
equal to the RTL, every gating check met its setup and hold at both corners, and no path missed. Its two findings were
in the layout, and the flow was changed for them (runs record ``power_release_1_2``): the partition's tree is built
with a skew bound of 0.1 ns (commit ``4280fd3``), and each clock gate is placed at the centre of the flops that it
clocks (commit ``6fb50a1``).

One RTL change came before the freeze, on the way to the first pass:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``5c94b55``
     - Each slot gate is also open while the partition's reset is asserted
     - every bench run failed in sign-off's simulator, which starts with the reset already low, so the registers
       behind the closed slot gates never took their reset values; the same rule was already made for the lane
       gates in release 1.0

The outlines derived at 52% from the first synthesis of release 1.2 are frozen with the RTL as goals in
``signoff/rbf_lanes.toml`` (1116.96 by 1115.10 um) and ``signoff/rbf_top.toml`` (2340.96 by 2532.60 um).

Two RTL changes came after the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``2d2bfdb``
     - Each slot's window flops take their own window shifted by the new sample, not the shared ``next_taps``
     - power report of the steady window (runs record ``power_sustained``): the 1,152 window flops drew 3.23 mW of a
       partition's 38.10 mW while clocked in 6.6% of the cycles, almost all of it internal power of data pins that
       the shared bus toggled in every cycle. A slot's gate opens only in its own shifting step, where the two
       values are equal, so no output changes. The bench passes at 2, 1 and 3 lanes a group on the RTL and both
       netlists, and the final netlist passes sign-off's ``equiv`` and ``rtl`` (the latter with the Farrow products on
       random cycles). The partition was taken to its routed layout in
       one flow run of about two minutes and judged there, not at placement.
   * - ``73bc687``
     - Scan stages in ``rbf_top`` between the top's scan ports and each partition chain
     - ``make partition-budget`` failed on the partitions' scan pins in ``shift`` (10.1 to 11.8 ns against 10.0 ns),
       since the top's scan ports met them directly; the same stages chosen in the layout failed sign-off's ``equiv``
       and ``rtl`` (runs record ``power_sustained``). Functional outputs are unchanged, and the bench passes at 2, 1
       and 3 lanes a group.

Release 1.0
-----------

The RTL is frozen at commit ``4fbe1eb``. Later RTL changes need a reason from a report, a review or a failing test,
and are recorded here.

At the freeze the top's bench passes all its runs at 2 lanes a group and its size runs at 1 and 3, line coverage is
99.3% and branch coverage 98.2% at both levels (sign-off ``coverage``), and both levels are routed, DRC and LVS clean,
with sign-off OPEN only on the partition's mutant score.

The changes after the first synthesis, each with its reason:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``6eb7619``
     - Lane clock gates open while the partition is in reset
     - every bench run failed: gated slot registers never saw the reset in a simulation that starts from zero
   * - ``6eb7619``
     - Prologue start, frames across a realignment, stop and restart, 4-bit ``NEXT_SET``
     - bench runs failed against the model where the plan was settled
   * - ``994e9f4``
     - Assertion that the two ports of a ring never address one word
     - review finding R10 had no check that could see inside the design
   * - ``4fbe1eb``
     - A lane that does not run in a zone frame drops its load flags
     - a lane stopped before a stop of the generator took an old line's loads at the next prologue (found by a
       scenario run against the model; the ``restart`` run now fails without the change)

The outlines are frozen with the RTL as goals in ``signoff/rbf_lanes.toml`` (1169.76 by 1168.02 um) and
``signoff/rbf_top.toml`` (2529.12 by 2661.12 um). CI runs coverage and both levels' mutants from here on.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``539b19b``
     - A realignment also clears every slot's load flag
     - failing test: in the ``restart`` run, a realignment inside the zone frame of the stop line left the slots after
       the cut holding that line's loads, and the next start raised their outputs a zone before line 0

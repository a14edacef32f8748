RTL freeze
==========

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

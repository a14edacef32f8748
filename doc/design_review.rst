Emmet-RBF design review
=======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, a second time later
from the plan alone, a third time when the top's floorplan was redone to reach 52% starting utilization, a fourth
time for the change of release 1.1, from the requirements, the plan and the interface, a fifth time for the slot
clock gates of release 1.2, a sixth time for the changes of release 1.2 part 2, each from the requirements and
the plan, and a seventh time for the revision register and spare cells of release 1.3, from the requirements and
the plan. Each finding below was worked as a concrete failing case, and the plan carries the fix. The last
column names the testbench run (``+test=NAME`` of the top's bench) or the flow run that covers the finding. The runs are
described in the verification plan (Emmet-RBF verification).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With whole delay 0 the centred interpolator outputs the sample one step back, so an impulse needs 25 cycles against
       18, and a skew of 7 held a channel 34 cycles.
     - serious
     - Whole delay runs from 1 to 40 (read at ``t - d + 1``); latency is net of programmed whole delay and skew, 13 cycles.
     - ``workload`` run: impulses at d = 1, 2 and 40 and every skew; ``FIGURE latency_cycles``
   * - R2
     - Next-line registers taken at the line end give the first zone of line B the set and zone of line A.
     - serious
     - Settings taken at the start of the last zone, with a status bit; zone count 2 to 512.
     - ``lines`` run: back-to-back lines with other sets and zones, a two-zone line, a write inside the last zone
   * - R3
     - After reset or enable line 0 had no loads and read unwritten ring words with valid high.
     - serious
     - ``out_valid`` low after reset; 42-frame wait, a prologue zone with line 0's loads.
     - ``workload`` run (start after reset), ``frames`` and ``restart`` runs (start after a disable); four-state
       simulation of the top (``make reset-x``)
   * - R4
     - Scan shift through a reset synchronizer clears its domain in mid-shift.
     - serious
     - ``test_mode`` bypasses every reset synchronizer.
     - scan shift simulation of every chain with patterns through every synchronizer stage (``make scan-shift-*``)
   * - R5
     - Toggle handshake: a core reset acknowledges a lost write, a register reset makes a phantom access.
     - serious
     - Four-phase levels, core copies on first sight, acknowledge forced low in core reset, no new request until the
       acknowledge falls, minimum reset lengths.
     - ``resets`` run: each reset alone and together at minimum length in each handshake phase and during a table wait,
       then an access in the first cycle after each reset
   * - R6
     - A gated lane repeats its last sample as valid; updates to a stopped lane are lost.
     - serious
     - ``lane_out_valid`` on the free clock and low while stopped; next values on the free clock; enables taken at a line
       start.
     - ``lanes`` run: lanes stopped and started while the others stream
   * - R7
     - Gated against free branches and a root at the south edge spend the skew budget before balancing.
     - serious
     - Trunk to the die centre, equidistant partition pins, lane gates at the top of their subtrees, an always-enabled gate
       for shared flops, skew shares.
     - flat clock report (``scripts/clock_report.tcl``)
   * - R8
     - Choosing the lane count by cell count could halve throughput.
     - minor
     - The value stays 2; 1 and 3 build and pass.
     - ``size1`` and ``size3`` runs of the bench built at 1 and 3 lanes a group
   * - R9
     - A start delay of 50 wraps the ring and gives a delay of 8.
     - minor
     - The delay is limited to 1.0 to 40.0 on load and on growth.
     - ``limits`` run: loads of 0, 1, 40, 41 and 63
   * - R10
     - A marker one cycle late repeats a phase and lets both ring ports address one word.
     - minor
     - Flywheel: ignore and flag, realign after three in a row, no reads in the realignment frame.
     - ``frames`` run: markers early, late, missing and moved; an assertion in ``ring_ram`` that the two ports never
       address one word in a cycle, active in every run
   * - R11
     - A set of 5 to 7 or a zone range past 512 wraps a table address; a count of 0 never ends a line.
     - minor
     - Checked at the commit of the whole set and rejected with ``commit_error``.
     - ``limits`` run: commits of every out-of-range field; ``regport`` run: read-back of the shadow registers

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A lane started for a new line reads a ring that stopped with it, so about 17 of a slot's first outputs are stale;
       a lane stopped at a line end loses its last zone.
     - serious
     - Rings, their write path and the next values run on the free clock; the lane runs from the last zone before it
       joins; a lane stops only after the frame of its last outputs has left.
     - ``lanes`` and ``restart`` runs
   * - S2
     - After a load the window only shifts when the delay does not grow, so at slope 0.875 seventeen outputs mix old taps.
     - serious
     - The load step and three held steps shift the window; growth starts at the fifth step; the start delay is the
       delay of the fourth output.
     - ``limits`` run: loads at slopes near 0, 0.875 and near 1
   * - S3
     - Shadow registers taken half written; a range check that depends on the write order rejects a valid set.
     - serious
     - ``COMMIT`` checks the whole set; the generator takes only committed sets and otherwise repeats the line.
     - ``lines`` run: late commit, reversed write order
   * - S4
     - Output timing seemed to include the clock insertion delay, so a 4.5 ns tree would fail every output.
     - none
     - No change. The output budget counts from the mean clock arrival at the output registers (the specification's
       port budgets), so insertion delay does not enter it; the tree still aims at 3.5 ns.
     - placed timing of the top, port paths (``runs/``); after the floorplan at 52%, the boundary report's sample
       outputs at both corners (runs record ``signoff_floorplan``)
   * - S5
     - After a realignment samples written under the old phase stay in the rings and are output as valid.
     - serious
     - A realignment clears every ``slot_en`` and restarts a 42-frame fill count; ``slot_en`` returns only at a line start
       after it.
     - ``frames`` and ``realign`` runs
   * - S6
     - At 3 lanes a group five sets overflow the table, and a table access while the generator runs hangs the port.
     - serious
     - ``SETS`` is floor(512 / ``SLOTS``); at 3 lanes an access while the generator runs completes at once with
       ``table_error``.
     - ``size3`` run

Floorplan review
----------------

The reviewer had the requirements and the plan with its new Floorplan section (partition pin groups, the top's
bands and spine, the tables in the north corners).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The spine beside the south partitions is kept free of placement, so it acts as an 81 um channel, wider than the
       30 um allowed for plain channels, and counting it as owned area flatters the utilization (58.2% without it).
     - none
     - No change. The spine has rows and carries the die's crossing wires, their repeaters and the clock trunk (188
       cells there in the final layout), and no narrower section can carry its 126 to 216 nets. The requirements' plain
       channels are those between partitions, with no rows. The plan states the blockage and its reason.
     - ``runs/floorplan_top.rst`` (trials A to C with the spine filled or cleared)
   * - F2
     - The register stage that drives the partitions' ``rst_core_n`` sits on the top's scan chain, so a 0 shifted
       through it would clear every partition in mid-shift.
     - none
     - No change to the design, which already passes the ``rst_core_n`` port while ``test_mode`` is high. The plan
       now says so under Resets.
     - ``make scan-shift-rbf_top`` (0 and 1 through every stage of all ten chains)
   * - F3
     - ``zone_tick`` and ``cfg_lane_en`` mix the frame register in the south band with the generator's state in the
       north band and reach the south partitions' pins at the south edge, a longer path than the budget table names.
     - medium
     - The plan's boundary table now gives the measured slack of these paths from the flat run.
     - ``make boundary-report-func-slow``, flat timing
   * - F4
     - The spine's track count leaves out the clock branches at the channel and the vias from the repeaters' rails to
       the TopMetal1 straps.
     - low
     - Both are named in the plan. The global route counts them: 25 tracks over the reduced capacity on 24 gcell
       edges, none short of tracks.
     - ``runs/floorplan_top.rst``, congestion map
   * - F5
     - The tables' read data cross up to 794 um to their registers, and the plan gives no budget for the table read
       path.
     - medium
     - The plan gives the tables' clock-to-output and the read path's measured slack, which is the top's worst path.
     - flat timing (``func`` slow), sign-off ``slack``
   * - F6
     - The plan's measured boundary delays (2.44 ns and 0.9 ns) come from the first floorplan and name paths that are no
       longer the longest.
     - medium
     - The boundary table now gives the flat run's worst slack through each partition's inputs and outputs in all four
       placements.
     - ``make boundary-report-func-slow`` and ``-fast``
   * - F7
     - 52% gives a spine of 78.24 um, not the plan's 81.12 um.
     - low
     - The plan shows the rounding: the spine is sized before the north band is rounded up to whole rows.
     - floorplan check, ``scripts/area_check.py``
   * - F8
     - The plan gives no south or north pin positions, though its distances depend on them.
     - low
     - The plan gives the pitch, layer and order of both edges; the integration notes list them pin by pin.
     - pin tables held to the layout (``make handoff``), floorplan check
   * - F9
     - The margin ring is 43,629 um2, not 43,000, and "outline goal" is not defined.
     - low
     - Corrected.
     - none needed


Release 1.1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the frame counter locked, software sets the enable and then commits. The prologue's take comes first and
       finds ``pending`` clear, so line 0 runs the old settings, and ``repeated`` stays clear because the prologue's
       take did not set it.
     - serious
     - A take that finds ``pending`` clear with the enable high sets ``repeated``, the prologue's included. The plan
       tells software to commit before it enables.
     - ``linecount`` run
   * - E2
     - The interface said that a disable lets the current line end and stops the next, but the plan samples the enable
       at the next take, so a disable written after a line's take lets one more line run.
     - serious
     - The interface row now gives the plan's rule, with the prologue and the settings that stay pending.
     - ``restart`` and ``linecount`` runs
   * - E3
     - ``repeated`` is sticky and ``LINE`` changes a zone after the take, so software cannot tell from the two alone
       which line repeated or how many did.
     - serious
     - No change to the registers, which are those of the change. The plan states that the flag means at least one
       repeat since the last clear, and which line repeats relative to ``LINE``.
     - ``repeat`` run
   * - E4
     - ``ID`` is the same in both releases, and at 3 lanes a group a 1.0 driver writes ``SKEW`` 8 to 11 where 1.1 has
       ``LINE``.
     - minor
     - No change, since ``LINE`` is placed at 0x0010 by the change and the release is built at 2 lanes a group. The
       interface states that a driver must know its release.
     - ``size3`` run of the 1.1 bench
   * - E5
     - The interface's ``STATUS`` row and the ``COMMIT`` row left out the enable and the prologue from the rule that
       sets ``repeated``.
     - minor
     - Both rows give the plan's conditions.
     - ``repeat`` run (the stopping take)
   * - E6
     - A take with the enable low and a commit pending was not specified: the commit could be taken or wait.
     - minor
     - The plan states that it waits for the prologue's take after the next enable, as the RTL of 1.0 does.
     - the model; no run places a commit just before a disable
   * - E7
     - A disable in the very cycle in which the prologue would start was not specified.
     - minor
     - The plan states that the prologue starts only in a cycle with the enable high.
     - not hit by a run
   * - E8
     - After 65535 lines ``LINE`` wraps to 0, the value of idle.
     - minor
     - The plan tells software to use ``STATUS.running`` for the state.
     - the model's own test; no run reaches 65536 lines
   * - E9
     - "The cycle of its zone_tick" could be read as the partitions' registered copy.
     - minor
     - The plan names the cycle in which the top drives ``zone_tick``, which is the cycle of the take.
     - ``linecount`` run (reads in the cycle of a tick)

Release 1.2 review
------------------

The review had the requirements and the plan with its new Power and Release 1.2 sections.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan gave next-value gate ``i`` of every lane the enable ``update.valid && update_phase == i``, with no lane
       term. Read so, the update for slot 0 of lane 1 also opens gate 0 of lane 0, whose slot then swaps in lane 1's
       slope and start delay, and a slot number of a lane that the group lacks is not ignored.
     - low
     - No change to the design. ``rbf_lanes`` gives each lane its own view of the update, valid only for local slots
       ``12l`` to ``12l + 11`` and with the phase of lane slot ``upd_slot - 12l``, so the gates of two lanes never
       open for one update and a missing lane's slot opens none. The plan's gate table and Next values now say so.
     - ``workload`` and ``lanes`` runs, in which the two lanes of a group hold different geometry, and ``size1`` and
       ``size3`` (``make bench-sizes``). The generator never sends a slot number of a missing lane, so no run shows
       that case.
   * - G2
     - The plan placed neither the step nor its tags in the latency table, so the window gate could be read to open
       one cycle before the read data of its own step, and every window would take its neighbour's sample.
     - none
     - No change to the design. The plan's Step pipeline gives each register of a step by cycle. The step of the slot
       at phase ``p`` takes cycle ``c`` of its skew-0 word, its state is written at the end of ``c``, and its window at
       the end of ``c + 4``, where ``phase_q[2]``, ``active_q[2]``, ``shift_q[2]`` and the read data register hold the
       same step. ``active`` is the lane's ``run``, set also in a realignment frame, in which the window shifts in
       zero.
     - every bench run, which compares every output with the model in every cycle
   * - G3
     - The power figures and goals come from a workload run that is mostly set-up, with the lane gates open 8.9% of
       the time and updates in 1.4% of the cycles. In sustained operation a partition draws far more than its goal of
       14.0 mW.
     - medium
     - The plan states the basis with the run's activity and gives an estimate of about 38 mW for a partition in
       sustained operation, by arithmetic from the listing of release 1.2. The goals, which are locked limits, stay on
       the workload basis, so no goal bounds the power of lines run back to back.
     - sign-off ``power`` on the steady window of the ``workload`` run, which the locked limits now name (runs record
       ``power_sustained``): 36.32 mW a partition against 50.31 mW in release 1.1, measured on both releases'
       layouts. The plan's Sustained operation gives the measured figures in place of the estimate.
   * - G4
     - The plan called the south pin step of 9.12 um the widest on the site grid that fits the core width, yet 242
       steps of 9.60 um fit in 2331.36 um.
     - low
     - No change to the layout. The plan gives the rule that the pin script applies. The step is the core width
       divided by the 243 pins and rounded down to whole sites, which leaves 62.40 um and 61.92 um between the outer
       pins and the ends of the core.
     - ``scripts/floorplan_check.py`` (edge and order of the south pins), and the south pin table, which
       ``make pin-tables`` writes from the layout and ``make handoff`` compares. The table was written from the layout
       of release 1.2, and the hand-off of the clean-checkout run of commit ``6ad99ed`` found it equal.
   * - G5
     - Slot flops within 0.2 ns of their free neighbours do not keep a partition inside its skew share of 0.3 ns, of
       which release 1.1 used 0.224 ns.
     - low
     - The plan states both shares as bounds on whole arrival windows. Every flop of a partition and every ring clock
       pin lie within 0.3 ns at the slow corner, and so do the top's own sinks with each partition's mean arrival.
       The tree builder's skew bound is only its target.
     - flat clock report (``make own-checks``), share inside a partition and share between levels. It marks a share
       over 0.3 ns as over and fails only on the 0.7 ns limit, so the shares are reported, not enforced. The first
       full pass of release 1.2 was over, at 0.309 ns; the partition's tree bound of 0.1 ns and the gate placement
       brought it to 0.164 ns (runs record ``power_release_1_2``).
   * - G6
     - No rule said when ``test_mode`` may change. Lowered with a reset released, it switches that domain's reset from
       the port to a synchronizer flop that scan may have left low, and after scan every flop holds an arbitrary value.
     - low
     - The plan (Resets) states that ``test_mode`` changes only while ``rst_core_n`` and ``rst_reg_n`` are both
       asserted, and that both resets follow a scan test.
     - ``make scan-entry``: the final netlists with ``test_mode`` raised under both resets, every chain shifted,
       ``test_mode`` lowered under both resets, then ``ID``, ``STATUS`` and one line of frames against the model. The
       resets are released during the shift, since with ``test_mode`` high they reach every flop's clear.
   * - G7
     - Whether an update or the swap wins when both write a slot's load flag in one cycle was not stated.
     - low
     - No change to the design. ``slot_step`` writes the update after the clears, as the model does, so the update
       wins over a swap, a zone-frame drop and a realignment. The plan (Next values) says so.
     - ``make bench-partition`` (run ``update_swap`` of the partition's own bench), since the generator's order never
       produces the case at the top (an update reaches its slot 11 to 95 cycles after the swap). Every slot of both
       lanes takes an update in its own swap cycle. The swap takes the values sent before it, and the update's values
       are kept for the next swap. In two rounds half the slots of each stopped lane take an update in the cycle in
       which a frame drops their load flags, and only these load when the lanes start again in the next frame. ``frames``,
       ``realign`` and ``resets`` each have an update in a realignment cycle, where the update wins as well.
   * - G8
     - The top was said to use up to 2.44 ns of its 5.0 ns share at the partition inputs. The figure is from the first
       placement and stale for the floorplan at 52%, where ``cfg_lane_en`` into ``u_lanes3`` is the worst input.
     - medium
     - The plan marks 2.44 ns as the first placement's figure and derives the top's part in releases 1.0 and 1.1
       from the flat slack, about 6.4 ns on ``cfg_lane_en`` into ``u_lanes3`` and 5.5 ns on ``zone_tick``. Both
       inputs arrive later than the partition's input budget assumes and close only on the partition's unused share.
       The budgets stay as they are, since flat timing closes every whole path, and the plan states the overrun. In
       release 1.2 the worst boundary margin into a partition is 1.166 ns (runs record ``power_release_1_2``).
     - Fixed in release 1.2 part 2: the top's layout is timed with budget views of the partition, and
       ``make partition-budget`` (in ``make own-checks``) holds the top's part at every partition pin to the budgets
       in both modes at both corners. It failed on the layout of ``6ad99ed`` (``zone_tick`` 5.547 ns, ``scan_out``
       10.1 to 11.8 ns in ``shift``) and passes after the fix, worst top part 3.553 ns (runs record
       ``power_sustained``).
   * - G9
     - Figures that disagree: 31,284 cells against 35,417 instances in the power classes, 4 x 18.54 + 9.95 = 84.11
       against 84.13 mW, and a trunk split at the die centre against one midway between the partition clock pins.
     - low
     - Corrected. 31,284 counts the standard cells of the synthesized netlist, the classes the instances of the routed
       layout with its clock tree, hold cells and repair buffers. 84.13 mW is sign-off's figure from the unrounded
       parts. The split is where the trunk script places it, midway between the four partition clock pins at the
       channel.
     - none needed

Release 1.2 part 2 review
-------------------------

The review had the requirements and the plan with its changed sections: the budget views and the check of the top's
part at the partition pins (Partition port budgets), the partition chains between top flops (Scan and clock gates),
the window flops' own shift (Slot clock gates) and the power on the steady window (Sustained operation).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The budget view counted an input's setup arc from the partition's latest reference latency, which lets an
       input arrive up to the spread of the reference above the partition's budget.
     - high
     - Fixed in the view: an input's setup arc counts from the earliest reference latency and its hold arc from the
       latest, an output's late arc from the latest and its early arc from the earliest. The plan says so.
     - ``make partition-budget``, which counts from the reference register that the partition's constraints use,
       passes in both modes at both corners with the worst input at 3.553 ns against 5.0 ns
   * - H2
     - ``scan_en`` and ``test_mode`` run from top ports straight to every partition, so in ``shift`` their top part
       would exceed the 10 ns budget, and ``rst_core_n`` has no top share in either mode.
     - medium
     - ``test_mode`` changes only under both resets and stays held by case analysis. ``scan_en`` is timed in
       ``shift`` since release 1.2 (part 3). It passes through the top without a register, so the partition's
       ``scan_en`` budget is the chip's 10 ns at the top's port plus 4 ns for the top's tree (plan, Partition port
       budgets). ``rst_core_n`` is bounded on each side (``set_max_delay -ignore_clock_latency``), and the check lists
       its top part without judging it.
     - ``make partition-budget`` judges ``scan_en`` on its ``clk_core`` arrival in ``shift``, confirms the constants
       and lists ``rst_core_n``. It failed on the layout of ``b38e6bb`` with the new constraints (``scan_en`` 14.749 ns
       into ``u_lanes0`` against 14.0 ns, runs record ``scan_enable``).
   * - H3
     - The plan did not say which latency the top's tree balances to once the layout reads the budget views.
     - low
     - The budget views keep the real views' clock tree latency; the plan says so.
     - flat clock report (``make own-checks``)
   * - H4
     - A partition at its 75% goal (37.73 mW) puts the top at 167.91 mW, over its goal of 163.73 mW, since the top's
       own 17 mW is unchanged.
     - medium
     - The plan states that the top's goal binds and, with the final top's own 17.24 mW, holds a partition to
       36.62 mW. The locked goals stay as the lock gives them.
     - sign-off ``power`` at both levels, runs record ``power_sustained``
   * - H5
     - The plan still gave the whole-run goals of 14.0 and 66.0 mW beside the steady-window goals.
     - low
     - The plan marks them as the goals of release 1.2 part 1, retired with the change of basis.
     - none needed
   * - H6
     - The whole-run figures of release 1.2 were credited to ``6fb50a1`` in one section and to ``6ad99ed`` in another.
     - low
     - Both runs gave the same figures, and the table names both.
     - none needed
   * - H7
     - The nearest free core flop to a partition's scan pin could be a synchronizer's first stage, which would then
       drive a long wire to the partition.
     - low
     - Fixed in the scan stitch: the flops that begin and end a partition chain are chosen among those fit to end a
       chain, which excludes synchronizer first stages and reset stages with a tied input.
     - sign-off ``crossings`` at the top, and ``make scan-shift-rbf_top`` and ``make scan-entry``

Release 1.3 review
------------------

The plan's section on the revision register and the spare cells was reviewed twice, from the requirements and the
plan: rows V1 to V4 come from the review before the section was written into this plan, and rows W1 to W6 from the
review of the section as written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - About 100 spare flops on free branches across the four partitions and the top, each with its own clock wire,
       would cost an estimated 0.4 to 0.9 mW at the top against 0.98 mW of margin.
     - serious
     - Each lane and the top's core logic clock their spare flops through a clock gate of their own, enable tied low
       and ``test_mode`` on its test enable, so the branch is built, balanced and timed but never switches in mission
       mode.
     - sign-off ``power`` on the steady window at both levels, with the spare cells' share from
       ``scripts/power_classes.py`` (runs record ``spare_cells``)
   * - V2
     - The kit's scan flops with a clear have an active-low ``RESET_B``, and a group with only a tie-low would hold
       every spare flop in clear.
     - serious
     - Each group has a tie-high, and every spare flop's ``RESET_B`` is tied to it.
     - the floorplan check (``spare ties``) in CI, seen to fail on a layout with one clear moved to a tie-low
   * - V3
     - The plan read ``REVISION`` on ``clk_reg``, yet every register is read through the core's multiplexer and its
       acknowledge crosses back. A second decoder on the register side would disagree with the core's or acknowledge
       during a core reset.
     - serious
     - The 24 bits enter the core's read multiplexer, with the row of revision cells beside it.
     - ``regport``, ``size1`` and ``size3`` read ``REVISION`` and ``ID`` at 2, 1 and 3 lanes a group (``make
       bench-sizes`` for the last two). ``resets`` reads them first after each kind of reset, with the host idle and
       with a ``REVISION`` read in flight, and holds six ``REVISION`` reads through a core reset, whose acknowledge
       must come one ``clk_reg`` edge after that of a reference read. A second decoder tried in a scratch copy
       fails ``resets`` (verification plan, Results of release 1.3).
   * - V4
     - A spare flop off the chains that a change puts to use would hold state that no chain loads or observes, and
       restitching in metal would unbalance the chains.
     - serious
     - The spare flops are on the chains (``D`` tied low, scan enable ``scan_en``), each partition's two chains within
       one flop of each other.
     - ``make scan-shift-rbf_lanes`` and ``make scan-shift-rbf_top``, which shift through every chain with the spare
       flops in it; the floorplan check (``scan chains``, ``scan balance``)
   * - W1
     - The top's pool holds 12 core-clock flops and 72 logic cells with no exclusive-OR, and the two north-band groups
       of the first placement sat under the tables, in the rows that carry their pins' wires, 480 to 680 um from the
       generator. Release 1.1's change needed 17 registers and about 100 gates.
     - high
     - The north-band groups move between the tables, beside the generator. The pool keeps the planned contents and
       share, and the plan states what it will not hold.
     - the floorplan check (``spare grid``); the pool's size is not covered
   * - W2
     - The top's spare gate had its own tree hung on the trunk's end, which a named gated net does not balance, so the
       skew of its flops was bounded by nothing.
     - medium
     - The gate is hung where the main tree starts and its tree spans the die as the main tree does. The flat clock
       report gives the spare gates' arrivals as a group, and the skew limit takes their flops with every other.
     - ``make clock-report-slow`` and ``make clock-report-fast``
   * - W3
     - A change that uses one spare flop opens a gate that clocks 23 flops in each of the four partitions, an estimated
       0.66 mW against the top's margin, and a flop added to a lane's logic with the enable on the tie-high would go on
       clocking while the lane is stopped.
     - low
     - The plan lets a change move the enable to the lane's run enable as well as to the tie-high, and states that the
       opened branch's power counts against the margin.
     - not measured in release 1.3
   * - W4
     - A metal-only change may add no cell, and the groups hold no antenna diode, so a long new wire that breaks the
       antenna rule had no stated repair.
     - low
     - The plan states that such a change repairs antennas by changes of layer alone.
     - none needed
   * - W5
     - The plan called five points a side the even pitch nearest 200 um, but six (184.6 um) is nearer.
     - low
     - The plan derives five from the whole pitches that the core holds, and states that six would give 32 groups, over
       the 1.5% share.
     - the floorplan check (``spare grid``)
   * - W6
     - The plan said that the spare cells keep the utilization within a tolerance of 2 points that it did not define.
     - low
     - The plan names the floorplan check's bar of 52% within 2 points.
     - the floorplan check (``utilization``)

Release 1.3.1 review
--------------------

The plan of the metal-only change was reviewed twice from the requirements and the plan: rows X1 and X2 come from the
review before the change was written, and rows X3 to X8 from the review of the written plan and the change (X8 from the
writer of the 1.3.1 bench, who read only the specification).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A read term at the read data register's D pin changes a held bit: a ``STATUS`` read loads bit 7 as 0 at cycle
       0, a realignment at cycle 4 sets ``realigned``, and at cycle 5 the held data turn to 1 while the register side
       may be taking them. A clear built from the copied address and write flag would clear the bit at any later
       cycle.
     - serious
     - The read term goes into bit 7 of the read value ahead of the load and hold (``_04986_``, through the AND-OR),
       and the clear comes from the one-cycle write strobe (``_05582_``).
     - bench ``regport``: ``STATUS`` reads 1, 2, 4, 9 and 16 cycles before a realignment, and writes of 0x80 1 to 26
       cycles before one, on the RTL and both netlists; a scratch RTL whose read data follow ``STATUS`` while the
       acknowledge is high fails it, and so does one whose clear stays active; sign-off ``equiv`` and ``rtl`` of the
       changed netlist
   * - X2
     - Nothing tied the frozen start to the released database: a rebuild of 1.3 that differed by one cell would pass
       the frozen check and equivalence while the metal no longer fitted the base layers that were made.
     - serious
     - ``eco/start`` holds digests of both levels of a clean build of ``162d3e1``, and ``make signoff`` runs ``make
       start-digest`` before any sign-off run.
     - ``make start-digest``, seen failing on a top with one cell moved by one site (runs record ``metal_change``)
   * - X3
     - The change's model and vectors were those of 1.3: the patched bench read 0x00010301 at ``REVISION`` where the
       vectors expected 0x00010300 (``regport``, 9 errors), and read ``STATUS`` 0x000000f4 after a realignment where
       the model gave 0x00000074 (``frames``).
     - serious
     - ``eco/model.patch`` and ``eco/bench.patch`` carry the model and the case generator of 1.3.1, with the new
       checks in ``frames``, ``regport`` and ``resets``.
     - CI (``ci-eco``: bench, coverage and mutants of the patched copy), ``make eco-bench-sizes``, sign-off ``bench``
       and ``gatesim`` of ``rbf_top_131``; ten scratch RTL faults each fail a run (verification plan, Results of
       release 1.3.1)
   * - X4
     - The held layers TopVia1 to TopMetal2 were compared only between the change and the rebuild: a rebuild with one
       TopMetal1 strap moved would have passed both the digest and the frozen check.
     - serious
     - The start digest also holds TopVia1, TopMetal1, TopVia2 and TopMetal2 of both levels.
     - ``make start-digest``, seen failing on a top GDS with one TopMetal1 shape moved by 0.48 um
   * - X5
     - The plan named a net check that did not exist, so the nets that the change joins rested on the signature search
       alone.
     - low
     - ``make net-check`` simulates the RTL and the 1.3 netlist with six testbench cases and compares each net with its
       RTL signal in every cycle.
     - ``make net-check`` in ``make own-checks-131``, seen failing with ``_00335_`` in place of ``_00334_``
   * - X6
     - After a core reset the top may lock on a marker two cycles after the release while the partitions are still in
       reset; they lock on a later marker and fill for 42 frames with neither ``realigned`` nor ``frame_error`` set,
       which the plan's sentence that only a realignment restarts the fill did not allow.
     - low
     - The interface states that a core reset restarts every partition's fill and sets neither bit.
     - bench ``resets``: the first lock after a core reset, on the first marker the top can see and on one two cycles
       later, leaves ``realigned`` clear, and the outputs follow the model
   * - X7
     - The plan cited review rows X1 and X2, which this table did not hold.
     - low
     - This section.
     - none needed
   * - X8
     - The plan called the first lock a realignment, so a reader of the plan alone would set ``realigned`` on it.
     - low
     - The plan says that ``realigned`` counts only a marker taken while locked.
     - bench ``frames``: the first lock leaves the bit clear; a scratch RTL that sets it there fails

Release 1.3.2 review
--------------------

The plan of the 133 MHz grade was reviewed twice from the requirements and the plan. Rows Z1 to Z5 come from a review
of the plan before the first run, which recomputed its figures against the kit's Liberty and LEF files. Rows Z6 to Z14
come from a review of the written plan section by a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Flat setup slack is +0.826 ns at 8.333 ns, so flat timing misses at 7.5 ns by more than the top's sign-off,
       and a flat miss inside a partition could not be fixed under a plan that aimed at the top alone.
     - serious
     - The first run times both levels flat at 7.5 ns in both modes and corners. The target is the worst of the top,
       the partition and flat timing, and a flat miss inside the partition is fixed there by the same order.
     - flat timing at 7.5 ns before the change (runs record ``grade_133``: −7 ps on three read bits, +5 ps inside the
       partition) and after it (``make own-checks-133``)
   * - Z2
     - A spare buffer on a macro output makes the path slower, and a reroute gains about 3 ps a femtofarad.
     - serious
     - The first run gives each failing bit's load, wire and layers and what a route can gain before a change is
       written; no spare buffer goes on a macro output, and a read register's clock pin may move to a later leaf.
     - runs record ``grade_133``, Failing paths and The change (the wires are on Metal5 at their shortest, so the
       change moves two clock pins)
   * - Z3
     - A change of the partition alone left ``REVISION`` unchanged, so two mask sets would read 0x00010301.
     - serious
     - Any change of either level's masks moves ``REVISION`` by its tie pins in the top.
     - bench ``regport``, ``resets``, ``size1`` and ``size3`` read 0x00010302 on the patched RTL (sign-off ``bench``
       of ``rbf_top_132`` and ``rbf_top_133``, ``make eco-132-bench-sizes``) and on both netlists (``gatesim``);
       ``make net-check`` with the table of release 1.3.2
   * - Z4
     - Power and static drop at 7.5 ns were not known before the fix was chosen.
     - serious
     - The first run takes power and static drop from the bench at 7.5 ns, and sign-off judges both at each grade's
       power.
     - runs record ``grade_133`` (first run: top 180.94 mW of 181.91, 0.222%; partition 40.29 mW of 41.92, 0.098%);
       sign-off ``power``, ``ir`` and ``goals`` of ``rbf_top_133`` and ``rbf_lanes_133``
   * - Z5
     - The cell-change step held the tree that a moved register changes, and its ``REVISION`` (0x00010400) did not
       match the release's name.
     - low
     - That step holds the tree above its leaf nets, lets the leaf nets of moved registers change with skew and hold
       checked again, and names the release 1.4.0 throughout.
     - the plan's order of fixes; the step was not needed, since the metal-only change closed the grade
   * - Z6
     - The grades were called test bins, but the block's only test mode captures at 40 ns, and every good die meets
       both grades by sign-off at the slow corner.
     - serious
     - The plan and the interface say that every die free of defects meets both grades and that the chip's
       production test sorts the dies by a functional test at 7.5 ns, which the block's scan test does not replace.
     - not testable in the block; the integration notes give the chip's test team the functional test and its clock
   * - Z7
     - "A driver sees no difference" was wrong: delays and slopes are in cable samples, so a geometry's tables and
       the delay range in time follow the grade's sample rate (1.00 us against 0.90 us at 40 samples).
     - serious
     - The interface gives the times of both grades and says that a geometry's tables are computed for the grade's
       sample rate.
     - document only; the bench counts cycles and samples and runs both grades (``+period_ns``)
   * - Z8
     - The +10 ps margin had no check, and the plan predicted no gain for the moved clock pins.
     - serious
     - ``make own-checks-133`` runs ``endpoint-margin``, which fails below +10 ps at any bit of the geometry read
       register flat at the slow corner, and the runs record gives the leaves' cells and gains.
     - ``endpoint-margin``, seen failing on the 1.3.1 top at 7.5 ns (three bits, worst −6.6 ps)
   * - Z9
     - The leaves that lose a sink get earlier, their next stages lose hold, a moved pin could leave a leaf buffer
       with no load, the scan inputs of the delayed registers were not checked for hold, and clock-pin slew was not
       named.
     - serious
     - The runs record lists the sinks of the four touched leaves with setup and hold before and after, the
       clock-pin slew, and what stays on each leaf; the flat clock report runs on the changed top.
     - runs record ``grade_133``, The change; sign-off ``slack``, ``clocks`` and ``electrical`` of ``rbf_top_132`` and
       ``rbf_top_133``; flat timing in ``shift`` and ``clock-report`` of ``make own-checks-132``
   * - Z10
     - The macros' clock to output is 6.68 to 6.94 ns of the 7.25 ns left at the slow corner, their views give no
       cycle time, and the partition's worst path was not named.
     - serious
     - The plan names the partition's worst path (fraction powers, not a ring read) and states that the grade rests
       on the kit's views of the macros, which give a minimum pulse width but no cycle time.
     - sign-off ``slack`` of ``rbf_lanes_133`` and ``rbf_top_133`` (worst macro paths in the runs record); the cycle
       time itself is not checked and stays open
   * - Z11
     - The 1.3.2 change started from a rebuilt 1.3.1 top that nothing held to the release's metal.
     - serious
     - ``make start-digest-132`` holds the rebuilt 1.3.1 top to a digest of its instances and of every layer, metal
       included, before the change.
     - ``make start-digest-132``, seen failing on the 1.3.2 layout (nine layer records differ) and passing on the
       layout of the clean-checkout run of ``5e7fc76``
   * - Z12
     - No decision for a power or static-drop miss at 7.5 ns, where the top's margin is under 1 mW.
     - low
     - A miss stays in ``signoff/pending`` with its figure and cause, and the grade is not released while it stands.
     - sign-off ``power``, ``ir`` and ``goals`` of ``rbf_top_133`` and ``rbf_lanes_133``
   * - Z13
     - The ``nets_rerouted`` goal had no bound, so a change that rerouted more than its nets passed.
     - low
     - ``rbf_top_132`` bounds it to 8, and ``rbf_top_131`` to 23.
     - sign-off ``goals`` of both configurations
   * - Z14
     - "Every path misses by the difference" does not hold for port paths, reset bounds, crossings and ``clk_reg``
       paths, and the partition's used share was a release 1.0 figure.
     - low
     - The plan gives the loss of each class of path and takes the partition's share from its 133 MHz sign-off.
     - sign-off ``slack`` of ``rbf_lanes_133`` and ``rbf_top_133``, ``partition-budget`` in ``make own-checks-133``

Release 1.3.2 hand-off B review
-------------------------------

The plan section "Release 1.3.2, hand-off B: partition views from sign-off parasitics" was reviewed by a reviewer who
had no part in it, with only the requirements, the plan and the release 1.3.2 records and sign-off configurations.
Each finding was checked against the sign-off command's help and the records before the plan took its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AA1
     - Sign-off takes a block's view by corner, not by mode. With the ``shift`` view in both modes the top's ``func``
       path from its reset register into the partitions would drop from +3.239 ns to about -1.12 ns; with the
       ``func`` view in both modes the top's ``shift`` timing stays about 4.4 ns optimistic on ``rst_core_n`` and
       checks no ``scan_en`` at the partition pins.
     - serious
     - The top's configurations read the ``func`` views; flat timing in ``shift`` at both corners judges every path
       across the partition pins, the ``shift`` views are judged against flat timing at the pins, and the README
       states that the top's sign-off in ``shift`` is optimistic there and by how much (4.35 ns on ``rst_core_n`` at
       the slow corner; ``scan_en`` untimed).
     - ``flat-timing-shift-slow`` and ``flat-timing-shift-fast`` in ``make own-checks`` and ``make
       own-checks-133``; ``view-flat`` in ``shift`` at three corners and both grades
   * - AA2
     - The partition's metal was not held: its start digest holds instances and base layers only, and a rebuild that
       routed differently would pass every check, since both sides of each comparison read the same new parasitics.
     - serious
     - ``eco/132/release`` holds digests of every layer and instance of the rebuilt partition and of the rebuilt
       1.3.2 top, from the clean build of ``f0bd655``; ``make layout-digest`` holds a rebuild to them inside ``make
       signoff``.
     - ``make layout-digest``, seen failing on a GDS of each level with one wire moved by 0.48 um (one Metal2 wire of
       the partition, one Metal3 wire of the top)
   * - AA3
     - With the two tops signed off side by side, a view stage could take the other grade's parasitics, start before
       they exist or read a stale file of the same netlist, which both comparisons would accept.
     - low
     - Each grade's views come from the run named in that top's configuration and are written between that run and
       the top's; ``scripts/view_provenance.py`` fails on a run that the configuration does not name, a report of
       another configuration or layout, and parasitics written outside the run, before the routed partition or by
       an extraction script of another folder.
     - ``make views-rbf_lanes`` and ``make views-rbf_lanes_133`` in ``make signoff``, seen failing on a copy of the
       run, a routed partition newer than its parasitics, the other grade's parasitics copied in, and the 133 MHz top
       configuration given to the 120 MHz run
   * - AA4
     - The partition's mode constraints put a driving cell on every input, the clock included, which enters every
       arc of a view written from them (tens of ps).
     - low
     - The views and the partition's side of their comparison read one copy of each mode's constraints without
       driving cells, and the arc check states its tolerance (20 ps of optimism, 1% of pin capacitance).
     - ``make view-arcs-rbf_lanes`` and ``make view-arcs-rbf_lanes_133``, seen failing on the flow's views (1,704
       faults)
   * - AA5
     - The placed partition is proved against its RTL only in CI, on CI's own build, so a proof of routed against
       placed on the sign-off build would close the chain only if both builds matched.
     - low
     - Both proofs run on the build of ``make signoff``.
     - ``make eq-partition`` in ``make own-checks``

Release 1.3.2 hand-off B, later finding
---------------------------------------

A check of hand-off B's closing build found one more fault in the project's own checks. It was checked against the
flat timing reports before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AB1
     - Flat, ``at_mean_arrival`` counts the partitions' registers too and picks one of them, 36 ps later (early
       arrival) than the register of the top's own timing at the slow corner. The flat checks of the exit criteria
       then timed the block's ports against another reference than the interface: input hold 36 ps optimistic at
       ``scan_in[2]`` (+0.326 against +0.289 ns).
     - low
     - One session of the top's own timing writes each reference register, and every flat session, the view-against-
       flat check and the top's standalone SDCs read it; a flat session refuses budgets that count from any other
       register.
     - ``flat-timing-*`` in ``make own-checks`` and ``make own-checks-133``; ``make port-reference-probes``, which
       passes only when four bad inputs are refused

Release 1.4.0
-------------

Three faults of release 1.3.2, found against the plan and the interface with inputs that are legal in every case. Each
was shown by a new run of the project's bench on the RTL of release 1.3.2 before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AC1
     - A partition was ready 42 frames after a realignment. With skew 7 a word is written two frames ahead of its
       aligned time, and the oldest tap of a load is read three frames before it, so a line that starts 42 frames after
       a realignment used a sample written under the old phase at start delay 39.5 (72 valid outputs at 2 lanes a group,
       108 at 3). At 43 frames a tap at whole delay 40 still reaches it.
     - high
     - The partition is ready at 44 frames, which covers all four taps at whole delays up to 40 and the lead of a skew
       of 5 to 7.
     - ``fill``, ``fill3`` (``make bench-repair``) and the scenario at the end of ``realign``
   * - AC2
     - A slot's window held at every step in which the delay grew, also before its load. A lane that joined a line
       after a run-up at a slope near 1 kept in ``p2`` and ``p3`` the zeros from reset, the taps read before a
       realignment (a stopped lane) or the zero of a realignment frame, and gave valid outputs from them.
     - high
     - The window shifts in every step while ``slot_en`` is clear, so at a load the taps are the slot's last four
       reads.
     - ``runup``, ``runup3`` (``make bench-repair``) and the scenario at the end of ``lanes``; the generator's zero-tap
       and rerun checks in every run
   * - AC3
     - The registers at the table macros' enable, write, read and address pins were cleared asynchronously by the core
       reset. A reset within about 1 ns of a ``clk_core`` edge changed those pins inside the macro's setup and hold
       window, which the kit leaves undefined, so a table word could change while the documents keep the tables over
       a core reset. The ring macros' write and read pins had the same fault.
     - high
     - Every register at an SRAM pin, and the registers that decide the table ports, take the core reset at a clock
       edge. The reason of the core reset's crossing entry names them.
     - ``make bench-table-reset``, which fails on any table or ring macro input that changes between the reset and the
       next edge, and reads back every table word

Release 1.5.0
-------------

One fault of release 1.4.0 at 3 lanes a group, found against the plan with legal inputs. It was shown by a new run of
the project's bench on the RTL of release 1.4.0 before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AD1
     - A lane that did not run dropped its slots' load flags only in a zone frame. Where a realignment shortens the
       stopping zone, the last lane's updates of that zone arrive after their slots' swaps in the zone frame at which
       the generator goes idle, and no zone frame follows, so the flags stayed set. The next prologue's zone frame
       loaded them with ``slot_en`` set: 144 valid outputs of lane 11 before line 0 at each such start, with the
       stopped line's start delay and taps read before the realignment.
     - high
     - A slot's load flag is cleared at its phase in every frame in which its lane does not run. A lane that is to
       take a load runs from the ``zone_tick`` of the take that sends it, so only loads that no start may use are
       dropped.
     - ``stopcut``, ``stopcut3`` (``make bench-repair``); the model test of a load that reaches a lane that does not
       run outside a zone frame

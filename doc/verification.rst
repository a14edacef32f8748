Emmet-RBF verification
======================

The top-level testbench ``tb/rbf_tb.sv`` drives ``rbf_top`` at its pins from vectors that ``tests/gen_cases.py``
computes with the reference model ``model/rbf_model.py``. The model is written from the design plan (Emmet-RBF design
plan) and the interface document (Emmet-RBF interface), not from the RTL. The bench compares ``out_valid`` and
``out_data`` with the model in every core cycle, including the zero data while a valid is low, and the read data of every
register access.

Testbench
---------

Each run reads four files from ``tests/cases/<run>/`` with ``$readmemh``. The run is chosen with ``+test=<run>`` and the
core clock period with ``+period_ns``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``info.hex``
     - lanes a group of the vectors, counts, the steady window and the phase of ``clk_reg``
   * - ``cycles.hex``
     - one record for each core cycle, or for a run of equal cycles: reset levels, ``in_frame``, ``in_valid``,
       ``in_data`` and the expected ``out_valid`` and ``out_data``
   * - ``accesses.hex``
     - register accesses: the core cycle at which the host starts each one, how the host starts it (below), write
       flag, address, data, expected read data and its mask
   * - ``probes.hex``
     - impulses for the latency figure: input cycle, lane, expected output value and the programmed delay in cycles

Pins change at the falling edge of ``clk_core`` and outputs are read a quarter period before the rising edge. ``clk_reg``
runs at 50 ns with a phase that differs from run to run. The register master follows the four-phase protocol of the
interface document and drives and samples its pins at the falling edge of ``clk_reg``. A record may be marked as a hold,
which the bench repeats until the host has finished every access due by then. Holds are used only while the core is idle
and its frame counters are unlocked, where the extra cycles change nothing, so that the tables can be written quickly
before the link starts.

An access can be marked to follow the one before it. The host then raises ``reg_req`` in the ``clk_reg`` cycle in which
it sees ``reg_ack`` fall, which is the fastest rate that the protocol allows. An access can also be marked as a reference
or as held. A held access is raised two core cycles into a core reset. The register side may forward it only when its
two-flop copy of the core reset releases, which is one ``clk_reg`` edge later than its port register takes a request
raised while both domains run. The bench counts ``clk_reg`` rising edges from the release of ``rst_core_n`` to the edge
that raises ``reg_ack`` and requires exactly one more than it counted for the last reference access, from its request to
its acknowledge. The reference is a read of ``ID`` made just before the reset, so that both see the same phase between
the clocks.

A run fails on any output or read data mismatch, an impulse that never arrives, an access that cannot start at its
cycle or cannot follow the one before, an acknowledge that rises without a request or while the core reset has been low
for three ``clk_reg`` cycles, a held access acknowledged at another edge, raised outside a core reset or with no
reference before it, a core reset that ends on a ``clk_reg`` edge before a held access (the edge count would be open),
missing or short vector files, a size that differs from the vectors', and the watchdog. The watchdog stops a run when an
access is not acknowledged within 400 ``clk_reg`` cycles or the whole run overruns its vectors. The last line is
``BENCH PASS`` or ``BENCH FAIL``. ``+report_limit=N`` prints more mismatches, ``+trace_valid`` prints every change of
``out_valid`` and ``+trace_access`` prints the edge counts of every acknowledge.

The workload run prints these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``samples_in_per_cycle``
     - valid input words over the steady window, divided by its length
   * - ``samples_out_per_cycle``
     - valid outputs over the steady window, divided by its length
   * - ``latency_cycles``
     - the largest net latency of the impulses, with the raw figure beside it in the log
   * - ``steady_start_ns``, ``steady_end_ns``
     - the steady window in simulation time, for the power activity

Vectors
-------

``python3 tests/gen_cases.py`` writes every run, and ``python3 tests/gen_cases.py NAME`` one of them. The script must be
run again after any change of the model. The core performs a register access an estimated 12 core cycles after the host
starts it, and 18 cycles after a reset ends for a request that the reset held back. The RTL may differ from that estimate
by 8 cycles either way, so the script generates each run three times, with every access moved 8 cycles early and 8 cycles
late, and fails if any output or read data changes. Accesses to ``CTRL``, ``STATUS`` and ``COMMIT`` are kept out of that
distance from every zone tick. A run is thus independent of the exact crossing latency of the register port.

Timed accesses start at least 96 core cycles apart, and a table access while the generator runs is given 100 cycles more.
Reset pulses are at the minimum lengths of the plan, 19 core cycles (158 ns) for the core reset and 145 core cycles
(1.21 us) for the register reset and for both. The link sends no frame marker within 8 cycles of the release of a core
reset, except for the one marker of the ``resets`` run that is placed there on purpose. Where the script can check a run
without the model it does so, and it fails when the model disagrees. These checks are the impulse latency of
12 d + 3 k + 13 cycles, the fourth and fifth outputs after every load against a linear ramp, the lane on and off timing,
the silent outputs after a realignment and after a lone marker at a reset, and the outputs that stay low after a stop
until line 0 of the next start. With every word valid and never zero, no slot with ``slot_en`` set may hold a zero tap.
Each realignment is also run again with other words before it, and with random windows and ring words after a reset,
and every output from 13 cycles after the realignment on must be the same.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - Stimulus and checks
     - Review findings
   * - ``workload``
     - All lanes and every word valid. Four lines back to back over sets 1, 3, 1 and 4 and zones 10 to 12, 200 to 201, 40
       to 43 and 508 to 511, with random slopes and a different skew on each channel, every skew from 0 to 7. The
       last line holds whole delays of 1, 2 and 40 at fraction 0 and carries one frame of 96 impulses.
     - R1, R2, R3 (start after reset)
   * - ``limits``
     - Commits of every out-of-range field and of the valid edge sets. Start delays with whole parts 0, 1, 40, 41 and 63
       and fractions 0, 0.5 and 0xFFFF, loaded at slopes near 0, at 0.875 and near 1 and saturating.
     - R9, R11, S2
   * - ``lines``
     - Line 0 written in reversed order, a commit replaced while pending, a late commit that makes a line repeat, a
       rejected commit while one is pending, a two-zone line, and a commit and a disable inside a last zone.
     - R2, S3
   * - ``lanes``
     - Lanes stopped and started at five line starts while the others stream (lane 1 of groups 0 and 1 among them), a
       skew changed while its lane is stopped, and words with ``in_valid`` low on two lanes. Then the run-up scenario
       of ``runup`` (below).
     - R6, S1
   * - ``frames``
     - Markers one cycle early and late, three frames without one, two in a row at a wrong phase, a candidate ended by
       another phase and by a gap, and the frame moved for good to phase 5 while lines run. Then a disable, a frame move
       to phase 7 while idle and a new enable.
     - R3 (start after a disable), R10, S5
   * - ``realign``
     - Every lane runs a line at slope 0 and is realigned to phase 10 in the last frame before the take that stops
       every lane for one line. The lanes start again in a zone at slope 0xFFFF, in which every step grows the delay by
       a whole sample, and the windows shift in every step before the load, so no tap at the next line's load is a
       zero of the realignment frame. Then realignments to phases 3, 8 and 6 end 44, 43 and 40 frames before a line
       start, so that one line starts on the first frame of the ready flag, one a frame before it, and one on the frame
       whose fill count differs from 44 only in bit 2. With phases 5 and 7 of the ``frames`` run, every bit of the
       phase is both set and clear in a realignment. Then the scenario of ``fill`` (below).
     - R6, R10
   * - ``restart``
     - Lane 7 off in the line that ends with a stop, so that the stop line's loads reach it while it does not run. The
       frame moves while idle, and a new enable with every lane must raise all lanes' outputs together with line 0.
       Eleven more stops are each cut by a realignment in the stop line's zone frame, at each phase from 1 to 11.
       The slots before the cut load there, the realignment drops the loads of the others, and no output may rise
       before line 0 of the next start. In the last stop a realignment at phase 6 of the stopping take's frame
       stops every lane before the stop line's loads arrive, so each is dropped at its slot's phase in the frame
       after it arrives, and none is left at the stop. The new enable lands in the top's 43rd frame after the realignment, so that the
       prologue starts on the partitions' first ready frame, where a kept load would raise the outputs a zone early.
     - R3 (start after a disable), R10, S1
   * - ``resets``
     - A core reset while a table write waits for the generator, a register reset with the host idle after a
       ``STATUS`` clear, and register and both resets in the middle of a table write, all while lines run. Then each
       kind at its minimum length at 16 points of a table write, one in each ``clk_reg`` cycle, each followed by an
       access in the first cycle after the reset ends and a read-back of the word. A read held through a core reset,
       with the release in each core cycle of a ``clk_reg`` period, each after a reference read. Last, one marker two
       cycles after a core reset ends and none for a line and a half. The top takes it while the partitions are
       still in reset, so the partitions keep phase 0 on their own first cycle, one cycle off the top's, and take no
       zone tick. No output is valid through the prologue and two lines, until the markers return and realign the
       partitions.
     - R5
   * - ``regport``
     - Reset values, writable bits, back-to-back accesses at the fastest rate of the host, unlisted addresses
       including those past both tables, read-only and W1C bits of ``STATUS``, every address bit of both tables, the
       half-word protocol and the holding registers shared by both
       tables and kept through a core reset, and table reads and writes while the generator runs.
     - R11 (read-back)
   * - ``random``
     - Four segments of random tables, skews, lines, lane sets, invalid words and stray markers. Each segment ends at a
       random point with a core reset, both resets, or a register reset followed by a core reset.
     - resets from a random state
   * - ``size1``
     - One lane a group. Lines over sets 7 and 0 with lane subsets.
     - R8
   * - ``size3``
     - Three lanes a group. A table read and write in wait and in run complete at once with ``table_error``, read zero and
       write nothing.
     - R8, S6
   * - ``fill``, ``fill3``
     - Every channel at skew 7, start delays 39.5 and zero slopes, lines back to back at 2 and 3 lanes a group. The
       frame moves by 5, 9 and 2 cycles so that the partitions' realignment frame ends 42, 43 and 44 frames before a
       line start. The first two lines stay silent and the third is valid.
     - AC1
   * - ``runup``, ``runup3``
     - Lane 0 runs alone after a core reset, then every lane joins a line after a run-up zone at slope 65535. Then the
       upper lanes are stopped across a realignment and join 55 frames later, and the lower lanes run through a
       realignment frame, stop and join 61 frames later.
     - AC2
   * - ``stopcut``, ``stopcut3``
     - Every lane runs lines of two zones at 2 and 3 lanes a group. Six times the enable is cleared in zone 0 of a
       line, and the frame moves so that the top and the partitions realign in frame 0, 1, 2, 4, 7 or 10 of the
       stopping zone, which ends 9, 1, 11, 6, 3 and 8 cycles early. At 3 lanes a group the last lane's updates of that
       zone then arrive after their slots' swaps in the zone frame at which the generator goes idle. After 48 frames
       in idle the enable is set again: no output may be valid from the stop until line 0's first step, and every
       output of line 0's first zone is valid. The generator also requires that the last lane holds such late loads
       after the idle ``zone_tick`` at every stop at 3 lanes a group and at none at 2, and that no load is left a
       frame later. Each realignment is rerun with other words before it.
     - AD1

The runs ``size1`` and ``size3`` need the design built with ``+define+RBF_LANES_PER_GROUP=1`` or ``3``, which
``make bench-sizes`` does, and ``make bench-repair`` runs ``fill``, ``runup``, ``stopcut``, ``fill3``, ``runup3`` and
``stopcut3``. The bench refuses vectors made for another size. The other runs, with ``repeat`` and
``linecount`` of release 1.1 (below), are the sign-off runs. The top's configuration runs all twelve. In sign-off the
partition is tested where it stands in the top, in all four copies, by the ten runs from ``workload`` to ``random`` and
by ``linecount``. Its own bench of release 1.3 (below) runs outside sign-off.

Mutants that no run shows
-------------------------

The sign-off mutants are drawn from the RTL, and a few of them change no output under the rules of the design plan.
The runs above were extended for every survivor that the pins can show. The mutants below were kept as survivors with
these reasons, and each was run against every run to confirm it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - In ``slot_step``, bit 1 of the update phase stuck at 1 in the compare that writes one slot's load flag
     - With bit 1 of the slot's phase clear the slot would never load and every run fails, so the drawn slot has it set.
       The update of the slot two phases earlier then also writes its load flag. A lane's updates arrive in phase order
       in consecutive cycles, up to zone cycle 12 L + p + 11 for phase ``p``, and a slot swaps no earlier than zone cycle
       100 + ``p`` of the next zone (realignments in every third frame shorten a zone to no less than 100 cycles).
       The slot's own update thus overwrites the flag two cycles later and before its next swap, and a reset clears
       both.
   * - In ``slot_step``, the output enable of a slot written outside its own load: ``phase == i`` stuck at 1 in
       the condition of the write, so that the slot takes the enable of every load in its lane, or the whole
       condition ``run && load && phase == i`` stuck at 1, so that it takes the current slot's enable in every
       cycle but a realignment. Also ``expected[10]`` stuck at 1 in the select of the current slot's enable, so
       that the slots at phases 0 to 9 read the enable of the slot at phase 10.
     - Each change shows only where two slots of one lane hold different output enables. A slot's enable changes
       at its own load, to the lane's enable request anded with the ready flag, and both change only at a frame
       start, except that a realignment drops the ready flag and clears every enable. The updates of one zone
       write the load flags of all slots of a lane alike, so every slot of a running lane loads in one zone frame
       and to one value. The flags of a lane differ only where a realignment falls between its updates. The next
       zone frame then takes or drops them, and ready stays low for 44 frames after the realignment, so every load
       until then writes a clear enable. A stop cut by a realignment leaves no slot with a load. The realignment
       clears the load flags (design plan, Frame flywheel), and no lane runs after it, so an update that arrives
       later, which at 3 lanes a group can come after the last zone frame of the stop, is dropped at its slot's phase
       in the next frame (design plan, Slot step). No slot can thus load in the prologue while the others load with
       line 0.
       Inside the frame in which a lane loads, a slot that has not yet stepped may hold the old enable, but a slot
       reads its enable only at its own step, which is then its load, and the run decision reads the enables only
       at the next frame start. While a lane does not run, its enable request and every enable are clear, so a
       copied enable, and the enable of a load flag that a frame drops, is clear as well.
   * - In ``rbf_lanes``, ``upd_slot_q`` without its reset
     - The slot number is read only together with ``upd_valid_q``, which is reset, and both registers load from their
       ports in every cycle after a reset. The slot number is thus never read before it has been loaded.
   * - In ``rbf_lanes``, ``zone_frame_q`` without its reset
     - In reset and in the first cycle after it the frame counter is at phase 0, where the zone frame flag is taken
       from ``zone_tick_q``, which is reset, and ``zone_frame_q`` is loaded from it. The register is never read before
       that load.
   * - In ``lane_run``, the term ``!rst_n`` of the gate enable inverted, or bit 0 of the drain count stuck at 1
     - Either change moves the lane's clock gate only in cycles in which the lane does not run (the drain count then
       stays at 8 after a run and toggles before the first one, and the inverted term opens the gate out of reset and
       closes it in reset). In such a cycle no lane register that an output uses changes. The slot state and the window
       load only through their own slot gates, which open with ``run`` and with an active step, the pipeline carries no
       valid step, and the valid path and the read enable are on the always-enabled clock. Both changes thus only cost
       power. The term ``!rst_n`` opens the gate during reset for a simulation that starts with every flop at zero,
       where the lane's reset never falls and its flops are cleared only at a clock edge. In silicon, and in a
       simulation that starts from ones as the sign-off mutant runs do, the clear acts without a clock.
   * - In ``rbf_lane``, ``active_q`` without its reset
     - The lane's clock gate is open while the reset is asserted, so the register shifts in ``step_active``, which is
       reset, at every lane clock of the reset. A reset of its minimum length (19 core cycles) leaves it clear, as its
       reset would, and the windows that it enables are cleared by the reset too. The sign-off proof of this mutant is
       given about a minute and stays undecided.
   * - In ``ring_read``, ``offset >= 7'(RING_WORDS)`` stuck at 0
     - The offset ``t + 1 - d`` reaches 42 only with a whole delay of 0, which no step gives: a slot's delay is 1.0
       after reset, a load limits it to 1.0 to 40.0 and growth to 40.0. The register of the whole delay holds 0 only
       from power-up to the lane's first step, and no read is issued before that step. The branch is the one that
       coverage leaves out in ``ring_read`` (lines 30 and 31).
   * - In ``reg_side``, the term ``!ack_seen`` stuck at 1 in the start of a forwarded request
     - The term keeps a new request back while the register side still sees the core's acknowledge of the last one.
       The host raises a new request only after ``reg_ack`` falls, at the second ``clk_reg`` edge after it drops
       ``reg_req``, and that request reaches the start two edges later. By then the core's acknowledge has fallen and
       crossed. With the fastest host, as in the ``regport`` run, every acknowledge came at the same edge with and
       without the term at 25 phases between the clocks. A core reset forces the acknowledge low and holds the
       register side for at least three ``clk_reg`` cycles, and a register reset of the minimum length outlasts the
       longest access (design plan, Resets).
   * - In ``slot_step``, ``run`` stuck at 0 in the clear of a slot's load flag at its load (``run && load``)
     - The flag then stays set after the load, but the generator sends every slot an update in every zone, and each
       update rewrites the flag before the slot's next swap (design plan, Lines and zones), so a running lane never
       takes the same load twice. A lane stops running only after a zone frame that loads its slots with ``slot_en``
       clear, or at a realignment, which clears the flags. From release 1.5.0 a lane that does not run drops its
       flags at their phases in the next frame (design plan, Slot step), so no flag left by the change reaches a later
       start either. Up to release 1.4.0 such a flag lived until the next zone frame, and ``linecount`` caught the
       change (below). The partition's own bench, which sign-off does not run, shows it: the last step of
       ``update_swap`` gives a running lane a zone frame without updates after a load. With the change in both lanes
       of a scratch copy of the RTL, ``make bench-partition`` failed with 148 mismatches from cycle 1763.

The slot clock gates of release 1.2 (design plan, Slot clock gates) replace hold multiplexers. A slot flop that is
clocked when its group is not written takes its data input instead of keeping its value, and in most such cycles that
input differs from the value held. Unlike the lane gate, a slot gate that opens too often thus changes the outputs in
general. Where the data input equals the held value, as for a window at a step that does not shift, an extra opening
only costs power. In the function run of commit 5c94b55 the draws of both levels placed ten mutants on slot gate
enables, none of them of that kind. Nine were caught, among them the reset term stuck at 1 and inverted, which open a
gate in every cycle or in every cycle outside reset. The tenth, the reset term of a window gate stuck at 0, was proved
to change no output, because the windows clear asynchronously.

One survivor of the partition's draw in the function run of commit 5c94b55 was shown only by a run that the top alone
held. With ``run`` stuck at 0 in the condition that clears a slot's load flag at its load (``slot_step``), the flag
stays set after the load. This changes the function and not a clock gate. The ``linecount`` run fails with it (51
mismatches), since in the start after its second stop one slot of every mutated lane raises ``out_valid`` before line
0. The partition's configuration now runs ``linecount`` as well, and the draw of the clean-checkout run of commit
``6fb50a1`` left the partition the six survivors of release 1.1 listed above. From release 1.5.0 a stopped lane drops
such a flag in its first frame without a run, so ``linecount`` no longer shows the change, and it is argued above.

Not covered
-----------

The bench holds ``scan_en``, ``test_mode`` and ``scan_in`` low, so scan, the synchronizer bypass of R4 and the test
enables of the clock gates are left to the scan shift simulation and to ``make scan-entry``, which raises and
lowers ``test_mode`` under both resets on the final netlists and then checks ``ID``, ``STATUS`` and one line of frames
against the model. R7 and S4 are covered by the flat clock report and the
placed timing. The bench cannot see inside the design, so an assertion in ``ring_ram`` checks in every run that the two
ports of a ring never address one word in a cycle (R10). Because most accesses are placed only to within 8 cycles, a
``COMMIT`` in the cycle of a take is hit only by the exact-cycle accesses of ``repeat`` (below). An access in the cycle
of a reset edge is not hit, and a new enable is tested only where the prologue waits for a 42-frame count, after reset
or after a realignment. The simulation is two-state, so unknown values are left to the four-state simulation of the top.

Checks beside the bench
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it shows
   * - Four-state simulation of the top (``tb/rbf_reset_x_tb.sv``)
     - ``make reset-x``
     - no unknown value on ``out_valid``, ``reg_ack`` or ``scan_out`` after either reset, and known ``out_data`` while
       valid (R3)
   * - Scan shift simulation (``scripts/scan_shift.py``)
     - ``make scan-shift-rbf_lanes``, ``make scan-shift-rbf_top``
     - every chain of both levels shifts 0 and 1 through every position, reset synchronizer stages included, with
       ``test_mode`` high (R4)
   * - Flat timing and clock report (``scripts/flat_timing.tcl``, ``scripts/clock_report.tcl``)
     - ``make own-checks``
     - setup and hold across both levels in ``func`` and ``shift`` at the slow and fast corners, skew, insertion delay
       and hold-buffer share (R7, S4). ``shift`` times the scan shift, the ``scan_en`` tree to every scan flop and the
       capture cycle after a shift at the 40 ns test period. The worst setup and hold slack of the ``clk_core`` paths
       from the block's inputs and to its outputs is reported on its own
   * - Port reference of the flat sessions (``scripts/port_reference.tcl``, ``scripts/reference_sdc.tcl``)
     - every flat session; ``make port-reference-probes`` in ``make own-checks``
     - every port budget of the top counts from the register that the top's own timing picks (the partition views that
       its sign-off reads), not from the mean over both levels' registers. The probes pass only when a reference file
       naming a partition register, one of another corner, constraints naming a partition register and the scan
       output budget raised to 8.0 ns of the 8.333 ns period are each refused
   * - Boundary margins (``scripts/boundary_report.tcl``)
     - ``make own-checks``
     - worst setup and hold slack through each partition's inputs and outputs in all four placements, and through the
       sample ports against their budgets, at the slow and fast corners (F3, F6, S4)
   * - Partition budgets (``scripts/partition_budget.tcl``)
     - ``make partition-budget``
     - the top's part of every path through every partition pin within the partition's budgets, ``func`` and
       ``shift``, slow and fast, ``scan_en`` on its ``clk_core`` arrival (G8, H2). Seen to fail on the layout of
       ``6ad99ed`` and, with the ``shift`` constraints that time ``scan_en``, on that of ``b38e6bb``
   * - Area and channels (``scripts/area_check.py``)
     - ``make own-checks``
     - utilization of each level and the channels between partitions
   * - Stricter antenna deck (``scripts/antenna_count.py``)
     - ``make antenna-strict``, by hand after a layout change
     - no antenna violation when only a diode below the checked metal counts; seen to fail on a drawn bad layout
   * - Hand-off views (``scripts/sdc_compare.py``, ``scripts/model_compare.py``, ``scripts/supply_pins.py``)
     - ``make handoff``
     - standalone SDCs give the sign-off slacks within 5 ps, the top's models at most 20 ps optimistic against flat
       timing on every port but the clocks in both modes at the slow and fast corners, supply pins on the top supply
       layer, pin tables equal to the layout. The model check was seen to fail on the reset ports of the models of
       ``b38e6bb``.
   * - Partition views (``scripts/view_provenance.py``, ``scripts/view_arcs.tcl``, ``scripts/view_arcs.py``)
     - ``make signoff`` (provenance, before the top's sign-off), ``make own-checks``, ``make own-checks-133``,
       ``make handoff``
     - each grade's views written from the parasitics of the partition run that the grade's top configuration names,
       during that run and after the routed partition; every port figure of each view within 20 ps of optimism and 1%
       of input pin capacitance of the partition's own timing with the same parasitics and constraints. Seen to fail on
       stale and copied parasitics and on the flow's views
   * - Top with the partition views against flat timing (``view-flat``)
     - ``make own-checks``, ``make own-checks-133``, ``make handoff``
     - the worst setup and hold slack through every partition pin but the clock, in both modes at the slow, typical
       and fast corners, at most 20 ps optimistic against flat timing of both levels, both sides on the same port
       reference. Seen to fail on the flow's views
   * - Equivalence of the routed partition (placed against the RTL, routed against placed)
     - ``make eq-partition``, ``make own-checks``
     - every compare point decided in both proofs on the build that is signed off
   * - SRAM pins through a core reset (``tb/rbf_table_reset_tb.sv``)
     - ``make bench-table-reset``, ``make own-checks``, CI
     - no input of a table or ring macro changes between a core reset asserted between two edges and the next edge,
       while the generator reads a table and while a register write reaches one, and every table word reads back
       unchanged (AC3)
   * - Equivalence of the routed top with its RTL
     - ``make eq-top``, ``make own-checks``
     - the routed top equal to its RTL at every output and at the pins of the four partitions and the two table SRAMs,
       with ``scan_en`` and ``test_mode`` low, and every compare point decided. Glitches on clocks and clears and the
       crossings between ``clk_core`` and ``clk_reg`` are not judged. Seen to fail on netlist copies with one gate
       changed (tools notes)

Runs of release 1.1
-------------------

Release 1.1 added ``STATUS.repeated`` and the ``LINE`` register, two runs, and checks in two runs of release 1.0. All of
them are in the bench, the model and the vectors, and only the top's configuration runs ``repeat`` and ``linecount``.
The model gives ``repeated`` wherever the release 1.0 runs read ``STATUS`` after a repeated line.

A vector cycle can hold the rising edge of ``clk_core`` while the register side passes a request. The core then
performs the access exactly 3 core cycles after the vector cycle in which the request was issued, so an access lands
in a chosen cycle of the generator. This figure belongs to the register crossing of the RTL and not to the
specification, and ``linecount`` checks it with two reads of ``running`` that release 1.0 answers as well, one in
the cycle of the prologue's tick and one a cycle later.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - Stimulus and checks
     - Review findings
   * - ``repeat``
     - A commit in time (no ``repeated``) and a commit after the take, so that the line repeats, the flag is set and the
       line after takes the late commit. In the exact cycle of a take, a write of one to bit 6 (the flag stays set), a
       ``STATUS`` read (old value), a ``COMMIT`` that finds ``pending`` clear (the line repeats, the commit waits) and a
       ``COMMIT`` with one pending. A clear and a read one cycle after a take, a ``COMMIT`` one cycle before, a write of
       ones to the other bits, and the take that stops the generator.
     - E3, E5
   * - ``linecount``
     - ``LINE`` over 18 lines, read in idle, wait and prologue and in the cycle of and after line starts, plain zone ticks
       and takes, with ``STATUS``. A write to ``LINE`` is ignored. Two stops (the count holds until the stop's tick and
       reads 0 from the next cycle), a restart after a moved frame with its 42-frame wait, and a core reset in mid-line
       that clears ``LINE`` and ``repeated``.
     - E1, E2, E9
   * - ``regport``
     - Adds: ``LINE`` reads 0 after reset and ignores writes, and 0x0012, 0x0018 and 0x001F read zero at 2 lanes a group.
     -
   * - ``size3``
     - Adds: skews written at 0x0018 to 0x001B, 0x0010 and 0x0012 to 0x0017 read zero and ignore writes, and the ramps
       show lanes 8 to 11 using the moved skews.
     - E4

When release 1.1 was verified, the sign-off draw placed only two mutants in its logic, so 33 more mutants of the flag,
the count, the ``LINE`` read and the skew addresses were tried in a scratch copy, and 32 failed a run. The one left is
bit 15 of ``LINE`` stuck at 0, which needs 32768 lines, and the wrap at 65536 lines is covered only by the model's own
test. The held clock was not simulated on the netlists outside sign-off's own gate-level runs.

Results of release 1.2
----------------------

The function run of commit 5c94b55 is ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4``
at each level, with ``make bench-sizes`` and ``make reset-x`` of the same sources. Every check passed. The last column
gives the figures of release 1.1 for comparison.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - ``rbf_lanes``
     - ``rbf_top``
     - Release 1.1
   * - Sign-off runs
     - all pass
     - 10 of 10
     - 12 of 12
     - 10 of 10, 12 of 12
   * - Lines covered
     - 90%
     - 99.3% (288 of 290)
     - 99.3% (578 of 582)
     - 99.3%, 99.3%
   * - Branches covered
     - 90%
     - 98.2% (110 of 112)
     - 98.2% (276 of 281)
     - 98.3%, 98.2%
   * - Mutants caught
     - 85%
     - 90.0% (27 of 30)
     - 96.7% (29 of 30)
     - 90.0%, 96.7%
   * - Mutants caught in control logic
     - 70%
     - 80.0% (16 of 20), 85.0% (17 of 20) with ``linecount``
     - 90.0% (18 of 20)
     - 85.0%, 85.0%
   * - ``size1``, ``size3``
     - pass
     -
     - pass, 1740 and 3148 cycles
     - pass
   * - Four-state simulation
     - no unknown control output
     -
     - none in 14,185 cycles
     - none in 14,185 cycles

The branches that held the slot registers leave the RTL with the slot gates, so the partition counts 112 branches
instead of 116. It misses the same two as in release 1.1. Its control score fell by the new survivor above, and rose
back to 85.0% once the partition ran ``linecount`` (sign-off ``mutants`` in the clean-checkout run of commit ``6fb50a1``).
The top's draws left three survivors, all of them argued above. In the clean-checkout run of commit ``b38e6bb``, whose
top RTL adds the scan stages, they left four (96.7% and 85.0%), all of them argued above, and the partition the same
six as before. In the clean-checkout run of commit ``300aca1`` the top's draw left the same four
(96.7% and 85.0%) and the partition's the same six. A run of the same commit in the project's build, with other
jobs on the machine, left a fifth in the top, ``active_q`` of a lane without its reset, which the clean run proved
to change no output: the proof is given about a minute, and under load it stayed undecided.

Runs of release 1.3
-------------------

Release 1.3 adds ``REVISION``, which the model returns and the bench reads at every lane count and after every kind of
reset, and a bench of the partition at its own pins. The generator checks every ``REVISION`` and ``ID`` read against
the values of the interface document (0x00010300 and 0x52424600 plus the lanes a group) as well as against the model.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - Stimulus and checks
     - Review findings
   * - ``regport``
     - Adds: ``REVISION`` and ``ID`` read after reset, after writes of ones, zeros and the inverted value to each of
       them, back to back at the fastest rate of the host, and while the generator runs.
     - V3
   * - ``resets``
     - Adds: each kind of reset with the host idle, followed by a ``REVISION`` read raised in the first cycle after the
       reset ends and an ``ID`` read. Each kind again with a ``REVISION`` read in flight, six points 14 core cycles
       apart across its handshake, so that the read is served again after the reset, then an ``ID`` read. Six
       ``REVISION`` reads held through a core reset, one for each core cycle of a ``clk_reg`` period, each after a
       reference read of ``REVISION``, and acknowledged exactly one ``clk_reg`` edge later than the reference.
     - V3
   * - ``size1``, ``size3``
     - Adds: ``REVISION`` and ``ID`` read while idle and while lines run, at 1 and 3 lanes a group. At 3 lanes 0x0011
       is read among the words between ``LINE`` and ``SKEW`` 8, which otherwise read zero.
     - V3

A second decoder of ``REVISION`` on the register side, answering without the core (design review V3), passes every run
but ``resets``. There it acknowledges the held reads during the core reset, and the bench reports the acknowledge and
the held reads.

The partition bench ``tb/rbf_lanes_tb.sv`` drives ``rbf_lanes`` at its ports from ``tests/cases/<run>/cycles.hex``,
which ``tests/gen_cases.py`` writes with the partition model of ``model/rbf_model.py`` (``LanesModel``). Each record
holds the pins of one core cycle or of a run of equal cycles (reset, ``frame_in``, ``zone_tick``, the update port,
``cfg_lane_en``, ``cfg_skew``, the lane inputs) and the expected ``lane_out_valid`` and ``lane_out_data``, which the
bench compares in every cycle a quarter period before the rising edge. ``info.hex`` gives the lanes a group and the
counts. The model's self-test feeds the partition model the partition pins of the top model and finds the top's outputs
one cycle later at 1, 2 and 3 lanes a group. ``make bench-partition`` builds the bench at 2 lanes a group and runs it,
and ``make ci`` and ``make own-checks`` run that target. Sign-off does not run it, because the partition's design file
names one bench, the top's, and a further bench of a sign-off configuration would not count at a release.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - Stimulus and checks
     - Review findings
   * - ``update_swap``
     - Random words on every lane, markers in every frame, and zone ticks placed by hand. Both lanes are loaded with
       their outputs enabled once the partition is ready. In one zone frame each of the 12 slots of lane 0 takes an
       update in the cycle of its own swap, with a load where bit 1 of the phase is set, and in the next one each
       slot of lane 1 does the same. The swap takes the slope and start delay sent before it, and the update's
       load flag and values are kept for the next swap. Then two rounds stop both lanes and send loads to every
       slot, which arrive while no lane runs and are dropped in the frames after them. In the next zone frame, in
       which no lane runs, an update comes in the cycle that drops each phase's load flag, on lane 0 at the even
       phases and on lane 1 at the odd ones, and the other way round in the second round. The lanes start again in
       the frame after it, and only the slots with such an update load and raise their outputs. Last, every slot of
       both lanes loads in one zone frame, and the next zone frame comes without an update: no slot may load again.
       The generator checks the slot state of the model at each of these points.
     - G7

The check was seen to fail once on a bad input, a copy of the model that writes the swap's clear and the zone frame's
drop after the update. The generator's checks of the slot state refused it 60 times. With those checks removed from a
copy of the generator, its vectors gave 290 mismatches from cycle 853, the first load of a kept update, and
``make bench-partition`` failed on them. The committed vectors pass.

The run also shows the output-enable and load-flag mutants of ``slot_step`` that sign-off's draws leave as survivors
(above, Mutants that no run shows), since these show only where the slots of one lane hold different enables or where
an update writes a load flag that no later update rewrites. In a scratch copy each kind was placed by hand in lane 0
and in lane 1 in turn, at every slot: ``phase == i`` stuck at 1, and the whole condition stuck at 1 or inverted, in the
write of a slot's output enable, each bit of ``expected`` stuck at 1 in the select of the current slot's enable, and
bit 1 of the update phase stuck at 1 in the load-flag write of each slot whose phase has bit 1 set. Of these 108, all
failed the run but the two of ``expected[0]`` stuck at 1, which change nothing, since any other bit overrides it. Sign-off does not run
this bench, so its scores below still count those survivors.

Results of release 1.3
----------------------

The function runs of commit ``aed2e5d`` are ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants
-j 4`` at each level, and gave the same figures and survivors again on commit ``046ee74``. Before is the same run on commit ``6d3da6d``, which has the model's ``REVISION`` and the
vectors of release 1.2 with 0x0011 expected to read it. On commit ``cded262``, before the model was changed, the top's
``regport`` run fails, because 0x0011 no longer reads zero. ``make bench-sizes`` passes on both commits, and
``make bench-partition``, ``make reset-x`` (14,185 cycles, no unknown control output) and the model's self-test pass
on commit ``e2e2bc6``. The full sign-off of the clean-checkout run of commit ``162d3e1`` gave the same coverage and
mutant figures at both levels, with every bench run passing on the RTL and on the synthesized and final netlists,
and its own checks ran ``make bench-partition``, ``make reset-x`` and ``make scan-entry`` on that commit and passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - ``rbf_lanes`` before
     - ``rbf_lanes``
     - ``rbf_top`` before
     - ``rbf_top``
   * - Sign-off runs
     - all pass
     - 11 of 11
     - 11 of 11
     - 12 of 12
     - 12 of 12
   * - Lines covered
     - 90%
     - 99.3% (288 of 290)
     - 99.3% (288 of 290)
     - 99.3% (583 of 587)
     - 99.3% (583 of 587)
   * - Branches covered
     - 90%
     - 98.2% (110 of 112)
     - 98.2% (110 of 112)
     - 98.2% (279 of 284)
     - 98.2% (279 of 284)
   * - Mutants caught
     - 85%
     - 90.0% (27 of 30)
     - 90.0% (27 of 30)
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
   * - Mutants caught in control logic
     - 70%
     - 85.0% (17 of 20)
     - 85.0% (17 of 20)
     - 85.0% (17 of 20)
     - 85.0% (17 of 20)
   * - ``size1``, ``size3``
     - pass
     -
     -
     - pass, 1740 and 3148 cycles
     - pass, 1838 and 3150 cycles
   * - ``update_swap``
     - pass
     -
     - pass, 1789 cycles
     -
     -

The draws are the same before and after, and leave the survivors of release 1.2, all argued above: at the partition
``upd_slot_q`` and ``zone_frame_q`` without their resets, ``phase == i`` in a slot's enable write, ``expected[10]``,
and the two ``lane_run`` mutants, and at the top the update phase bit, two enable writes and ``!ack_seen``. The top's
draw places five mutants in ``reg_core`` and its request synchronizer (a write decode, the table decode twice, the
clear of ``pending`` and the synchronized request), all caught, and none in the ``REVISION`` read or its cells.
Mutants of that read were therefore tried in a scratch copy against the twelve runs at 2 lanes a group, and after the
change also against ``size1`` and ``size3``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Mutant
     - Vectors of ``6d3da6d``
     - Vectors of ``aed2e5d``
   * - Each of the 24 ``REVISION`` bits inverted (24)
     - caught (``regport``)
     - caught (``regport``, ``size1``, ``size3``)
   * - 0x0011 decoded as no register, or as 0x0013
     - caught
     - caught
   * - Bits 31:24 not zero, fields in the wrong order, ``ID`` read at 0x0011, ``REVISION`` in ``ID``
     - caught
     - caught
   * - A second ``REVISION`` decoder on the register side
     - survived
     - caught (``resets``)

A second draw of the top on commit ``e2e2bc6`` (``--only design,mutants --seed 2``) placed nine mutants in ``reg_core``,
``reg_side`` and the request synchronizer, and one of them survived. Bit 6 of the address stuck at 1 in the compare
with 0x0010 that Yosys keeps for bits 15:10 of the read value clears those bits of ``LINE`` and leaves ``ID`` and
``REVISION``, which share the compare's multiplexer, as they are. It shows only after 1024 lines, about 295,000
cycles, like bit 15 of ``LINE`` above. That draw scored 90.0% (27 of 30) and 80.0% (16 of 20). Its other six
survivors lie in the lanes and the frame counters and are not argued here. One of them, the condition of a slot's
enable write inverted, is of a kind that fails ``update_swap``.

Release 1.3.1
-------------

Release 1.3.1 adds ``STATUS.realigned`` and reads 0x00010301 at ``REVISION``. Its model and case generator are patches
in ``eco/`` on release 1.3's, which stay as they are for the 1.3 top, and ``make eco-source`` applies them to a copy in
``build/eco/src``, runs the model's self-test there and writes the copy's vectors. The model sets ``realigned`` on a
marker that the top's counter takes while locked, takes it into the write-one-to-clear bits of ``STATUS``, where a set
wins over a clear, and clears it on a core reset. Six new self-tests check these rules, and each failed on a copy of
the model with one rule broken. The testbench itself is unchanged. The sign-off tool takes at most twelve runs for a
bench, and the top has twelve, so the new checks are appended to three runs, each after a reset of both domains, and
the earlier steps of those runs are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - Stimulus and checks
     - Review findings
   * - ``frames``
     - Adds: the first lock, at counter phase 6, leaves ``realigned`` clear. Five patterns of misplaced markers that are
       never taken set ``frame_error`` alone. A clear of ``frame_error`` in the cycle before the third marker, after
       which that marker sets both bits. A read in the realignment cycle returns the bit clear, and a read in the next
       cycle returns it set. Two realignments without a clear leave it set.
     - X1, X8
   * - ``regport``
     - Adds: a write of 0x80 in the realignment cycle (the set wins), a write of the other flags (the bit stays), a
       write of 0x80 one cycle after the realignment (the bit clears). Writes of 0x80 1, 2, 7, 13 and 26 cycles before a
       realignment, after which the bit is set again. ``STATUS`` reads started 1, 2, 4, 9 and 16 cycles before a
       realignment return the bit clear, and the next read returns it set. ``REVISION`` reads 0x00010301.
     - X1, X3
   * - ``resets``
     - Adds: a register reset alone leaves ``realigned`` set. A core reset, with the link's frame moved during it, and
       both resets together clear it, read in the first access after the reset. The first lock after a core reset
       leaves it clear, on the first marker that the top can see two cycles after the release and on one two cycles
       later. ``REVISION`` reads 0x00010301 in the first access after each reset.
     - X3, X6
   * - ``size1``, ``size3``
     - ``REVISION`` reads 0x00010301 at 1 and 3 lanes a group.
     - X3
   * - ``linecount``
     - Its idle frame move now sets ``realigned``, so its ``STATUS`` clear also writes bit 7.
     -

Each new check was seen to fail on a scratch copy of the patched RTL with one fault, and the first failing line of
each was:

.. list-table::
   :header-rows: 1

   * - Fault in the RTL
     - First failure
   * - set on the first lock
     - ``frames``: register access 141 read 00000090 from 0x0002, expected 00000010
   * - set by any misplaced marker
     - ``frames``: access 142 read 00000094, expected 00000014
   * - ``frame_error`` not set by the marker that is taken
     - ``frames``: access 158 read 00000090, expected 00000094
   * - read in the realignment cycle sees the new bit
     - ``frames``: access 163 read 00000094, expected 00000014
   * - clear wins over set
     - ``regport``: access 457 read 00000014, expected 00000094
   * - clear active while the acknowledge is high
     - ``regport``: access 467 read 00000014, expected 00000094
   * - read data follow ``STATUS`` while the acknowledge is high
     - ``regport``: access 486 read 00000094, expected 00000014
   * - core reset does not clear the bit
     - ``resets``: access 457 read 00000090, expected 00000000 under mask 00000084
   * - register reset clears the bit
     - ``resets``: access 452 read 00000010, expected 00000090
   * - ``REVISION`` left at 0x00010300
     - ``regport``: access 1 read 00010300 from 0x0011, expected 00010301; ``size1``, ``size3`` and ``resets`` fail too

Sign-off draws 30 mutants of the top and 20 of its control logic. None of the draw of the patched top falls in the new
logic, so these hand-placed faults stand in for mutants there.

Results of release 1.3.1
------------------------

The full sign-off of the change in the clean-checkout run of commit ``5e7fc76`` passed all 12 runs of the patched bench
on the patched RTL and on the synthesized and final netlists (three random starts and all ones), with 99.3% of lines
(586 of 590) and 98.3% of branches (282 of 287) covered and 96.7% of mutants (29 of 30) and 85.0% in control logic (17
of 20) caught. ``make eco-bench-sizes`` passed at 1 and 3 lanes a group (1,838 and 3,150 cycles), and ``make
reset-x`` on the patched RTL found no unknown control output in 14,185 cycles. The bench of release 1.3 passed
unchanged on the 1.3 top in the same run. ``make net-check`` found each of the nine nets that the change joins equal to
its RTL signal in all 183,442 compared cycles.

``make eq-top`` proves the changed top equal to the patched RTL with every compare point decided. Sign-off's check
against the RTL leaves 93 of its 5,441 compare points, the slope products of the generator, to 64 random runs of
20,000 cycles. These products reach the partitions' ``upd_slope`` pins, which the proof compares.

Release 1.3.2
-------------

Release 1.3.2 has the function of release 1.3.1 and reads 0x00010302 at ``REVISION``. Its patches in ``eco/132`` change
only that value in the RTL, the model and the case generator, and ``make eco-132-source`` applies them after those of
release 1.3.1 to a copy in ``build/eco132/src``. The bench reads ``REVISION`` in ``regport``, in the first access after
each reset in ``resets``, and in ``size1`` and ``size3``. The 1.3.1 RTL fails the patched bench in both runs at 2 lanes
(``regport``: register access 1 read 00010301 from 0x0011, expected 00010302, 9 errors; ``resets``: 21 errors).

Sign-off runs the bench, coverage, mutants and the gate-level runs of both netlists in ``rbf_top_132`` at 8.333 ns and
in ``rbf_top_133`` at 7.5 ns, and the partition's runs in ``rbf_lanes`` and ``rbf_lanes_133``. The bench takes its
period from ``+period_ns``, so the 133 MHz runs drive every cycle, access and reset at 7.5 ns, and the throughput,
latency and steady window of that grade come from them. CI runs the bench of the patched copy at both grades, its
coverage and mutants, and ``make eco-132-bench-sizes`` at 1 and 3 lanes a group.

Equivalence
~~~~~~~~~~~

Sign-off's ``equiv`` compares a level's routed netlist with its synthesized netlist and fails on any point it cannot
decide, so it is a full proof against synthesis. Its ``rtl`` check compares the routed netlist with the RTL itself and
leaves what it cannot prove to 64 random runs of 20,000 cycles, which the report counts. The project's own proofs close
that gap with the equivalence checker:

.. list-table::
   :header-rows: 1

   * - Level
     - Against synthesis (sign-off ``equiv``)
     - Against the RTL (sign-off ``rtl``)
     - Own proof against the RTL
   * - ``rbf_lanes``
     - every point decided
     - 410 of 13,312 points on random cycles (the Farrow products and the fraction powers)
     - ``make eq-partition`` (in ``make own-checks``, on the build that is signed off) proves the placed netlist
       (chains stitched) equal to the RTL, 627 points, and the routed netlist equal to that placed netlist register by
       register, 22,380 points; every point decided. CI runs the first proof on its own build
   * - ``rbf_top``
     - every point decided
     - 93 of 5,441 points on random cycles (the generator's slope products)
     - ``make eq-top`` (in ``make own-checks``) proves the routed top equal to its RTL at every output and
       at the pins of the four partitions and the two table SRAMs, every point decided; the slope products reach the
       partitions' ``upd_slope`` pins, which it compares

The proofs against the RTL hold ``scan_en`` and ``test_mode`` low and take the scan outputs off both sides. The top's
proof lists both clocks and so runs without the checker's control rule, which leaves glitches on clocks and clears and
the crossings to sign-off's crossing check and timing. What is inside a partition is proved at the partition's level,
in two steps on one build:

* Placed against the RTL. The global-placement netlist, the first with the chains stitched, with registers free and
  the synthesis stages as hints, one clock and the control rule on: 34 outputs, 225 register inputs and the 368 pins
  of the two ring SRAMs. A later netlist is not used: detailed placement rebuilds 86 cones of logic in its setup
  repair, after which the hints no longer lead, and a proof of the detailed-placement netlist against the RTL ran out
  of its 900 s budget with 78 points open in the fraction powers and the Farrow products.
* Routed against placed. Register by register, every pin of the 4,349 scan flops and 77 clock gates and of the SRAMs,
  and the 36 outputs with ``scan_out``, with ``scan_en`` and ``test_mode`` free, so the chains, the scan-enable tree,
  the reset bypass and the clock gates' test enables are proved too. It covers the clock tree, the setup and hold
  repairs, resizing and detailed placement.

Together they carry the RTL to the routed partition in functional mode, so the Farrow products and fraction powers no
longer rest only on the random cycles of ``rtl``. The scan function is compared only between the two netlists; the
stitch itself is checked by the scan-shift simulation and ``make scan-entry``. The 46 spare flops and 2 spare clock
gates have no partner in the RTL and are compared pin by pin in the second step. The checker drops the 49,694 fill
cells of the routed netlist of release 1.4.0 and lets off its one antenna diode as a cell that only loads a net; a proof that drops any
other cell, leaves a point open or ends without an answer fails. The SRAMs are compared at their pins only, and delays
are not judged. Each proof was seen failing: the routed copy with two scan data nets swapped and with one gate changed,
the placed copy with one gate changed, and a 3 s budget (no answer, exit 2).

Release 1.4.0
-------------

Release 1.4.0 repairs the ready count, the window rule and the SRAM pins through a core reset (design plan, Release
1.4.0). The targets of releases 1.3.1 and 1.3.2 named in the sections above (``make net-check``, ``make
eco-132-source``, ``make eco-132-bench-sizes``, ``make own-checks-131`` and ``make own-checks-132``) are no longer in
the build and run at commit ``d873604``. The model makes a partition ready 44 frames after a realignment, shifts a slot's window in every step while its
``slot_en`` is clear, applies a realignment in a zone frame after the swap and load of the slot at phase 0, and reads
0x00010400 at ``REVISION``. The runs ``fill``, ``fill3``, ``runup`` and ``runup3`` and the scenarios appended to
``realign`` and ``lanes`` show the first two repairs, and the generator's zero-tap and rerun checks hold every other run
to them.

``tb/rbf_table_reset_tb.sv`` shows the third. It writes all 512 words of both tables through the register port, each
different in both halves, and asserts ``rst_core_n`` between two ``clk_core`` edges twice: 1.0 ns after an edge while
the generator reads the geometry table, and 0.2 ns before the edge at which a register write of geometry word 0x1A7
reaches the table, with the host keeping its request. From the reset to the next edge any change of a table macro's
``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR`` or ``A_DIN``, or of any ring macro input, is an error. After each reset every
table word is read back through the register port. It reads the pins inside the design, so it runs outside sign-off,
in ``make bench-table-reset``, at 1, 2 and 3 lanes a group. At 3 lanes the register write is made with the generator
idle, since there the generator leaves the tables no free cycle. The kit's SRAM model does not corrupt a word on a
timing violation, so only the pin check can show a fault, and the read-back shows that a write met by the reset
completes.

Each new run was seen failing on the RTL of release 1.3.2 (commit ``8a45b3c``, the tests before the repair):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3.2
   * - ``fill``
     - ``ERROR cycle 1624 lane 0: out_valid 1 data d19f, expected 0 0000``, 4,608 errors (``fill3``: 6,912)
   * - ``runup``
     - ``ERROR cycle 1325 lane 1: out_valid 1 data df92, expected 1 d94c``, 647 errors (``runup3``: 983)
   * - ``bench-table-reset``
     - ``ERROR geometry table A_MEN: an input pin changed at 1746494.875 ns, after the core reset at 1746494.875 ns and
       before the clk_core edge at 1746502.209 ns``, and so for ``A_REN``, ``A_WEN``, ``A_ADDR`` and every ring

On RTL with one repair alone, ``fill`` passes with the ready count and fails with the window rule, and ``runup`` the
other way round. The appended scenarios fail on the RTL of release 1.3.2 in ``realign`` (7,495 errors) and ``lanes``
(710).

The full sign-off of the clean-checkout run of commit ``bee595c`` passed all 12 runs of the bench on the RTL and on
the synthesized and final netlists (three random starts and all ones) at both grades, with 99.3% of lines (589 of 593)
and 98.3% of branches (284 of 289) covered at the top and 99.3% and 98.2% in the partition. The top's draw caught 90.0%
of its mutants (27 of 30) and 85.0% in control logic (17 of 20), the partition's 93.3% and 85.0%. The draws differ
from those of release 1.3.2, since the edited modules' text changed. Two survivors of the top are new, ``active_q``
without its reset and the ``ring_read`` offset compare, and both are argued above; the others are those of release
1.3.2. ``make reset-x`` found no unknown control output in 14,185 cycles, and ``make bench-repair`` and ``make
bench-table-reset`` passed in ``make own-checks`` and in CI.

Release 1.5.0
-------------

Release 1.5.0 drops a slot's load flag at its phase in every frame in which its lane does not run (design plan,
Release 1.5.0). The model applies the same rule and reads 0x00010500 at ``REVISION``. The runs ``stopcut`` and
``stopcut3`` show the repair, and the generator checks in every stop of them that no load is left a frame after the
idle ``zone_tick``. The last stop of ``restart`` and the drop rounds of ``update_swap`` now check the new rule, and
``update_swap`` ends with a zone frame that comes without updates after a load.

``stopcut3`` was seen failing on the RTL of release 1.4.0 (commit ``d7de4dc``, the tests before the repair):
``ERROR cycle 2608 lane 11: out_valid 1 data 4f19, expected 0 0000``, 1,080 errors, all on lane 11, one burst after each
of the six starts. ``stopcut`` passes there, since at 2 lanes a group no update comes after the last zone frame of a
stop. The model test ``test_stopped_lane_drops_load_in_any_frame`` fails on the model's old rule, and the generator
refuses the old rule in ``stopcut3``, ``restart`` and ``update_swap``.

The sign-off runs are at 2 lanes a group, where the fault cannot show, so sign-off's bench does not carry the new
scenario; ``make bench-repair`` runs it in CI and in ``make own-checks``. The full sign-off of the clean-checkout run of
commit ``d588393`` passed all runs of the bench on the RTL and on the synthesized and final netlists at both grades,
with 99.3% of lines and 98.3% of branches covered at the top and 99.3% and 98.2% in the partition. The top's draw
caught 90.0% of its mutants (27 of 30) and 85.0% in control logic (17 of 20), the partition's 90.0% (27 of 30) and
80.0% (16 of 20). One survivor of the partition is new: ``run`` stuck at 0 in the clear of a load flag at its load,
which ``linecount`` caught up to release 1.4.0 and which the repair makes unobservable at the top; it is argued above,
and ``update_swap`` shows it in the partition's own bench. The other survivors are those of release 1.4.0.

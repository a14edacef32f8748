Emmet-RBF design plan
=====================

Emmet-RBF is the cable demultiplexer and refocusing front end of a 3D cardiac ultrasound receive chip, in IHP SG13G2.
It takes 24 cable channels, each carrying four interleaved sub-aperture slots at 40 MSPS and 12 bits, aligns and delays
each of the 96 slots by a time-varying fractional delay, and emits 96 slots of 16-bit refocused samples at 10 MSPS. The core
clock is 120 MHz, three times the cable rate, so 8 slot samples enter and 8 leave in every core cycle.

This document is the specification. Ports and registers are in the interface document (Emmet-RBF interface), and
the review of this plan is in the design review table (Emmet-RBF design review).

Levels and sizing
-----------------

The top ``rbf_top`` holds the south I/O registers, the register port, the refocus generator with its two tables and the
distribution between them. Four identical hardened partitions ``rbf_lanes`` (``u_lanes0`` to ``u_lanes3``) hold two lanes
each. Group ``g`` holds lanes ``2g`` and ``2g+1``.

The package ``rbf_pkg`` holds ``LANES_PER_GROUP``. It is 2, and 1 and 3 are accepted. Every width follows from it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - At 2
   * - Lanes ``LANES``
     - 4 x ``LANES_PER_GROUP``
     - 8
   * - Slots of a lane
     - 3 channels x 4 sub-aperture slots
     - 12
   * - Slots ``SLOTS``
     - 12 x ``LANES``
     - 96
   * - Slots of a group
     - 12 x ``LANES_PER_GROUP``
     - 24
   * - Geometry sets ``SETS``
     - floor(512 / ``SLOTS``)
     - 5
   * - Ring words of a slot
     - 40 + 2
     - 42
   * - Ring words used
     - 12 x 42
     - 504 of 512

Only the value 2 gives the 96-bit input and the 128-bit output that the link and beam-sum blocks expect. The design builds
and passes its testbench at 1 and 3.

.. list-table:: Memories
   :header-rows: 1

   * - Use
     - Count at 2
     - Kit macro
     - Wrapper
   * - Sample ring, one per lane
     - 8
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - ``ring_ram``
   * - Geometry table
     - 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``table_ram``
   * - Zone table
     - 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``table_ram``

The wrappers tie ``A_DLY`` and ``B_DLY`` to 1, the byte masks to all ones and the BIST inputs inactive. The macros have 18
clock pins (``A_CLK`` and ``B_CLK`` of each ring and ``A_CLK`` of each table).

Numbering
---------

Lane ``L`` (0 to ``LANES``-1) serves cable channels ``3L`` to ``3L+2``. Within a lane, channel ``c`` (0 to 2) and
sub-aperture slot ``m`` (0 to 3) form the lane slot ``s = 4c + m``. The global slot is ``12L + s`` and the local slot of a
group is ``12l + s`` for lane ``l`` of the group.

The link block multiplexes a lane's three channels onto its 12-bit input. A frame is 12 core cycles. The word at frame phase
``p`` (0 to 11) belongs to channel ``c = p mod 3`` and is that channel's cable sample ``j = p div 3``. ``in_frame`` is high
in the cycle that carries phase 0, for every lane at once. A word whose ``in_valid`` bit is low is taken as zero.

The phase of a lane slot is ``3m + c``: the phase at which its sample arrives with a skew of 0. Slots are processed in phase
order. The aligned time ``t`` of a slot counts its samples at 10 MSPS and equals the frame count.

Data flow of a lane
-------------------

Frame flywheel
~~~~~~~~~~~~~~

Each partition and the top have one frame counter with identical rules. The counter holds a phase (0 to 11), a frame count
and a locked flag. The phase advances by one every cycle and wraps from 11 to 0, and the frame count advances as the phase
wraps to 0.

* After reset the counter is unlocked, with phase 0 in the first cycle after reset.
* Unlocked, the first marker is taken: that cycle gets phase 0, and the counter is locked.
* Locked, a marker at phase 0 is normal. A marker at another phase ``q`` is ignored and flagged as misplaced.
  A misplaced marker at ``q`` starts a candidate with a count of 1, or raises the count if the candidate phase is already
  ``q``. A marker at phase 0, a marker at a third phase, or a cycle at the candidate phase without a marker ends the
  candidate (the third-phase marker starts a new one). The third marker in a row at ``q`` is taken: that cycle gets phase 0.

Taking a marker, the first or a realigning one, is a realignment. ``STATUS.realigned`` (release 1.3.1) counts only a
marker taken while the counter is locked, not the first lock. The frame count advances at every cycle that gets phase
0. A realignment in a partition has three effects:

* The realignment frame, the 12 cycles from the cycle that gets phase 0, issues no ring read. A read that is not issued
  gives the window a zero sample.
* Every slot's output enable (``slot_en``, below) and load flag are cleared. In a zone frame the slot at phase 0 first
  takes its swap and load, and the realignment then clears its ``slot_en`` and load flag.
* The ring fill count restarts. The fill count is 0 in the cycle that gets phase 0 and rises by one at each later cycle
  with phase 0, and the partition is ready from the cycle in which it reaches 44. The oldest tap of a load's window is
  read three frames before the load at a whole delay of up to 40, and a skew of 5 to 7 writes a word up to two frames
  ahead of its aligned time, so from then on every tap that a load can use was written under the current phase.

Ring write
~~~~~~~~~~

Each channel has a skew ``k`` of 0 to 7 cable samples, from its ``SKEW`` register. A word that arrives as cable sample
``j`` of frame count ``f`` is written as slot ``m = (j + k) mod 4`` at aligned time ``f + (j + k) div 4``, at ring word
``42 s + ((f + (j + k) div 4) mod 42)`` with ``s = 4c + m``. The word holds the sample in bits 11:0 and zero in bits 15:12.
A skew therefore delays a channel by ``k`` cable samples and costs no flops. The skew is applied at the write, so a skew
change reorders only the samples written after it.

The rings are written in every cycle from reset on, whether or not the lane runs, the generator is enabled or the counter
is locked.

Slot step
~~~~~~~~~

Each slot holds a delay (a 6-bit whole part ``d`` and a 16-bit fraction, together a 6.16 number ``D``), a slope (Q0.16,
0 to 65535), a hold count (0 to 3), an output enable ``slot_en``, and the next values written by the generator: next slope,
next start delay (6.16) and a load flag.

A slot steps once per frame, at its phase, in a frame in which its lane runs. The step of the slot at phase ``p`` takes
the cycle in which the partition's frame counter is at phase ``p``, which is the cycle in which the slot's skew-0 word is
in the partition's port register (Step pipeline). The step, in order:

1. Zone swap. In a zone frame (below) the slope takes the next slope. If the load flag is set, the delay takes the next
   start delay, limited to the range 1.0 to 40.0 (a whole part of 0 gives 1.0; a value above 40.0 gives 40.0), the hold
   count becomes 3, ``slot_en`` takes the lane's enable request anded with the partition's ready flag, and the load flag is
   cleared.
2. Delay growth. In a step without a load, if the hold count is not zero it decreases by one and the delay is kept;
   otherwise the delay becomes ``D + slope``, limited to 40.0.
3. Ring read. The ring is read at slot ``s``, aligned time ``t - d + 1``, with ``d`` the whole part after the step and ``t``
   the frame count of the step. With ``d`` from 1 to 40 the read lies 0 to 39 samples back, and the read always sees the
   samples of aligned time up to ``t`` written in the current frame or earlier.
4. Window. The window holds the slot's last four samples, ``p0`` (newest) to ``p3``. The read sample shifts in
   (``p3 = p2, p2 = p1, p1 = p0, p0 = new``). The window holds instead when ``slot_en`` was set before the step, the step
   had no load and the whole part grew by one. In the realignment frame the shifted-in sample is zero.
5. Interpolation and output (below), with the fraction after the step.

Because the slope is below one sample per sample the whole part grows by 0 or 1, so one read per step keeps the window
right. After a load the window holds samples of the old delay. The load step and the three held steps after it each shift,
so the fourth output after a load (the one of the third held step) and every later output is computed from the right
taps. The first three outputs after a load are computed from the taps that the window holds and are valid outputs. The
start delay of a line is thus the delay of its fourth output, and delay growth starts at the fifth step.

A slot does not step in a frame in which its lane does not run, and its delay, slope, hold count and window then stay as
they are. In every frame in which its lane does not run, zone frame or not, the slot's load flag is cleared at its
phase. A lane that is to take a load runs from the ``zone_tick`` of the take that sends it, so this drops only loads that
no start may use, and a lane that was stopped never takes a load of an old line when it starts again: neither one of a
line that stopped it before the generator stopped, nor one that arrives after the last zone frame of a stop that a
realignment has shortened (Lines and zones).

After reset every slot has delay 1.0, slope 0, hold count 0, ``slot_en`` clear, and next values of slope 0, start delay 1.0
and no load, and every window tap is zero. A lane runs for at least the 12 frames of a zone before its first load (the
prologue, or the last zone of the line before the one that it joins). While ``slot_en`` is clear every step shifts the
window, whether or not the delay grows, so at a load the four taps are the reads of that step and the three before it.
With the ready count of 44 frames, every tap of a valid output is thus read from a ring word written under the current
phase, after reset, after a realignment and for a lane that was stopped.

Interpolator
~~~~~~~~~~~~

A cubic Lagrange interpolator in Farrow form interpolates between ``p1`` and ``p2``, so the output at aligned time ``t`` is
the input at ``t - D`` (``p0`` is the sample at ``t - d + 1``, ``p1`` at ``t - d``). With the fraction ``F`` (0 to 65535),
all arithmetic exact on signed integers, ``>>`` an arithmetic shift and ``x >> n`` meaning floor division by ``2^n``:

.. code-block:: text

   P1 = F
   P2 = (F * F + 32768) >> 16
   P3 = (P2 * F + 32768) >> 16
   Gk = (Pk * 174763 + 32768) >> 16           for k = 1, 2, 3   (Pk / 6 in units of 2^-20)
   C1 = -2 p0 - 3 p1 + 6 p2 - p3
   C2 =  3 p0 - 6 p1 + 3 p2
   C3 = -p0 + 3 p1 - 3 p2 + p3
   S  = (p1 << 20) + C1 G1 + C2 G2 + C3 G3
   y  = (S + 32768) >> 16
   out = min(max(y, -32768), 32767)

The output has four fraction bits: an input sample of value ``v`` at fraction 0 gives ``16 v``. The powers are formed in
the slot step, ahead of the taps, so that the tap path holds only the coefficient adders, the three products and the sum.
With full-scale samples the interpolator's overshoot reaches the saturation.

Output valid
~~~~~~~~~~~~

A step's output is valid when the slot's ``slot_en`` is set after the zone swap of that step and the step is not in a
realignment frame. ``lane_out_valid`` carries this bit with the sample. While it is low ``lane_out_data`` is zero, and the
output registers at both levels hold zero after reset.

Lane run and clock gate
~~~~~~~~~~~~~~~~~~~~~~~

The lane's slot logic (delays, slopes, hold counts, windows, the read address and the interpolator) is behind the lane's
clock gate. The ring, its write path, the frame counter, the next values, ``slot_en`` and the run control are on the
partition's always-enabled gate, so they work while the lane is stopped. Below these two gates each slot's window,
slot state and next values have a clock gate of their own, which opens only when the slot's group is written (Power).

The lane takes its enable request from ``cfg_lane_en`` whenever it takes ``zone_tick``. Whether the lane runs is decided
once per frame, before the step of the phase-0 slot:

``run = (zone frame ? cfg_lane_en : enable request) or (any slot_en set)``

In a realignment no ``slot_en`` counts, since the realignment clears them all. The gate is also open while the partition
is in reset. A lane that stops runs to the end of the frame in which its slots were loaded with ``slot_en`` clear, and
its gate closes only once the last step of that frame has left the interpolator. A lane that starts runs from the zone
frame in which its enable request rose, which is the last zone of the line before the one that it joins, so its windows
refill from the ring before its first load.

Zone frames
~~~~~~~~~~~

The partition takes ``zone_tick`` only in a cycle in which ``zone_tick`` and its own phase 0 meet at its port registers.
The frame that starts there is a zone frame.

Next values
~~~~~~~~~~~

An update (``upd_valid`` with ``upd_slot``, ``upd_load``, ``upd_delay`` and ``upd_slope``) writes the slot's next slope,
next start delay and load flag. The next start delay is read only at a swap with the load flag set, and every update
rewrites the load flag, so a delay written by an update without ``upd_load`` is never used. The local slot ``upd_slot``
is ``12l + s``. Each lane sees only the updates whose local slot lies in its own range, ``12l`` to ``12l + 11``, and takes
them as lane slot ``upd_slot - 12l``, so an update writes one slot of one lane. A slot number of a lane that the group
lacks writes nothing. An update that is in the partition's port register in cycle ``u`` is seen by a swap whose sample
reaches the port register in cycle ``u + 1`` or later, and each slot swaps within 11 cycles of its sample reaching the
port register.

A slot's load flag is cleared at its load, at its phase in every frame in which its lane does not run, and at a
realignment. An update for the slot in the same cycle as any of these clears is written after them, so the flag takes
the update's ``upd_load``. A swap in the cycle of its own slot's update thus reads the old next values and the old flag,
and the update is kept for the next swap.

Latency
-------

Latency is counted from a sample entering the south edge to the output that carries it, measured with an impulse at
fraction 0, net of 12 cycles for each whole sample of ``d`` and 3 cycles for each step of channel skew. With ``d = 1`` and
skew 0 an impulse leaves 12 + 13 cycles after it entered, so the net latency is 13 cycles for every lane and slot, against
the limit of 18.

Cycle ``c`` is the cycle in which the sample is in the partition's port register. The last column gives the cycle in
which each stage's output carries the sample.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Cycles
     - Cycle
   * - South input register
     - top
     - 1
     - ``c - 1``
   * - Partition port register
     - partition
     - 1
     - ``c``
   * - Slot decode and ring write address
     - lane
     - 1
     - ``c + 1``
   * - Ring write (port A edge at the end of ``c + 1``)
     - lane
     - 1
     - ``c + 2``
   * - Ring read (port B edge at the end of ``c + 2``)
     - lane
     - 1
     - ``c + 3``
   * - Read data register beside the macro pins
     - lane
     - 1
     - ``c + 4``
   * - Window shift and tap select
     - lane
     - 1
     - ``c + 5``
   * - Farrow coefficients
     - lane
     - 1
     - ``c + 6``
   * - Products with the fraction powers
     - lane
     - 1
     - ``c + 7``
   * - Sum and rounding
     - lane
     - 1
     - ``c + 8``
   * - Saturation
     - lane
     - 1
     - ``c + 9``
   * - Partition output register
     - partition
     - 1
     - ``c + 10``
   * - South output register
     - top
     - 1
     - ``c + 11``
   * - Total
     -
     - 13
     -

Exactly, the output of a slot for aligned time ``t`` leaves the south pins 13 cycles after the cycle in which that slot's
skew-0 word of frame count ``t`` entered them, so the lanes' outputs run in phase order, one slot per cycle. The read data
register sits beside the macro because the ring's clock-to-output is 6.4 ns at the slow corner.

Step pipeline
~~~~~~~~~~~~~

The step of a slot takes cycle ``c`` of its skew-0 word. The frame counter takes the marker from the port register of
``frame_in``, so in every cycle its phase is that of the words in the lane input port registers. The step's results
and tags then travel with the read of that step through the ring to the window, as the table gives for the slot at
phase ``p``.

.. list-table:: Registers of the step of the slot at phase ``p``
   :header-rows: 1

   * - Cycle
     - Registers that hold the step
     - Clock
   * - ``c``
     - The slot is selected by the phase, and the zone swap and the delay growth are formed. At the edge that ends
       ``c`` the slot state is written through slot-state gate ``p``, which is open when ``run && phase == p``, and the
       load flag and ``slot_en`` are written as well.
     - slot-state gate, shared gate
   * - ``c + 1``
     - Step tags ``step_phase``, ``step_active`` (the lane's ``run``), ``step_shift`` (no growth), ``step_time``,
       ``step_whole`` and ``step_fraction``.
     - lane gate
   * - ``c + 1``
     - ``step_read`` and ``step_valid``, both low in a realignment frame.
     - shared gate
   * - ``c + 2``
     - Read address and read enable at the ring, and the tags ``phase_q[0]``, ``active_q[0]`` and ``shift_q[0]``. The
       ring is read at the edge that ends ``c + 2``, one edge after the slot's own word of cycle ``c`` was written.
     - lane gate, shared gate
   * - ``c + 3``
     - Tags ``phase_q[1]``, ``active_q[1]`` and ``shift_q[1]``, and the issue tag ``issued_q[0]``. The read data are at
       the ring's output pins.
     - lane gate, shared gate
   * - ``c + 4``
     - Read data register, taken as zero unless ``issued_q[1]`` is set, and the tags ``phase_q[2]``, ``active_q[2]``
       and ``shift_q[2]``. Window gate ``p`` is open when ``active_q[2] && shift_q[2] && phase_q[2] == p``, and the
       window and the tap register are written at the edge that ends ``c + 4``.
     - lane gate, window gate
   * - ``c + 6``
     - Fraction powers ``g1`` to ``g3``, beside the Farrow coefficients.
     - lane gate
   * - ``c + 9``
     - The lane's output sample, and its output valid from the valid chain.
     - lane gate, shared gate

Both slot gates of a step follow from the phase of cycle ``c``. The slot-state gate takes it directly, and the window
gate takes the copy that the tags carry to ``c + 4``, where the read data register holds the sample read for the same
step. ``active`` is the lane's ``run`` in the frame of the step, so it is also set in a realignment frame. No read is
issued there, the read data register's output is taken as zero, and the window shifts in that zero.

Refocus generator
-----------------

Tables
~~~~~~

.. list-table:: Geometry word, at address ``96 set + slot`` (``SLOTS x set + slot``)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 63:42
     - start delay
     - unsigned 6.16
   * - 41:28
     - ``gx``
     - signed 14 bits
   * - 27:14
     - ``gy``
     - signed 14 bits
   * - 13:0
     - ``gr``
     - signed 14 bits

.. list-table:: Zone word, at the zone number
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 63:48
     - ``a``
     - unsigned Q0.16
   * - 47:32
     - ``bx``
     - signed 16 bits
   * - 31:16
     - ``by``
     - signed 16 bits
   * - 15:0
     - ``br``
     - signed 16 bits

The slope of a slot in a zone is

.. code-block:: text

   sum   = gx * bx + gy * by + gr * br
   slope = min(max(a + ((sum + 8192) >> 14), 0), 65535)

Lines and zones
~~~~~~~~~~~~~~~

A zone is 12 frames (144 cycles). A line runs the zones ``first`` to ``first + count - 1`` of one geometry set. While the
generator is enabled lines run back to back. During each zone the generator computes the next zone's slopes of all slots
and sends them as updates. During a line's last zone it computes the first zone of the next line, and each update also
carries the slot's start delay from the geometry word with the load flag. Zone ``i`` of a line therefore sends the slopes
of zone ``first + i + 1``, and the last zone sends those of zone ``first'`` of the next line's set.

The generator reads one zone word and ``SLOTS`` geometry words in each zone, from two separate macros. At 2 lanes a group
the geometry table is busy 96 cycles of the 144 and the zone table one, so the rate of two updates every three cycles is
met with a third of the cycles spare. At 3 lanes a group the geometry table is busy in every cycle.

Updates leave in order of global lane and then of phase: the update of the slot at phase ``p`` of lane ``L`` reaches the
partition's port register at zone cycle ``12 L + p + 11``, where zone cycle 0 is the cycle in which ``zone_tick`` is in
that port register. Each slot thus swaps in a zone frame before its update for the next zone arrives, and that update
arrives before the next zone frame's swap, at every size, except in a zone that a realignment has shortened, where at 3
lanes a group the last lane's updates can arrive after that swap. That realignment has cleared every ``slot_en`` and
drops the ready flag for 44 frames, so every load until then writes a clear ``slot_en`` and no valid output uses them.
Where the shortened zone is the stopping zone, no lane runs after the realignment and no zone frame follows the one at
which the generator goes idle; each slot then drops such a load at its phase in the next frame (Slot step), so the next
prologue takes none.

Next-line settings
~~~~~~~~~~~~~~~~~~

The next line's settings (geometry set, first zone, zone count and lane enables) are written to shadow registers and
committed together by a write to ``COMMIT``. The commit checks the complete set: ``set < SETS``, ``2 <= count <= 512`` and
``first + count <= 512``. A valid set is copied to the committed settings and ``STATUS.pending`` is set. An invalid set is
rejected: ``STATUS.commit_error`` is set and the committed settings and ``pending`` are unchanged. The shadow registers take
any value of their width, and the order of the writes before the commit is free.

The generator takes the settings at the start of each line's last zone, because that zone computes the next line's loads,
and at the start of the prologue. If ``pending`` is set it takes the committed settings and clears ``pending``; otherwise
it repeats the settings of the line that is ending. Lane enables taken at a take reach the lanes with that zone's
``zone_tick``, so a lane that starts receives the next line's loads. The settings after reset are set 0, first zone 0,
count 2 and no lane enabled.

A commit that arrives after a take waits for the next take. Software polls ``pending`` low before it writes the next set.

A take with the enable low takes no settings, so ``pending`` and the committed settings wait for the first take after
the next enable, which is the prologue's.

Release 1.1 shows software when a line repeated and which line is running. A take that finds ``pending`` clear with
``CTRL.enable`` high sets ``STATUS.repeated``, so the line that follows repeats the settings of the line before it. This
includes the take that starts the prologue: line 0 then runs the settings of the last line before the stop, or those
after reset, which happens when software writes ``COMMIT`` after the enable and the take comes first. Software therefore
commits line 0's settings before it sets the enable. A take with the enable low stops the generator and does not set the
bit. The bit is cleared only by a write of one to bit 6 of ``STATUS`` and by the core reset, and a set wins over a clear
in the same cycle. It says that at least one line repeated since software last cleared it, not how many or which.

``LINE`` counts the lines started since the generator last left idle, modulo 65536. It is 0 in idle, wait and the
prologue. It rises by one at the ``zone_tick`` that ends the prologue, so it reads 1 while line 0 runs and ``k + 1``
while line ``k`` runs, and again at each ``zone_tick`` that starts a later line. The ``zone_tick`` at which a stopping
generator returns to idle clears it, so it reads 0 from the first idle cycle. After 65535 lines it wraps to 0, so
``STATUS.running``, not ``LINE``, tells a running generator from an idle one. A take sets ``repeated`` in the last zone
of line ``k``, while ``LINE`` reads ``k + 1``, and the repeated line is line ``k + 1``, which starts at the next
``zone_tick``.

Both registers change in the cycle in which the top drives ``zone_tick`` to the partitions, which is the cycle of the
take, and a read performed in that cycle returns the values before it. At 3 lanes a group the skews of lanes 8 to 11
move from 0x0010 to 0x0018, above ``LINE``.

Start, stop and the prologue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator has four states: idle, wait, prologue and run.

* Idle: no zone_tick and no update. After reset it is idle and ``out_valid`` stays low.
* While ``CTRL.enable`` is set the generator leaves idle for wait. It waits until the top's frame counter has been locked
  for 42 frames, so that the rings have been written for 42 frames under the current phase. The locked-frame count is 0 in
  the cycle that takes the marker and rises by one at each later cycle with phase 0. The prologue starts in the cycle with
  phase 0 in which the count reaches 42, or at the first phase 0 in wait if it is already 42 or more, and only in a
  cycle in which the enable is high.
* The prologue is one zone. It starts with a zone_tick and a take, and computes the first zone of line 0 with loads.
  Line 0 starts with the next zone_tick, and ``out_valid`` rises with line 0's first step for every enabled lane.
* In run, lines follow back to back.
* ``CTRL.enable`` is sampled at each take. A take with the enable low sends no lane enable to the lanes and otherwise
  repeats the settings, which keep their lane enables. A later enable without a new commit therefore restarts with the
  settings of the last line, lanes included. The line that follows loads every slot with ``slot_en`` clear and stops the lanes, and the generator returns
  to idle after that line's first zone_tick. Clearing the enable in wait returns to idle at once.

Zones are counted in frames of the top's counter, so a realignment at the top shortens the zone in which it falls by 1 to 11
cycles. A realignment at the top restarts the 42-frame count but does not stop a running generator. The partitions then hold
``out_valid`` low until the first line that starts 44 or more frames after their own realignment, so samples written
under the old phase never reach a valid output.

Table access from the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator has priority at both tables. A register access to a table waits for a cycle in which the generator does not
use that table, which is at most 97 cycles at 2 lanes a group. At 3 lanes a group the geometry table has no free cycle
while the generator runs, so there a table access that needs the macro (a write of the high half or a read of the low
half) made while the generator is not idle completes at once without touching the table, reads zero and sets
``STATUS.table_error``. A refused read of a low half also clears the held high half. The other halves use only the holding registers and behave as at every size.

Register accesses
~~~~~~~~~~~~~~~~~

An access that the core performs in cycle ``n`` reads the values of cycle ``n`` and its writes take effect from cycle
``n + 1``. A status bit that the hardware sets in cycle ``n`` reads as set from ``n + 1``, and a set wins over a
write-one-to-clear in the same cycle. A ``SKEW`` write applies to the words that reach the partition's port register from
two cycles after it, that is to words that entered the pins from cycle ``n`` on.

Floorplan
---------

Sizes
~~~~~

The first synthesis of release 1.2 gave the counts below (slow corner views, scan flops not yet swapped in), with those
of the first synthesis of release 1.0 for comparison. Both counts include the macros. The partition is 38% over the
estimate of 17,000 cells. Most of the difference is arithmetic that the estimate did not count in full: in release 1.0
the slot step took about 4,500 cells a lane, the Farrow datapath 4,600, the fraction powers with their constant products
3,100 and the window 2,700. Release 1.2 removes the hold multiplexers of the 3,024 flops behind the slot gates (Power).
Each was built from gates rather than one multiplexer cell, so the partition has about 7,760 cells fewer than the 31,284
standard cells of the synthesized netlist that sign-off's size check counted in release 1.1. The top is 44% under its estimate of 12,000, because the
register file and the generator hold fewer flops than estimated, and it differs from release 1.0 only by the registers
and logic of release 1.1. Nothing was added or taken out to move either figure.

.. list-table:: First synthesis of release 1.2
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Estimate
     - Off the estimate
     - Release 1.0 (runs record ``placement_first``)
   * - ``rbf_lanes``
     - 23,522
     - 4,303
     - 574,666, of which the rings 176,963
     - 17,000
     - +38%
     - 31,260 cells, 4,303 registers
   * - ``rbf_top`` (partitions as black boxes)
     - 6,726
     - 1,427
     - 419,353, of which the tables 300,205
     - 12,000
     - -44%
     - 6,617 cells, 1,410 registers

Partition
~~~~~~~~~

The partition's core is near-square and sized for 52% of its cells and macros, with every flop counted at the size of
its scan flop. In the first synthesis and floorplan of release 1.2 the cells count 460,279 um2 at that size and the two
rings 176,963 um2. The core then needs 637,242 / 0.52 = 1,225,465 um2. Its side of 1107.0 um is rounded up to whole
sites and rows, which gives a core of 1107.36 um (2307 sites) by 1107.54 um (293 rows). With margins of 4.80 um east and
west and 3.78 um north and south the die is 1116.96 um by 1115.10 um, or 1.246 mm2, against 1169.76 um by 1168.02 um
(1.366 mm2) in releases 1.0 and 1.1.

Lane 0 fills the south half and lane 1 the north half. Each ring is flush with the outer edge (lane 0's mirrored about
the horizontal axis, lane 1's as drawn), so that both rings' pins face the middle, and the read data registers are
placed beside those pins. Signals route on Metal1 to Metal5.

The ports stand in three groups, placed for the top's spine (see Top below).

.. list-table:: Partition pin groups
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Place
   * - Data
     - ``lane_in_data``, ``lane_in_valid``, ``lane_out_data``, ``lane_out_valid``, ``cfg_lane_en``, ``frame_in``,
       ``zone_tick``
     - 64
     - south edge, Metal2 at a 1.44 um step, from 15.12 um west of the east corner
   * - Clock and test
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``
     - 4
     - middle of the east edge, Metal3 at a 1.68 um step
   * - Control
     - ``upd_*``, ``cfg_skew``, ``scan_in``, ``scan_out``
     - 67
     - north end of the east edge, Metal3 at a 1.68 um step, ending 15.12 um below the north corner

Top
~~~

The four partitions stand in two columns, ``u_lanes0`` south-west and ``u_lanes1`` north-west as drawn, ``u_lanes2``
north-east and ``u_lanes3`` south-east mirrored about the vertical axis, so that all their east edges face the spine
and their data pins lie at the spine's side of their south edges. The plain channel between the two partitions of a
column is 22.68 um.

.. list-table:: Top floorplan
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - South band
     - 37.80 um (10 rows)
     - sample input and output registers, each lane's below its pins, and the frame register
   * - Spine
     - 97.44 um
     - the wires between the bands and the partitions, their repeaters, the clock trunk, and beside the north
       partitions part of the generator's logic
   * - North band
     - 234.36 um (62 rows)
     - the two tables in the west and east corners, flush with the north and outer edges, pins facing south over their
       10 um halo and 8 rows (30.24 um), and between them the generator and the register port above the spine
   * - Core
     - 2331.36 um by 2525.04 um
     - 
   * - Die
     - 2340.96 um by 2532.60 um, 5.929 mm2
     - core margins of 4.80 um east and west and 3.78 um north and south

The sizes follow from the area that the top owns at 52%. In the first synthesis and floorplan of release 1.2 its cells
count 139,897 um2 at scan flop size and the tables 300,205 um2. At 52% they need 846,351 um2 outside the partitions and
the plain channels. The partitions fix the columns at 2233.92 um by 2252.88 um with the channel. A square core of the
same total area would leave 134.0 um for the north band, less than the tables need: their height, one halo and the rows
that carry their pins' wires, 231.58 um. The north band is therefore set to that, the south band holds one row of
registers per port with room for the output selection, and the width takes the rest of the area, which gives a spine of
97.44 um on the site grid. Rounding the core height up to whole rows puts the north band at 234.36 um (62 rows). The top
then owns 854,024 um2 of the core and fills 51.5% of it at the start. Utilization is counted over the core. The die adds
the margin ring of 41,938 um2, which puts it at 5.929 mm2, against 6.412 mm2 in releases 1.0 and 1.1.

The spine is 16.32 um wider than the 81.12 um of release 1.0 because the narrower partitions shorten both bands while
the top's own area stays the same. The new outlines join the limits at the RTL freeze of release 1.2.

The south edge carries the 243 sample and clock pins on Metal2, centred, in the link block's order: lane by lane from
lane 0 at the west end, each lane's 12 input bits and its input valid followed by its 16 output bits and its output
valid, with ``in_frame``, ``clk_core`` and ``rst_core_n`` between lanes 3 and 4. Their step is the core width shared
out among the pins and rounded down to whole sites. The core of 2331.36 um gives 9.594 um a pin, which rounds down to
19 sites of 0.48 um, or 9.12 um (9.60 um in releases 1.0 and 1.1). Each pin thus owns one step of the core width, and the row of pins, 2207.04 um from
the first to the last, leaves 62.40 um to the west end of the core and 61.92 um to the east end. The north edge carries
the register port, ``clk_reg``, ``rst_reg_n``, the scan ports, ``scan_en`` and ``test_mode`` (107 pins) on Metal2 at a
3.84 um step, centred. The integration notes list both edges pin by pin.

The generator sits between the tables because each table's 64 data, 64 write data and 9 address pins spread over the
full 784 um of its south edge. With the tables in the corners their wires run inwards under them, and the middle of
the band, above the spine's mouth, is left whole for the generator's 700 registers and their logic. Beside or between
the tables in the middle the generator would have had only the spine to sit in.

Spine
~~~~~

The partitions are blocked on Metal1 to Metal5, so every wire between a band and a partition, or between the bands,
runs up the spine on Metal2 and Metal4. The pin groups set what each section of the spine carries. A south partition's
data go straight down into the south band and a north partition's controls straight up into the north band, so each
section carries only what passes the partitions beside it.

.. list-table:: Nets that pass each section of the spine
   :header-rows: 1

   * - Section
     - Nets
     - Count
   * - Beside the south partitions
     - the north partitions' data (62 each), ``frame_in``, ``zone_tick``
     - 126
   * - At the channel
     - the above, and the south partitions' controls (23 each and the shared update bus of 44)
     - 216
   * - Beside the north partitions
     - the south partitions' controls
     - 90
   * - North band edge
     - every partition's controls
     - 136

The update bus (``upd_slot``, ``upd_load``, ``upd_delay``, ``upd_slope``) is one set of nets to all four partitions with
one ``upd_valid`` each, so it passes each section once. The shared reset and test nets add three. The clock trunk
runs up the spine beside the south partitions to the split, midway between the partitions' clock pins at the channel,
and the branches to the south partitions and the south band come back down beside it, so that section carries up to
three clock nets. The stacked vias from the repeaters'
rails up to the TopMetal1 straps (a pair every 75.6 um) take a few more tracks on Metal2 and Metal4. The global route
counts all of these.

At 97.44 um the spine has 203 tracks on each of Metal2 and Metal4. The global route keeps 30% of Metal1 and Metal2 for
pin access in the rows and 15% of Metal3 to Metal5. On those terms the spine has 314 tracks, so the channel section is
at 69% (83% in the spine of 81.12 um of release 1.0). With the pins in the middle of the east edge, as first planned,
the section beside the south partitions would have carried both columns' data (252 nets, 97% of the 1.0 spine), and with
the top's logic free to spread along the spine the global route overflowed by 9,900 to 12,800 tracks (runs record
``floorplan_top``). The spine beside the south partitions and at the channel therefore has a soft placement blockage, so
that only repeaters enter it.

Power grid
~~~~~~~~~~

The partition's rails on Metal1 join TopMetal1 straps through stacked vias, and its supply pins are on TopMetal1. Metal5
carries supply only over the rings, where its straps cross the macros' Metal4 supply pins. Metal5 straps across the
standard-cell rows blocked the rail vias. The top carries Metal5, TopMetal1 and TopMetal2 and joins each partition's
TopMetal1 pins from TopMetal2. The static drop limit of 3% is shared as 1.5% at the top and 1.5% in the partition.

Clock tree
~~~~~~~~~~

One tree runs from ``clk_core`` as an unbranched trunk up the spine to the split, which is placed midway between the
four partitions' clock pins, in the spine at the channel between the partitions of each column. From there the tree
branches to the four partition clock pins, which lie at the same distance from the split, and to the bands. The top
balances each partition's clock pin against its own sinks with the partition's internal latency from its timing view.
Inside a partition the two lane clock gates sit at the top of their subtrees, and the shared flops hang below the
always-enabled gate of the same cell. Insertion delay is aimed at 3.5 ns against the limit of 5.1 ns.

From release 1.4.0 each table SRAM takes its clock from the net above its leaf buffer, which is moved there after the
tree is built (Release 1.4.0), so it launches about 0.12 ns ahead of its read registers at the slow corner. Its read
data come about 6.85 ns after its clock there, and at 7.5 ns the read registers need that time. The paths into the
table lose the same time against ample setup slack and gain it in hold. A read register whose branch of the tree leaves
the table's near the root shares little of the table's clock path, so it keeps little of the reconvergence credit. From
release 1.5.0 every read register whose setup slack from its table is below 0.95 ns at 8.333 ns on estimated wires
takes its clock through a buffer of its own (``sg13g2_buf_1``) below its leaf, one buffer for such registers of a leaf,
and so captures about 0.09 ns later (Release 1.5.0). Their paths onwards have over a nanosecond to spare.

Of the 0.7 ns skew limit, 0.3 ns is allotted inside a partition, 0.3 ns between the partitions and the top's own
sinks, and 0.1 ns is margin. The share inside a partition bounds its whole arrival window. At the slow corner the
latest and the earliest clock arrival over all of a partition's flops, behind one gate or two, and its ring
clock pins differ by at most 0.3 ns. The share between the levels bounds the spread of the top's own sinks together
with the mean arrival of each partition. The flat clock report gives both, the first for every partition. It marks a
share above 0.3 ns as over, and it fails only on the skew limit of 0.7 ns over all sinks.

The partition's tree is built with a skew bound of 0.1 ns and the top's with 0.15 ns. With 0.3 ns at the top, its own
sinks spread 0.355 ns at the slow corner, over the share between the levels. In release 1.2 a partition bound of
0.2 ns left the ring clock pins 0.15 ns ahead of the earliest flop and the slot flops 0.08 ns after the latest free
flop, 0.309 ns in all (first full pass, runs record ``power_release_1_2``). With 0.1 ns, and the clock gates placed at
the centre of their flops, the flat clock report of the clean-checkout run of commit ``6fb50a1`` gives 0.164 ns inside
a partition, 0.174 ns between the levels and 0.228 ns in all at the slow corner, with an insertion delay of 2.42 ns.

A partition's tree has two gate levels. The slot gates of the windows and slot states hang below their lane's gate, and
those of the next values below the shared gate. A slot flop thus has two gates above it and every other flop one. A slot
gate drives its slot's 38 to 48 flops. Its own delay is about that of a lane gate (0.22 ns at the slow corner in run
``signoff_release_1_1``), and the buffers below it add to that. The tree builder must therefore take each slot gate's
clock from higher up its branch by that much, so that the slot flops arrive with their free neighbours. The
builder's skew bound is its target and not the rule. The rule is the share inside the partition, which holds the spread
between gated and free flops together with every other spread in the partition. The partition of releases 1.0 and 1.1
spread 0.224 ns (run ``signoff_floorplan``), which leaves 0.076 ns for the second gate level. That level should add no
more than a slot gate and one buffer level to the insertion delay, about 0.4 ns, against 1.35 ns of room between the
2.15 ns of run ``signoff_floorplan`` and the aim of 3.5 ns.

The output budget of 3.7 ns counts from the mean clock arrival at the output registers, so the insertion delay does not
take from it. The chip's clock is balanced to that arrival.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition input and output is registered at the partition's edge. On the top's side every signal that
meets a partition port is launched or captured by a top register, except ``zone_tick`` and ``cfg_lane_en``, which
the top decodes from its frame register in the same cycle so that a realignment moves the zone at once. A path
across the boundary therefore runs from one register to one register through a partition pin, with at most that
decode on the top's side. In ``func`` it has the core period less the setup
uncertainty, 8.333 - 0.25 = 8.083 ns, and the budget shares this time between the two levels. Both levels count
their share from the mean clock arrival at their own registers, as the constraints do with ``at_mean_arrival``.

The partition's share is the same in all four placements. Its port registers are placed beside its pins, and R0 and MY mirror the block about an upright axis, which changes no
distance inside it. Everything that differs between the placements falls on the top's side. The north partitions
lie a partition height (1.1 mm) further from the south band than the south ones, the south partitions lie as far
from the generator in the north band, and lanes at the west and east ends of the south edge are up to half the die
width from the spine. The top therefore gets the larger share, sized for the farthest partition from each source.

.. list-table:: Delay of a boundary path at the slow corner, first placement
   :header-rows: 1

   * - Part of the path
     - Input (top to partition)
     - Output (partition to top)
   * - Partition, measured
     - pin to port register 0.18 ns, and its setup 0.39 ns
     - port register clock to output into the pin and its 20 fF load: 0.87 ns
   * - Partition, room kept
     - hold cells at the port registers, clock spread inside the partition
     - clock spread inside the partition
   * - Top, measured
     - launch register to the farthest partition pin: 2.44 ns
     - partition pin to the south band's capture register: 0.9 ns, and its setup 0.51 ns
   * - Top, room kept
     - 0.3 ns of clock skew between the top's sinks and the partitions, 5% derates, buffering after the tree
     - the same

The split is 60% of the period to the top and 40% to the partition, on inputs and outputs alike.

In the floorplan at 52% the longest boundary paths changed. The partition's data now leave at its south-east corner,
so a south partition's outputs reach the south band directly, while a north partition's run down the spine. The
longest input paths are the lane enables, which the generator in the north band forms from its registers and the
frame marker and sends to the south partitions' pins at the south edge, and ``zone_tick``, which comes from the
frame register's lock state through the generator's decision. The table below gives the flat run's worst slack
through each partition's inputs and outputs, with the partition's own netlist and parasitics in each of the four
placements. It is the whole register-to-register path, so it is the margin left over both shares together.

.. list-table:: Worst slack across each partition's boundary, flat timing in ``func`` (run ``signoff_floorplan``)
   :header-rows: 1

   * - Placement
     - Inputs, setup (slow)
     - Inputs, hold (fast)
     - Outputs, setup (slow)
     - Outputs, hold (fast)
   * - ``u_lanes0``, south-west
     - 1.551 ns
     - 0.253 ns
     - 1.561 ns
     - 0.274 ns
   * - ``u_lanes1``, north-west
     - 1.378 ns
     - 0.185 ns
     - 2.507 ns
     - 0.351 ns
   * - ``u_lanes2``, north-east
     - 1.856 ns
     - 0.188 ns
     - 2.642 ns
     - 0.317 ns
   * - ``u_lanes3``, south-east
     - 1.119 ns (``cfg_lane_en`` from the generator)
     - 0.242 ns
     - 1.222 ns
     - 0.321 ns

``zone_tick`` keeps 2.05 ns of slack into the south partitions at the slow corner. The tables' read data are
registered at once, as the requirements ask, and the read register of the farthest data pin lies up to 794 um from
it. The tables' clock to output is about 6.8 ns at the slow corner with the 5% derate, so this path is the top's
worst: 0.715 ns of slack from the geometry table and 0.924 ns from the zone table.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - Mode
     - Port
     - Arrival or requirement
     - Value
   * - ``func``
     - every input but ``clk_core`` and ``rst_core_n``
     - input delay, ``-max``
     - 0.6 T = 5.0 ns
   * - ``func``
     - every input but ``clk_core`` and ``rst_core_n``
     - input delay, ``-min``
     - 0.0 ns
   * - ``func``
     - every output
     - output delay, ``-max``
     - 0.6 T = 5.0 ns
   * - ``func``
     - every output
     - output delay, ``-min``
     - 0.0 ns
   * - ``shift``
     - every input and output but ``scan_en``
     - input and output delay, ``-max`` and ``-min``
     - 10.0 ns and 0.0 ns
   * - ``shift``
     - ``scan_en``
     - input delay, ``-max`` and ``-min``
     - 14.0 ns and 0.0 ns
   * - both
     - ``rst_core_n``
     - input delay 0.0 ns, then ``set_max_delay -ignore_clock_latency`` and no removal check
     - 4.0 ns (``func``), 20.0 ns (``shift``)

The partition keeps 3.08 ns of its 40% after the uncertainty on each side, of which it uses under 0.9 ns, and the
rest pays for the hold cells and its own clock spread. The top keeps 5.0 ns. In the first placement it used up to
2.44 ns of it (Delay of a boundary path, above).

The budgets are the contract of the hand-off, so the top must meet them at every partition pin in every placement,
whatever share the partition leaves unused. The top's layout is therefore timed with a budget view of the partition
instead of its real timing view. In the budget view each budgeted input must arrive by the partition's reference
clock arrival plus its ``-max`` budget and not before that arrival plus its ``-min`` budget, and each output arrives at
the reference arrival plus the period, less the setup uncertainty and the ``-max`` budget, and no earlier than the
reference arrival plus the hold uncertainty. The reference arrival is the partition's own clock tree latency from its
view, taken on the stricter side for the top: the earliest for an input's setup and an output's hold, the latest for
an input's hold and an output's setup. Each arc keeps the real view's change with slew and load around the budgets'
driving cell and load, and the view keeps the real view's clock tree latency, to which the top's tree is balanced. Sign-off, the flat timing and the hand-off read the real
views. The own check ``partition-budget`` then measures the top's part of every path through every partition pin,
from the reference register that the partition's constraints count from, in both modes at both corners.

Before this, the top was closed against the real views only, and its part reached 5.55 ns on ``zone_tick`` (a chain
of single-drive buffers across the spine) and 5.42 ns on ``cfg_lane_en[1]`` (the take decision of the generator)
in the clean-checkout layout of release 1.2 (commit ``6ad99ed``). Both paths closed only because the partition uses
little of its own share.

The minimum delays of 0.0 ns carry the hold check across the boundary. A partition input may change as early as
the partition's mean clock edge, so the partition pads its own port registers for hold against that. In return the
top must not change a partition input before the partition's mean clock edge. Where its launch register is clocked
earlier than that by more than the register's fastest clock to output and wire, the top adds the hold cells on its
own side. A partition output changes no earlier than the clock to output of its register, and the top holds its
capture registers against that.

In ``shift`` every port of both levels has 10 ns of the 40 ns period each way. A top scan port and a partition scan
port cannot share one path under these budgets, since the top's port budget alone takes the top's 10 ns. Each
partition chain therefore starts and ends on a top flop beside the partition's scan pins (Scan and clock gates).

``scan_en`` has no register in the top. It runs from the top's port through the top's enable tree to the four
partition pins, and the top's port already takes the chip's 10 ns. The partition's ``scan_en`` budget is therefore
14.0 ns, which leaves the top 4 ns for its tree and the partition 25.75 ns after the setup uncertainty for its own.

``rst_core_n`` is asynchronous to the registers it clears. In ``func`` it reaches only the first two stages of the
partition's ``reset_sync``, so its wire is bounded to half a core period. In ``shift`` the synchronizer is bypassed
and the port drives every clear pin of the partition, so its tree is bounded to half a shift period. Removal against
the asynchronous port is not checked in either mode.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk_core``
     - 8.333 ns
     - 40 ns
     - every core flop, the generator, both tables and all rings
   * - ``clk_reg``
     - 50 ns
     - 40 ns
     - register port side only

The clocks are asynchronous. The register port is a four-phase request and acknowledge, synchronous to ``clk_reg``.
Its crossing is described in the interface document. The modes are ``func`` and ``shift``. ``func`` holds
``scan_en`` and ``test_mode`` low. ``shift`` holds ``test_mode`` high, as a static test pin that changes only under
both resets, and times ``scan_en`` from its port against both clocks, so it covers the shift, the enable tree to every
scan flop and partition pin, and the capture cycle that follows a shift, all at the 40 ns test period. The tester sets
``scan_en`` against each clock, and each of the two input delays holds only the flops of its own clock.

Resets
~~~~~~

Both resets are asserted asynchronously and released through ``reset_sync`` (two flops) in their own domain.
``rst_core_n`` resets the top's core flops. The top's synchronized core reset passes one register stage (cleared
asynchronously by the same reset) to each partition's ``rst_core_n`` port, where a ``reset_sync`` of the partition
releases it again. The register side keeps a two-flop synchronized copy of the core reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_core_n`` alone
     - generator (idle), registers and settings, frame counters (unlocked), lanes, output registers, core side of the
       register port (acknowledge low)
     - table and ring contents, the read data register of the register port, the register side
     - 3 ``clk_reg`` cycles (150 ns)
   * - ``rst_reg_n`` alone
     - register side (request and acknowledge low)
     - every core flop; an access that the core has copied completes and takes effect
     - 24 ``clk_reg`` cycles (1.2 us)
   * - both
     - both of the above
     -
     - 24 ``clk_reg`` cycles

The core reset must be seen by the register side's synchronizer, which needs three ``clk_reg`` cycles. The register reset
must outlast the longest access that the core may have copied (97 cycles of table wait and the handshake, under 1 us), so
that the core is idle with its acknowledge low when the register side leaves reset.

The registers that drive an SRAM's pins take the core reset as a synchronous clear, so a reset asserted between two
clock edges changes no macro pin before the next edge. These are the tables' enable, write, read and address
registers, and the rings' write enable, write address, write data and read enable. The table ports are decided
from registers that also clear at an edge (the read sequence, the zone read's start delay and the port stages), from
the register side's request, which the reset can only lower, and in a zone read from the zone number. A table write
that the reset meets therefore takes place at its own address with its own data, or not at all, and a read that it
meets changes no word. Every macro pin is then driven from a register on a timed path.

While ``test_mode`` is high every synchronizer, at the top and in the partitions, is bypassed, so the reset pins follow
the reset ports and a scan shift never clears a flop. This includes the register stage that drives the partitions'
``rst_core_n`` from the top's core reset: a multiplexer behind it passes the ``rst_core_n`` port while ``test_mode`` is
high, so a value shifted through that register never reaches a partition.

``test_mode`` may change only while ``rst_core_n`` and ``rst_reg_n`` are both asserted. With a reset released, a change
would switch that domain's reset pins between the port and a synchronizer flop that a scan test may have left low.
Scan shift and capture leave every flop at an arbitrary value, the synchronizers and the register port's handshake
included, so both resets are asserted for at least their minimum lengths after a scan test and before the design is
used again.

Scan and clock gates
~~~~~~~~~~~~~~~~~~~~

Scan is full. Each partition has two chains of about equal length, one for each lane's flops with the partition's shared
flops split between them. The top adds a chain for its core flops and one for its register side, 10 in all. Each of the
eight partition chains runs from its top scan input through one top core flop into the partition and out through a
second top core flop to its top scan output. The two flops are the scan stages ``scan_head[i]`` and ``scan_tail[i]``
of the top's RTL, which take the chain at their data input in every mode, and the top's own core chain takes the rest
of the top's core flops. ``scan_en`` and ``test_mode`` are top inputs. The flow buffers ``scan_en`` at each level as a tree of its own, built in detailed
placement on the placed loads: groups of at most eight loads (the cells' fanout limit), the leaf groups no wider than
120 um and driven by ``sg13g2_buf_2``, the levels above by ``sg13g2_buf_8``, and the last buffer beside the port. Later
repairs leave the tree alone. Each lane's clock gate (``sg13g2_slgcp_1`` in ``clock_gate``) is enabled by the lane's
run control. The shared flops of a partition are clocked through an always-enabled gate of the same cell, so gated and
free branches of the tree match. ``test_mode`` drives the test enable of every clock gate of a partition, the 72 slot
gates (Power) included, so every gate is open in scan shift and capture and every flop sees each scan clock edge.

Power
-----

Most of a partition's flops hold the values of one slot, which are written at most once in 12 cycles. Each slot's
groups of such flops therefore have a clock gate of their own, and no hold multiplexer feeds them back. The rings and
the rest of the logic are clocked as before.

Slot clock gates
~~~~~~~~~~~~~~~~

Each lane has one gate (``clock_gate``, cell ``sg13g2_slgcp_1``) for each slot in each of three groups. A gate's
enable is the condition under which its group of the slot is written, ORed with the partition's reset. The index
``i`` of a gate is the slot's phase.

.. list-table:: Slot clock gates of a lane
   :header-rows: 1

   * - Group
     - Bits a slot
     - Gates
     - Gate's clock
     - Enable of gate ``i``
     - Enable formed from
   * - Window (``slot_window``)
     - 48
     - 12
     - lane gate
     - ``active && shift && phase == i || !rst_n``
     - the step tags ``active_q[2]``, ``shift_q[2]`` and ``phase_q[2]``
   * - Slot state: delay, slope, hold count (``slot_step``)
     - 40
     - 12
     - lane gate
     - ``run && phase == i || !rst_n``
     - ``run`` of ``lane_run``, decided at phase 0 and held for the frame, and the frame counter's phase
   * - Next values: start delay, slope (``slot_step``)
     - 38
     - 12
     - shared gate
     - ``update[l].valid && update_phase == i || !rst_n`` for lane ``l`` of the group
     - the lane's view of the update port registers, valid when ``upd_valid_q`` is set and ``upd_slot_q`` lies in
       ``12l`` to ``12l + 11``, with ``update_phase`` the phase ``3m + c`` of lane slot ``s = upd_slot_q - 12l``

Every enable of a lane's gates is formed from that lane's own signals. For the next values this is the lane's view
``update[l]`` of the update port registers, which ``rbf_lanes`` forms for each lane. The next-value flops of both lanes
take the shared update bus at their D inputs, but the gates of the two lanes never open for the same update, and a
slot number of a lane that the group lacks opens no gate. The window and slot-state enables of one step both follow
from the phase of the step's cycle (Step pipeline).

A slot's window flops take the slot's own window shifted by the new sample, the value that the shared
``next_taps`` carries in the slot's shifting step, so that their data pins change only when the slot shifts or the
sample bus changes. The slot-state flops take the step's result and the next-value flops the update bus, both shared
by the slots of the lane.

A partition has 72 slot gates, besides the shared gate and the two lane gates, and each slot gate drives 38 to 48
flops. 3,024 of the partition's 4,303 flops are behind a slot gate. The load flags, the ``slot_en`` bits, the step
tags and every other flop keep the clock of release 1.1.

A slot gate is open while the partition's reset is asserted, as the lane gates are. The registers clear asynchronously,
and in silicon this changes nothing. It is needed in simulation, where a reset that is already asserted at the start
gives no falling edge, and the registers take their reset values only at a clock edge.

Gating check
~~~~~~~~~~~~

A gate's enable ends at the gate's latch, which closes at the rising edge on the gate's own clock pin. That edge
arrives earlier than the edge at the gate's flops by the tree below the gate, and the enable must be stable before it
by the latch's setup time. Each enable is formed in the cycle that ends with the write, from registers of the core
clock:

* Window: two levels of logic after the step tags, which are registered in step with the read data.
* Next values: the check of the slot number against the group's lanes and its conversion to a phase, after the
  update port registers.
* Slot state: ``run`` and the phase, which at phase 0 come from the frame counter's marker logic and the run decision
  in the same cycle. This is the longest of the three enables. The data path into the same flops starts from the same
  logic and then passes the slot select and the delay adder, which take longer than the tree below a gate.

Each check therefore has most of the 8.333 ns period. The sign-off slack check includes these gating checks.

Workload of the power figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every measured power figure in this plan comes from sign-off's power check at the typical corner (1.20 V, 25 C) with
the activity of the testbench's ``workload`` run. Sign-off now counts that activity over the run's steady window, from
the ``steady_start_ns`` to the ``steady_end_ns`` that the testbench prints (192,726 to 208,510 ns, 1,894 core cycles),
in which every lane gives an output in every cycle (Sustained operation). The figures of this section up to Sustained
operation were taken over the whole simulation, as the goals of release 1.2 part 1 were, and are given as such. That
run is mostly set-up. Of its 208.8 us (25,058 core cycles), about 179 us are cycles in which the testbench holds its vectors while
the register port loads the tables, skews and line settings, with the core idle and unlocked and the rings written
but not read. The steady window that measures the throughput, in which every lane gives an output in every cycle,
lasts 15.8 us (testbench cycles 1679 to 3574). Over the whole run a partition's controls are active for the shares
below.

.. list-table:: Activity of a partition on the workload run (sign-off of release 1.2, first full pass)
   :header-rows: 1

   * - Signal
     - Share of the run
   * - ``cfg_lane_en``, high
     - 10.5%
   * - Enable of each lane gate, high
     - 8.9%
   * - Ring read enable, high
     - 8.3%
   * - ``upd_valid``, high
     - 1.4%
   * - ``rst_core_n``, low
     - 0.6%

The figures therefore describe a mix in which the lanes run for about a tenth of the time and updates arrive in 1.4%
of the cycles. A chip that runs lines back to back keeps every lane running in every frame and takes updates in 24 of
every 144 cycles, as the steady window does.

Power of release 1.1
~~~~~~~~~~~~~~~~~~~~

The sign-off of release 1.1 (runs record ``signoff_release_1_1``, the clean-checkout run of commit ``f77b243``) gives
18.54 mW for a partition and 84.13 mW for the top, on the testbench's workload run in ``func`` at the typical corner
(1.20 V, 25 C). The top's figure, 84.126 mW in the run, is four partitions at 18.545 mW and the top's own 9.948 mW, so
the rounded parts add up to 84.11 mW and not to the rounded total. The top's per-instance listing carries each
partition as one instance with no power, and the total adds the partition's own figure four times.

The classes below are taken from the partition's per-instance listing of that run. Flops are the scan flops. The clock
tree is every instance whose output carries ``clk_core`` in the run's timing: the 736 buffers and inverters that the
tree builder named ``clkbuf_*`` and the three clock gates. The rings are the two macros, and logic is the rest, hold and
repair buffers included. Fill cells draw nothing and are left out, and the one antenna diode draws nothing measurable.
Each class equals the sign-off's own figure for it. The listing holds the instances of the routed layout, so the
classes count 35,417 instances besides the rings, against the 31,284 standard cells that sign-off's size check counts
in the synthesized netlist. Placement, the tree builder and the repairs add the difference.

.. list-table:: Power of a partition, release 1.1 (run ``signoff_release_1_1``)
   :header-rows: 1

   * - Class
     - Instances
     - Power (mW)
     - Share
   * - Flops
     - 4,303
     - 7.98
     - 43%
   * - Rings
     - 2
     - 5.62
     - 30%
   * - Clock tree
     - 739
     - 3.73
     - 20%
   * - Logic
     - 30,375
     - 1.22
     - 7%
   * - Total
     -
     - 18.54
     -

Nearly all of a flop's power is the internal power of its clock pin (7.87 mW of the 7.98 mW). The lane gates are open in
8.9% of the workload's cycles (the duty of their enable in the same run), and a flop behind a lane gate draws about a
tenth of what a flop on the shared clock draws. The next values, on the shared clock, are for that reason the largest of
the three groups. The groups are found by the names of their flops (``u_window.window_q``, ``u_step.state_q`` and
``u_step.next_q`` in each lane).

.. list-table:: Flops of the gated groups in release 1.1 (run ``signoff_release_1_1``)
   :header-rows: 1

   * - Group
     - Clock in release 1.1
     - Flops
     - Power (mW)
     - Per flop (uW)
   * - Window
     - lane gate
     - 1,152
     - 0.55
     - 0.47
   * - Slot state
     - lane gate
     - 960
     - 0.44
     - 0.46
   * - Next values
     - shared gate
     - 912
     - 4.61
     - 5.05
   * - Other flops
     - either
     - 1,279
     - 2.39
     - 1.87

Of the clock tree's 3.73 mW, the shared gate's subtree takes 3.21 mW, the two lane subtrees 0.46 mW and the two
cells at the root 0.06 mW. Traced through the routed netlist of the run, 417 of the tree's cells drive only flops of
the three groups. They take 2.12 mW, of which 1.91 mW is in the 128 leaves of the shared subtree over the next values.
Another 0.55 mW falls to these flops in cells that also drive other flops, by their share of the sinks.

The top's own 9.95 mW is 6.70 mW in its 1,427 flops, 2.96 mW in its clock tree, 0.24 mW in logic and 0.05 mW in the
two tables. Release 1.2 does not change it.

Expected power
~~~~~~~~~~~~~~

Behind the slot gates a group's flops see a clock edge only when their slot is written. A slot's next values are
written at an update for it, and updates reach a partition in 1.4% of the workload's cycles, each for one of its 24
slots. The slot state is written once in 12 cycles while the lane runs, and the window at most as often. The tree
cells that served only these flops come to lie below the slot gates and are idle with them.

.. list-table:: Expected power of a partition, release 1.2
   :header-rows: 1

   * - Item
     - Power (mW)
   * - Partition in release 1.1
     - 18.54
   * - Next-value flops, clocked only at an update for their slot
     - -4.60
   * - Slot-state flops, 11 edges in 12 removed
     - -0.40
   * - Window flops, at least 11 edges in 12 removed
     - -0.50
   * - Tree cells that drove only these flops in release 1.1
     - -2.12
   * - 72 slot gates and the tree branches to them
     - +0.50
   * - Partition in release 1.2
     - 11.4
   * - Top in release 1.2, four partitions and its own 9.95 mW (84.13 mW in release 1.1)
     - 55.6

The gates draw little on this workload. A gate whose enable is low draws about 2 uW at full clock (the lane gates of
release 1.1), and only the 24 gates of the next values see every edge. The 0.5 mW allowed for them also covers the tree
cells that now end at the gates. The logic is taken as unchanged, and the 0.55 mW in tree cells that also drive other
flops is not counted.

The goals of release 1.2 part 1 were 14.0 mW for the partition and 66.0 mW for the top, which is four partitions at
their goal and the top's own 9.95 mW, rounded up. They applied to the whole run and were retired with the change of
basis to the steady window (Sustained operation). The partition's goal leaves 2.6 mW over the estimate, for a tree that comes out larger than
the one it replaces. Both goals apply to the workload run's mix only. The sign-off of the first full pass of release
1.2 (commit ``5c94b55``) gives 11.10 mW for a partition, against the 11.4 mW expected, and the clean-checkout run of
commit ``6fb50a1`` gives 11.00 mW for a partition and 53.95 mW for the top.

Sustained operation
~~~~~~~~~~~~~~~~~~~

In sustained operation every lane runs in every frame, each ring is written and read in every cycle, and updates
arrive in 24 of every 144 cycles. The workload run's steady window is such a stretch, and sign-off's power check is
judged on it at both levels. Release 1.1 was measured the same way on its own layouts (commit ``f77b243``, the
partition and the top after its ECO), with the same testbench, cases and window, by ``scripts/reference_power.sh``
(runs record ``power_sustained``). The goals are 75% of the release 1.1 figures. Since the top counts four partitions
and its own 17 mW, which the slot gates do not change, the top's goal binds first: with the top's own 17.20 mW of the
final layout it holds a partition to (163.73 - 17.20) / 4 = 36.63 mW, 72.8% of release 1.1.

.. list-table:: Power of a partition and of the top, steady window and whole run (typical corner)
   :header-rows: 1

   * - Release, run
     - Partition, steady window (mW)
     - Top, steady window (mW)
     - Partition, whole run (mW)
     - Top, whole run (mW)
   * - 1.1, commit ``f77b243``
     - 50.31
     - 218.31
     - 18.54
     - 84.13
   * - 1.2 as frozen, commit ``6ad99ed`` (whole run also ``6fb50a1``)
     - 38.10
     - 169.39
     - 11.00
     - 53.95
   * - 1.2 with the window change, commit ``b38e6bb``
     - 36.32
     - 162.51
     - not measured
     - not measured
   * - 1.2 with the scan enable tree, commit ``300aca1`` (release)
     - 36.39
     - 162.75
     - not measured
     - not measured
   * - Goal, 75% of release 1.1
     - 37.73
     - 163.73
     -
     -

The top's steady figure counts each partition at the partition run's figure, as sign-off does. For commit ``6ad99ed``
it is the top's own 16.99 mW, measured with the partition left out, and four partitions at 38.10 mW. The final figures
come from the clean-checkout runs of commits ``b38e6bb`` and ``300aca1``, in which the top's own part is 17.24 and
17.20 mW. Whole-run figures
are those of the runs that signed off each release on that basis, and are given only for comparison.

.. list-table:: A partition on the steady window by class (mW)
   :header-rows: 1

   * - Class
     - Release 1.1
     - 1.2 as frozen
     - 1.2 with the window change
   * - Flops
     - 22.43
     - 15.18
     - 13.26
   * - Clock tree and gates
     - 8.39
     - 3.77
     - 4.01
   * - Logic
     - 9.07
     - 8.74
     - 8.63
   * - Rings
     - 10.41
     - 10.42
     - 10.42
   * - Total
     - 50.31
     - 38.10
     - 36.32

In the window the shared gate and both lane gates are open in every cycle, a slot-state gate in 8.3% of the cycles
(once a frame), a window gate in 6.0% to 7.3% and a next-value gate in 0.7%. The rings are written and read in every
cycle and draw the same in both releases, 5.21 mW each. Of the flops that stay clocked in every cycle, those of the
Farrow interpolators and the fraction powers take 5.7 mW.

A gated flop still draws power when its data pins change, since its master latch follows the data while the clock is
held low. As frozen, every slot's window flops took the shared ``next_taps`` of the selected slot, which changes in
every cycle, and the 1,152 window flops drew 3.23 mW while clocked in 6.6% of the cycles. Each slot's flops now take
their own window shifted by the new sample (Slot clock gates), and only the newest tap of each slot still sees the
shared sample bus. The slot-state flops take the step's new delay, which is that of a different slot in every cycle,
so their 1.57 mW stays.

Release 1.1
-----------

Release 1.1 adds ``STATUS.repeated`` and ``LINE`` (Next-line settings) as an ECO on the routed top of release 1.0.
The partitions, the outline, the pins and their order, and the place of every cell of 1.0 stay as they are. The RTL
change is a patch of the register core, the generator and the top's wiring, which release 1.2 takes into the RTL.

Netlist change
~~~~~~~~~~~~~~

The change adds 17 registers and the logic in front of them, and ORs the two new read values into the D inputs of
the read data register, which read zero at both addresses in 1.0. The logic takes its inputs from registers of 1.0,
from the net that drives the partitions' ``zone_tick`` pins (through a buffer of its own), and from the D inputs of ``start_delay[0]`` and
``take_zone``. The first equals the zone tick of a generator that is not stopping, and the second equals the generator's
next take zone whenever the first is high, so their AND is a take.

.. list-table:: Cells of the change
   :header-rows: 1

   * - Function
     - Cells
     - Derivation
   * - registers
     - 17
     - 16 of ``LINE``, one ``repeated``, all scan flops
   * - line count
     - 66
     - per bit one XNOR of the count and the inverted step, one gate for the clear, one NAND of the step and the carry
       (an inverter at bit 0), 14 carry ANDs, and the step and the clear made once for each half of the count within the
       fanout limit of 8
   * - command decode
     - 11
     - five gates find the address bits that are zero at both 0x0002 and 0x0010, two pick bit 1 or bit 4, and two
       each find an access cycle that reads or writes
   * - ``repeated``
     - 5
     - two for a take with the enable high and ``pending`` clear, one for the write of one to bit 6, two for the next
       state
   * - read path
     - 20
     - two selects of ``LINE`` (one for each half), one of ``STATUS``, and an AND-OR in front of each of the 16 read
       data bits and once more at bit 6
   * - zone tick
     - 1
     - a buffer, so that the net that carries the zone tick to the four partitions takes one load more, not four
   * - trees
     - 9
     - a clock leaf, a reset buffer and a scan-enable buffer for each group of at most 8 new registers
   * - total
     - 129
     -

An old net that would pass the fanout limit of 8 with its new loads hands one load to a new buffer, which takes the new
loads too, and the router's antenna repair may add diodes on the new wires. The sign-off configuration of the ECO
therefore allows 129 to 150 added cells, and no moved or removed one. A count outside that range means that the
netlist difference is not the change described here.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The new registers are split into groups of at most 8 along a path through them. Each group gets a new clock leaf
buffer on a net of the level above the leaves that has room, beside leaves of the same branch, so that its registers
see the arrival of their neighbours. Its reset and scan-enable buffers hang on the nearest net of the same tree with
room. The registers join the top's ``clk_core`` chain (``scan_in[8]`` to ``scan_out[8]``) between the two chained
registers nearest to them, in the order of the path, so that chain grows from 1271 to 1288 flops.

Release 1.2
-----------

Release 1.2 keeps the function of release 1.1 and lowers the power on the workload with the slot clock gates (Power).
The change of release 1.1 is now part of the RTL, so both levels are built again from synthesis, and release 1.1 can
still be built from its release commit ``f77b243``. The testbench, the model and the case generator are those of
release 1.1.

Apart from the clocking, one register is written differently. A slot's next start delay is written at every update
for the slot, not only at one with ``upd_load`` set (Next values), and no output depends on the difference.

Without the hold multiplexers the partition has about 7,760 cells fewer, and both outlines are derived again at 52%
with the same floorplan structure, channel width, pin groups and south pin order (Floorplan). The partition's die
falls from 1.366 mm2 to 1.246 mm2 and the top's from 6.412 mm2 to 5.929 mm2.

Release 1.3
-----------

Release 1.3 adds a revision register whose value can be changed in metal alone, and spare cells at both levels, so that
a fix after tape-out can be made in the metal layers of the routed database. It is otherwise release 1.2: the same
function, outline, south pin order, floorplan structure, clock structure and power goals. Both levels are built again
from synthesis, and release 1.2 can still be built from its release commit ``300aca1``. The release after 1.3 is planned
as a metal-only change on the routed database of 1.3, so every cell that such a change needs is placed and connected in
1.3.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` (0x0011) gives the major release in bits 23:16, the minor release in bits 15:8 and the metal revision in
bits 7:0, and reads 0x00010300 in release 1.3 (Emmet-RBF interface, Registers). Each bit comes from a ``revision_bit``
wrapper that holds a tie-high cell (``u_high``) and a tie-low cell (``u_low``) side by side and wires the bit to the one
that its parameter selects, so the other cell's output is open. A new value moves the wire from one output to the other
within the pair's footprint, on any metal layer and via. The 24 bits enter the core's register read multiplexer like
every other register, so a read of ``REVISION`` follows the handshake of every other read, in every reset case.

Synthesis keeps both cells of every pair and their nets, so no constant is propagated into the multiplexer. The layout
places the 48 cells as one fixed row, bit 0 at the west end and the tie-high of each bit first, 92.16 um long, in the
top row of the north band at the middle of the register port's pins. The row is placed before global placement, which
then pulls the read multiplexer to it. No repair, resizing or buffering touches the row.

Spare groups
~~~~~~~~~~~~

A spare group holds the cells below. The logic inputs and the flops' data inputs are tied low and the flops' clears
(``RESET_B``, active low) high, each tie cell driving at most eight inputs (the kit's fanout limit). That gives 19
inputs on three tie-low cells and two clears on one tie-high cell, 15 cells in all. The logic outputs are left open.

.. list-table:: A spare group
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied
   * - ``sg13g2_nand2_1``
     - 2
     - 4 low
   * - ``sg13g2_nor2_1``
     - 2
     - 4 low
   * - ``sg13g2_inv_1``
     - 2
     - 2 low
   * - ``sg13g2_mux2_1``
     - 1
     - 3 low
   * - ``sg13g2_buf_4``
     - 1
     - 1 low
   * - ``sg13g2_a21o_1`` (AND-OR)
     - 1
     - 3 low
   * - ``sg13g2_sdfrbpq_1`` (scan flop with clear)
     - 2
     - ``D`` low, ``RESET_B`` high
   * - ``sg13g2_tielo``
     - 3
     - 8, 8 and 3 inputs
   * - ``sg13g2_tiehi``
     - 1
     - 2 clears

A group takes two rows 33.6 um wide, the flops in the lower row and the logic and ties in the upper one, 241.3 um2. A
script of the floorplan stage places the groups as fixed cells after the macros and before global placement. For each
planned point it queries the rows and takes the nearest two-row footprint of free sites, clear of the macros and their
halo, the placement blockages (the spine's bus stretch beside the south partitions is one) and every cell already
fixed. Repair, resizing, buffering and filler insertion leave the groups alone.

A partition has its groups on a grid over its standard-cell area. The core of 1107.36 um by 1107.54 um holds five
whole pitches of 200 um each way, so the grid has five columns and five lines of points at about 221.5 um, and the two
points inside the rings' keep-outs are left out, which leaves 23 groups. No standard cell is then further than about
221 um of Manhattan distance from a group. Six each way (184.6 um) would give 32 groups, 484 spare cells or about 1.7%
of the routed cells, over the share of 1.5%. The top has 8 groups: two beside the register port, whose flops are clocked
by ``clk_reg`` directly, so that a change to the crossing finds a synchronizer's two flops in place; two in the north
band between the tables, at a quarter and three quarters of the gap, beside the generator and clear of the rows under
the tables that carry their pins' wires; two in the spine beside the north partitions at a third and two thirds of
their height; and two in the south band at a quarter and three quarters of the width.

Spare clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Each lane, and the top's core logic, clocks its spare flops through a clock gate of its own (``spare_clock_lane0``,
``spare_clock_lane1`` and ``spare_clock_core``, ``sg13g2_slgcp_1``) on ``clk_core``. Its enable is tied low and
``test_mode`` drives its test enable, as it does for every gate, so the spare flops are clocked in scan shift and capture
and never in mission mode, where their branch draws no clock power. A change that uses a spare flop moves its gate's
enable to the group's tie-high. In each partition group the first flop is on lane 0's gate and the second on lane 1's,
so each gate clocks 23 flops. The top's gate clocks 12 and ``clk_reg`` 4.

The tree builder builds and balances each partition's spare branches with the slot and lane branches. At the top the
tree is built from the end of the clock trunk with the trunk's nets named, and a named gated net is not balanced
against the rest. The top's spare gate is therefore taken off the trunk while the main tree is built, then hung on the
trunk's end, where the main tree starts, and its own tree is built below it. Its flops then arrive about 0.85 ns before
the top's other flops at the slow corner, since the main tree's levels lie between the trunk's end and every other
flop, so buffers (``spare_clock_delay_N``, ``sg13g2_buf_1``) are put ahead of the gate one at a time until the spare
flops' mean arrival is within 50 ps of the others'. Eight buffers do it, and the flat clock report gives the spare
gates' arrivals as a group of their own. These buffers switch in mission mode, since they are ahead of the gate.

With a spare gate's enable held low, the layout's timer stops its clock in mission mode, and the sign-off timer stops it
in both modes, since it takes the gate's output as constant from its enable alone, whatever the test enable. The
constraints of both modes therefore hold the spare gates' enables high by case analysis, with that reason, so every spare
flop and its neighbours on the chain are timed in both modes as a change that uses them will clock them, and the repairs
hold them to the same margins as every other path.

The spare flops take ``scan_en`` and join the chains by location like every other flop. A partition's flops of lane 0's
spare gate join lane 0's chain and the others lane 1's, so both chains gain 23 flops and stay within one flop of each
other. The top's spare flops join the chain of their clock. The scan enable tree (Scan and clock gates) takes the
spare flops with the rest. With ``scan_en`` low no spare cell drives a used net, so the equivalence of the netlist with
the RTL holds with the spare cells in it.

Spare cell budget
~~~~~~~~~~~~~~~~~

The spare cells are 1 to 1.5% of each level's cells. The figures below are from the layouts of the clean-checkout
run of commit ``162d3e1`` (runs record ``spare_cells``), whose routed cell counts are sign-off's (27,766 and 10,149). The top's share of its synthesized netlist is higher than 1.5%, and the routed netlist,
with its port buffers, tree and repair buffers, is the count that the share is judged on.

.. list-table:: Spare cells and utilization
   :header-rows: 1

   * - Level
     - Spare cells (groups, gates, gate ties)
     - Area (um2)
     - Share of cells at floorplan / routed
     - Share of cell area at floorplan / routed
     - Utilization at floorplan, with / without spares
     - Utilization routed, with / without spares
   * - ``rbf_lanes``
     - 349 (23 x 15, 2, 2)
     - 5,626
     - 1.46% / 1.25%
     - 1.21% / 1.11%
     - 52.4% / 51.9%
     - 55.9% / 55.4%
   * - ``rbf_top``
     - 122 (8 x 15, 1, 1), and 8 buffers ahead of the gate
     - 1,969, and 58 for the buffers
     - 1.76% / 1.20%
     - 1.37% / 1.11%
     - 52.0% / 51.8%
     - 55.9% / 55.7%

Utilization is the standard-cell and macro area over the area that the level owns (Floorplan), fill cells not counted.
The frozen outlines stand. The spare cells raise the utilization at the floorplan by 0.5 points in a partition and 0.2
points at the top. The floorplan check holds the start to the planned 52% within 2 points, and both levels stay
inside it.

What a metal-only change may use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later change may rewire any spare cell's inputs from its ties to the logic, connect its output, move a spare gate's
enable to the tie-high of a group or to a lane's run enable (the net on the enable of the lane's clock gate), and move a
revision bit to its other cell, on any metal layer and via. It must not move, add or resize a cell, so antennas on its
new wires are repaired by changes of layer alone, and the groups hold no diode. The metal revision in ``REVISION`` bits
7:0 then counts the change.

A spare gate clocks every spare flop of its lane, and the partition is used four times, so a change that opens one gate
clocks 23 flops and their branch in each partition. Its clock power counts against the top's power margin (Power), and
no run of release 1.3 measures it. The pool is sized by the share of 1 to 1.5% and not by a worked change. The top's 12
core-clock spare flops and 72 logic cells would not hold a change the size of release 1.1's (17 registers and about
100 gates with 16 exclusive-NOR functions, which the groups must build from NAND and NOR cells).

Release 1.3.1
-------------

Release 1.3.1 tells a realignment of the top's frame counter from a lone misplaced marker. Both set
``STATUS.frame_error``, but only a realignment restarts the fill count of every partition, which then holds
``out_valid`` low for at least 528 core cycles (44 frames), while a lone misplaced marker changes no output. The release adds
``STATUS.realigned`` and counts the change in the metal field of ``REVISION``, which reads 0x00010301 (Emmet-RBF
interface, Registers). It is a change of metal and vias alone on the routed top of release 1.3. Every cell, fill
included, keeps its master, place and orientation, so the base layers are those of release 1.3, and the partition with
its layout and views is that of release 1.3. Release 1.3 stays buildable from its release commit ``162d3e1``.

``realigned`` is set in the cycle in which the frame counter takes a marker while it is locked, which is
``realign && locked`` of the frame counter. A core reset clears it, and a ``STATUS`` write with bit 7 set clears it in
the write's one access cycle, where a set in the same cycle wins. The read adds the bit to bit 7 of the register read
value ahead of the read data register's load and hold, so a held read never changes under the crossing (design review
X1). Bit 7 of ``STATUS`` reads zero in release 1.3, so the read is an OR with the ``STATUS`` select.

Start
~~~~~

The change starts from the routed top of release 1.3 that make rebuilds from the frozen RTL, constraints and stage
scripts. A rebuild is only that start if it equals the release, so ``eco/start`` holds a digest of both levels of a
clean build of ``162d3e1``: every placed instance (name, master, location, orientation, status), each base layer of
the GDS (Activ, GatPoly, Cont, pSD, NWell and the cells' DigiBnd, SRAM and Recog markers) and the four top layers that
the change holds (TopVia1, TopMetal1, TopVia2, TopMetal2). ``make start-digest``, which ``make signoff`` runs before
any sign-off run, fails when a rebuilt level differs from it (design review X2 and X4).

Nets of the change
~~~~~~~~~~~~~~~~~~

The nets that the change joins were found in the netlist of the routed 1.3 top by their function. Every register
output, port and macro output was given random values, biased so that the register addresses, the ``STATUS``
address and equal candidate and expected phases occur often, the netlist's gates were evaluated over 16,384 such
states, and each net's values were compared with the RTL expression of the signal. ``make net-check`` then simulates
the RTL and the 1.3 netlist with the same testbench cases and compares each net with its RTL signal in every cycle.

.. list-table:: Nets that the change joins
   :header-rows: 1

   * - Net
     - Driver
     - RTL signal
   * - ``_00334_``
     - ``remap2373`` (NOR3), in the frame counter in the spine
     - ``u_frame.realign && u_frame.locked``, a marker taken while locked
   * - ``_05582_``
     - ``_10932_`` (inverter), north band
     - ``u_reg_core.status_write``, the one-cycle ``STATUS`` write strobe
   * - ``u_reg_core.data[7]``
     - the register's flop
     - write data bit 7
   * - ``_01143_``
     - ``_06493_`` (NOR2), north band
     - ``u_reg_core.address == 16'h0002``, the ``STATUS`` select
   * - ``_04986_``
     - ``_10336_`` (AND-OR)
     - bit 7 of the register read value outside the table words, zero at ``STATUS``; it feeds only the read data
       register's load term
   * - ``net1397``
     - ``rebuffer1397`` (buffer), a leaf of the core reset tree with 5 of the register file's flops
     - ``u_reg_core.rst_n``, the register file's core reset
   * - ``_05612_``
     - ``u_reg_core.g_revision[0].u_bit.u_high``
     - the tie-high of ``REVISION`` bit 0, open in release 1.3

Synthesis merged ``realign`` and ``locked`` into one net, ``_00334_``, so the change takes that net and needs no gate
to form it.

Netlist change
~~~~~~~~~~~~~~

The change uses seven cells of the north-band group 3 (``spare_03``, east of the generator, beside the register file),
the buffer of the spine group 5 (``spare_05``, 70 um from the frame counter), the tie-high of the spine group 4 and one
pin of the revision row. It moves 24 pins and creates seven nets for spare outputs that had none. The file is
``eco/change.tcl``, and the first stage writes the table below from the database.

.. list-table:: Pins moved
   :header-rows: 1

   * - Cell (group, master)
     - Pin
     - Leaves
     - Joins
     - Signal
   * - ``spare_05_buf_0`` (5, ``sg13g2_buf_4``)
     - ``A``, ``X``
     - ``spare_05_tielow_1_out``, open
     - ``_00334_``, ``realigned_set``
     - the set term, buffered beside its driver
   * - ``spare_03_nand2_0`` (3, ``sg13g2_nand2_1``)
     - ``A``, ``B``, ``Y``
     - ``spare_03_tielow_0_out``, open
     - ``_05582_``, ``u_reg_core.data[7]``, ``realigned_clear_n``
     - the clear, inverted
   * - ``spare_03_nand2_1`` (3, ``sg13g2_nand2_1``)
     - ``A``, ``B``, ``Y``
     - ``spare_03_tielow_0_out``, open
     - ``scan_clk_core_10``, ``realigned_clear_n``, ``realigned_hold_n``
     - the bit held unless cleared, inverted
   * - ``spare_03_inv_0`` (3, ``sg13g2_inv_1``)
     - ``A``, ``Y``
     - ``spare_03_tielow_1_out``, open
     - ``realigned_hold_n``, ``realigned_hold``
     - the bit held unless cleared
   * - ``spare_03_nor2_0`` (3, ``sg13g2_nor2_1``)
     - ``A``, ``B``, ``Y``
     - ``spare_03_tielow_0_out``, open
     - ``realigned_set``, ``realigned_hold``, ``realigned_next_n``
     - the next value, inverted
   * - ``spare_03_nor2_1`` (3, ``sg13g2_nor2_1``)
     - ``A``, ``Y``
     - ``spare_03_tielow_1_out``, open
     - ``realigned_next_n``, ``realigned_next``
     - the next value (``B`` stays on its tie-low, so the gate inverts)
   * - ``spare_03_flop_0`` (3, ``sg13g2_sdfrbpq_1``)
     - ``D``, ``RESET_B``
     - ``spare_03_tielow_0_out``, ``spare_03_tiehigh_0_out``
     - ``realigned_next``, ``net1397``
     - ``realigned``; its ``Q`` net ``scan_clk_core_10`` keeps the chain link to the next scan flop
   * - ``spare_03_a21o_0`` (3, ``sg13g2_a21o_1``)
     - ``A1``, ``A2``, ``B1``, ``X``
     - ``spare_03_tielow_2_out``, open
     - ``_01143_``, ``scan_clk_core_10``, ``_04986_``, ``status_read_bit7``
     - bit 7 of the read value with ``realigned`` under the ``STATUS`` select
   * - ``_10342_`` (read multiplexer, ``sg13g2_a22oi_1``)
     - ``A1``
     - ``_04986_``
     - ``status_read_bit7``
     - the new bit 7 into the load term of ``read_data[7]``
   * - ``spare_clock_core`` (``sg13g2_slgcp_1``)
     - ``GATE``
     - ``spare_clock_core_tielow_0_out``
     - ``spare_04_tiehigh_0_out``
     - the top's 12 core-clock spare flops clock in ``func``
   * - ``_10306_`` (read multiplexer, ``sg13g2_a221oi_1``)
     - ``B2``
     - ``u_reg_core.g_revision[0].u_bit.low``
     - ``_05612_``
     - ``REVISION`` bit 0 from its tie-low to its tie-high

The next value is ``set | (realigned & !clear)``, formed as NOR of the set and the held bit, inverted by a NOR whose
other input stays tied low. The used flop keeps its name, its clock branch and its place in the ``clk_core`` chain.
Its clear moves to a leaf of the core reset tree 24 um away that clears five flops of the register file.

Three cells differ from the first plan of the change, each for a cause that a routing trial showed:

* The MUX2 was to put the flop into bit 7. Its output pin lies under Metal2 and Metal3 wires of other nets
  (``u_reg_core.next_first[3]`` on the Metal2 track above it), and the only way in left a Metal1 spacing fault against
  the neighbouring buffer's output that no route mends while those wires are held. The AND-OR serves instead, as
  ``_04986_ | (select & realigned)``, which equals the plan's multiplexer because ``_04986_`` is zero at ``STATUS``.
  The second inverter (``spare_03_inv_1``) stands against the MUX2 and its output could not be reached either, so the
  next value uses the second NOR2 as its inverter.
* ``_00334_`` is driven by a NOR3 in the frame counter, 730 um of wire from group 3. Loaded with that wire, its
  transition at the slow corner was 1.56 ns and the frame counter's path into the generator lost 0.67 ns of its setup
  slack. The buffer of group 5, beside the driver, now drives the long wire, and the path keeps the slack of release 1.3.
* ``spare_clock_core`` stands at the end of the clock trunk in the spine, where the tree stage moved it, and its tie-low
  still stands at group 3's place, 1 mm north. Its enable moves to the tie-high of group 4, 160 um away. A wire to
  group 3's tie-high broke the antenna rule on Metal4 (ratio 660 against 200) in the trial.

Routing and masks
~~~~~~~~~~~~~~~~~

The stages read the routed 1.3 database and write one database or DEF each into ``build/eco/flow``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``eco_1_change``
     - ``flow/eco_change.tcl``
     - sources the change, stops if any cell was added, removed, resized, moved or had its status changed, lists the
       touched nets and the moved pins
   * - ``eco_2_route``
     - ``flow/eco_route.tcl``
     - holds every other net as fixed special wires, destroys the touched nets' wires inside an incremental global
       route, routes them in detail and mends antennas with bridges only
   * - ``eco_3_splice``
     - ``scripts/eco_splice.py``
     - puts the touched nets' new wires into the change's DEF, every other line as in the start
   * - ``final``
     - ``flow/eco_final.tcl``
     - checks wiring and antennas, writes the database, DEF, netlist and SPEF with timing reports

The router moves other nets' wires to make way where it can (a trial that only marked the other nets dont_touch moved
53 of them), so the routing session holds them as special wires and only the touched nets' wires leave it.
``scripts/eco_wires.py`` then compares the final DEF with the start: every cell and every other net must be the same,
and the layers that the touched nets' old and new wires use are the masks that change.

The old wires of ``REVISION`` bit 0 and of the spare gate's enable run on Metal5, so the change's masks are Metal1 to
Metal5 and Via1 to Via4. TopVia1, TopMetal1, TopVia2 and TopMetal2, which carry only the top's supply straps, are held,
and the frozen check proves it together with the base layers. The new wires are allowed Metal1 to Metal5, since no
lower limit would hold another mask. No diode is added, and hold can only be mended by route or by group 3's buffer.

Sign-off
~~~~~~~~

``signoff/rbf_top_131.toml`` includes the top's locked limits, names the change's DEF and GDS and the synthesized
patched RTL, and has a ``[frozen]`` table whose start is the rebuilt 1.3 top. It keeps ports, pins, pin order,
outline, placement, base layers and the clock tree, holds the four top layers, and its goals allow no cell added,
removed, resized or moved. Equivalence matches the used flop with ``u_reg_core.realigned`` and proves the opened gate
as an enable. The RTL, model, bench and vectors of the change are patches in ``eco/`` that make applies to a copy.
``make signoff`` signs off the partition, the 1.3 top and the change in one run, and the project's checks run on the
changed top as well. Opening ``spare_clock_core`` clocks 12 flops and the 15 buffers of their branch in ``func``. On the
steady window it adds 0.26 mW to the top's own power (17.56 to 17.82 mW), which leaves 0.88 mW of the top's margin of
1.14 mW (design review W3, runs record ``metal_change``).

Release 1.3.2: a 133 MHz grade
------------------------------

Release 1.3.2 makes one set of masks serve two grades of the chip. The same database signs off with ``clk_core`` at
8.333 ns (120 MHz, a cable at 40 MSPS) and at 7.5 ns (133.3 MHz, a cable at 44.4 MSPS). The grades are test bins of one
chip, and the function is that of release 1.3.1. Both grades are signed off at the slow corner, so every die free of
defects meets both, and the chip's production test sorts the dies by a functional test at 7.5 ns, since the block's
scan test captures at 40 ns only. The registers count samples, frames and cycles, so a driver loads the same words in
both grades, and only the tables of a geometry, which hold delays and slopes in samples, follow the sample rate
(Emmet-RBF interface, Registers). ``REVISION`` reads 0x00010302, since the masks of release 1.3.1 miss 7.5 ns and the
release changes metal.

Clocks and budgets at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the core clock changes, in ``func``. It keeps its 0.25 ns setup and 0.05 ns hold uncertainty and the 5% derates,
and is judged at the slow corner for setup and at the fast corner for hold. Everything else stays as absolute figures:

* the south budgets, 3.3 ns in and 3.7 ns out, which are the link and beam-sum blocks' own delays, so the south port
  paths lose 0.833 ns like every other core path;
* ``clk_reg`` at 50 ns, its register port budgets of 22 ns and the 4.0 ns bound on ``rst_reg_n``;
* ``shift`` at 40 ns, with its 10 ns port budgets, the 20 ns bounds on the resets and the 30 ns bound on ``scan_en``.

The 133 MHz constraints are ``constraints/rbf_top_133.func.sdc`` and ``constraints/rbf_lanes_133.func.sdc``. ``shift``
reads the constraints of release 1.3 at both grades.

.. list-table:: Bounds written in core periods
   :header-rows: 1

   * - Path
     - Level
     - In core periods
     - 120 MHz
     - 133 MHz
   * - ``rst_core_n`` to the first stages of ``reset_sync``
     - top and partition
     - 0.48 T
     - 4.0 ns
     - 3.6 ns
   * - register port crossing, ``clk_reg`` to ``clk_core``
     - top
     - 0.96 T
     - 8.0 ns
     - 7.2 ns
   * - register port crossing, ``clk_core`` to ``clk_reg``
     - top
     - 0.96 T
     - 8.0 ns
     - 7.2 ns
   * - partition inputs and outputs, ``-max``
     - partition
     - 0.6 T
     - 5.0 ns
     - 4.5 ns

The bound from ``clk_reg`` to ``clk_core`` keeps that crossing inside one core period, less the rounding of 8.333 ns,
so it follows the core clock. The bound back to ``clk_reg`` stays equal to it, which is stricter than its capture
needs, since the acknowledge passes two ``clk_reg`` flops before the register side takes the read data.

The partition budgets keep the split of 60% of the period to the top and 40% to the partition, one set for all four
placements (Partition port budgets). At 7.5 ns a boundary path has 7.25 ns after the setup uncertainty.

.. list-table:: Partition budgets at 7.5 ns
   :header-rows: 1

   * - Side
     - Share
     - Used at 7.5 ns
     - Left
   * - Top, launch register to partition pin or pin to capture register
     - 4.5 ns
     - 3.366 ns (``cfg_lane_en[1]`` into ``u_lanes0``, flat)
     - 1.13 ns
   * - Partition, pin to port register or port register to pin
     - 2.75 ns
     - 1.28 ns in, 1.33 ns out (``rbf_lanes_133``, with hold cells and clock spread)
     - 1.47 ns, 1.42 ns

The top's part is measured by ``make own-checks-133`` against the partition's 133 MHz constraints, and the partition's
own sign-off at 7.5 ns (``rbf_lanes_133``) judges its part.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The power goals at 7.5 ns keep the energy of a cycle that the 120 MHz goals allow: 37.73 x 8.333 / 7.5 = 41.92 mW
for a partition and 163.73 x 8.333 / 7.5 = 181.91 mW for the top. The top's goal binds, since four partitions at
their goal would leave the top's own logic 14.23 mW. The bench runs at 7.5 ns with ``+period_ns=7.5``, so the steady
window, the activity and the power of the 133 MHz grade come from a run at that clock. Static drop is judged at each
grade's own power against 1.5% a level.

.. list-table:: Power on the steady window and static drop
   :header-rows: 1

   * - Level
     - Grade
     - Power
     - Goal
     - Static drop
   * - Partition
     - 120 MHz
     - 36.26 mW (margin 1.47 mW)
     - 37.73 mW
     - 0.088%
   * - Partition
     - 133 MHz
     - 40.29 mW (margin 1.63 mW)
     - 41.92 mW
     - 0.098%
   * - Top
     - 120 MHz
     - 162.86 mW (margin 0.87 mW)
     - 163.73 mW
     - 0.200%
   * - Top
     - 133 MHz
     - 180.94 mW (margin 0.97 mW)
     - 181.91 mW
     - 0.222%

The figures are those of the sign-off runs ``rbf_lanes``, ``rbf_lanes_133``, ``rbf_top_132`` and ``rbf_top_133`` in the
clean-checkout run of commit ``f0bd655``. The static drop is computed with the grid fed over all its top straps, so
at 1.5% a level it leaves ample room at both grades.

Closure at 7.5 ns
~~~~~~~~~~~~~~~~~

A register-to-register path of the core clock loses 0.833 ns at 7.5 ns, and so do the south port paths, whose
budgets stay. The other classes lose less: a partition port path 0.333 ns of its own share (5.0 to 4.5 ns of budget),
the top's part at a partition pin 0.5 ns of its budget, the ``rst_core_n`` bound 0.4 ns and the register port
crossing 0.8 ns. ``clk_reg`` paths and ``shift`` lose nothing, and hold does not depend on the period. The target is the worst of the top's sign-off, the partition's sign-off and flat timing of both levels,
in both modes and at both corners (design review Z1). The first run therefore times the routed 1.3.1 top and the 1.3
partition at 7.5 ns in sign-off and flat, and takes power and static drop from the bench at 7.5 ns (Z4), before any
change is chosen. For each failing bit of a macro read it gives the load, the wire and its layers, and what a route can
gain (Z2).

Each path that fails at 7.5 ns must close with at least +10 ps of setup slack at the slow corner, in the top's
sign-off and in flat timing. The margin covers the difference between the two timers on the same path (under 1 ps on
these paths) and between the router's estimate and the extracted layout after a reroute. ``make own-checks-133``
holds every bit of the geometry read register to it flat (``endpoint-margin``). A path that passes at 7.5 ns as the
layout stands is not changed. The partition's worst path, in the fraction powers, passes by +5 ps in its own sign-off
and flat, and stays as it is.

The macros set the tightest paths of the grade. At the slow corner with the 5% derate their clock to output is 6.68
to 6.94 ns of the 7.25 ns after the setup uncertainty, and the rings' worst read keeps +89 ps flat at 7.5 ns. The
kit's views of the macros give a minimum pulse width (0.4 ns, against a 3.75 ns half period) but no cycle time, so
the grade rests on the views' timing arcs at 7.5 ns, as the 120 MHz grade does at 8.333 ns.

Power and static drop have no fix in a metal-only change, which holds the supply straps. A miss of either at 7.5 ns
stays in ``signoff/pending`` with its figure and cause, and the grade is not released while it stands.

The fix is the smallest change that closes every failing path, in this order:

1. None, if sign-off and flat timing pass at 7.5 ns as the layout stands. The grade is then a test bin of the 1.3.1
   masks, and ``REVISION`` stays 0x00010301.
2. A metal-only change, written after the 1.3.1 change and run on its result: a failing net rerouted on a shorter path
   or on Metal5, or a read register's clock pin moved to an existing later leaf of the same tree. The next stage and
   fast-corner hold are then checked again. A spare buffer is never put on a macro output, since its own delay (90 to
   150 ps at the slow corner) exceeds what it can save. No cell is added, removed, resized or moved, the fill stays,
   only the touched nets are rerouted with no diode, and the base layers and TopVia1 to TopMetal2 are held. The release
   is 1.3.2 and ``REVISION`` reads 0x00010302.
3. Only after three well-founded metal-only attempts have failed, a change of the cells on the failing paths alone
   (sizing, a moved register, a delayed leaf), scripted on the routed 1.3.1 top, with ports, pins, pin order, outline,
   the macros and the tree above its leaf nets held (Z5). The leaf nets of moved registers may change, and skew and hold
   are checked again. The release is then 1.4.0 throughout, and ``REVISION`` reads 0x00010400.

A flat path inside the partition that fails is fixed in the partition by the same order. Its four instances share one
GDS, so a change to it reaches all of them, and the top is signed off again on it. Any change of either level's masks
moves ``REVISION`` through its tie pins in the top, the metal revision for a metal change and the minor release for a
base-layer change, so that every mask set reads its own value (Z3).

The change
~~~~~~~~~~

At 7.5 ns the routed 1.3.1 top misses by 6.2 ps in sign-off and by 7 ps flat, on three bits of the geometry table's
read data (bits 32, 2 and 4), and every other path passes. The failing bits run from the table's output pin through a
repair buffer in the row below it and a 250 to 355 um wire on Metal5 to their read registers, which sit in one row
under the table. The wires are already on Metal5 and as short as the buffer and register places allow, so a reroute gains less
than a picosecond. The read registers' eight leaves of the core tree (``sg13g2_buf_4``) reach their registers within
16 ps of each other, and a leaf's delay rises about 2 ps a femtofarad, so the load that a moved clock pin brings makes
a leaf later by more than the spread between leaves.

The change moves two clock pins within the eight leaves that clock the read register:

* Bit 32's register, 265 um east of bit 31, leaves its own leaf for the leaf of bits 41 to 45 and 47. Its 100 um of
  new wire adds 20 fF to that leaf, which delays it by 37 ps, and bit 32 with it (+28.7 ps flat at 7.5 ns).
* Bit 35's register joins the leaf of bits 2, 4, 13 and 17, whose wire grows by 12 fF, which delays that leaf by
  24 ps (bit 2 +17.7 ps, bit 4 +21.2 ps).

The registers keep their place, their chain position and their next stage. The next stages of the four touched
leaves keep at least +0.20 ns of setup slack at 7.5 ns and +0.21 ns of hold at the fast corner, and the data pins over
2 ns of hold. Every leaf keeps at least six sinks. The change also moves the two ``REVISION`` read inputs of bits 0
and 1 to their other ties (0x00010302). It is ``eco/132/change.tcl``, with the patches of release 1.3.2 in
``eco/132/``, made by the stages of release 1.3.1 on the rebuilt 1.3.1 top (Release 1.3.1, Routing and masks). The
runs record ``grade_133`` gives the first run, each attempt and the figures.

The rebuilt 1.3.1 top is the start only if it equals the released one, and the digests of release 1.3 leave the metal
out. ``eco/132/start`` therefore holds a digest of the rebuilt 1.3.1 top with every layer, metal included, and ``make
start-digest-132`` checks the start against it before the change (review Z11). The layout of the clean-checkout run of
``5e7fc76`` passes the same digest, and its DEF equals the rebuild's.

Sign-off and records
~~~~~~~~~~~~~~~~~~~~

The final database signs off twice: as ``rbf_top_132`` against the top's locked limits at 8.333 ns, with a
``[frozen]`` table whose start is the rebuilt 1.3.1 top, and as ``rbf_top_133`` against the 133 MHz limits. The frozen
table keeps ports, pins, pin order, outline, placement, base layers and the clock tree, holds TopVia1 to TopMetal2, and
excepts the two registers whose clock pins move, with that reason. The partition signs off as ``rbf_lanes`` and as
``rbf_lanes_133``. ``make signoff`` rebuilds both levels of 1.3, holds them to the start digests, makes the 1.3.1
change, holds it to its digest, makes the 1.3.2 change, signs off the four configurations two at a time and runs the
project's checks: every check at 120 MHz
(``make own-checks-132``), and those whose figures follow the period at 133 MHz (``make own-checks-133``: flat timing in
both modes at both corners, the boundary report, the top's part at the partition pins against the 4.5 ns budgets and
the margin of the read register). The hand-off gives an SDC for each grade.

Release 1.3.2, hand-off B: partition views from sign-off parasitics
-------------------------------------------------------------------

Release 1.3.2 signs off at both grades, but until this hand-off its hierarchical timing rested on partition views
that the layout flow writes with its own extraction. Written from the partition's sign-off parasitics, the same views
move by up to +136 ps on clock to output and +84 ps on input hold at the slow corner, and their input pin loads by up
to 10% (runs record ``partition_views``). The top's sign-off and the hand-off read the flow's views, and the sign-off
command does not judge a block's Liberty against its layout, so nothing held those views to the sign-off extraction.
Flat timing across both levels passed, so no die was at risk; the hand-off was.

Hand-off B changes no mask. The layouts of both levels, their GDS and ``REVISION`` (0x00010302) stay those of release
1.3.2. Only the partition's timing views, the top's sign-off inputs that name them, the checks and the proofs change.

Which views serve what
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Views
     - Written from
     - Read by
   * - ``build/flow/rbf_lanes/abstract_CORNER.lib`` and the budget views ``budget_CORNER.lib``
     - the routed partition with the layout tool's extraction and ``func`` constraints, one session a corner
     - the top's layout stages (the budget views), the top's abstract, the metal-only change stages
   * - ``build/views/RUN/abstract_MODE_CORNER.lib``, for the runs ``rbf_lanes`` (120 MHz) and ``rbf_lanes_133``
       (133 MHz)
     - the routed partition, the parasitics of that sign-off run and that run's constraints of the mode without
       driving cells, one session a mode and corner
     - the top's sign-off (``func`` views, both modes), the project's checks, the hand-off (both modes)

The layout flow keeps its own views. The top was floorplanned, placed, routed and changed in metal with them, and its
layout is held to the digests below; writing them again would move no wire, since no layout stage runs again. The
differences they carry were already inside the top's margins: the crossing paths keep at least 0.244 ns of hold at the
fast corner and 2.628 ns of setup at 7.5 ns flat, against the largest view move of 136 ps, and the top's worst setup
and hold paths lie on its own registers, which no view touches.

The layouts held
~~~~~~~~~~~~~~~~

The new views are computed from the partition's metal through the sign-off extraction, so a rebuild that routed
differently would pass every comparison, both sides of which read the same new parasitics (review AA2).
``eco/132/release`` holds a digest of the rebuilt partition and one of the rebuilt 1.3.2 top, each of every instance and
every layer, metal and vias included, written by ``scripts/start_digest.py`` from the clean-checkout build of
``f0bd655``. ``make layout-digest`` holds both levels to them after the 1.3.2 change and before any sign-off of
``make signoff``.

Views
~~~~~

After the partition's sign-off run of a grade, ``make views-RUN`` first ties the run to its use
(``scripts/view_provenance.py``, review AA3): the top configuration of the grade must take the partition's verdict
from that run's report and read that run's ``func`` views; the report must be the run's own, passed, and must hold the
hash of the routed partition's DEF as it is now; and each corner's parasitics must have been written during that run,
after the routed partition, by an extraction script of that run's folder. A failure stops ``make signoff`` before the
top's sign-off. It writes one copy of each mode's constraints of the run's configuration without the input driving
cells, which serves both the views and the partition's side of their comparison (review AA4): ``write_timing_model``
counts a driving cell into every arc, the clock's included. The ``func`` copy also leaves out the partition's removal
exception on ``rst_core_n``. The partition takes that port as asynchronous, but at the top it comes from the top's
reset register stage, and the top's ``func`` constraints time its removal at the partitions' reset synchronizers, as
flat timing shows; a view without the arc would leave that check to flat timing alone (1.945 ns of slack at the slow
corner, 0.64 ns at the fast corner).

Each view is then written in a session of its own, with one corner loaded, from the routed partition, the run's
parasitics of the corner and the mode's copy, with propagated clocks. ``rst_core_n`` is bounded with
``-ignore_clock_latency`` and the model writer takes the clock latency off such a bound, so its checks come, as in
release 1.3.2, from a model of the same session with ideal clocks (``scripts/model_splice.py``). A driver of a load
without parasitics stops the session.

The sign-off command takes a block's view by corner, not by mode, so the top's configurations at both grades read the
``func`` views (review AA1). In ``shift`` those views carry neither the reset synchronizer bypass nor ``scan_en``, whose
case the ``func`` constraints hold: the top's own sign-off in ``shift`` is therefore optimistic at the partition pins,
by 4.35 ns on ``rst_core_n`` at the slow corner (2.70 ns typical, 1.74 ns fast), and checks nothing on ``scan_en``,
which needs 0.72 ns of setup and 0.21 ns of hold into 4,349 ends at the slow corner. There flat timing of both levels in
``shift`` at the slow and fast corners, in the project's checks of both grades, judges every path into and out of the
partitions, and the view-against-flat check below judges the ``shift`` views at the pins. The hand-off ships the views
of both modes at both grades.

Checks
~~~~~~

Arcs (``make view-arcs-RUN``, ``scripts/view_arcs.tcl`` and ``scripts/view_arcs.py``). The partition with the run's
parasitics and the view in a shell of the partition's ports are timed with the same constraints copy, mode by mode and
corner by corner. For every port but the clock the check takes a figure that no input or output delay enters: for an
input the time before the capturing edge by which data must arrive (setup, recovery or a bound) and the time after it
that it must stay (hold, removal), and for an output the arrival after the launching edge, late and early; and the
capacitance of each input. It fails where a view is more than 20 ps optimistic on any figure, where its input pin
capacitance is more than 1% from the partition's either way, where a figure is timed on one side only, or where a
table is missing or not understood.

View against flat (``make view-flat``). The top with the views of a mode, each corner with the top's sign-off
parasitics, against flat timing of both levels with each level's sign-off parasitics: the worst setup and hold slack
of the paths through every pin of each of the four partitions but the clock, in both directions, in both modes, at the
slow, typical and fast corners and at both grades. Both sides count the top's port budgets from the same register
(Port reference of the flat checks, below). It fails
where the view side is more than 20 ps optimistic at a pin, or where a pin is timed on one side only. Both checks were
first seen failing on the flow's views; both run in the project's checks of each grade and in ``make handoff``.

Port reference of the flat checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets count from the mean clock arrival at the top's own registers (Emmet-RBF integration notes,
Clock), and the constraints take that reference from the sign-off command's ``at_mean_arrival``. With both levels
flat the procedure also counts the 4 x 4,353 registers of the partitions, so it lands 37.9 ps later at the slow corner
(23.6 ps fast) and picks a partition register. The flat checks of the exit criteria would then time the block's ports
against another reference than the interface and the top's sign-off.

One session of the top's own timing (the top's routed netlist with the partition views that its sign-off reads and
its sign-off parasitics, ``scripts/port_reference.tcl``) writes, for each mode and corner, the register clock pin
that each reference picks. Every flat session, the views session of ``make view-flat`` and the top's standalone SDCs
read that file. The flat sessions replace each ``at_mean_arrival`` call of a copy of the constraints with its
register, and once the constraints are read they require every port budget of that clock, as the timer writes it
back, to count from it, and none from a register of a partition. A reference written for another mode or corner is
refused. The hand-off's views and models do not depend on the budgets and come out as before.

Equivalence of the routed partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CI proves the partition's global-placement netlist against its RTL, on CI's own build. No proof covered the routed
partition, whose clock tree, repair and hold buffers come later. In the build of ``make signoff`` the placed netlist is
proved against the RTL and the routed netlist against that placed netlist, with the scan stitch in both, so the chain
closes on one build (review AA5). A proof that does not end with every point decided fails.

Sign-off and records
~~~~~~~~~~~~~~~~~~~~

Both levels sign off at both grades as in release 1.3.2, with the top reading the new ``func`` views. Nothing in the
layout, the RTL, the sign-off constraints or the limits changes; a figure that moves does so because the views
changed, and the runs record ``views_signoff`` says by how much and why. Every figure of the README is taken again from
one clean-checkout run. Release 1.3.2 as first handed off stays rebuildable at ``f0bd655``.

Release 1.4.0
-------------

Release 1.4.0 repairs three faults of release 1.3.2 in the RTL and lays out both levels again from synthesis. It is
a change of cells, so ``REVISION`` reads 0x00010400 (Emmet-RBF interface, Registers). The function, registers,
outline, south pin order, floorplan structure, limits and goals are otherwise those of release 1.3.2, and so is the
clock structure but for the tables' clock. The changes of releases 1.3.1 and 1.3.2 (``STATUS.realigned`` and ``REVISION``), which their metal-only changes
carried as patches, are part of the RTL. Their change files, patches, stage scripts and configurations stay in
``eco/``, ``flow/`` and ``signoff/`` outside the build, and commit ``d873604`` builds them (``make signoff``).

.. list-table::
   :header-rows: 1

   * - Rule that failed
     - Repair
   * - Samples written under the old phase never reach a valid output (Start, stop and the prologue)
     - A partition is ready 44 frames after a realignment instead of 42 (Frame flywheel).
   * - Every tap has been read from a written ring word before an output can be valid (Slot step)
     - A slot's window shifts in every step while its ``slot_en`` is clear.
   * - ``rst_core_n`` alone keeps the table contents, asserted at any time (Resets)
     - The registers at the SRAM pins, and those that decide the table ports, take the core reset at a clock edge.

Both levels are laid out by the stage scripts and settings of release 1.3, which are frozen, at 8.333 ns. The
partition meets 7.5 ns as it stands. The top met 8.333 ns and missed 7.5 ns on six endpoints: by 130 ps on the slope
datapath, whose geometry data drivers its repairs leave weak at their 0.5 ns of margin, and by up to 93 ps on the
tables' read data. The top of the release therefore takes the top's clock tree into a folder of its own
(``build/flow/rbf_top_140``), where one stage (``flow/grade_closure.tcl``) moves each table's clock to the net above
its leaf (Clock tree), repairs every slew to 0.75 ns (30% of the cells' limit) and repairs setup with 1.2 ns in hand.
The frozen stages from the tree's repair to the GDS then follow with the top's settings. A margin of 0.9 ns, which
covers the 0.833 ns between the periods on estimated wires, left one slope datapath path 47 ps short once routed. The
slew repair serves the hand-off: chain 8 starts 2.5 mm from its input pin, and at the 0.97 ns slew that the top's
repairs left at its first flop the top's timing model was 39 ps optimistic on that input. Both levels are signed off
at both grades as in release 1.3.2, and the top reads the partition's views written from the parasitics of the
partition's own sign-off run of each grade (Release 1.3.2, hand-off B).

Release 1.5.0
-------------

Release 1.5.0 repairs one fault of release 1.4.0 in the RTL and lays out both levels again from synthesis. It is a
change of cells, so ``REVISION`` reads 0x00010500 (Emmet-RBF interface, Registers). The function, registers,
outline, south pin order, floorplan structure, limits and goals are otherwise those of release 1.4.0.

.. list-table::
   :header-rows: 1

   * - Rule that failed
     - Repair
   * - Line 0's first step raises ``out_valid``, and samples written under the old phase never reach a valid output
       (Start, stop and the prologue)
     - A slot's load flag is cleared at its phase in every frame in which its lane does not run, not only in a zone
       frame (Slot step), so a load that reaches a stopped lane after the last zone frame of a stop is dropped a frame
       later (Lines and zones).

Both levels are laid out by the frozen stage scripts and settings and, from the clock tree on, in a folder of their own
with a closure stage (``flow/grade_closure.tcl``). Three causes, each measured on the first layout of the new RTL or on
a later step, set what the closure does beyond release 1.4.0's (runs record ``release_1_5_0``):

* The partition's tree came out of the tree builder with inverter pairs on its upper levels, 923 clock cells against
  793 buffers in release 1.4.0 (0.16 mW more), and with the rest of the new layout and the closure's setup repair the
  partition took 0.36 mW more than in release 1.4.0, which put the top 0.54 mW over its power goal at 120 MHz and
  0.60 mW at 133 MHz. The partition of the release is made in
  ``build/flow/rbf_lanes_150`` from the partition's clock tree: its closure stage builds the tree again from buffers
  alone with the partition's tree settings, then repairs setup with 0.95 ns in hand, since the partition alone missed
  7.5 ns by 17.5 ps on a Farrow product and sign-off reads it about 0.05 ns slower than the layout flow does. The
  frozen stages from the tree's repair to the GDS follow there with the partition's settings, and the partition's
  abstract, views and GDS are written there.
* A read register of a table whose branch of the tree leaves the table's near the root keeps little reconvergence
  credit, and the geometry table's read bits missed 7.5 ns by about 0.03 ns. Each read register whose setup slack from
  its table is below 0.95 ns at 8.333 ns on estimated wires takes its clock through a buffer of its own below its
  leaf (Clock tree).
* After the top's closure stage the frozen stages repaired with the top's 0.5 ns margin and sized cells for area on paths
  that 7.5 ns needs. One left an ``sg13g2_a22oi_1`` and an ``sg13g2_nand4_1`` driving 77 and 64 fF with slews of 1.0 and
  1.2 ns on a read of the register port, which sign-off timed 0.63 ns slower than the layout flow's estimate and 50 ps
  short at 7.5 ns. The layout stages of the top's folder now read the top's constraints with every slew held to
  0.75 ns (``constraints/rbf_top_140.func.sdc`` and ``.shift.sdc``, which sign-off does not read) and repair with the
  grade's margin of 1.2 ns.

The closure stage builds the partition's tree from 744 buffers, and the top's stage gives 31 read registers their
clock through 18 buffers. In the clean-checkout run of commit ``d588393`` the partition has +0.902 / +0.069 ns of
setup slack at 120 / 133 MHz and takes 36.25 / 40.28 mW, and the top +0.892 / +0.059 ns and 162.93 / 181.03 mW
against goals of 163.73 / 181.91 mW, with hold at +0.068 and +0.052 ns. The tables' early clock and their late read
registers spread the top's own sinks 0.379 ns at the slow corner, over the 0.3 ns share between the levels (Clock
tree), within the skew limit of 0.7 ns. Both levels are signed off at both grades as in release 1.4.0.

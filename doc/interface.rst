Emmet-RBF interface
===================

Emmet-RBF sits between the link block, which delivers 96 bits of cable samples in each core cycle, and the beam-sum block,
which takes 128 bits of refocused samples. A host configures it through a request and acknowledge register port. All
numbers and rules of the data path are in the design plan (Emmet-RBF design plan).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 120 MHz, or 133.3 MHz in the faster grade from release 1.3.2 on
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``in_data``
     - in
     - 96
     - ``clk_core``
     - south
     - lane ``L`` in bits ``12L+11:12L``, two's complement, -2048 to 2047
   * - ``in_valid``
     - in
     - 8
     - ``clk_core``
     - south
     - one bit per lane; a word with its bit low is taken as zero
   * - ``in_frame``
     - in
     - 1
     - ``clk_core``
     - south
     - high in the cycle of frame phase 0
   * - ``out_data``
     - out
     - 128
     - ``clk_core``
     - south
     - lane ``L`` in bits ``16L+15:16L``, signed, four fraction bits; zero while the lane's valid is low
   * - ``out_valid``
     - out
     - 8
     - ``clk_core``
     - south
     - one bit per lane
   * - ``clk_reg``
     - in
     - 1
     -
     - north
     - register port clock, 20 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - north
     - register side reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - north
     - request
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - north
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - north
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - bypasses the reset synchronizers and opens the lane clock gates
   * - ``scan_in``
     - in
     - 10
     -
     - north
     - chains: ``2g`` and ``2g+1`` through partition ``g``, 8 top core, 9 top register side
   * - ``scan_out``
     - out
     - 10
     -
     - north
     - as ``scan_in``

The south edge is in the link block's order. From the west end, each lane ``L`` from 0 to 7 has its 12 ``in_data`` bits
(LSB first), its ``in_valid`` bit, its 16 ``out_data`` bits (LSB first) and its ``out_valid`` bit. ``in_frame``,
``clk_core`` and ``rst_core_n`` sit between lane 3 and lane 4. The order is frozen with the outline.

Partition ports
---------------

Every input and output of ``rbf_lanes`` is registered at the partition edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - the top's synchronized core reset, released again by the partition's own synchronizer
   * - ``lane_in_data``
     - in
     - 24
     - lane ``l`` of the group in bits ``12l+11:12l``
   * - ``lane_in_valid``
     - in
     - 2
     - one per lane
   * - ``frame_in``
     - in
     - 1
     - frame marker
   * - ``lane_out_data``
     - out
     - 32
     - lane ``l`` in bits ``16l+15:16l``
   * - ``lane_out_valid``
     - out
     - 2
     - one per lane
   * - ``upd_valid``
     - in
     - 1
     - an update for this group
   * - ``upd_slot``
     - in
     - 5
     - local slot ``12l + s``
   * - ``upd_load``
     - in
     - 1
     - the update carries a start delay
   * - ``upd_delay``
     - in
     - 22
     - start delay, unsigned 6.16
   * - ``upd_slope``
     - in
     - 16
     - slope, Q0.16
   * - ``zone_tick``
     - in
     - 1
     - marks a zone frame, aligned with ``frame_in``
   * - ``cfg_lane_en``
     - in
     - 2
     - lane enable request, taken with ``zone_tick``
   * - ``cfg_skew``
     - in
     - 18
     - skew of channel ``c`` of lane ``l`` in bits ``3(3l+c)+2:3(3l+c)``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - chain 0 through lane 0, chain 1 through lane 1

``frame_in`` and ``zone_tick`` pass the same number of register stages from the top's frame counter to every partition,
so a partition takes ``zone_tick`` at its own phase 0. With every ``zone_tick`` the top drives ``cfg_lane_en``
with the lanes of the settings of the latest take, and zero from a take with the enable low until the generator is
idle, in the same cycle as ``zone_tick``.

Register port protocol
----------------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises.
It then drops ``reg_req`` (read data is valid in the cycle in which ``reg_ack`` is first high and stays until ``reg_ack``
falls), and waits for ``reg_ack`` to fall before it raises the next request.

Inside, the register side registers the port, forwards the request as a level to the core through a ``sync_bit`` and
holds address, data and write flag stable until the core's acknowledge arrives, also through a ``sync_bit`` (a qualified
crossing). The core copies address, data and write flag into its own flops when it first sees the request, performs the
access, loads its read data register, raises its acknowledge and drops it when it sees the request fall. The register side
raises ``reg_ack`` when it sees the core's acknowledge and copies the read data then.

Requests at one resource
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register access and the generator at one table
     - The generator has the cycle. The access waits for a free cycle, at most 97 cycles at 2 lanes a group. At 3 lanes a
       group, while the generator is not idle, an access that needs the macro completes at once, reads zero, writes
       nothing and sets ``table_error``.
   * - A table write to a word that the generator reads in the same zone
     - The generator reads either the old or the new word, by the cycle order. Software writes tables for a set or zone
       that no current or next line uses.
   * - Writes to the shadow registers
     - Free order. Only ``COMMIT`` makes them visible to the generator.
   * - ``COMMIT`` and a take in the same cycle
     - The take sees the settings committed before that cycle. The new commit stays pending for the next take.
   * - ``COMMIT`` in the cycle of a take that finds ``pending`` clear
     - With ``enable`` high the take repeats the settings of the line before and sets ``repeated``. The commit stays
       pending for the next take.
   * - ``STATUS`` write with bit 6 set, in the cycle in which a take sets ``repeated``
     - ``repeated`` stays set.
   * - ``STATUS`` write with bit 7 set, in the cycle in which a realignment sets ``realigned``
     - ``realigned`` stays set.
   * - ``STATUS`` read in the cycle of a realignment
     - The read returns ``realigned`` as it was before that cycle. It reads as set from the next read.
   * - A realignment while a ``STATUS`` read is held for the register side
     - The read data were taken in the one cycle of the access and do not change, so the read returns ``realigned``
       as it was in that cycle.
   * - A realignment after a ``STATUS`` write with bit 7 set
     - The write clears the bit in its own access cycle only, so a realignment in any later cycle sets it again,
       while the acknowledge is still high too.
   * - ``STATUS`` or ``LINE`` read in the cycle of a take or a ``zone_tick``
     - The read returns the values before that cycle's change. ``repeated`` reads as set, and ``LINE`` reads its new
       count, from the next cycle.
   * - ``COMMIT`` while ``pending`` is set
     - The new valid set replaces the committed one, and ``pending`` stays set.
   * - A change of ``NEXT_LANES``
     - Takes effect only through a commit and a take, at a line start.
   * - A ``SKEW`` write
     - Takes effect at the next ring write. Samples in flight keep their old placement, so software changes a skew only
       while the lanes of that channel are stopped, or accepts up to 42 frames of mixed samples.
   * - A ``CTRL`` write that clears ``enable``
     - The enable is sampled at each take (the start of the prologue and of each line's last zone). In run or prologue,
       the line that starts after the next take's zone stops the lanes, the generator goes idle at its first
       ``zone_tick``, and ``pending`` and the committed settings stay for the take after the next enable. A write in a
       line's last zone, after its take, therefore lets one more full line run. In wait, idle at once.
   * - Core reset while a request is pending or waiting for a table
     - The core's acknowledge is forced low and the register side does not acknowledge while its synchronized copy of the
       core reset is high. The request stays raised, and the core performs it after the reset ends. An access whose
       acknowledge had not reached the register side is performed again after the reset.
   * - Core reset while the core's acknowledge is high
     - If the register side has already seen the acknowledge the access is complete. Its effect on registers is then
       cleared by the reset; table writes stay.
   * - Register reset while the request is forwarded
     - The register side drops its request and acknowledge. An access that the core has copied completes and takes effect.
       A request forwarded less than one core cycle before the reset may be missed by the core, and then takes no effect.
       After the reset the register side forwards no request until the core's acknowledge is low.
   * - Register reset while the host holds ``reg_req``
     - After the reset the request is served as a new request.
   * - A request in the first cycle after either reset ends
     - Served normally. The register side forwards it once its own reset and the synchronized core reset are released and
       the core's acknowledge is low.

Registers
---------

Word addresses. All registers are in the core domain. Unused bits read as zero. Writes to read-only registers and bits
are ignored. An address that is not listed reads zero and ignores writes, and is acknowledged normally.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - R
     - 31:0
     - 0x52424600 + ``LANES_PER_GROUP``
     - block identification and size
   * - 0x0001
     - ``CTRL``
     - RW
     - 0 ``enable``
     - 0
     - generator enable
   * - 0x0002
     - ``STATUS``
     - R, W1C
     - 0 ``pending`` (R), 1 ``commit_error`` (W1C), 2 ``frame_error`` (W1C), 3 ``table_error`` (W1C), 4 ``locked``
       (R), 5 ``running`` (R), 6 ``repeated`` (W1C, release 1.1), 7 ``realigned`` (W1C, release 1.3.1)
     - 0
     - ``running`` is set in prologue and run; ``frame_error`` is set by a misplaced marker at the top's frame counter;
       ``repeated`` is set by a take that finds ``pending`` clear with ``enable`` high; ``realigned`` is set in the cycle
       in which the top's frame counter takes a marker while it is locked (a realignment)
   * - 0x0003
     - ``COMMIT``
     - W
     - 0 ``commit``
     - 
     - a write with bit 0 set checks and commits the shadow registers; reads zero
   * - 0x0004
     - ``NEXT_SET``
     - RW
     - 3:0
     - 0
     - geometry set of the next line
   * - 0x0005
     - ``NEXT_FIRST``
     - RW
     - 8:0
     - 0
     - first zone of the next line
   * - 0x0006
     - ``NEXT_COUNT``
     - RW
     - 9:0
     - 2
     - zone count of the next line
   * - 0x0007
     - ``NEXT_LANES``
     - RW
     - ``LANES``-1:0
     - 0
     - lane enables of the next line
   * - 0x0008 + ``L``
     - ``SKEW`` ``L``
     - RW
     - 8:0
     - 0
     - skew of channel ``c`` of lane ``L`` in bits ``3c+2:3c``, for ``L`` below 8
   * - 0x0010
     - ``LINE``
     - R
     - 15:0
     - 0
     - lines started since the generator last left idle, modulo 65536 (release 1.1)
   * - 0x0011
     - ``REVISION``
     - R
     - 23:16 major, 15:8 minor, 7:0 metal
     - 0x00010500
     - release of the layout; bits 31:24 read zero (release 1.3 reads 0x00010300, 1.3.1 0x00010301, 1.3.2 0x00010302,
       1.4.0 0x00010400)
   * - 0x0010 + ``L``
     - ``SKEW`` ``L``
     - RW
     - 8:0
     - 0
     - skew of lane ``L`` for ``L`` of 8 and above, at 3 lanes a group (release 1.1)
   * - 0x1000 + 2 ``w`` + ``h``
     - geometry table
     - RW
     - 31:0
     -
     - word ``w``, half ``h`` (0 low, 1 high)
   * - 0x2000 + 2 ``w`` + ``h``
     - zone table
     - RW
     - 31:0
     -
     - word ``w``, half ``h``

Release 1.0 lacks ``STATUS.repeated`` and ``LINE``: at 1 and 2 lanes a group bit 6 of ``STATUS`` and the word at
0x0010 read zero there. At 3 lanes a group, release 1.0 places ``SKEW`` 8 to 11 at 0x0010 to 0x0013, where release 1.1
has ``LINE`` and nothing, so a driver must know the release it runs on. ``ID`` is the same in both releases.

Release 1.3 adds ``REVISION``, and ``ID`` is the same in every release. A driver tells the releases apart by the
major field of the word at 0x0011. A major field that is not zero gives the release in ``REVISION``, and its metal
revision in bits 7:0 changes with a metal-only change of the layout. A zero major field means release 1.0, 1.1 or
1.2. Releases 1.1 and 1.2 read zero there at every lane count, since the address was unlisted. Release 1.0 reads zero
there at 1 and 2 lanes a group, but at 3 lanes it holds ``SKEW`` 9 (bits 8:0), which reads zero only until it is
written. A read alone cannot tell 1.0 from 1.1 or 1.2 at 1 and 2 lanes a group, nor 1.1 from 1.2 at any size, since
their registers are the same. A read of ``REVISION`` is served like any other register, including in the first access
after a reset.

Release 1.3.1 adds ``STATUS.realigned`` and reads 0x00010301 at ``REVISION``. A marker that the top's frame counter
takes while it is locked restarts the fill count of every partition, so the partitions hold ``out_valid`` low until
the first line that starts 44 or more frames after their own realignment. The same marker is misplaced, so it sets ``frame_error`` in the
same cycle as ``realigned``. A lone misplaced marker sets ``frame_error`` alone and changes no output. The first lock
after a core reset takes a marker while the counter is not locked and sets neither bit. A core reset clears
``realigned``, and a register reset alone leaves it, as it leaves every register of the core domain. After a core reset every partition fills its ring again before its first output, as at
power-up, whichever marker the top and each partition lock on first (they leave the reset a few cycles apart), so
that fill sets neither bit. A driver tells 1.3.1 from 1.3 by the metal field of ``REVISION`` (0x01 against 0x00). Release 1.3 and every earlier release read bit 7
of ``STATUS`` as zero, so there a zero bit tells nothing of a realignment.

Release 1.3.2 reads 0x00010302 at ``REVISION`` and has the function of release 1.3.1. Its masks serve two grades of
the chip, with ``clk_core`` at 120 MHz and at 133.3 MHz. Every die has the same layout, function and registers, and
both grades are signed off at the slow corner, so every die that is free of defects meets both. The grades are bins of
the chip's production test, which runs a functional test at 7.5 ns, since the block's scan test captures at the
40 ns test period only. A die that fails at 7.5 ns and passes at 8.333 ns is a 120 MHz part. A read of ``REVISION``
names the mask set, not the grade.

The registers, tables and outputs count cable samples, frames and core cycles, and the core clock is three times the
cable's sample rate in both grades. A driver therefore loads the same words for the same delays in samples, but the
tables of a probe geometry, which give delays and slopes in samples, are computed for the grade's sample rate. The
times of the grades differ by 8.333 / 7.5:

.. list-table:: Times of the two grades
   :header-rows: 1

   * - Figure
     - 120 MHz grade
     - 133 MHz grade
   * - cable sample rate
     - 40 MSPS
     - 44.4 MSPS
   * - whole-sample delay, 1.0 to 40.0 samples
     - 25 ns to 1.00 us
     - 22.5 ns to 0.90 us
   * - zone, 12 frames (144 cycles)
     - 1.20 us
     - 1.08 us
   * - refocused output rate of a slot
     - 10 MSPS
     - 11.1 MSPS

The release's change depends on how the masks of release 1.3.1 time at 7.5 ns, and each outcome reads its own
value:

.. list-table:: ``REVISION`` of each outcome of the 133 MHz grade
   :header-rows: 1

   * - Outcome
     - Release
     - ``REVISION``
   * - the 1.3.1 masks meet 7.5 ns as they stand, and the grade is a test bin of them
     - 1.3.1
     - 0x00010301
   * - a change of metal and vias alone on the 1.3.1 top or on the partition
     - 1.3.2
     - 0x00010302
   * - a change of cells on the failing paths
     - 1.4.0
     - 0x00010400

The masks of release 1.3.1 miss 7.5 ns by a few picoseconds on three bits of the geometry table's read register, so
the outcome is the metal change of release 1.3.2, which closes both grades. A die of release 1.3.1 may run at 120 MHz
only.

Release 1.4.0 reads 0x00010400 at ``REVISION``. It has new masks for both grades and the function of release 1.3.2 with
three repairs. A partition is ready 44 frames after its realignment, so no valid output uses a sample written under
the old phase. A slot's window shifts in every step until its load, so no valid output uses a tap from reset or from
before a realignment. A core reset changes the tables' and the rings' pins only at a ``clk_core`` edge, so it keeps
every table word whenever it is asserted. Registers, addresses and the timing of every output are those of release
1.3.2, except that a line that starts 42 or 43 frames after a partition's realignment now gives no valid output.

Release 1.5.0 reads 0x00010500 at ``REVISION``. It has new masks for both grades and the function of release 1.4.0 with
one repair, which shows only at 3 lanes a group. A stop whose stopping zone a realignment shortens no longer leaves
load flags in the last lane, so at the next start ``out_valid`` stays low until line 0's first step, as for every other
start. Registers, addresses and the timing of every output are those of release 1.4.0.

A table is written and read a half at a time, low half first. Writing the low half stores it in a holding register and
does not touch the table. Writing the high half writes the whole word, the high half with the held low half. Reading the
low half reads the word from the table, returns its low half and holds its high half. Reading the high half returns the
held high half and does not touch the table, whatever word its address names. The holding registers are shared by both
tables and are not cleared by a reset.

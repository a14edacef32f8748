Release 1.3.1, a metal-only change
==================================

Release 1.3.1 adds ``STATUS.realigned`` and the metal revision 1 as a change of metal and vias alone on the routed
top of release 1.3 (design plan, Release 1.3.1). This record covers how the nets were found, the routing trials that
decided the cells of the change, the frozen check and the figures before and after. The figures of the last sections
come from the clean-checkout run named there.

Nets
----

The change joins seven nets of the 1.3 netlist. They were found by function: the netlist's gates were evaluated over
16,384 random states of its registers, ports and macro outputs, biased so that the ``STATUS`` address, the register
addresses and equal candidate and expected phases occur often, and each net's values were compared with the RTL
expression of the signal (or its complement)::

    realign && locked       pos: _00334_
    realign                 pos: _00495_              neg: _00335_ _00468_
    locked                  pos: u_frame.locked        neg: _00324_
    status_write            pos: _05582_              neg: _01144_
    address == 16'h0002     pos: _01143_ net2240
    data[7]                 pos: u_reg_core.data[7] (and 8 buffered copies)  neg: _00379_ net3526 net3603
    status_write && data[7] none

Synthesis had merged ``realign`` and ``locked`` into ``_00334_``, so no gate of the change forms the set term. No net
carries the clear (``status_write && data[7]``), so a NAND2 of the change forms it. The read value's bit 7 was found
by tracing the D input of ``u_reg_core.read_data[7]``: its load term is ``!(_04992_ & _05085_)``, and ``_04992_`` is
``!((_04986_ & _05074_) | (hold_high[7] & net2989))``, where ``_04986_`` is bit 7 of the register value outside the
table words. ``make net-check`` then simulates the RTL and the 1.3 netlist with the same testbench cases and compares
each net with its RTL signal in every cycle.

Routing trials
--------------

The stages were judged on the change's own routing run (10 s a run) and the flow's timing at its last stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Decision
   * - Other nets marked dont_touch
     - 0 violations, but 53 nets outside the change had moved wires
     - other nets are held as special wires in the routing session, and their wires never leave it
   * - Plan's cells: MUX2 for the read, enable to group 3's tie-high
     - 1 Metal1 spacing fault at the MUX2's output against ``spare_03_buf_0/X`` (1359.51 um), 1 antenna fault on
       the enable's 1 mm wire (Metal4 ratio 660 against 200)
     - enable to group 4's tie-high, 160 um from the gate: no antenna fault
   * - ``-via_in_pin`` on Metal1, and ``-spread_off_track``
     - the same MUX2 fault
     - the MUX2's output lies under ``u_reg_core.next_first[3]`` on Metal2 and three Metal3 wires
   * - Group 2's MUX2
     - a short with ``u_gen.u_slope.term_y[13]`` on Metal2 and a spacing fault at its ``A0``
     - the read uses group 3's AND-OR
   * - Next value from NAND2, NAND2, INV, NOR2, INV, in all 8 orders of the like cells
     - 1 fault in each, always at the output of ``spare_03_inv_1``, which stands against the MUX2
     - the second NOR2 inverts in its place, its other input on the tie-low: 0 faults
   * - ``_00334_`` into group 3 directly
     - func slow setup +0.173 ns at the flow's last stage (1.3: +0.842 ns); ``remap2373`` (NOR3) drove 0.16 pF with a
       1.56 ns transition, and ``u_frame.expected[3]`` to ``u_gen.compute_zone[7]`` lost 0.67 ns
     - group 5's buffer, 70 um from the driver, drives the long wire: +0.842 ns again

Each trial starts from the same database, so only the change file differs between rows.

Frozen check and masks
----------------------

Sign-off's ``frozen`` check compares the change with the rebuilt 1.3 top, which ``make start-digest`` holds to the
digest of ``162d3e1``. ``scripts/eco_wires.py`` compares the DEF files and gives the masks::

    eco_wires: 32743 cells, 10517 nets in the start; 23 nets touched, 23 rerouted
    eco_wires: layers changed Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    eco_wires: layers held Cont TopVia1 TopMetal1 TopVia2 TopMetal2
    eco_wires: PASS

The old wires of ``REVISION`` bit 0's tie-low and of the spare gate's enable ran on Metal5, so every mask from Metal1
to Metal5 changes whatever the new route. The four top layers carry only the supply straps and are held.

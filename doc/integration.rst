Emmet-RBF integration notes
===========================

The block is delivered as the routed top ``rbf_top`` with the four copies of the hardened partition ``rbf_lanes``
merged into its GDS. ``make handoff`` collects the views of the last layout and sign-off in ``build/handoff``.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - ``rbf_top``
     - ``rbf_lanes``
   * - Layout
     - ``final.gds``, partitions merged
     - ``final.gds``
   * - Abstract
     - not written yet
     - ``abstract.lef``, supply pins on TopMetal1
   * - Timing
     - not written yet
     - ``abstract_slow.lib``, ``abstract_typ.lib``, ``abstract_fast.lib``, each written in a session with its corner
       alone
   * - Netlist
     - ``final.v``
     - ``final.v``
   * - Parasitics
     - ``slow_1p08V_125C.spef``, ``typ_1p20V_25C.spef``, ``fast_1p32V_m40C.spef``
     - the same three corners
   * - Constraints
     - ``rbf_top.func.sdc``, ``rbf_top.shift.sdc``
     - ``rbf_lanes.func.sdc``, ``rbf_lanes.shift.sdc``, with the partition port budgets
   * - Pin order
     - ``pins_south.csv`` and ``pins_north.csv`` (index, pin, position, layer)
     -
   * - Clock report
     - ``clock_slow.rpt``, ``clock_fast.rpt``
     -

Clock
-----

``clk_core`` enters at the middle of the south edge, between lane 3's and lane 4's pins, and runs as a trunk up the
spine to the split between the four partitions. The insertion delay from the pin to the registers is about 2.2 ns at
the slow corner and 1.0 ns at the fast corner (the flat clock report gives the figures of each build). The sample
input and output budgets (3.3 ns and 3.7 ns) count from the mean clock arrival at the south I/O registers, so the
chip's clock must be balanced to that arrival, not to the pin. ``clk_reg`` enters on the north edge and serves only
the register port.

Supplies
--------

The top's grid is on Metal5, TopMetal1 and TopMetal2, with ``VDD`` and ``VSS`` straps on TopMetal2 across the whole
die. The chip's grid joins them from above. The static drop inside the block, with the grid fed over all its top straps,
is under 0.2% at each level against a share of 1.5%.

Interfaces
----------

Ports, registers, the register port protocol and the reset rules are given in the interface document (Emmet-RBF
interface). Both resets are asserted asynchronously and have minimum lengths (plan, Resets). ``scan_en`` and
``test_mode`` must be low in functional mode. In test mode the ten scan chains run from ``scan_in`` to ``scan_out``
of the same index.

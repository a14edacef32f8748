Release 1.1 ECO
===============

Release 1.1 adds ``STATUS.repeated`` and the ``LINE`` register to the top (Emmet-RBF design plan, Next-line settings and
Release 1.1). Release 1.0 stays frozen: its RTL, bench and scripts are unchanged, and ``make`` rebuilds its routed top.
The change is made on that database as an ECO.

Patches
-------

.. list-table::
   :header-rows: 1

   * - File
     - Changes
   * - ``rtl.patch``
     - ``reg_core.sv`` (``repeated``, the ``LINE`` read, the skew addresses of lanes 8 and up), ``refocus_gen.sv`` (the
       line count and the repeat event) and ``rbf_top.sv`` (their wiring)
   * - ``model.patch``
     - the reference model and its tests
   * - ``bench.patch``
     - the vector generator's new runs, and the testbench's ``+cases=`` option for the folder of the vectors
   * - ``rbf_top.json``
     - the design file of the patched copy, for sign-off

``make eco-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/gen_cases.py`` to ``build/eco/src``, applies the
patches in the order of the table with no fuzz, runs the model's tests and writes every vector set into
``build/eco/src/tests/cases``. A patch that no longer applies stops the target. The patched RTL is synthesized with the
release's synthesis script into ``build/eco/synth.v``, which is the reference of the equivalence check.

To change a patch, edit a copy of the released files and write the difference with ``diff -u``, with the paths
``a/DIR/FILE`` and ``b/DIR/FILE`` and no time stamps.

ECO stages
----------

Each stage reads the database of the one before and writes its own, in ``build/eco/flow``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``eco_1_netlist``
     - ``flow/eco_netlist.tcl``
     - reads the routed 1.0 top, removes the fill, and writes the netlist difference as commands: new registers and
       gates by name, joined to old nets found by their registers
   * - ``eco_2_place``
     - ``flow/eco_place.tcl``
     - places the new cells near the pins that they join, with every old cell locked
   * - ``eco_3_tree``
     - ``flow/eco_tree.tcl``
     - hangs the new registers on the clock, reset and scan-enable trees and inserts them into the ``clk_core`` chain
   * - ``eco_4_route``
     - ``flow/eco_route.tcl``
     - destroys the wires of the touched nets alone and routes them, global and then detailed
   * - ``eco_5_fill``
     - ``flow/eco_fill.tcl``
     - fills the gaps again
   * - ``final``
     - ``flow/eco_final.tcl``
     - writes the final database, DEF, netlist and SPEF

``make eco`` runs them and writes the GDS. ``signoff/rbf_top_eco.toml`` signs the result off against the locked
limits of the top, with the routed 1.0 top as the start of its frozen check.

ECO stages
==========

An ECO changes the routed top without moving any of its placed cells. The change is given as a file of netlist
commands. The stages place the new cells among the locked old ones, join the new flops to the clock, reset and
scan-enable trees and to a scan chain, route the touched nets again and fill the gaps. Each stage reads the database of
the stage before it and writes its own into ``build/eco/flow``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``eco_1_netlist``
     - ``flow/eco_change.tcl``
     - reads the routed top, removes the fill, sources the change file and lists the nets that are new or whose pins
       changed
   * - ``eco_2_place``
     - ``flow/eco_place.tcl``
     - starts each new cell at the median of the pins that it joins, then places and legalizes the new cells with every
       old cell locked
   * - ``eco_3_tree``
     - ``flow/eco_tree.tcl``
     - hangs the new flops on the trees and inserts them into the scan chain of their reference register
   * - ``eco_4_route``
     - ``flow/eco_route.tcl``
     - destroys the wires of the touched nets alone, routes them globally and in detail, and repairs antennas
   * - ``eco_5_fill``
     - ``flow/eco_fill.tcl``
     - fills the gaps again
   * - ``final``
     - ``flow/eco_final.tcl``
     - writes the final database, DEF, netlist and SPEF, with timing reports of both modes at the slow and fast corners

Running
-------

``make eco ECO_CHANGE=FILE`` runs the stages and writes ``build/eco/flow/final.gds`` with the partitions' layout merged
in. ``ECO_START`` names the routed database and defaults to ``build/flow/rbf_top/final.odb``. Without ``ECO_CHANGE``
the target stops with a message. As in the full flow, a stage runs again only when the content of one of its inputs
changes, and the change file is one of the inputs of the first stage.

The own checks and the hand-off read the top named by ``TOP_DIR`` (its layout folder) and ``TOP_SIGNOFF`` (its
sign-off run), so ``make own-checks TOP_DIR=build/eco/flow TOP_SIGNOFF=NAME`` checks an ECO's top.

Change file
-----------

The file is sourced after the routed database is read and its fill removed, with the settings of ``flow/rbf_top.tcl``
and ``flow/common.tcl`` loaded. It uses the database's own commands (``odb::dbInst_create``, ``odb::dbNet_create``,
and ``connect`` and ``disconnect`` on an instance pin). A cell made by ``odb::dbInst_create`` has the placement status
``NONE``, which is how the placement stage tells new cells from old ones, so the file must not place any cell. It
need not list the nets that it touches. The first stage finds them by comparing the pins of every net before and after
the file, and stops if none changed.

Every input of a new cell must be joined, and the first stage stops at one that is left open. The exceptions are the
clock, reset, scan-enable and scan-data pins of a new flop, which the tree stage joins. A new flop must meet these
rules:

* It is a scan flop with an asynchronous reset (pins ``CLK``, ``RESET_B``, ``SCE``, ``SCD``, ``D`` and ``Q``), the
  cell that ``scan_twin`` gives for the flop that synthesis would choose (``sg13g2_sdfrbpq_1`` for
  ``sg13g2_dfrbpq_1``).
* It is named as synthesis names the same register of the RTL, with the brackets escaped as the database keeps them,
  so that the register-level checks of sign-off find it.
* It carries the string property ``eco_tree_reference`` with the instance name of an old register on the same clock,
  reset and scan-enable trees (``odb::dbStringProperty_create $flop eco_tree_reference $name``).

The references of one change must all lie on the same clock, reset and scan-enable trees, and the tree stage stops
otherwise. It splits the new flops into groups of at most 8 along a path through them, and gives each group a clock
leaf buffer beside leaves of the same clock source, and a reset and a scan-enable buffer on the nearest net of those
trees with room. The flops then go into the scan chain that holds the first flop's reference, between the two chained
flops that lie nearest to them. A change without new flops passes through the stage unchanged.

The routing stage fails if the wiring has more opens, dead ends or rings than the start, or if a net with two pins or
more is left without wires.

Sign-off
--------

The design that the ECO starts from stays as it is, with its RTL and scripts, so that ``make`` rebuilds its routed
database. An RTL, model or bench change that goes with the ECO is kept as a patch in ``eco/``, which make applies to a
copy of the sources. The patched RTL is synthesized as the reference of the equivalence check.

An ECO is signed off with a configuration of its own in ``signoff/``. It includes the top's limits, names the ECO's
DEF and GDS and the synthesized patched RTL, and has a ``[frozen]`` section whose start is the routed top
(``build/flow/rbf_top/final.def``). That section keeps the ports, pins, pin order, outline and placement, with a
written reason, and goals bound the number of added cells to the size of the change and allow no moved cell. The
ECO's sign-off run and its own checks then join ``make signoff``.

Start digest
------------

A metal-only change starts from the routed top of its release as ``make`` rebuilds it, and that rebuild is only the
release if it matches the release's database. ``eco/start`` holds a digest of each level (``rbf_lanes.digest`` and
``rbf_top.digest``), written by ``scripts/start_digest.py`` from ``final.def`` and ``final.gds`` of a clean build of
the commit that the file names. ``make start-digest`` checks ``build/flow/rbf_lanes`` and ``build/flow/rbf_top``
against them and fails when either level differs. A digest contains:

* every instance of the DEF, fill cells included, with its master, location, orientation and placement status. These
  are kept as a sha256 over the name-sorted lines, the counts by master and status, and a hash of every 16 instances
  in name order.
* every base layer of the GDS, as a hierarchical sha256 and its flat shape count.

The base layers are the kit's layers below Metal1 (wells, implants, ``Activ``, ``GatPoly``, ``Cont`` and the rest of
the front end) in every datatype, and the device markers ``DigiBnd``, ``Recog``, ``DigiSub`` and ``SRAM``. Metal1 to
TopMetal2 with their vias, ``MIM``, ``Vmim``, ``TEXT`` and ``prBoundary`` are left out, and a layer in none of these
classes stops the script. The hash of a layer covers the shapes of every cell that holds the layer and the placement
of every instance of such a cell. The router's via cells hold no base layer, so vias can be added and removed without
changing the digest.

The check prints PASS, or FAIL with the first records that differ. A bucket that differs is listed with its instances
from the rebuilt DEF. Given the release's DEF (``--reference-def``), only the instances that differ are listed. The
script exits with 1 on a difference and with 2 when it cannot run (a missing file, an unparsed line or a layer of no
class).

A new release's digests are written from its clean build, for example::

    $PYTHON_EXE scripts/start_digest.py --def build/flow/rbf_top/final.def --gds build/flow/rbf_top/final.gds \
        --layers $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --commit COMMIT --out eco/start/rbf_top.digest

Nets of a change
----------------

A metal-only change joins spare cells to nets of the routed netlist, and each such net must carry the RTL signal that
it stands for. ``eco/nets.tsv`` lists the nets of release 1.3.1 by their names in ``final.v``, each with its RTL
signal (a hierarchical name or expression under ``rbf_top``, or a constant), the condition under which it is compared
(``-`` for every cycle) and the condition under which it must be 0.

``make net-check`` runs ``scripts/net_check.py``. It builds the top testbench twice, on the RTL and on
``build/flow/rbf_top/final.v`` with the partitions as RTL, and runs the cases named by ``NET_CASES`` on both. A
monitor bound into the testbench writes the signals, or the nets, of every core clock cycle at the point where the
testbench reads the outputs. The traces are kept in ``build/checks/nets/traces``.

The simulator has no unknown value, so each case runs from an all-zero and from an all-one start state, and a signal
is known in a cycle where both runs of its model agree. Comparison starts at the first cycle after both resets are
released in which every signal is known. The all-one runs have assertions off, because the rings' port assertion fires
on that state before the reset has reached the partitions.

A net fails on a mismatch, on a cycle in which it is unknown after the start or is not 0 where it must be, and when it
takes 0 or 1 in fewer than 3 compared cycles (a constant excepted). The script prints one line a net and exits with 1
on a failure. It exits with 2 when it cannot run (a build failure, a missing file or net, a testbench failure of the
RTL, or no cycle compared).

Release 1.1
-----------

Release 1.1 (the ``LINE`` register and ``STATUS.repeated``) was built this way, as an ECO on the routed top of release
1.0, and is now part of the RTL. Its patches and the rules that apply them, its change commands and its sign-off
configuration are in commit ``f77b243``, which reproduces it with ``git checkout f77b243 && make signoff``.

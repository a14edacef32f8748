Metal-only change
=================

Release 1.3.1 changes the routed top of release 1.3 in metal and vias alone. The design that it starts from stays as it
is, with its RTL, constraints and stage scripts, so that ``make`` rebuilds the routed 1.3 top. The change is a file of
pin moves onto spare cells, and stages on the rebuilt database make the new layout from it. Every cell keeps its
master, place, orientation and status, fill included, so the base layers are those of 1.3.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``change.tcl``
     - the netlist change: new nets for spare outputs, and ``disconnect`` and ``connect`` of existing instance pins
   * - ``settings.tcl``
     - the layers of the new wires and the layers that must stay as in the start
   * - ``rtl.patch``, ``model.patch``, ``bench.patch``
     - the RTL, model, case generator and testbench of release 1.3.1, applied to a copy in ``build/eco/src``
   * - ``rbf_top.json``
     - the design description of the patched copy, for sign-off
   * - ``start/``
     - the start digests of both levels of release 1.3

Stages
------

Each stage reads the database or DEF of the stage before it and writes its own into ``build/eco/flow``. A stage runs
again only when the content of one of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``eco_1_change``
     - ``flow/eco_change.tcl``
     - reads the routed 1.3 top (``build/flow/rbf_top/final.odb``), sources ``change.tcl``, stops if a cell was added,
       removed, resized, moved or changed its status, and writes the touched nets (``eco_1_change.nets``) and each
       moved pin with the net that it leaves and joins (``eco_1_change.pins``)
   * - ``eco_2_route``
     - ``flow/eco_route.tcl``
     - turns every other routed net into a special net with its wires as fixed shapes, destroys the touched nets'
       wires inside an incremental global route, routes them in detail within the layers of ``settings.tcl`` and
       mends antennas with metal bridges only
   * - ``eco_3_splice``
     - ``scripts/eco_splice.py``
     - puts the touched nets' new wires into the DEF of the first stage; every other line stays as in the start
   * - ``final``
     - ``flow/eco_final.tcl``
     - reads the spliced DEF, checks wiring and antennas, and writes the database, DEF, netlist and SPEF with timing
       reports of both modes at the slow and fast corners
   * - ``wires.log``
     - ``scripts/eco_wires.py``
     - compares the final DEF with the start: every cell and every net outside the change must be the same, and the
       layers that the touched nets' old and new wires use are the masks that change; a held layer among them fails

The router moves other nets' wires to make way, and marking them dont_touch does not stop it, so the routing session
holds them as special nets. DEF cannot carry the held wires' end patches as special wires, so the session writes only
the touched nets' wiring, and the splice puts it back into the start.

``make eco`` runs the stages and writes ``build/eco/flow/final.gds`` with the partitions' layout merged in.
``ECO_CHANGE`` names the change file (default ``eco/change.tcl``) and ``ECO_START`` the routed database. The own checks
and the hand-off read the top named by ``TOP_DIR`` (its layout folder) and ``TOP_SIGNOFF`` (its sign-off run);
``make own-checks-131``, ``make own-checks-132`` and ``make handoff`` set them to a change.

Change file
-----------

The file is sourced after the routed database is read, with the settings of ``flow/rbf_top.tcl`` and
``flow/common.tcl`` loaded. It creates a net for each spare output that it uses, since an open output has none, and
moves pins with ``disconnect`` and ``connect``. The spare and revision cells and their tie nets carry dont_touch, which
also bars their pins from a new net, so the file lifts the mark for each move and sets it again. It creates, destroys,
resizes and places no cell, and the first stage stops if it did.

Sign-off
--------

``signoff/rbf_top_131.toml`` includes the top's locked limits, names the change's DEF and GDS and the synthesized
patched RTL (``build/eco/synth.v``), and has a ``[frozen]`` table whose start is the rebuilt 1.3 top. It keeps the
ports, pins, pin order, outline, placement, base layers and clock tree, holds the layers that ``settings.tcl`` names,
and its goals allow no cell added, removed, resized or moved. ``make signoff`` runs it after the partition and the 1.3
top, and ``make own-checks-131`` runs the project's checks on the changed top.

``make eq-top`` proves the changed top equal to the patched copy at every output and at the pins of the partitions
and table SRAMs, and ``make own-checks-131`` runs it. ``EQ_TOP_NETLIST`` and ``EQ_TOP_RTL`` name another netlist and
RTL folder, so that a later change is proved in the same way (tools notes).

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
* every base layer of the GDS, and the four top layers that the change holds (TopVia1, TopMetal1, TopVia2 and
  TopMetal2, which carry only supply straps at both levels), each as a hierarchical sha256 and its flat shape count.

The base layers are the kit's layers below Metal1 (wells, implants, ``Activ``, ``GatPoly``, ``Cont`` and the rest of
the front end) in every datatype, and the device markers ``DigiBnd``, ``Recog``, ``DigiSub`` and ``SRAM``. Metal1 to
Metal5 with their vias, ``MIM``, ``Vmim``, ``TEXT`` and ``prBoundary`` are left out, and a layer in none of these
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

Release 1.3.2
-------------

Release 1.3.2 is a second metal-only change, made by the same stages on the result of the first. ``eco/132`` holds
its files:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``change.tcl``
     - two clock pins of the geometry table's read register moved to other leaves of the core tree, and ``REVISION``
       bits 0 and 1 moved to their other ties (0x00010302)
   * - ``rtl.patch``, ``model.patch``, ``bench.patch``
     - ``REVISION`` of release 1.3.2, applied after the patches of release 1.3.1 to a copy in ``build/eco132/src``
   * - ``rbf_top.json``, ``rbf_top_133.json``
     - the design descriptions of the patched copy at 120 MHz and at 133 MHz, for sign-off
   * - ``nets.tsv``
     - the tie nets that the change joins, for ``make net-check``
   * - ``start/rbf_top.digest``
     - the digest of the rebuilt 1.3.1 top with every layer, metal included, written with ``--with-metal``. The
       rebuild's DEF equals that of the clean-checkout run of ``5e7fc76`` byte for byte, and that run's GDS passes the
       digest
   * - ``release/rbf_lanes.digest``, ``release/rbf_top.digest``
     - the digests of the released layouts, the partition and the 1.3.2 top, each of every instance and every layer,
       metal and vias included, written by ``scripts/start_digest.py --with-metal`` from the clean-checkout build of
       ``f0bd655``. ``make layout-digest`` holds a rebuild to them in ``make signoff``, since the partition's timing
       views are written from its metal (hand-off B)

``make eco-132`` calls the stages with ``ECO`` set to ``build/eco132``, the change file ``eco/132/change.tcl`` and the
routed 1.3.1 top (``build/eco/flow/final.odb``) as the start, and the same ``settings.tcl``. ``make start-digest-132``
holds that start to its digest before the change, since the digest of release 1.3 leaves the metal out.
``signoff/rbf_top_132.toml`` is the change's configuration at 120 MHz, with a ``[frozen]`` table whose start is the
rebuilt 1.3.1 top and which excepts the two registers whose clock pins move, and ``signoff/rbf_top_133.toml`` signs
off the same database at 133 MHz. The clock nets that the change joins are leaves of the core tree, so flat timing and
the flat clock report show what they carry; ``eco/132/nets.tsv`` holds the tie nets.

Release 1.1
-----------

Release 1.1 (the ``LINE`` register and ``STATUS.repeated``) was built this way, as an ECO on the routed top of release
1.0, and is now part of the RTL. Its patches and the rules that apply them, its change commands and its sign-off
configuration are in commit ``f77b243``, which reproduces it with ``git checkout f77b243 && make signoff``.

Power recovery of release 1.2
=============================

On the workload a partition of release 1.1 drew 18.54 mW, 43% of it in flops whose clock pins saw every edge although
most of them hold one slot's values and change once in 12 cycles. Release 1.2 gives each slot's window, state and next
values a clock gate of their own, 36 a lane, and removes their hold multiplexers (design plan, Power). The function is
that of release 1.1, and the bench, model and vectors are the locked ones of 1.1.

The change took three commits beyond the RTL. The first full pass put the partition's arrival window at 0.309 ns
against its share of 0.3 ns, with the ring clock pins early and the slot flops late, so the partition's tree is built
with a skew bound of 0.1 ns (``4280fd3``). The placed partition had its slot gates 210 to 350 um (median) from the
centre of their flops, since placement sees no clock net and leaves a gate beside its enable logic, so the flow places
every gate at the centre of the flops that it clocks before detailed placement (``6fb50a1``). The partition's runs
gained ``linecount``, which kills the one new surviving mutant (``86146a8``).

The figures after the change are from one ``make signoff`` in a clean checkout of commit ``6fb50a1``, empty home, 8
threads, and the own checks in it; the gating-check figures are from the flat clock report of commit ``23afaaf`` on the
same layouts. Its sign-off failed only ``record`` at both levels, since ``runs/signoff.csv`` still held the figures of
release 1.1, and ``levels`` at the top, which follows the partition's verdict. The figures were then recorded with
``signoff run --record`` on those layouts. One ``make signoff`` in a clean checkout of commit ``6ad99ed`` then gave
SIGNOFF PASS at both levels (29 and 30 checks, the kit's extra DRC rules included) with the same figures, the own checks
and ``make handoff`` passed after it, and ``signoff run --release`` on its layouts gave SIGNOFF PASS at both levels.

.. code-block:: text

   SIGNOFF PASS rbf_lanes: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   own-checks: PASS
   signoff exit 0 after 1727 s

``lock`` is not applicable in a clone outside the project folder; in the project folder it passes. The stricter
antenna deck (``make antenna-strict``) on the GDS of that run found no violation at either level
(``antenna_count: rbf_lanes 31 rules, 0 violations``, and the same for ``rbf_top``).

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Cells
     - Registers
     - Standard-cell area (um2)
   * - ``rbf_lanes``
     - 1.1
     - 31,286
     - 4,303
     - 459,946
   * - ``rbf_lanes``
     - 1.2
     - 23,522
     - 4,303
     - 397,702
   * - ``rbf_top``
     - 1.1 and 1.2
     - 6,726
     - 1,427
     - 119,148

The partition loses 7,764 cells and 13.5% of its standard-cell area, about 3,000 multiplexers. The top's RTL is that of
release 1.1. Areas leave out the rings and tables and count plain flops, before the scan flops replace them.

Outline
-------

The floorplan derives both outlines at 52% from the synthesized netlists with the scan flops counted (design plan,
Floorplan). The partition's 460,279 um2 of cells and 176,963 um2 of rings give a core of 1107.36 by 1107.54 um and a
die of 1116.96 by 1115.10 um (1.246 mm2, against 1.366). The top's own cells and tables need 846,351 um2 at 52%, and with
the four partitions, the plain channel of 22.68 um and the south band of 37.8 um its core is 2331.36 by 2525.04 um, with
a spine of 97.44 um and a north band of 234.36 um. Its die is 2340.96 by 2532.60 um (5.929 mm2, against 6.412). The
area check reads 52.0% in the partition and 51.5% in the top at the floorplan, and 55.3% and 54.6% after routing.

Power
-----

Sign-off's ``power`` on the ``workload`` run, by class (``scripts/power_classes.py`` on each run's listing). The
release 1.1 figures are those of its clean-checkout run (runs record ``signoff_release_1_1``).

.. list-table:: Partition
   :header-rows: 1

   * - Class
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - Sequential
     - 7.980
     - 2.950
   * - Clock network, gates included
     - 3.728
     - 1.257
   * - Combinational
     - 1.217
     - 1.173
   * - Rings
     - 5.621
     - 5.621
   * - Total
     - 18.545
     - 11.001

.. list-table:: Top
   :header-rows: 1

   * - Class
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - Sequential
     - 6.699
     - 6.691
   * - Clock network
     - 2.959
     - 2.972
   * - Combinational
     - 0.236
     - 0.230
   * - Tables
     - 0.055
     - 0.055
   * - Four partitions
     - 74.178
     - 44.005
   * - Total
     - 84.126
     - 53.952

Against the goals of 14.0 mW and 66.0 mW the partition has 3.0 mW in hand and the top 12.0 mW. The slot registers now
draw 0.311 mW (window), 0.162 mW (state) and 0.098 mW (next values), against 0.547, 0.441 and 4.605 mW in release 1.1.
The next values were on the free clock and saved the most. These figures hold on the workload's activity, which is
mostly set-up. The design plan (Power) estimates a partition in sustained operation, and no run measures it.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbf_lanes``
     - ``rbf_top``
   * - Setup, ``func`` slow / fast (sign-off)
     - +0.742 / +2.548 ns
     - +0.441 / +2.483 ns
   * - Hold, ``func`` slow / fast (sign-off)
     - +0.215 / +0.067 ns
     - +0.197 / +0.041 ns
   * - Setup, ``shift`` slow / fast (sign-off)
     - +13.046 / +17.216 ns
     - +6.621 / +7.489 ns
   * - Hold, ``shift`` slow / fast (sign-off)
     - +0.215 / +0.067 ns
     - +0.197 / +0.041 ns
   * - Gating checks, worst setup (slow) and hold (fast)
     - +2.528 ns, +0.511 ns
     -
   * - Static drop
     - 0.100%
     - 0.149%

Flat timing across both levels (``make own-checks``): ``func`` setup +0.440 ns slow and +2.456 ns fast, hold +0.197 ns
slow and +0.041 ns fast; ``shift`` setup +6.621 ns slow and +7.489 ns fast, hold +0.197 ns and +0.041 ns. The worst
setup path is still the geometry table read into the slope datapath of the generator (+0.715 ns in release 1.1). The
worst boundary margin is 1.166 ns (``u_lanes0`` inputs, setup, slow), and the worst gating check is the enable of a slot
state gate, formed from the frame counter and the run decision.

The flat clock report at the slow corner:

.. code-block:: text

   Sinks                  count  first ns   last ns   mean ns spread ns
   top                     1290     2.196     2.371     2.284     0.174
   u_lanes0                4307     2.218     2.382     2.296     0.164
   u_lanes1                4307     2.257     2.420     2.335     0.164
   skew over both levels                            0.228 ns (limit 0.7) PASS
     share inside a partition (worst)               0.164 ns (limit 0.3) PASS
     share between levels                           0.174 ns (limit 0.3) PASS
   insertion delay                                  2.424 ns (limit 5.1) PASS
   hold buffer share of cell area                   0.637 %  (limit 10) PASS

   Clock gates  group       gates  sinks     gate clock ns      its sinks ns
   u_lanes0     lane            2    984       1.119-1.130       2.224-2.311
   u_lanes0     next values    24    912       1.686-1.716       2.261-2.364
   u_lanes0     shared          1    299       1.132-1.132       2.218-2.309
   u_lanes0     slot state     24    960       1.702-1.752       2.274-2.382
   u_lanes0     window         24   1152       1.714-1.755       2.256-2.371

A slot gate's clock arrives 0.55 to 0.65 ns before its flops, and the slot flops end within 0.07 ns of the last free
flop. At the fast corner the skew is 0.114 ns and the insertion delay 1.051 ns. ``clock_gates_CORNER.rpt`` lists every
gate.

Placement of the gates (``make gate-distance`` on the placed partition):

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - To their flops' centre, median and worst (um), before
     - After
   * - slot state
     - 24
     - 351, 422
     - 7.2, 14.4
   * - next values
     - 24
     - 314, 415
     - 8.2, 13.2
   * - window
     - 24
     - 214, 252
     - 6.0, 20.7

A slot's flops still spread over 250 to 530 um, since each bit sits by its own slice of the datapath, so a slot gate
drives a subtree of that span.

On the way
----------

.. list-table::
   :header-rows: 1

   * - Pass
     - What failed
     - Cause and fix
   * - RTL
     - every bench run in sign-off's simulator
     - the slot gates were closed in reset, and a simulation that starts with the reset low gives the registers no
       clock for their reset values; each gate is also open in reset, as the lane gates are
   * - first full pass, partition (flow of ``5c94b55``)
     - ``goals`` and ``record``
     - the run read the limits' outline of release 1.0 and the figures of release 1.1; power 11.10 mW, setup +0.896
       ns, hold +0.068 ns
   * - first full pass, top
     - ``lvs`` (partition not yet signed off) and the share inside a partition, 0.309 ns
     - the top's sign-off was started beside the partition's, and was stopped; the flat checks passed with setup
       +0.269 ns and hold +0.041 ns. The share led to the bound of 0.1 ns, and the gate distances to the gate placement
   * - clean checkout of ``6fb50a1``
     - ``record`` at both levels, ``levels`` at the top
     - recorded figures of release 1.1; recorded again, as above

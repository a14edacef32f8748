Power in sustained operation, and the top held to the partition budgets
=======================================================================

The locked limits now judge power, and the static drop at that power, on the steady window of the testbench's
``workload`` run: from the ``steady_start_ns`` to the ``steady_end_ns`` that the run prints, 192,726 to 208,510 ns
(1,894 core cycles at 8.333 ns), in which every lane gives an output in every cycle. The power goals are 75% of
release 1.1's figures on the same window.

Method
------

Release 1.1 was measured by ``scripts/reference_power.sh``. It clones commit ``f77b243`` into a folder of its own,
copies in this checkout's locked limits, and builds the 1.1 layouts there (``make eco-source build/eco/synth.v eco
views``: the partition of release 1.0 and the top after the 1.1 ECO). The partition's bench is pointed at the ECO's
patched copy of the top RTL, bench and cases, which equal the locked bench and cases of this checkout. It then runs
``signoff run signoff/rbf_lanes.toml --only power`` and ``signoff run signoff/rbf_top_eco.toml --only power``. The top
counts each partition at the partition run's figure (``power.macro_mw.rbf_lanes``), as sign-off does by default for a
partition whose own run passed. Release 1.2 was measured by sign-off's power check in the full runs of each level.
Classes come from ``scripts/power_classes.py`` and the open share of the clock gates from
``scripts/gate_activity.py``, both on the runs' own files.

Where the power went
--------------------

With every lane running, the lane gates and the shared gate are open in every cycle of the window. The slot gates
did their work: a slot-state gate opens in 8.3% of the cycles, a window gate in 6.0 to 7.3% and a next-value gate in
0.7%. Yet the 1,152 window flops of release 1.2 as frozen drew 3.23 mW, 2.8 uW each, almost all of it internal power.
Their activity showed why::

    u_lane0.u_logic.u_window.u_slot[3].window_r[17]  CLK 1.65e7/s  D 5.64e7/s  SCD 5.89e7/s

A gated flop's master latch follows its data pin while the clock is held low, and every slot's window flops took the
shared ``next_taps`` of the selected slot, which changes in every cycle. The Liberty internal power of the data pin
(0.022 pJ a rising edge at the typical corner) against that of the clock pin (0.011 pJ) makes the data pins the
larger part. A slot's gate opens only in its own shifting step, where ``next_taps`` equals the slot's own window
shifted by the new sample, so each slot now takes that (commit ``2d2bfdb``, recorded in the RTL freeze). The scan
data pins were looked at too, since a chain neighbour on the free clock toggles them, but they averaged 4.9e6/s on
the window flops and were left alone.

The rings stay at 5.21 mW each, since every cycle of the window writes and reads each ring. The slot-state flops take
the new delay of a different slot in every cycle and keep their 1.57 mW. The flops of the Farrow interpolators and
fraction powers on the free clock (5.7 mW) do work in every cycle.

Figures
-------

.. list-table:: Steady window, typical corner (mW)
   :header-rows: 1

   * - Part
     - 1.1 (``f77b243``)
     - 1.2 as frozen (``6ad99ed``)
     - 1.2 final (``b38e6bb``)
   * - Partition, flops
     - 22.43
     - 15.18
     - 13.26
   * - Partition, clock tree and gates
     - 8.39
     - 3.77
     - 4.01
   * - Partition, logic
     - 9.07
     - 8.74
     - 8.63
   * - Partition, rings
     - 10.41
     - 10.42
     - 10.42
   * - Partition
     - 50.31
     - 38.10
     - 36.32
   * - Top's own part (flops, tree, logic, tables)
     - 17.06
     - 16.99
     - 17.24
   * - Top, with four partitions
     - 218.31
     - 169.39
     - 162.51
   * - Against 1.1
     -
     - 75.7% and 77.6%
     - 72.2% and 74.4%

The figures of 1.1 come from ``scripts/reference_power.sh`` (window 192,726 to 208,510 ns, configurations
``signoff/rbf_lanes.toml`` with the 1.1 bench files and ``signoff/rbf_top_eco.toml`` of commit ``f77b243``). The
column "as frozen" is the layout of commit ``6ad99ed``, measured with ``--only power`` on the partition and on the top
with the partitions left out (16.99 mW), so its top figure is that sum and four partitions at 38.10 mW. The final
column is the clean-checkout run of commit ``b38e6bb`` (layouts of ``73bc687``). The top's own part rose by
0.24 mW with the repair to the partition budgets and the 16 scan stages.

The top's goal of 163.73 mW binds: with its own 17.24 mW it holds a partition to 36.62 mW, and the partition gives
36.32 mW.

The top at the partition pins
-----------------------------

``make partition-budget`` on the layout of ``6ad99ed`` failed, as the design review (G8) had derived:

.. code-block:: text

   partition_budget: func slow 9 over budget, worst u_lanes0/zone_tick setup margin -0.547 ns
   partition_budget: shift slow 16 over budget, worst u_lanes0/scan_out[0] setup margin -1.777 ns
   partition_budget: shift fast 16 over budget, worst u_lanes0/scan_out[0] setup margin -0.596 ns

``zone_tick`` into ``u_lanes0`` and ``u_lanes3`` took 5.55 ns of the top's 5.0 ns: a chain of single-drive buffers
and an inverter of drive 1 driving 0.19 pF across the spine (1.4 ns in one cell). ``cfg_lane_en[1]`` took 5.42 ns
into ``u_lanes2``, 3.4 ns of it in the generator's take decision. The top's repair had no reason to do better, since
it timed the partitions with their real views, against which the paths met. Every scan pin failed in ``shift``,
since the top's scan ports have the same 10 ns budget as the partition's and connected straight to it.

The fixes, each judged on the flat checks of the placed and routed top within minutes:

#. The top's layout stages time the partitions with budget views (``scripts/budget_view.py``): each budgeted port
   arc is the partition's budget counted from its reference clock latency, on the stricter side for the top. The
   worst top part fell to 3.67 ns, and to 3.553 ns in the final layout.
#. Each partition chain starts and ends on a scan stage of the top (``scan_head`` and ``scan_tail`` in
   ``rbf_top``). A first attempt chose existing top flops near the partition pins in the scan stitch, which closed
   the timing but failed sign-off's ``equiv`` and ``rtl``: eight partition inputs then differed from the RTL, and
   ``[[inserted]]`` takes only ports. The stages are therefore in the RTL, and the stitch ties each stage's scan data
   pin to its data input. The 16 flops widened the derived outline by 1.92 um, which failed the width goal, so the
   floorplan now takes the frozen outline from each level's settings.
#. The top's repairs keep 0.5 ns of setup in hand. Stopped at zero slack, they had left single-drive buffers on the
   geometry data nets, and the flat path from ``geometry_data`` into the slope datapath had fallen from +1.205 ns in
   release 1.1 to +0.440 ns.
#. The cells that a reset port reaches through buffers go beside that port. Placement had put the core reset
   synchronizer 2.4 mm from ``rst_core_n``, so its bounded path kept 0.441 ns of its 4.0 ns (1.008 in release 1.1).
   Moving the flops alone was worse (+0.007 ns), since the bypass multiplexer stayed behind and the reset crossed the
   die twice; moving the multiplexers with them gave +1.129 ns.

The top's worst flat setup path in release 1.1 was the geometry table's read into ``geometry_data`` (+0.715 ns).
In release 1.2 as frozen the worst were the reset recovery above and the geometry data path (+0.440 ns), both of
placement and repair, not of the floorplan. The final layout is back at the table read, the path that the tables'
6.8 ns access bounds.

.. list-table:: Flat timing and partition pins
   :header-rows: 1

   * - Figure
     - ``6ad99ed``
     - ``b38e6bb``
   * - Worst top part at a partition pin, ``func`` slow (budget 5.0 ns)
     - 5.547 ns (``zone_tick`` into ``u_lanes0``)
     - 3.553 ns (``cfg_lane_en[0]`` into ``u_lanes0``)
   * - Worst top part at a partition pin, ``shift`` slow (budget 10.0 ns)
     - 11.777 ns (``scan_out[0]`` of ``u_lanes0``)
     - 3.553 ns (``cfg_lane_en[0]`` into ``u_lanes0``)
   * - Flat setup, ``func`` slow
     - +0.440 ns
     - +0.588 ns
   * - Flat hold, ``func`` slow / fast
     - +0.197 / +0.041 ns
     - +0.137 / +0.041 ns

Closing run
-----------

One ``make signoff`` in a clean checkout of ``b38e6bb`` with an empty home (2,004 s on 8 threads), then ``make
handoff`` and ``signoff run --release`` on the same layouts:

.. code-block:: text

   PASS  power        3 of 3 items passed
           note: activity is counted from 192726 to 208510 ns of the run's 208844
   SIGNOFF PASS rbf_lanes: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  power        4 of 4 items passed
   SIGNOFF PASS rbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   partition_budget: func slow 1048 checks on 4 instances, 0 over budget, 0 without a figure
   scan_entry: rbf_top PASS
   own-checks: PASS
   handoff: sdc_check: PASS, model_check: PASS, 2764 figures compared in 4 tables, none on one side only
   --release: SIGNOFF PASS rbf_lanes: 29 passed; SIGNOFF PASS rbf_top: 30 passed

``lock`` has nothing to compare in a clone outside the project folder; it passes in the project folder.

What failed or was not checked
------------------------------

* The window change was taken to the routed partition in one run and judged there, not at placement; the flow
  takes about two minutes.
* The stage flops chosen by the stitch (the first attempt at the scan pins) failed ``equiv`` and ``rtl`` in the top's
  sign-off, as above, and the first layout with the RTL stages failed ``goals`` on its width.
* The top's ``power_mw`` in ``runs/signoff.csv`` was written as the top's own figure of a ``--record`` run plus four
  partitions at the partition's recorded figure, since that run could not count partitions whose GDS had been written
  again after their last full run. The clean-checkout run compared its own figure with it.
* The whole-run power of the final release 1.2 was not measured, since sign-off now judges the window only.
* Glitch power is not counted, as sign-off's activity comes from a run without cell delays.

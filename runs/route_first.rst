First routed layout and sign-off of both levels
===============================================

Both levels were carried from the placed database through the clock tree, repair after the tree, global and
detailed routing on Metal1 to Metal5, fill and the GDS merge (``make route gds views``), and then signed off in full,
the partition first (``make signoff``). From the clock tree on every stage times the ``func`` and ``shift`` modes at
the slow and the fast corner together.

Partition
---------

The tree of ``rbf_lanes`` has 831 buffers below the three clock gates, which are not copied, so each stays at the
head of its branch. The builder reports a latency of 950.5 to 1075.6 ps, a skew of 125.1 ps, a largest slew at a
register of 78.9 ps and 77,883 um of wire (the router's lines are in ``tools/README.rst``, Log excerpts).

Setup met at every stage. Hold was repaired with 0.03 ns of margin and 0.1 ns more at the SRAM clock pins, and took
118 hold buffers in all (about 0.3% of the cell area). Global routing ended with no overflow, and detailed routing with
no violation and no antenna left after the router's own jumpers.

Besides the bench items below, the first sign-off run failed two checks::

    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_reset_sync.second (clk_core)
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 65 ports meet logic with no buffer or pad between: frame_in, lane_in_data[0], ...

The reset crossing is the partition's own ``reset_sync`` and was listed as such, for ``func`` only. The flow had
put no buffer at the ports. The clock tree stage now puts one on every input and output first (98 and 36) and sets
the repairs to keep them. The second run passed both.

Top
---

The core clock runs as a trunk of six ``sg13g2_buf_16`` from the south pin up the spine to the point midway between
the four partition clock pins, and the tree is built from the trunk's last net. The builder takes each partition's
internal latency from its timing view, so the partition pins are clocked early and the top's own registers late. The
builder reports a latency of 241.9 to 1406.8 ps, a skew of 1164.9 ps, a largest slew at a register of 87.2 ps and
29,567 um of wire::

    clock_trunk: clk_core from (1264.8, 0.4) to the split at (1264.6, 1253.9), 1254 um in 6 stages

The 1.16 ns that the builder calls skew is the partitions' internal latency. Measured on the routed top with
extracted wires and the partition views, in ns from the clock pin:

.. list-table::
   :header-rows: 1

   * - Sink
     - Slow corner
     - Fast corner
   * - ``u_lanes0`` and ``u_lanes3`` clock pins (south)
     - 1.05
     - 0.46
   * - ``u_lanes1`` and ``u_lanes2`` clock pins (north)
     - 0.88
     - 0.40
   * - Partition internal latency (views, by input slew)
     - 0.78 to 1.41
     - 0.33 to 0.67
   * - Table SRAM clock pins
     - 1.73 and 1.74
     - 0.75
   * - Top registers (1,271)
     - 1.87 to 2.01
     - 0.82 to 0.87

The north partitions are clocked 0.07 to 0.17 ns before the south ones, within the 0.3 ns that the plan allots
between the partitions and the top. Flat skew across both levels was not measured in this run.

A repair after the tree took out the buffer of ``rst_core_n`` that ``buffer_ports`` had kept, and sign-off failed
``port_buffers`` on that port. With ``set_opt_config -keep_port_buffers 1`` the buffer stays. The first GDS of the top
also had an empty ``rbf_lanes`` cell drawn from a dummy macro, because KLayout read the partition's LEF path from the
DEF's folder. The merge script now passes absolute paths.

Global routing ends over the reduced capacity of the 0.3 layer adjustment, and under the real one: 386 gcell edges
exceed the adjusted capacity by 676 tracks, all with free tracks, and the tightest area, from (1137.6, 2404.8) to
(1166.4, 2433.6) um, asks for 106% of what detailed routing can fill.

This is the north band where the table data meet the register port, as at placement. Detailed routing finished with
no violation, so the adjustment was left as it is.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbf_lanes``
     - ``rbf_top``
   * - Setup slack, sign-off, worst mode and corner
     - +1.001 ns
     - +0.778 ns
   * - Hold slack, sign-off
     - +0.056 ns
     - +0.030 ns
   * - Hold buffers
     - 118
     - 174
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Cell area
     - 555,800 um2
     - 160,690 um2 (partitions aside)
   * - Wire
     - 1.44 m
     - 1.21 m
   * - Power, workload
     - 17.7 mW
     - 80.7 mW

.. list-table:: Failed items of sign-off, first run and last run
   :header-rows: 1

   * - Item
     - First run
     - Last run
   * - ``rbf_lanes`` crossings
     - reset of ``reset_sync`` unlisted
     - pass
   * - ``rbf_lanes`` electrical
     - 65 ports without a buffer
     - pass
   * - ``rbf_top`` electrical (short run)
     - ``rst_core_n`` without a buffer
     - pass
   * - ``gatesim`` test ``regport``, both levels
     - fails from every start state
     - pass
   * - ``rbf_lanes`` mutants
     - 83.3% caught
     - 83.3% caught (open)
   * - ``rbf_top`` levels
     - the partition's run failed
     - the partition's run is open (open)

The ``regport`` netlist simulations read a table word that the bench had never written, whose value follows the
random start state of the SRAM models. The bench now writes that word. The RTL of ``slot_step`` changed at the same
time, so both levels were rebuilt from synthesis and signed off again, and the figures above are those of that build.
The last runs give ``SIGNOFF OPEN`` at both levels: the partition on its mutant score, and the top only on the level
below it. Not checked: flat timing and flat skew across both levels, and the stricter antenna deck at the top.

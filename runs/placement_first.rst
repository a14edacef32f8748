First placement of both levels
==============================

Both levels were synthesized from the first full RTL and carried through the floorplan, the power grid, the scan
flop swap, global placement, scan stitching and detailed placement at the real clock of 8.333 ns (``make place``).

Synthesis gave 31,260 cells and 4,303 registers for ``rbf_lanes`` and 6,617 cells and 1,410 registers for
``rbf_top`` with the partitions as black boxes, against estimates of 17,000 and 12,000. The plan's section on sizes
gives the breakdown. Setup met at both levels with ideal clocks, so no RTL path had to be cut.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbf_lanes``
     - ``rbf_top``
   * - Die
     - 1169.76 x 1168.02 um
     - 2529 x 2661 um
   * - Utilization at the start
     - 0.519
     - 0.375 (planned 0.52)
   * - Setup WNS, slow corner
     - +0.88 ns
     - +0.79 ns
   * - Hold WNS before repair
     - -0.39 ns
     - -0.69 ns
   * - Scan chains
     - 2 (2,151 and 2,152 flops)
     - core 1,271, ``clk_reg`` 139, and the 8 partition chains

The worst partition path has 33 levels of logic and 1.0 ns of slack. The ring read paths (macro clock to output about
6.8 ns at the slow corner) keep 0.75 to 1.0 ns, with the read data registers in the first rows beside the macro pins.
The hold misses are into the SRAMs, whose hold time is 0.7 ns; hold is repaired after the clock tree.

At the top the spine was first 120 um wide. The trial global route then put 2,413 spine edges over the reduced
capacity. At 180 um 307 edges remained over the reduced capacity and none over the real one, at the north band where
the table data meet the register port (congestion report, usage 42 against a capacity of 33 at x = 1170 um).

The top's utilization misses the plan's 52%. The floorplan check reports it::

    FAIL utilization: 0.375 of 1167425 um2 at the start, planned 0.52

The partitions fix the die's width and the tables the north band's height, and the top has 6,617 cells against
12,000 estimated. The plan records the miss and the change of architecture that would mend it.

Not run: clock tree, routing, DRC, the fast corner.

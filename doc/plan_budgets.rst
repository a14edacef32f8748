Partition port budgets
----------------------

Every partition input and output is registered at the partition's edge, and every top signal that meets a
partition port is launched or captured by a top register. A path across the boundary therefore runs from one
register to one register through a partition pin. In ``func`` it has the core period less the setup
uncertainty, 8.333 - 0.25 = 8.083 ns, and the budget shares this time between the two levels. Both levels count
their share from the mean clock arrival at their own registers, as the constraints do with ``at_mean_arrival``.

The partition's share is the same in all four placements. Its pins sit at the middle of the spine-facing edge and
its port registers are placed beside them, and R0 and MY mirror the block about an upright axis, which changes no
distance inside it. Everything that differs between the placements falls on the top's side. The north partitions
lie a partition height (1.2 mm) further from the south band than the south ones, the south partitions lie as far
from the generator in the north band, and lanes at the west and east ends of the south edge are up to half the die
width from the spine. The top therefore gets the larger share, sized for the farthest partition from each source.

.. list-table:: Delay of a boundary path at the slow corner, after placement
   :header-rows: 1

   * - Part of the path
     - Input (top to partition)
     - Output (partition to top)
   * - Partition, measured
     - pin to port register 0.18 ns, and its setup 0.39 ns
     - port register clock to output into the pin and its 20 fF load: 0.87 ns
   * - Partition, room kept
     - hold cells at the port registers, clock spread inside the partition
     - clock spread inside the partition
   * - Top, measured
     - launch register to the farthest partition pin (the generator in the north band to a south partition's
       update pins): 2.44 ns
     - partition pin to the south band's capture register: 0.9 ns, and its setup 0.51 ns
   * - Top, room kept
     - 0.3 ns of clock skew between the top's sinks and the partitions, 5% derates, buffering after the tree
     - the same

The split is 60% of the period to the top and 40% to the partition, on inputs and outputs alike.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - Mode
     - Port
     - Arrival or requirement
     - Value
   * - ``func``
     - every input but ``clk_core`` and ``rst_core_n``
     - input delay, ``-max``
     - 0.6 T = 5.0 ns
   * - ``func``
     - every input but ``clk_core`` and ``rst_core_n``
     - input delay, ``-min``
     - 0.0 ns
   * - ``func``
     - every output
     - output delay, ``-max``
     - 0.6 T = 5.0 ns
   * - ``func``
     - every output
     - output delay, ``-min``
     - 0.0 ns
   * - ``shift``
     - every input and output
     - input and output delay, ``-max`` and ``-min``
     - 10.0 ns and 0.0 ns
   * - both
     - ``rst_core_n``
     - input delay 0.0 ns, then ``set_max_delay -ignore_clock_latency`` and no removal check
     - 4.0 ns (``func``), 20.0 ns (``shift``)

The partition keeps 3.08 ns of its 40% after the uncertainty on each side, of which it uses under 0.9 ns, and the
rest pays for the hold cells and its own clock spread. The top keeps 5.0 ns and uses up to 2.44 ns at placement.

The minimum delays of 0.0 ns carry the hold check across the boundary. A partition input may change as early as
the partition's mean clock edge, so the partition pads its own port registers for hold against that. In return the
top must not change a partition input before the partition's mean clock edge. Where its launch register is clocked
earlier than that by more than the register's fastest clock to output and wire, the top adds the hold cells on its
own side. A partition output changes no earlier than the clock to output of its register, and the top holds its
capture registers against that.

In ``shift`` every port of both levels has 10 ns of the 40 ns period each way. The scan data pass straight from the
top's scan ports to the partitions' scan ports, so a chain's partition and top parts together use well under it.

``rst_core_n`` is asynchronous to the registers it clears. In ``func`` it reaches only the first two stages of the
partition's ``reset_sync``, so its wire is bounded to half a core period. In ``shift`` the synchronizer is bypassed
and the port drives every clear pin of the partition, so its tree is bounded to half a shift period. Removal against
the asynchronous port is not checked in either mode.

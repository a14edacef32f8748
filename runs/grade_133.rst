Release 1.3.2, the 133 MHz grade
================================

Release 1.3.2 signs off the routed top of release 1.3.1 and the partition of release 1.3 with ``clk_core`` at 7.5 ns as
well as at 8.333 ns (design plan, Release 1.3.2: a 133 MHz grade). This record gives the first run at 7.5 ns, each
attempt at the change and the figures before and after. The closing run's figures are in the last section.

First run at 7.5 ns
-------------------

The first run took the layouts as they stand: the partition signed off as ``rbf_lanes_133``, and the routed 1.3.1 top
as ``rbf_top_133`` with its files pointed at ``build/eco`` (a scratch copy of the configuration, at commit
``f5db50c``), with ``make own-checks-133``'s flat timing on both. The bench ran at ``+period_ns=7.5``.

.. list-table::
   :header-rows: 1

   * - Check at 7.5 ns
     - Partition
     - 1.3.1 top
     - Flat, both levels
   * - setup, slow corner
     - +0.005 ns
     - −0.006 ns (3 of 3,440 endpoints, −0.014 ns in all)
     - ``func`` −0.007 ns (TNS −0.014 ns), ``shift`` +6.552 ns
   * - setup, fast corner
     - 
     -
     - ``func`` +2.405 ns, ``shift`` +7.468 ns
   * - hold
     - +0.062 ns
     - +0.044 ns
     - ``func`` and ``shift``: +0.190 ns slow, +0.044 ns fast
   * - power on the steady window
     - 40.29 mW of 41.92 (margin 1.63 mW)
     - 180.94 mW of 181.91 (margin 0.97 mW), own share 19.78 mW
     -
   * - static drop
     - 0.098% of 1.5%
     - 0.222% of 1.5%
     -
   * - top's part at the partition pins
     -
     -
     - 3.366 ns of 4.5 (``cfg_lane_en[1]`` into ``u_lanes0``), ``scan_en`` 12.457 ns of 14.0

Every failing path is of one class: the geometry table's read data into its read register. The zone table's worst read
keeps +0.115 ns and the rings' worst read +0.089 ns flat (``u_lanes2/u_lane0.u_ring.u_mem/B_DOUT[7]``). The partition's
worst path, +0.005 ns in its own sign-off and flat, runs in the fraction powers
(``u_lane0.u_logic.u_powers.power2_q[1][3]`` to ``g2[16]``), and the next ones in the Farrow products (+0.023 ns). The
bounded classes keep their margins: ``rst_core_n`` +0.85 ns at the top and +0.91 ns in the partition against 3.6 ns,
and the register port crossing +5.75 ns against 7.2 ns.

Failing paths
~~~~~~~~~~~~~

Each failing bit leaves the table's output pin on the table's bottom edge, enters a repair buffer in the row below, and
runs on Metal5 along the row to its read register. The launch is the table's clock pin on its own leaf
(``clkbuf_leaf_81``, 2.365 ns late arrival), and the capture is the register's leaf at 2.189 to 2.191 ns early arrival.
Figures are at the slow corner, flat, with the 5% derates.

.. list-table::
   :header-rows: 1

   * - Bit
     - Slack sign-off / flat
     - Table clock to output, at the load of its pin
     - Pin to buffer
     - Buffer to register
     - Capture leaf
   * - 32
     - −6.2 / −6.6 ps
     - 6.794 ns at 11.0 fF
     - 13.1 um Metal2, 0.5 um Metal1
     - ``max_cap2146`` (``sg13g2_buf_8``), 51.5 fF: 252.8 um Metal5, 6.8 um Metal2 to Metal4; 257 um apart
     - ``clknet_leaf_90``
   * - 2
     - −5.9 ps flat
     - 6.792 ns at 9.9 fF
     - 14.2 um Metal2, 0.5 um Metal1
     - ``max_cap2145`` (``sg13g2_buf_8``), 54.8 fF: 352.2 um Metal5, 0.8 um Metal4; 355 um apart
     - ``clknet_leaf_86``
   * - 4
     - −2.0 ps flat
     - 6.793 ns at 10.4 fF
     - 18.3 um Metal2, 0.5 um Metal1
     - ``rebuffer416`` (``sg13g2_buf_8``), 49.7 fF: 289.0 um Metal5, 1.1 um Metal2 to Metal4; 293 um apart
     - ``clknet_leaf_86``

The table's clock to output rises about 2.3 ps a femtofarad of its pin's load here, and 8.0 fF of each pin's load is the
buffer's input. The rest, 1.9 to 3.0 fF, is the stub straight down to the buffer in the row below, so no route makes it
shorter. A route on Metal5 would add two via stacks to it. The buffer's wire already runs on Metal5 for over 97% of its
length, within 1% of the distance between buffer and register. A reroute can therefore gain under 1 ps on any bit,
and none was tried. A spare buffer is never put on a macro output (design plan).

The read register's eight leaves (``clknet_leaf_82`` to ``_90``, all ``sg13g2_buf_4``) reach their registers within
16 ps of each other, and the three nearest later leaves gain 4 to 13 ps before the wire that a moved pin brings. A leaf
buffer's delay rises about 2 ps a femtofarad at the slow corner, so the load that a moved pin adds to its new leaf
delays that leaf by more than the spread between leaves. That is what the change uses.

Attempts
--------

Each attempt was made by the stages of release 1.3.1 on the rebuilt 1.3.1 top (``make`` with ``ECO`` set to a scratch
folder and the attempt's file as ``ECO_CHANGE``), with the two ``REVISION`` moves of the final change, and judged by
sign-off's ``parasitics`` and ``slack`` of ``rbf_top_133`` pointed at it, and by flat timing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Moves
     - Result at 7.5 ns, slow corner
     - Decision
   * - A
     - bit 32 to ``leaf_89`` (the nearest later leaf, 47 um); bit 2 to ``leaf_82`` and bit 22 back to ``leaf_86``;
       bit 4 to ``leaf_83`` and bit 16 back to ``leaf_86``, so that each leaf keeps its count
     - −10.1 ps at bit 32; bits 2 and 4 +57 and +60 ps. The four swapped wires, 90 to 120 um each, raised the
       capacitance of ``clknet_7_13`` (the level above the table's clock leaf and leaves 82 to 85) from 42.5 to
       51.6 fF by coupling, and the table's clock pin arrived 20 ps later, which took more from bit 32 than its
       new leaf gave
     - keep new wires away from the table's clock branch
   * - B
     - bit 32 to ``leaf_89``; bit 35 from ``leaf_87`` to ``leaf_86``
     - +7.3 ps at bit 32 (sign-off +7.7 ps); bits 2 and 4 +17.8 and +21.3 ps; ``clknet_7_13`` unchanged
     - short of the +10 ps margin at bit 32
   * - C
     - bit 32 to ``leaf_86``, 290 um west
     - sign-off +20.4 ps, every read bit at +18.5 ps or more; ``leaf_86`` 110 ps later; clock-pin slew 126.7 ps at
       the typical corner against the limit of 150 ps, flat skew 0.196 ns
     - rejected for the slew and the leaf's delay
   * - D
     - bit 32 to ``leaf_88``, 100 um west; bit 35 from ``leaf_87`` to ``leaf_86``
     - sign-off +18.1 ps; bits 2, 4 and 32 +17.7, +21.2 and +28.7 ps flat; clock-pin slew 72.0 ps; skew as before
     - the change (``eco/132/change.tcl``)

The change
----------

Attempt D moves two clock pins and the two ``REVISION`` read inputs of bits 0 and 1 (``_10306_/B2`` to the tie-low of
bit 0, ``_10323_/B2`` to the tie-high of bit 1). The first stage lists four moved pins and eight touched nets, the
routing stage rerouted them with no antenna fault, and ``scripts/eco_wires.py`` found every other net and cell as in
the start, with Metal1 to Metal5 and Via1 to Via4 changed and Cont and TopVia1 to TopMetal2 held.

.. image:: img/rbf_top_132_change.png

The picture shows the read register's row under the geometry table: the touched clock wires in red and the moved
registers in black (bit 35 left, bit 32 right).

.. list-table:: The touched leaves, before (1.3.1) and after (1.3.2)
   :header-rows: 1

   * - Leaf (``sg13g2_buf_4``)
     - Sinks after
     - Wire capacitance
     - Read data setup at 7.5 ns, slow
     - Next stage setup at 7.5 ns, slow
     - Hold at the fast corner
   * - ``leaf_86``
     - bits 2, 4, 13, 17, 29, 30, 31 and 35
     - 13.0 to 24.8 fF
     - bit 2 −5.9 to +17.7 ps, bit 4 −2.0 to +21.2 ps, bit 13 +23.7 to +47.7 ps, bit 17 +20.7 to +44.3 ps, the rest
       +138 ps or more
     - 34 to 43 ps less, worst bit 29 +0.241 to +0.204 ns
     - data pins 2.200 ns or more, next stages +0.215 ns or more (up to 11 ps better)
   * - ``leaf_87``
     - bits 34 and 36 to 40
     - 11.9 to 11.3 fF
     - 5 to 7 ps less, worst bit 34 +0.138 ns
     - up to 8 ps more
     - next stages +0.283 ns or more (up to 24 ps less, bit 36)
   * - ``leaf_88``
     - bits 32, 41 to 45 and 47
     - 14.2 to 34.2 fF
     - bit 32 −6.6 to +28.7 ps, the rest 35 to 38 ps more, worst bit 44 +0.163 ns
     - 55 to 57 ps less, worst bit 41 +0.528 ns
     - data pins 2.201 ns or more, next stages +0.243 ns or more (up to 19 ps better)
   * - ``leaf_90``
     - bits 53 to 58
     - 14.2 to 13.9 fF
     - 5 ps less, worst bit 55 +0.138 ns
     - 4 ps more
     - next stages +0.218 ns or more (up to 17 ps less, bit 58)

Every leaf keeps at least six sinks, so no leaf buffer is left without a load. The worst read bit is now bit 2 at
+17.7 ps flat, and the worst next stage of the read register +0.204 ns. The scan inputs of the moved and delayed
registers are on the same clock pins, and flat timing in ``shift`` keeps +0.044 ns of hold at the fast corner. The
sign-off figures of the change at both periods are in the next section.

What failed on the way
----------------------

* The first sign-off of the 1.3.1 top at 7.5 ns ran before the patched copy of the sources and the partition's
  133 MHz run existed, so its bench, power and level checks could not run. Its timing stands; power and static drop
  come from a second run with the copy in place (``first_133``, the same scratch configuration).
* Attempt A showed that new clock wires beside the table's clock branch delay the table's launch by coupling, which
  the leaf figures alone did not predict.
* Two scratch attempts run side by side both rewrote the flow's tool-version stamp, and one stopped. They were run one
  after the other.
* The first clean-checkout run (``4265b75``) failed ``rbf_top_132``'s power goal at 178.98 mW: without a named report,
  sign-off took the partition's power from its 133 MHz run (four times 40.29 mW in place of 36.26 mW). Every top
  configuration now names the partition run of its own grade, and the run was made again on ``f0bd655``.

Closing run
-----------

The closing run is a clean checkout of ``f0bd655`` with an empty home and 8 threads: ``make signoff`` (31.5 minutes,
two sign-off runs at a time), then ``make handoff`` (7 minutes), ``signoff run --release`` of the four configurations
and the stricter antenna deck on the partition and the changed top. The line of ``make eq-top`` below is the
project's figure line, which ``tools/eq_figures.py`` wrote later from that run's report of the proof; the run itself
printed only the checker's verdict.

::

    start-digest rbf_lanes: PASS 77408 instances and 12 layers as in eco/start/rbf_lanes.digest (162d3e1)
    start-digest rbf_top: PASS 32743 instances and 16 layers as in eco/start/rbf_top.digest (162d3e1)
    start-digest rbf_top: PASS 32743 instances and 36 layers as in eco/132/start/rbf_top.digest (5e7fc76-inputs)
    eco_change: 32743 cells kept, 4 pins moved, 8 nets touched, 0 of them new
    eco_wires: layers changed Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    eco_wires: layers held Cont TopVia1 TopMetal1 TopVia2 TopMetal2
    SIGNOFF PASS rbf_lanes: 29 passed
    SIGNOFF PASS rbf_lanes_133: 29 passed
    PASS  frozen       12 of 12 items passed
          note: clock_tree: frozen.except allows 2 changes
    SIGNOFF PASS rbf_top_132: 31 passed
    SIGNOFF PASS rbf_top_133: 30 passed
    flat_timing: func slow setup WNS    0.005 ns TNS      0.000 ns PASS        (133 MHz)
    endpoint_margin: func slow 64 endpoints, worst u_gen.geometry_data[2]$_DFF_P_/D 0.0177 ns, 0 under the margin of 0.010 ns PASS
    u_reg_core.g_revision[0].u_bit.low  1'b0  183625 cycles  0: 183625  1:      0  PASS
    _05601_                             1'b1  183625 cycles  0:      0  1: 183625  PASS
    eq-top: EQUIVALENT in 7.9 s, 1133 compare points (169 outputs, 0 register inputs, 964 box pins), registers 1436 and 1460, 6 boxes, 22588 fill and decap cells dropped, 1 load cells let off, 227 MB
    own-checks-132: PASS
    own-checks-133: PASS
    model_check: PASS, 4155 figures compared in 6 tables, none on one side only, at most 11.4 ps optimistic and 24.8 ps pessimistic
    model_check: PASS, 2073 figures compared in 3 tables, none on one side only, at most 11.4 ps optimistic and 14.8 ps pessimistic

.. list-table:: Before (release 1.3.1, the first run) and after (release 1.3.2, the closing run)
   :header-rows: 1

   * - Figure
     - 1.3.1 at 8.333 ns
     - 1.3.1 at 7.5 ns
     - 1.3.2 at 8.333 ns
     - 1.3.2 at 7.5 ns
   * - top's setup slack, sign-off
     - +0.827 ns
     - −0.006 ns
     - +0.851 ns
     - +0.018 ns
   * - setup slack flat, ``func``, slow
     - +0.826 ns
     - −0.007 ns
     - +0.838 ns
     - +0.005 ns (the partition's fraction powers)
   * - worst bit of the geometry read register, flat
     - +0.826 ns
     - −6.6 ps
     - +0.851 ns
     - +17.7 ps
   * - hold, sign-off and flat, fast
     - +0.044 ns
     - +0.044 ns
     - +0.043 ns
     - +0.043 ns
   * - top's power (own share)
     - 162.85 mW (17.82)
     - 180.94 mW (19.78)
     - 162.86 mW (17.82)
     - 180.94 mW (19.78)
   * - static drop, top
     - 0.200%
     - 0.222%
     - 0.200%
     - 0.222%
   * - clock skew, flat slow; clock-pin slew, typical
     - 0.163 ns; 57 ps
     - as at 8.333 ns
     - 0.163 ns; 72 ps
     - as at 8.333 ns

The partition is unchanged: +0.838 and +0.005 ns of setup, +0.062 ns of hold, 36.26 and 40.29 mW, 0.088% and 0.098%.

``signoff run --release`` on the same layouts gave SIGNOFF PASS for ``rbf_lanes`` (29), ``rbf_lanes_133`` (29),
``rbf_top_132`` (31) and ``rbf_top_133`` (30), and the stricter antenna deck found 0 violations on the partition and on
the changed top (``antenna_count: rbf_top 31 rules, 0 violations, 0 within 220 PASS``). The release runs and the deck
took 18 minutes side by side.

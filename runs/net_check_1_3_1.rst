Nets of the release 1.3.1 change against the RTL
================================================

The 1.3.1 change joins spare cells of the routed 1.3 top to nine of its nets. These nets had been found by matching
signatures of the netlist's nets under random register states, which shows no more than a likely match. Each is now
compared with the RTL signal that it stands for, in every core clock cycle of the top testbench, by ``make
net-check`` (``scripts/net_check.py`` with the table ``eco/nets.tsv``).

Run
---

The netlist was ``build/flow/rbf_top/final.v`` of the clean build of release 1.3 (``162d3e1``, sha256 beginning
``78d06dbda4259603``), with the four partitions as RTL. The cases were realign, regport, resets, random, frames and
restart, each from an all-zero and an all-one start state on both models (24 runs). The RTL testbench and the
netlist testbench passed in every run. Both resets are released at cycle 145 of each case, and every signal was known
from cycles 174 to 177. With 4 threads the check took 45 to 56 s in three runs, both builds included.

Within the compared cycles the cases gave 73 cycles with a misplaced marker, 31 realignments (19 of them while
locked), 11 STATUS writes (1 with bit 7 set and 10 with it clear), 31 STATUS reads, 451 register reads (188 of them
of table words) and 4,602 cycles of core reset after the first release.

Results
-------

::

    _00334_                             u_frame.realign && u_frame.locked  183442 cycles  0: 183423  1:     19  PASS
    u_frame.locked                      u_frame.locked                     183442 cycles  0: 140393  1:  43049  PASS
    _05582_                             u_reg_core.status_write            183442 cycles  0: 183431  1:     11  PASS
    u_reg_core.data[7]                  u_reg_core.data[7]                 183442 cycles  0: 131198  1:  52244  PASS
    _01143_                             u_reg_core.address == 16'h0002     183442 cycles  0: 178606  1:   4836  PASS
    _04986_                             u_reg_core.register_value[7]        74148 cycles  0:  69063  1:   5085, 0 at u_reg_core.address == 16'h0002 in 4836  PASS
    net1397                             u_reg_core.rst_n                   183442 cycles  0:   4602  1: 178840  PASS
    u_reg_core.g_revision[0].u_bit.low  1'b0                               183442 cycles  0: 183442  1:      0  PASS
    _05612_                             1'b1                               183442 cycles  0:      0  1: 183442  PASS
    net_check: PASS

The check was seen to fail on bad input. With ``_00335_`` (the complement of ``u_frame.realign``) in place of
``_00334_`` in a copy of the table it gave::

    _00335_                             u_frame.realign && u_frame.locked  183442 cycles  0: 183423  1:     19  FAIL 183430 mismatches, first in realign cycle 177: net 1, RTL 0
    net_check: FAIL

With the frames case alone, two nets take a value too rarely and fail::

    _00334_                             u_frame.realign && u_frame.locked   10524 cycles  0:  10522  1:      2  FAIL takes a value fewer than 3 times
    net1397                             u_reg_core.rst_n                    10524 cycles  0:      0  1:  10524  FAIL takes a value fewer than 3 times

A missing netlist ends the script with exit code 2 (``net_check: CANNOT RUN no file ...``).

Not checked
-----------

* The partitions ran as RTL, so the partition netlist was not simulated here. None of the nine nets lies in it.
* The cases hold one STATUS write with bit 7 set. ``u_reg_core.data[7]`` takes both values many times, and the strobe
  ``_05582_`` is high in 11 cycles.
* The simulator has two states. Unknown values are approximated by the two start states, so a net that depends on an
  uninitialized register in a way that gives the same value from both states would be taken as known.
* The change also uses ``scan_clk_core_10`` (the output of the spare flop ``spare_03_flop_0``, which becomes
  ``STATUS.realigned``) and ``spare_04_tiehigh_0_out`` (a spare tie-high). They carry no RTL signal of 1.3 and are not
  in the table.
* The netlist after the change was not simulated.

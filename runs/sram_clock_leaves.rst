SRAM clock pins on leaf cells of their own
==========================================

The first routed layout passed detailed routing with no violation, and the
sign-off timing run (slack, electrical and clocks) passed, but the clock-pin
slew at tt_025C_1v80 stood 1 ps under its limit:

.. code-block:: text

   slew/func/tt_025C_1v80  148.84 ps (at most 150), u_sequencer.ctx_threshold[18]$_DFFE_PP0P_/CLK; 0 of 7584 pins over
   figures: period_ns=13.333 setup_slack_ns=0.81546 hold_slack_ns=0.10141

That register shared clknet_leaf_105_core_clk with the clock pin of prev,
which the tree stage had hung on the nearest register leaf. Each SRAM pin
added its own load and up to 160 um of wire to a leaf that the tree builder
had sized without it. Each SRAM clock pin now gets a copy of the nearest leaf
cell, driven from that leaf's parent net and placed at the pin, so its
arrival stays at the leaves' level and no register leaf carries it.

=======================================  ===============  ================
figure                                   pins on leaves   own leaf cells
=======================================  ===============  ================
clock-pin slew, tt_025C_1v80 (sign-off)  148.8 ps         121.9 ps
clock skew (sign-off)                    0.324 ns         0.361 ns
port skew (sign-off)                     0.149 ns         0.186 ns
worst setup slack (sign-off)             +0.815 ns        +0.824 ns
worst hold slack (sign-off)              +0.101 ns        +0.100 ns
router violations                        0                0
=======================================  ===============  ================

Both columns are sign-off runs with only slack, electrical and clocks on the
final layout. The flow's own clock checks passed on the second layout at
ss, ff and tt in both modes: every SRAM clock pin and port register within
0.3 ns of the mean arrival, and the worst clock-tree pin at 0.343 ns against
the 0.4 ns limit at ss.

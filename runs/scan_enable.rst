Timing of the scan enable
=========================

Both modes hold ``scan_en`` by case analysis, at 0 in ``func`` and at 1 in
``shift``, so neither the flow nor sign-off times the net. It drives the
scan enable (``SCE``) of every scan flop and the test enable of every clock
gate. After the last shift edge the tester lowers it, and it must settle at
every one of those pins before the capture edge. After capture it rises and
must settle again before the next shift edge.

It was timed on the final layout of run 9 (``build/srch/final`` at revision
``72b4e07``) with ``scripts/scan_enable_timing.tcl`` in the router's Tcl
shell, at ss_100C_1v60 and ff_n40C_1v95, one corner a session. Each session
reads the shift constraints, removes the case analysis on ``scan_en`` and
gives it the budget that the shift mode gives every input: at most 5.3 ns
and at least 0 ns after the mean clock arrival, against each clock. A pin is
judged against its own clock only. While the check was set up, the script
extracted the parasitics itself with the kit's maximum RC rules at ss and
minimum RC rules at ff, after setting the kit's cut resistances on the
technology (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm). It was
also run on the SPEF that the sign-off command wrote for the same layout
(``signoff run --only slack,clocks``), and both are shown below as "own RC"
and "sign-off RC". The script now reads the final stage's SPEF of each
corner, which equals sign-off's, so ``make check_scan_enable`` (part of
``make`` and ``make signoff``) gives the sign-off RC column, and fails if
either corner fails.

Tree
----

``scan_en`` has a buffer tree of its own. It reaches 7,610 pins: the
``SCE`` of 7,584 scan flops (7,504 on ``core_clk``, 80 on ``reg_clk``) and
of 26 ``sdlclkp`` clock gates. Every instance with a scan-enable pin is on
the tree, the tree has no other load, and every pin sees ``scan_en``
through an even number of inverters.

=============================  ==========================================
item                           value
=============================  ==========================================
cells                          1,435: 867 buffers (``buf_1`` to ``buf_8``,
                               ``clkbuf_4``, ``clkbuf_8``) and 568
                               inverters (``inv_1`` to ``inv_8``,
                               ``clkinv_8``)
nets                           1,436, the port's net included
cells in series                up to 25
largest fanout                 18
worst slew, ss / ff            0.314 / 0.149 ns against the SDC's 0.4 ns
least capacitance slack, ss    0.067 pF (0.014 pF against 0.082 pF)
fanout limit                   none in the SDC or the Liberty
=============================  ==========================================

The timer reports no slew or capacitance violation on any net of the tree
at either corner.

Arrivals
--------

Arrivals count from the shift edge that launches ``scan_en``, taken at the
mean clock arrival as the budget is, so they hold the 5.3 ns (or 0 ns)
budget and the tree. The needed edge is the earliest capture edge after
that shift edge that still meets every pin's setup, or clock-gating setup,
with its own clock latency, 0.4 ns uncertainty and the 5% derates of the
constraints.

=====================================  ================  ================  ================  ================
figure (ns)                            ss, own RC        ss, sign-off RC   ff, own RC        ff, sign-off RC
=====================================  ================  ================  ================  ================
latest arrival, falling                12.187            12.100            7.684             7.700
latest arrival, rising                 11.147            11.003            7.778             7.772
earliest arrival                       1.613             1.570             0.573             0.567
capture edge needed                    13.846            13.817            8.532             8.539
margin at one shift period (40 ns)     26.154            26.183            31.468            31.461
hold slack, change at the edge         1.691             1.665             0.533             0.531
=====================================  ================  ================  ================  ================

The latest arrival is at ``u_sttd.pair_hyp[4]$_DFFE_PP_/SCE`` and the
earliest at ``u_correlator.g_lane[12].u_lane.hold_i[5]$_DFFE_PP_/SCE`` in
all four sessions. The needed edge is set by the clock gate
``u_report.u_copy_gate.u_cell``, except at ff with the flow's own RC, where
``u_sttd.separate$_DFF_PP0_/SCE`` sets it. The gate's
clock arrives at 2.13 ns at ss, 1.8 ns ahead of the reference register, so
the budget counted from the mean arrival costs it that much:

.. code-block:: text

   capture edge needed after the launching edge: 13.846 ns, at u_report.u_copy_gate.u_cell/SCE (sky130_fd_sc_hd__sdlclkp_2)
   shift period 40.000 ns: 1 period(s) between the last shift edge and the capture edge, margin 26.154 ns
   hold with scan_en changing at the edge: worst slack 1.691 ns at u_correlator.g_lane[12].u_lane.hold_i[5]$_DFFE_PP_/SCE
   scan enable: PASS

The tester must therefore leave one shift period between the last shift
edge and the capture edge, and one between the capture edge and the next
shift edge. At 40 ns that leaves 26.15 ns at ss. A capture edge one
functional period (13.333 ns) after the last shift edge would come 0.51 ns
too early at ss. ``scan_en`` may change at the shift edge itself, because
the earliest arrival meets hold at every pin by 0.53 ns at ff.

Bound of the check
------------------

The script fails when the needed edge lies beyond one shift period of the
clock at that pin, or beyond ``SCAN_ENABLE_PERIOD_NS`` where that is set,
when any pin fails hold with ``scan_en`` changing at the edge, or when the
timer reports a slew or capacitance violation on the tree. It also fails
when it finds no scan-enable pin, a pin without an arrival, a load that is
no scan enable, an instance with a scan enable off the tree, an inverted
pin, a tree net without wire capacitance, or a limit line that it cannot
read. It was seen to fail with a shift period of 10 ns given by variable:

.. code-block:: text

   bound 10.000 ns: slack -3.846 ns
   FAIL u_report.u_copy_gate.u_cell/SCE needs the capture edge 13.846 ns after the launching edge, beyond the bound of 10.000 ns
   scan enable: FAIL, 1 findings

Not checked
-----------

- The typical corner was not run.
- A ``scan_en`` change launched on one clock and caught on the other was
  left out. The tester must keep the budget against the last shift edge
  of both ``core_clk`` and ``reg_clk``.
- Couplings are timed as grounded capacitance, so crosstalk is not
  counted.
- No simulation with delays was run. The scan shift simulation has no
  delays and holds ``scan_en`` high throughout.
- Capture is timed in ``func`` with ``test_mode`` at 0. If the tester
  keeps ``test_mode`` high through capture, the reset pins drive the
  clears directly, and that case has not been timed.
- Up to release 1.1 the timing models had no arc from ``scan_en``, because
  both modes' constraints, from which they are written, hold it by case
  analysis. Since 1.1.1 a pair of scan models carries its arcs, read back
  against this check within 20 ps (integration notes, Scan).

Sign-off runs of 1.1
====================

Revision ``7390e1f`` was cloned into a new folder, its ``build/`` was linked
to an empty folder under ``/var/cache``, and this was run::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

This rebuilt everything from the committed files, ran the project's own
checks and the whole sign-off run, and then compared the final stage's and
the views' worst slacks and the power table with the run's report. The
sign-off command took 2,180 s, most of it in DRC. The final DEF is byte for
byte that of trial t43 (layout run 10).

A first run of this kind, from revision ``49041d1`` without the engineering
change, ended SIGNOFF FAIL with 27 checks passed and one failed: the slew at
``u_sttd.prev.u_macro/addr0[3]`` read 0.441 ns at ss against 0.4 ns. Its
power, drop, DRC and LVS had passed. Revision ``7390e1f`` runs the
engineering change in every build (run record "Layout of the clock-gated
RTL").

Own checks
----------

.. code-block:: text

   PASS build/srch/synth/srch.v: 22950 cell instances, all approved
   PASS build/srch/final/srch.def: 412730 cell instances, all approved
   9 SRAM clock pins and 235 port register pins within 0.300 ns of the mean, 0 outside
   all 9773 clock tree pins within their limits
   capture edge needed after the launching edge: 15.335 ns, at u_detector.g_entry[3].u_gate.u_cell/SCE
   shift period 40.000 ns: 1 period(s) between the last shift edge and the capture edge, margin 24.665 ns
   sram_pulses: the broken copy fails at u_sample_buffer.sbuf0.u_macro clk0, as it must
   sram_pulses: pass, 14 of 14 SRAM clock pins pulse once per access
   0 disagreements among the read-back sessions
   0 misses                                   (floorplan targets)
   build/srch/checks/scan_shift/sim.log: SCAN SHIFT PASS
   RESET X PASS

The approved-cell check passed at all twelve stages, and the clock-arrival,
clock-slew, scan-enable, SRAM-pulse, constraint and read-back checks passed
at every corner and mode.

Verdict
-------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 114 s
   PASS  electrical   19 of 19 items passed, 233 s
   PASS  slack        45 of 45 items passed, 240 s
   PASS  gatesim      24 of 24 items passed, 456 s
   PASS  power        4 of 4 items passed, 463 s
   PASS  rtl          7 of 7 items passed, 478 s
   PASS  ir           2 of 2 items passed, 563 s
   PASS  mutants      2 of 2 items passed, 712 s
   PASS  lvs          10 of 10 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 2180 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff/pending`` was empty. The lock check has nothing to compare in a
clone without the lock folder beside it.

Figures
-------

=========================  ==============================================
figure                     value
=========================  ==============================================
setup slack                +1.218 ns (func, ss_100C_1v60)
hold slack                 +0.100 ns (func, ff_n40C_1v95)
shift mode                 +5.238 ns setup at ss, +0.100 ns hold at ff
cells                      22,943 after synthesis, 35,768 placed
utilization                48.2% after routing
static IR drop             0.31% (5.6 mV)
power on the workload      62.3 mW (limit 68), of which the SRAMs 37.3 mW
testbench                  33.0 s of CPU for the twelve runs (limit 40 s)
coverage                   832 of 832 lines, 350 of 352 branches
mutants                    28 of 30, and 16 of 20 in control logic
=========================  ==============================================

Comparisons after the run
-------------------------

.. code-block:: text

   mode   corner        check   flow_ns signoff_ns   gap_ns
   func   ff_n40C_1v95  hold     0.0999     0.0999  +0.0000
   func   ff_n40C_1v95  setup    4.9712     4.9712  +0.0000
   func   ss_100C_1v60  hold     0.4560     0.4572  -0.0012
   func   ss_100C_1v60  setup    1.2177     1.2185  -0.0008
   shift  ff_n40C_1v95  hold     0.0999     0.0999  +0.0000
   shift  ff_n40C_1v95  setup   10.7579    10.7581  -0.0002
   shift  ss_100C_1v60  hold     0.5089     0.5086  +0.0003
   shift  ss_100C_1v60  setup    5.2372     5.2383  -0.0011
   PASS: 8 figures within 0.020 ns

The views read within 20 ps of sign-off in every mode and corner. The largest
gap is 19.5 ps of setup in ``func`` at ff (4.952 against 4.971 ns, the read
of ``prof2a`` into ``prof2_word``), where the standalone constraints give the
clock pin a sharp edge and sign-off drives it through a ``buf_4``, as in
1.0.1. ``make power`` read 27.287 mW on the same layout, 0.01% above
sign-off's timer part of 27.284 mW, and agreed within 0.04% in every group.
``make signoff`` ended with exit status 0 after 49 minutes.

Not checked
-----------

- The testbench's 33.0 s of CPU lie above the 30 s that the release aimed
  at (doc/verification.rst, Run time).
- SRAM timing and power are estimates on the typical-only Liberty and the
  specification's 5 mW for each SRAM.

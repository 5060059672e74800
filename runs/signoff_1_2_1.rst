Sign-off of release 1.2.1
=========================

The record run of release 1.2.1 cloned revision ``6f29660`` into a new folder
beside the lock folder, linked its ``build/`` to an empty folder under
``/var/cache``, and ran this with the Makefile's default of four threads::

   make signoff SIGNOFF_ARGS=--record

It rebuilt everything from the committed files (layout run 12, final DEF
sha256 ``f260bd3a``...), ran the project's own checks and the whole sign-off
run, and then compared the final stage's worst slacks with the run's report.
It took 37 minutes. A first record run of ``0a584bb`` had stopped before the
sign-off command, at the floorplan check, on a setting continued over three
lines, which ``6f29660`` puts on one.

Own checks
----------

.. code-block:: text

   PASS build/srch/global_route/log.txt: final route 0 tracks over the reserve, 0 allowed
   PASS build/srch/final/srch.def: 413139 cell instances, all approved
   0 disagreements among the read-back sessions
   0 disagreements between the scan models and the scan-enable check
   sram_pulses: pass, 14 of 14 SRAM clock pins pulse once per access
   build/srch/checks/scan_shift/sim.log: SCAN SHIFT PASS
   build/srch/checks/reset_x/netlist.log: RESET X PASS

The approved-cell check passed at all thirteen stages, and the
clock-arrival, clock-slew, scan-enable, SRAM-model, SRAM-pulse, constraint
and read-back checks passed at every corner and mode.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  crossings    6 of 6 items passed, 204 s
   PASS  power        4 of 4 items passed, 596 s
   PASS  slack        45 of 45 items passed, 726 s
   PASS  lvs          10 of 10 items passed, 858 s
   PASS  coverage     3 of 3 items passed, 921 s
   PASS  gatesim      24 of 24 items passed, 1205 s
   PASS  drc          3 of 3 items passed, 1546 s
   PASS  mutants      2 of 2 items passed, 1550 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff/pending`` was empty. The record replaces that of release 1.2 in
``runs/signoff.csv``.

After the sign-off command, the comparison of the final stage's slacks
stopped ``make`` with exit status 2:

.. code-block:: text

   func   ss_100C_1v60  setup    1.6133     1.6566  -0.0433  u_correlator.g_lane[22].u_lane.sum_i[15]$_DFF_P_/D (sign-off: u_correlator.g_lane[1].u_lane.sum_i[15]$_DFF_P_/D)  FAIL
   FAIL: 1 of 8 figures differ by more than 0.020 ns, 0 other faults

Both read the same parasitics (the SPEF files differ only in the date
line). The router's timer treats the inputs of a gate that carry one signal
as switching together, and added about 40 ps to each of two cells of lane
22's carry chain (a full adder's carry out and the gate after it) that
sign-off times one input at a time. A standalone OpenSTA session on the same
netlist, SPEF and constraints read +1.6966 ns for that path, as sign-off
does. From ``6eb0fd6`` and ``5857f1d`` the final stage's timing and the
views' sessions time the inputs one by one. Against this run's report,
``make compare_signoff`` on the same layout then passed: the eight slack
figures within 1.2 ps, the views within 18.0 ps, and the power table within
0.02% of sign-off's.

Figures
-------

=========================  ==============================================
figure                     value
=========================  ==============================================
setup slack                +1.657 ns (func, ss_100C_1v60)
hold slack                 +0.096 ns (func, ff_n40C_1v95)
shift mode                 +10.963 ns setup at ss, +0.096 ns hold at ff
cells                      23,164 after synthesis, 36,684 placed
utilization                48.4% after routing
static IR drop             0.31% (5.65 mV)
power on the workload      63.0 mW (limit 68), of which the SRAMs 37.3 mW
testbench                  23.5 s of CPU for the twelve runs (limit 40 s)
coverage                   862 of 862 lines, 361 of 363 branches
mutants                    27 of 30, and 17 of 20 in control logic
=========================  ==============================================

The worst setup path at ss runs inside correlator lane 1's accumulator. The
shift mode's setup slack at ss rose from +1.193 ns in 1.2 to +10.963 ns.
Its worst path in 1.2 was the read from the register port's held address
through the core's read multiplexer, which now decodes the core's own copy
of the address. Power rose from 62.34 to 63.02 mW. The run's timer gives
7.74 mW to the clock and 12.35 mW to the registers, which hold the core's
new copies of the held fields. The split of 1.2's figure by group was not
read, so the rise is not divided among them. The testbench figure was read with a
coverage and mutant run and testbench runs of a later revision on the
machine.

Mutants
-------

The survivors are 17, 22 and 29 of the whole draw and 108, 109 and 110 of
the control draw, and the command proved 95 (the next symbol's address
without reset) equivalent. The draw follows the RTL, so the numbers moved by
one from 1.2's 21, 28, 107, 108 and 109, which are the same mutants. Mutant
17 is new: a core reset no longer clears the core's request synchronizer, so
a request held through a core reset is performed two core cycles sooner.
``reset_core`` of ``6e77754`` checks the release timing that the interface
specification now gives for such a request and catches it (verification
notes). A coverage and mutant run of the sign-off command on ``6e77754``
gave 28 of 30 and 17 of 20.

Not checked
-----------

- SRAM timing and power are estimates on the typical-only Liberty and the
  specification's 5 mW for each SRAM.
- The testbench figure depends on the machine and its load.

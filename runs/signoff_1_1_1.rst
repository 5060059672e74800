Record run of 1.1.1
===================

Revision ``5322fef`` was cloned into a new folder beside the lock folder,
its ``build/`` was linked to an empty folder under ``/var/cache``, and this
was run with the Makefile's default of four threads::

   make signoff SIGNOFF_ARGS=--record

This rebuilt everything from the committed files, ran the project's own
checks and the whole sign-off run, and then compared the final stage's and
the views' worst slacks and the power table with the run's report. It ended
with exit status 0 after 54 minutes. The sign-off command took 2,180 s, most
of it in DRC. Nothing else ran on the machine. The final DEF is byte for
byte that of release 1.1 (layout run 10, sha256 ``444a566c``...).

Own checks
----------

.. code-block:: text

   PASS build/srch/global_route/log.txt: final route 0 tracks over the reserve, 0 allowed
   PASS build/srch/final/srch.def: 412730 cell instances, all approved
   0 disagreements among the read-back sessions
   0 disagreements between the scan models and the scan-enable check
   sram_pulses: pass, 14 of 14 SRAM clock pins pulse once per access
   build/srch/checks/scan_shift/sim.log: SCAN SHIFT PASS
   build/srch/checks/reset_x/netlist.log: RESET X PASS

The approved-cell check passed at all twelve stages, and the clock-arrival,
clock-slew, scan-enable, SRAM-model, SRAM-pulse, constraint and read-back
checks passed at every corner and mode.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  slack        45 of 45 items passed, 418 s
   PASS  power        4 of 4 items passed, 750 s
   PASS  bench        16 of 16 items passed, 828 s
   PASS  coverage     3 of 3 items passed, 1035 s
   PASS  lvs          10 of 10 items passed, 1399 s
   PASS  gatesim      24 of 24 items passed, 1470 s
   PASS  mutants      2 of 2 items passed, 1963 s
   PASS  drc          3 of 3 items passed, 2180 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check found 0 of 37 locked files missing or changed.
``signoff/pending`` was empty. The record equals that of 1.1 but for the
power, 62.2834 mW against 62.2837 mW, so ``runs/signoff.csv`` now holds the
new figure.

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
testbench                  20.0 s of CPU for the twelve runs (limit 40 s)
coverage                   100% of lines, 99.4% of branches
mutants                    28 of 30, and 17 of 20 in control logic
=========================  ==============================================

The testbench figure adds the CPU seconds that the simulator printed for each
of the twelve runs, ``frames`` 11.7 s of them. Release 1.1 read 33.0 s in
its record run.

Comparisons after the run
-------------------------

The final stage read every worst setup and hold of both modes at ss and ff
within 1.2 ps of sign-off's (``PASS: 8 figures within 0.020 ns``). The views
read within 19.5 ps (``0 differences from sign-off``), the largest gap again
the ``func`` setup at ff on the read of ``prof2a``. ``make power`` read
27.286 mW against sign-off's timer part of 27.283 mW, within 0.04% in every
group. The scan models agreed with the scan-enable check within 2 ps:

.. code-block:: text

   corner         clock            capture edge needed                   hold slack
                               check    model      gap      check    model      gap
   ss_100C_1v60   core_clk    15.335   15.334   -0.001      1.020    1.018   -0.002
   ss_100C_1v60   reg_clk     13.080   13.078   -0.002      5.075    5.074   -0.001
   ff_n40C_1v95   core_clk     9.172    9.172   -0.000      0.323    0.323   +0.000
   ff_n40C_1v95   reg_clk      8.316    8.316   -0.000      1.731    1.731   -0.000

Not checked
-----------

- SRAM timing and power are estimates on the typical-only Liberty and the
  specification's 5 mW for each SRAM.
- The testbench figure depends on the machine and its load. On the same
  machine, with nothing else running, the bench of release 1.1 read 38.7 s
  and this one 27.8 s with ``signoff run --only bench -j 4`` an hour before
  this run, and 30.6 s with ``-j 8``.

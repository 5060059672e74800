Sign-off of release 1.2
=======================

Revision ``42e1472`` was cloned into a new folder beside the lock folder,
its ``build/`` was linked to an empty folder under ``/var/cache``, and this
was run with the Makefile's default of four threads::

   make signoff SIGNOFF_ARGS=--record

This rebuilt everything from the committed files, ran the project's own
checks and the whole sign-off run, and then compared the final stage's and
the views' worst slacks and the power table with the run's report. It ended
with exit status 0 after 30 minutes, 1,232 s of it in the sign-off command,
most of that in DRC. A coverage and mutant run of the sign-off command and
testbench runs of a later revision shared the machine for part of the time.
The final DEF is that of layout run 11 (sha256 ``30c6db90``...), which the
trials had built twice.

Own checks
----------

.. code-block:: text

   PASS build/srch/global_route/log.txt: final route 0 tracks over the reserve, 0 allowed
   PASS build/srch/final/srch.def: 408785 cell instances, all approved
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
   PASS  crossings    6 of 6 items passed, 63 s
   PASS  bench        16 of 16 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  slack        45 of 45 items passed, 299 s
   PASS  power        4 of 4 items passed, 340 s
   PASS  lvs          10 of 10 items passed, 684 s
   PASS  gatesim      24 of 24 items passed, 816 s
   PASS  mutants      2 of 2 items passed, 1065 s
   PASS  drc          3 of 3 items passed, 1232 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff/pending`` was empty. The record replaces that of release 1.1.1 in
``runs/signoff.csv``.

Figures
-------

=========================  ==============================================
figure                     value
=========================  ==============================================
setup slack                +0.873 ns (func, ss_100C_1v60)
hold slack                 +0.101 ns (func, ff_n40C_1v95)
shift mode                 +3.026 ns setup at ss, +0.101 ns hold at ff
cells                      22,858 after synthesis, 32,748 placed
utilization                48.2% after routing
static IR drop             0.31% (5.5 mV)
power on the workload      62.6 mW (limit 68), of which the SRAMs 37.3 mW
testbench                  14.4 s of CPU for the twelve runs (limit 40 s)
coverage                   100% of lines, 99.4% of branches
mutants                    28 of 30, and 16 of 20 in control logic
=========================  ==============================================

Against release 1.1.1, setup slack at ss fell from +1.218 to +0.873 ns on a
path inside a correlator lane's accumulator, and the power rose by 0.33 mW,
mostly in the combinational group (5.617 to 5.843 mW). The testbench figure
adds the CPU seconds that the simulator printed for each of the twelve
runs, ``frames`` 8.5 s of them. Its new tails were those of ``e050eb2``. The
pending-write variants of ``reset_reg`` came later and did not run here.

Comparisons after the run
-------------------------

The final stage read every worst setup and hold of both modes at ss and ff
within 2.0 ps of sign-off's (``PASS: 8 figures within 0.020 ns``). The views
read within 13.2 ps (``0 differences from sign-off``), the largest gap the
``func`` hold at ss, where sign-off's worst is a removal check at the
register port's new ``take_recent`` flop and the views' is a hold check into
``sbuf1``. ``make power`` read 27.615 mW against sign-off's timer part of
27.614 mW. The scan models agreed with the scan-enable check within 3 ps:

.. code-block:: text

   corner         clock            capture edge needed                   hold slack
                               check    model      gap      check    model      gap
   ss_100C_1v60   core_clk    15.595   15.595   +0.000      0.598    0.598   -0.000
   ss_100C_1v60   reg_clk     11.380   11.378   -0.002      3.004    3.001   -0.003
   ff_n40C_1v95   core_clk     9.232    9.232   +0.001      0.147    0.146   -0.001
   ff_n40C_1v95   reg_clk      7.783    7.783   -0.000      1.001    1.001   +0.000

Mutants
-------

The survivors are 20 and 27 of the whole draw and 95, 107, 108 and 109 of
the control draw. 20 and 27 are the pair-sign and drain-count mutants that
survived 1.1.1 as 21 and 28. The command proved 95 (the next symbol's
address without reset) equivalent in 1.1.1 and did not settle it in this
run. The verification notes give the reasons.

Not checked
-----------

- SRAM timing and power are estimates on the typical-only Liberty and the
  specification's 5 mW for each SRAM.
- The testbench figure depends on the machine and its load.

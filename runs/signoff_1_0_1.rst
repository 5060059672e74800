Sign-off run of 1.0.1
=====================

Revision ``495f951`` was cloned into a new folder, its ``build/`` was linked
to an empty folder under ``/var/cache``, and this was run::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

This rebuilt everything from the committed files, ran the project's own
checks and the whole sign-off run, and then compared the final stage's and
the views' worst slacks with the run's report. It took 2,788 s, 2,201 s of
it in the sign-off command, whose DRC ran longest. A CI run of the same
revision shared the machine for the first ten minutes.

The final DEF is byte for byte that of run 9 and of release 1.0 (sha256
``e22dc506...``). The flow's new extraction changes only what the routed
stages report.

Own checks
----------

.. code-block:: text

   PASS build/srch/synth/srch.v: 22794 cell instances, all approved
   PASS build/srch/final/srch.def: 415663 cell instances, all approved
   sky130_fd_sc_hd__ss_100C_1v60 func: all 10331 clock tree pins within their limits
   capture edge needed after the launching edge: 13.817 ns, at u_report.u_copy_gate.u_cell/SCE (sky130_fd_sc_hd__sdlclkp_2)
   shift period 40.000 ns: 1 period(s) between the last shift edge and the capture edge, margin 26.183 ns
   0 disagreements among the read-back sessions
   0 misses                                   (floorplan targets)
   build/srch/checks/scan_shift/sim.log: SCAN SHIFT PASS
   build/srch/checks/reset_x/netlist.log: RESET X PASS
   sram_model_check: pass, and the broken copy fails

The approved-cell check passed at all eleven stages, and the clock-arrival,
clock-slew, scan-enable, constraint and read-back checks passed at every
corner and mode.

Verdict
-------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  slack        45 of 45 items passed, 492 s
   PASS  gatesim      24 of 24 items passed, 510 s
   PASS  rtl          7 of 7 items passed, 639 s
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  lvs          10 of 10 items passed, 1213 s
   PASS  drc          3 of 3 items passed, 2201 s
   N/A   record       15 figures were written to runs/signoff.csv
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff/pending`` was empty. The record written by this run is identical
to the one of the closing run of ``525e056``, so ``runs/signoff.csv`` did
not change.

Figures
-------

=========================  ==============================================
figure                     value
=========================  ==============================================
setup slack                +1.097 ns (func, ss_100C_1v60)
hold slack                 +0.096 ns (func, ff_n40C_1v95)
shift mode                 +3.575 ns setup at ss, +0.101 ns hold at ff
cells                      22,787 after synthesis, 37,865 placed
utilization                48.1% after routing
static IR drop             0.39%
power on the workload      86.5 mW, of which the SRAMs 53.8 mW
testbench                  23.4 s of CPU for the twelve runs (limit 40 s)
coverage                   814 of 814 lines, 337 of 339 branches
mutants                    27 of 30, and 17 of 20 in control logic
=========================  ==============================================

Comparisons after the run
-------------------------

The final stage and the views were compared with this run's report. Every
figure lies within 20 ps of sign-off's, on the same endpoint.

=====  ============  =====  ==========  ==========  ==========
mode   corner        check  sign-off    flow        views
=====  ============  =====  ==========  ==========  ==========
func   ss_100C_1v60  setup  +1.0969 ns  +1.0960 ns  +1.0960 ns
func   ss_100C_1v60  hold   +0.3560 ns  +0.3548 ns  +0.3548 ns
func   ff_n40C_1v95  setup  +5.3064 ns  +5.3064 ns  +5.2882 ns
func   ff_n40C_1v95  hold   +0.0960 ns  +0.0960 ns  +0.0960 ns
shift  ss_100C_1v60  setup  +3.5752 ns  +3.5754 ns  +3.5754 ns
shift  ss_100C_1v60  hold   +0.4916 ns  +0.4921 ns  +0.4921 ns
shift  ff_n40C_1v95  setup  +10.149 ns  +10.149 ns  +10.149 ns
shift  ff_n40C_1v95  hold   +0.1010 ns  +0.1008 ns  +0.1008 ns
=====  ============  =====  ==========  ==========  ==========

The largest gap, 18 ps in the views' ``func`` setup at ff, lies on a path
from the falling clock edge into ``prof2a``'s read register. Sign-off drives
``core_clk`` through a ``buf_4``, whose rising and falling delays differ, and
the standalone constraints give the clock pin a sharp edge (run record
"Hand-off views").

Not checked
-----------

- Four checks had nothing to judge: frozen, rebuilt, levels and faults.
- The sign-off notes stand as in 1.0: SRAM paths and power are estimates
  from typical-only views, six rtl compare points rest on random cycles, and
  the SRAMs are black boxes in LVS.

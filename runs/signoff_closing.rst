Closing sign-off run
====================

Revision ``525e056`` was cloned into a new folder, its ``build/`` was linked
to an empty folder under ``/var/cache``, and this was run::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

This rebuilt the kit views, synthesis, the equivalence check, the layout to
GDS and the hand-off views, then ran the project's own checks and the whole
sign-off run. It took 2,309 s, of which the sign-off command's DRC took
about 14 minutes. The final DEF was byte for byte the one of the build folder
that the earlier runs used.

Own checks
----------

.. code-block:: text

   PASS build/srch/synth/srch.v: 22794 cell instances, all approved
   PASS build/srch/final/srch.def: 415663 cell instances, all approved
   sky130_fd_sc_hd__tt_025C_1v80 func: all 10331 clock tree pins within their limits
   0 misses                                   (floorplan targets, utilization 45.1%)
   build/srch/checks/scan_shift/sim.log: SCAN SHIFT PASS
   build/srch/checks/reset_x/rtl.log: RESET X PASS
   build/srch/checks/reset_x/netlist.log: RESET X PASS

The approved-cell check passed on every one of the eleven stage netlists, and
the clock-arrival, clock-slew, constraint and views read-back checks passed
at every corner and mode.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  bench        16 of 16 items passed, 129 s
   PASS  slack        45 of 45 items passed, 376 s
   PASS  gatesim      24 of 24 items passed, 626 s
   PASS  rtl          7 of 7 items passed, 667 s
   PASS  mutants      2 of 2 items passed, 861 s
   PASS  lvs          10 of 10 items passed, 1247 s
   PASS  drc          3 of 3 items passed, 2066 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check (design, size, structure, crossings, antenna, placement,
grid, coverage, macros, parasitics, electrical, corners, routing,
exceptions, clocks, constrained, sdc, power, ir) passed as well. The rtl
check proved 7,578 of 7,584 registers and all 80 outputs equal to the RTL;
the other six, products of the energy unit's multiplier, rest on 64 random
runs of 20,000 cycles, with no difference. The goal on the die area passed at
5,299,090 um^2 (5,280,000 to 5,310,000).

======================  ===================  ===================
figure                  second whole run     closing run
                        (``3687768``)        (``525e056``)
======================  ===================  ===================
verdict                 SIGNOFF OPEN         SIGNOFF PASS
rtl                     open (2,560 lane     pass
                        registers)
pending rows            2                    0
setup slack, ss         +0.824 ns            +1.097 ns
hold slack, ff          +0.100 ns            +0.096 ns
cells after synthesis   22,648               22,787
cell area               445,551 um^2         450,492 um^2
utilization             48.0%                48.1%
wire length             2,053,040 um         1,957,783 um
IR drop                 0.39%                0.39%
power (workload, tt)    85.7 mW              86.5 mW
mutants                 26 of 30, 17 of 20   27 of 30, 17 of 20
======================  ===================  ===================

What was not checked
--------------------

- Five checks had nothing to judge: frozen (no change is frozen against a
  start), rebuilt (no committed view), levels (one flat level), faults (no
  project fault listed) and record, which wrote the figures above instead of
  comparing them.
- SRAM timing and power rest on the typical-only SRAM Liberty and are
  estimates.
- The rtl and equiv checks compare with ``scan_en`` at 0. Shift is covered by
  the project's scan-shift simulation of the final netlist.

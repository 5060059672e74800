First whole sign-off run
========================

Every check was run once on the layout of run 4 (final DEF and merged GDS in
the build folder, synthesized netlist of 22,648 cells). The run took 34
minutes, most of it in drc (2,063 s). The verdict was SIGNOFF FAIL, with 28
checks passed, rtl and record failed, and frozen, rebuilt, levels and faults
not applicable.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 651 s
         fail registers: 2560 of 7605 registers' next states differ from the RTL: u_correlator.g_lane[0].u_lane.hold_i[0], ...
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for srch: run once with --record, and commit it
   SIGNOFF FAIL srch (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, rebuilt, levels, faults

Every layout check passed: placement, macros, grid, routing (no router
marker, no open or short), antenna, power, ir, drc and lvs, with slack,
electrical, clocks and corners on the extracted layout.

=====================  ==============================
figure                 value
=====================  ==============================
setup slack            +0.824 ns (ss_100C_1v60, func)
hold slack             +0.100 ns (ff_n40C_1v95)
clock skew             0.361 ns
port skew              0.186 ns
clock-pin slew (tt)    121.9 ps
router violations      0
wire length            2.053 m, 268,991 vias
cell area              445,551 um2, 30,895 cells
utilization            48.0%
power                  85.7 mW
static IR drop         0.044% (0.8 mV)
=====================  ==============================

The two failures are not in the layout:

- rtl: the registers that differ are the sums, holds and products of the 32
  correlator lanes (512, 512, 512, 512, 256 and 256 bits), all behind the lane
  clock gates. The equiv check proved the final netlist equal to the
  synthesized one in the same run. The rtl check alone, run with the same
  configuration on the DEF of global placement (scan stitched, before any
  repair), failed on the same 2,560 registers, so the difference comes from
  synthesis or the scan swap and not from the stages after placement. On the
  floorplan's DEF (before the scan swap) that check stopped with an error
  instead ("nothing behind [[retimed]] changed in the random cycles"), which
  leaves the two causes apart unchecked.
- record: runs/signoff.csv does not exist yet. It is written by a whole run
  with ``--record`` once the other checks pass.

Two notes are worth a look. The antenna check did not check the SRAM inputs,
because the sign-off configuration names no LEF for the macro and the kit's
has no ANTENNAGATEAREA (the flow repairs against the run-time copy that has
it). The IR drop of 0.044% comes from feeding the grid over all its top
straps, because no power sources are given, so it says little about the real
supply.

After the sign-off configuration named the run-time SRAM LEF and the met5
strap ends as supply sources, antenna and ir were run again on the same
layout (``--only antenna,ir``). Both passed: no net breaks an antenna rule
with the SRAM inputs counted, and the static drop is 0.392% on VGND and
0.380% on VPWR (7.05 mV, worst at prev), against the 3% limit. The rtl check
with the lanes listed as retimed has not been run.

Second whole run
----------------

The second whole run, at revision ``3687768`` on the same layout, named the
SRAM LEF copy with antenna gate areas, fed the supplies at both ends of every
met5 strap, and listed the lane registers of the rtl check as open. It was run
with ``--record``, which wrote ``runs/signoff.csv``.

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 565 s
   PASS  ir           2 of 2 items passed, 565 s
   PASS  drc          3 of 3 items passed, 2035 s
   SIGNOFF OPEN srch (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

==================  ====================  ===================
figure              first run             second run
==================  ====================  ===================
verdict             FAIL (rtl, record)    OPEN (rtl)
static IR drop      0.044% (all straps)   0.39% (strap ends)
antenna             SRAM inputs unseen    SRAM inputs checked
==================  ====================  ===================

The rtl check still finds the 2,560 lane registers different. Two trials on
copies of the RTL, checked against the same layout, changed nothing: the lane
clocks as a packed vector, and a keep attribute on the code, control and
enable copies. Listing the lanes as retimed fails instead, because random
cycles never start a dwell and so never move them.

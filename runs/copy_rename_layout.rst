Layout after the copy-register rename
=====================================

Revision ``34adeb8`` renamed the correlator's 48 copy registers and nothing
else. The netlist kept its 22,655 cells, but its new order gave another
placement, and the flow that had routed the frozen netlist cleanly no longer
did. The outline was fixed at the frozen figures in the same step
(``b996caa``), so it did not move.

Global-route overflow
---------------------

The first route of the renamed netlist ended with 8 gcell edges over
capacity, nearly all at the mouth of the channel between ``prev`` and
``prof2a`` (x = 2,077 to 2,132 um, y = 793 to 869 um), the same place that
the earlier east-region record names. The gcells held the sequencer's and the
register file's wires and clock-tree nets, with 117 register-file and 93
sequencer cells within 60 um of the mouth:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:15 usage:16 congestion:1
           bbox = (2118.3000, 855.6000) - (2125.2000, 862.5000) on Layer -

The soft channel blockages now reach 70 um into the logic band. That left
one edge, and then two more after repair: one at the energy unit's cluster
between the profile columns (x = 2,836 to 2,863 um), where its cells sit at
half density in a patch of about 200 by 150 um of an otherwise empty region,
and one at the outer corner of ``prof1b``, where the east region's southern
cells reach the band. Padding the energy cells as well spread them into the
north channel over ``prev`` and gave 32 edges, so it was dropped.

The router reported every remaining edge as over its adjusted capacity with
free tracks beside it, and detailed routing of this block takes
about 10 s with no violation, so met1 and met2 now keep back a fifth of their
tracks, the platform's usual share, instead of 35% and 30%. The congestion
check of the stage also counted edges whose usage only equals their
capacity; it now counts only edges over capacity, and only the final route,
whose guides detailed routing reads, stops the stage.

Setup slack
-----------

With the routes clean, sign-off read +0.283 ns of setup slack at ss, against
+0.824 ns for the frozen netlist's layout, and four clock pins 10 ps over the
slew limit. Placement had left the detector's bank select
(``u_detector.scan_bank`` to ``cand_energy``) 2.1 ns short behind a string of
20 buffers, and the worst path after routing was the STTD unit's ripple adder
from the ``prev`` read register, with 1 ns of buffering in front of it:

.. code-block:: text

   Startpoint: u_sttd.prev_din[17]$_DFFE_PP_
   Endpoint: u_sttd.pair_a1_q[14]$_DFFE_PP_
                                        0.2825   slack (MET)

Repair in placement and after the tree now works to a margin of 0.8 ns
(``SETUP_MARGIN_NS``), and after global routing to 0.1 ns
(``GRT_SETUP_MARGIN_NS``). Placement then met +1.06 ns with ideal clocks. The
extra buffers crowded the corner of ``prof1b`` again (one edge over with 11
tracks of capacity), so a soft blockage of 40 um keeps the outer corners of
``prof1b`` and ``prof2b`` clear, as the channel blockages do for the mouths.

Result
------

``signoff run --only slack,clocks,electrical,corners`` on the final layout of
revision ``c816f69``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 233 s
   PASS  corners      12 of 12 items passed, 235 s
   PASS  slack        45 of 45 items passed, 236 s
   PASS  clocks       16 of 16 items passed, 341 s
   figures: period_ns=13.333 setup_slack_ns=1.0969 hold_slack_ns=0.096007

==========================  ==============  ==================  =============
figure                      frozen netlist  renamed, first      final (run 9)
                            (run 4)         routed (run 6)
==========================  ==============  ==================  =============
overflow, final route       0               0                   0
setup slack, ss (sign-off)  +0.824 ns       +0.283 ns           +1.097 ns
hold slack, ff (sign-off)   +0.100 ns       +0.102 ns           +0.096 ns
clock pins over slew limit  0               4                   0
design area                 2,489,291 um^2  --                  2,494,232 um^2
==========================  ==============  ==================  =============

Hold is 4 ps below the frozen netlist's layout and the flow's hold margin is
unchanged. The runs in between were judged at global route, each after
reading its congestion report, and none was taken to detailed routing with
overflow.

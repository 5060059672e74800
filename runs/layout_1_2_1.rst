Layout of release 1.2.1
=======================

Release 1.2.1 mends a hang of the register port after a port reset with
``core_clk`` stopped. The core's request synchronizer kept a request from
before the reset, performed it when its clock ran again and dipped its
acknowledge for one core cycle, which the port could miss. The RTL changed
twice on the way, and each netlist was laid out with the flow of its moment.
All trials ran ``make all`` with four threads.

Trials
------

Trial A laid out ``fdf32bd``, whose reset synchronizer on ``core_clk`` clears
the core's request synchronizer as ``reg_rst_n`` falls. The flow stopped at
its clock-slew check: prof2a's write clock pin saw 0.402 ns at ss against the
limit of 0.4 ns. Its gate stood a third of the way along 367 um from its
first tree net, and every other candidate net had been timed with the gate
left there, so each read the same slew at the gate's output (0.371 ns with
placement parasitics). From ``13ec720`` a gate that is not far from the tree
is timed at each candidate's own place, a third and two thirds of the way from
the net toward the pin. prof2a then joined ``clknet_14_20_0`` at -0.003 ns
from the mean, and trial B passed every check of the flow, with setup slack
+1.501 ns at ss and hold slack +0.090 ns at ff.

On the layout of trial B the clear of the request synchronizer reached the
write enables of the 74 setting flops through the address decode. With
``set_case_analysis 0`` on ``test_mode``, the paths from ``reg_rst_n`` to their
D pins spread as follows:

=============  ==================  ==================
corner         earliest            latest
=============  ==================  ==================
ss_100C_1v60   5.99 ns             8.99 ns
ff_n40C_1v95   1.91 ns             2.94 ns
=============  ==================  ==================

A port reset falling that long before the core edge of a write could
therefore have written part of a register. ``26ac1c2`` decides an access
into one flop and performs it at the next edge from the core's own copy of
the held fields, and holds back the acknowledge while the core-side reset is
on. On run 12 the same search from ``reg_rst_n``, with ``scan_en`` also held
at 0, reaches inside the register file only the D pins of that flop and of
the acknowledge, the scan input of a read-data flop, and one input of an
and-or gate whose other input of the same term is held constant.

Trial C laid out ``26ac1c2`` and stopped at the final global route, on one
gcell one track over at prev's west corner. The router's own table for that
route showed no track over on any layer. The route had stored no congestion
markers, and it wrote the marker of the incremental route before it into its
report. From ``688ed28`` the stage removes the stored markers before each
route.

Trial D passed the global route and stopped at the clock-arrival check:

.. code-block:: text

   sky130_fd_sc_hd__ss_100C_1v60 func: FAIL SRAM clock pin u_sample_buffer.sbuf0.u_macro/clk1 -0.460 ns from the mean of core_clk
   sky130_fd_sc_hd__ss_100C_1v60 func: FAIL SRAM clock pin u_sample_buffer.sbuf1.u_macro/clk0 -0.330 ns from the mean of core_clk

The clock-tree stage had placed both pins at -0.140 and +0.091 ns with
placement parasitics. The registers agreed with the estimate (mean 4.052 ns,
spread 4.025 to 4.215 ns), but routed and extracted the west half of the
tree came out faster than the east: the mean fell to 3.960 ns and the spread
widened to 3.647 to 4.111 ns, with the sample buffers' read registers the
earliest (``read_data0[6]`` from 4.045 to 3.647 ns). The SRAM pins on that
side moved with them, away from the mean. The worst tree slew was 0.398 ns,
at a detector leaf buffer behind a ``buf_6``.

Change
------

From ``0a584bb`` a clock-margin stage runs on the routed and filled layout,
ahead of the engineering change. It extracts the slow corner, times every
SRAM clock pin as the clock-arrival check does, and puts a ``clkbuf_2`` ahead
of an early pin's gate, one at a time, until the pin lies within 0.15 ns of
the mean. A tree buffer whose loads see a slew above 0.38 ns gets the next
size of its kind. On the layout of ``26ac1c2`` the stage gave:

.. code-block:: text

   clock_eco: clkbuf_0_u_detector__00006_ (sky130_fd_sc_hd__buf_6) drives a slew of 0.397 ns
   clock_eco: u_sample_buffer.sbuf0.u_macro/clk0 -0.004 ns from the mean after 1 buffers
   clock_eco: u_sample_buffer.sbuf0.u_macro/clk1 -0.121 ns from the mean after 2 buffers
   clock_eco: u_sample_buffer.sbuf1.u_macro/clk0 -0.001 ns from the mean after 2 buffers
   clock_eco: clkbuf_0_u_detector__00006_ now sky130_fd_sc_hd__buf_8

A late pin is left to the check, since it would need an earlier tree net and
new clock wiring. None was late by more than 0.19 ns.

Result
------

Run 12 is the layout of ``26ac1c2`` with the flow of ``6f29660``. It passed
every stage and every check of the flow. At ss the nine SRAM clock pins lie
between -0.114 ns (sbuf0's read clock) and +0.189 ns (prof2b) of the mean,
the worst tree slew is 0.363 ns, and the engineering change mended two slew
misses on signal nets and added 90 hold buffers.

=====  ===============  =============  ===========  ==========================
trial  RTL and flow     stopped at     setup, ss    cause
=====  ===============  =============  ===========  ==========================
A      fdf32bd          clock slew     --           prof2a's gate output wire
B      fdf32bd,         --             +1.501 ns    write enables behind the
       13ec720                                      asynchronous clear
C      26ac1c2          global route   --           the router's stale marker
D      26ac1c2,         clock arrival  --           routed tree faster in the
       688ed28                                      west
12     26ac1c2,         --             +1.613 ns    --
       6f29660
=====  ===============  =============  ===========  ==========================

Kodkod-SRCH integration notes
=============================

The chip takes ``srch`` as a hard macro. It is one flat block of
3,964.96 x 1,336.48 um in sky130hd that holds seven 512x32 SRAMs, routes its
signals on met1 to met4 and takes its supply on met5 straps. It runs at
75 MHz on ``core_clk`` and 50 MHz on ``reg_clk``. The behaviour at its ports
is given in the interface specification. These notes give what the chip
needs to place, feed, clock, constrain and test it.

Every figure below comes from the record sign-off run of release 1.2.1
(revision ``6f29660``) unless it names another run. That run built the block
from a clean clone, wrote the views with ``make views`` from its final
database and read them back. Release 1.2.1 changes the core side of the
register port, which decides an access in one flop, keeps its own copy of the
held fields and has its request synchronizer cleared by either reset through
a new reset synchronizer on ``core_clk``. Its flow adds a clock-margin stage
after fill, which put delay buffers ahead of three SRAM clock gates and
upsized one clock-tree buffer, so the block was laid out again. The pin
positions, the clock tree and most timing figures differ from those of 1.2.

Outline and pins
----------------

The abstract is a ``CLASS BLOCK`` macro with its origin at the lower left
corner of the die. The core lies 10 um inside the die on every side. The
views describe the block in R0, as it was built.

Signal pins sit on the die edge. Those on the west and east edges are met3
rectangles 0.80 um deep and 0.30 um wide, and those on the north and south
edges are met2 rectangles 0.485 to 0.49 um deep and 0.14 um wide. Positions
are the centre of the pin along its edge, y on the west and east edges and x
on the north and south edges.

=====  =====  ====================  ===  ====================
edge   layer  pins                  dir  position (um)
=====  =====  ====================  ===  ====================
west   met3   ``smp_q[5:0]``        in   775.54 to 786.42
west   met3   ``smp_i[5:0]``        in   779.62 to 790.50
west   met3   ``smp_valid``         in   795.94
west   met3   ``smp_frame``         in   801.38
east   met3   ``rpt_data[31:0]``    out  683.06 to 751.06
east   met3   ``rpt_valid``         out  727.94
east   met3   ``rpt_ready``         in   732.02
east   met3   ``fwd_q[5:0]``        out  775.54 to 786.42
east   met3   ``fwd_i[5:0]``        out  778.26 to 790.50
east   met3   ``fwd_frame``         out  808.18
east   met3   ``fwd_valid``         out  812.26
north  met2   ``reg_wdata[31:0]``   in   1,311.23 to 1,389.43
north  met2   ``reg_addr[7:0]``     in   1,312.15 to 1,359.07
north  met2   ``reg_rst_n``         in   1,327.79
north  met2   ``reg_req``           in   1,330.55
north  met2   ``reg_ack``           out  1,332.39
north  met2   ``reg_clk``           in   1,336.07
north  met2   ``reg_rdata[31:0]``   out  1,337.91 to 1,386.67
north  met2   ``reg_we``            in   1,355.39
south  met2   ``core_rst_n``        in   1,329.63
south  met2   ``test_mode``         in   1,332.39
south  met2   ``core_clk``          in   1,982.83
south  met2   ``scan_en``           in   1,999.39
south  met2   ``scan_in[7:0]``      in   see Scan
south  met2   ``scan_out[7:0]``     out  see Scan
=====  =====  ====================  ===  ====================

The bits of a bus are not in index order along the edge. Each pin's exact
rectangle is in the abstract.

At ss the timing models give the load of each input, 2.7 to 28.7 fF, and
allow each output at most 81 to 199 fF. The largest loads are the clock pins,
28.7 fF at ``core_clk`` and 26.6 fF at ``reg_clk``, each of which drives the
root buffer of its tree. Transitions at the inputs are limited to 0.4 ns.

Clocks
------

Both clocks come from the chip, each to its own pin. They are asynchronous
to each other, and the register port is the only path between them. The
block generates no clock of its own. Inside, ``core_clk`` passes only through
its tree and the ``sdlclkp`` clock gates, which scan shift holds open, and
``reg_clk`` only through its tree.

============  ==========  ===============  ===============  ============================================
clock         pin         ``func``         ``shift``        reaches
============  ==========  ===============  ===============  ============================================
``core_clk``  south met2  13.333 ns        40 ns (25 MHz)   the datapath, ``clk0`` of every SRAM,
                          (75 MHz)                          ``clk1`` of ``sbuf0`` and ``sbuf1``,
                                                            scan chains 0 to 6
``reg_clk``   north met2  20 ns (50 MHz)   40 ns (25 MHz)   the register-port front end, scan chain 7
============  ==========  ===============  ===============  ============================================

Every used SRAM clock pin (``clk0`` of all seven macros, ``clk1`` of
``sbuf0`` and ``sbuf1``) sits behind an ``sdlclkp`` gate of its own. Each
gate is enabled by its port's registered select, so the macro is clocked
only in the cycles of its accesses. With the 38 gates of the register banks
the block holds 47 gates, all on ``core_clk``.

Both modes' standalone constraints time the nine SRAM gates like the other
38. They hold no command that names a gate and set no clock-gating check of
their own. The clocks are propagated through every gate to the registers and
macro pins behind it, and the timer infers a clock-gating check at each
gate's enable from the cell's Liberty. In a timing session on the views of
this run, all 47 enables met that check in both modes at both corners, with
at least 2.484 ns of setup slack (``func`` at ss) and 0.320 ns of hold slack
(at ff). The timing models contain no clock-gating check, because every gate
lies inside the block.

The block was closed with 0.4 ns of setup and 0.05 ns of hold uncertainty
on both clocks, so the chip's jitter must fit inside those.

The insertion delay from the pin to the registers is shown below as the
early and late arrival at the register that stands for the mean arrival,
with a sharp edge at the pin. The timing models carry the tree in their
clock-tree arcs, which span all registers (for ``core_clk`` at ss, 3.43 to
3.93 ns at a sharp edge).

============  =================  =================
clock         ss_100C_1v60       ff_n40C_1v95
============  =================  =================
``core_clk``  3.555 to 3.929 ns  1.253 to 1.385 ns
``reg_clk``   0.593 to 0.655 ns  0.216 to 0.238 ns
============  =================  =================

The port budgets count from that mean arrival and not from the pin. A chip
register that is clocked as early as the block's clock pin gains the
insertion delay on a path into the block and loses it on a path out of it.
The chip should balance the registers that talk to the block against the
block's registers. The timing models carry the insertion delay
in their arcs, so a chip timed with them sees the difference as it is.

Resets
------

Both resets are active low. Each is asserted without a clock and released
through a two-flop synchronizer in each domain that it clears. Either can be asserted
alone, at any time. What each does, and at which edge after release the
block takes its first input, is given in the interface specification,
section Resets.

==============  ==========  ============  ========================================  ===============
reset           pin         domain        clears                                    least length
==============  ==========  ============  ========================================  ===============
``core_rst_n``  south met2  ``core_clk``  the core, its registers, counters and     80 ns
                                          report port
``reg_rst_n``   north met2  ``reg_clk``   the register-port front end               80 ns
                            ``core_clk``  the core's request synchronizer
==============  ==========  ============  ========================================  ===============

80 ns is 4 ``reg_clk`` cycles and 6 ``core_clk`` cycles. With ``test_mode``
high the synchronizers are bypassed and each pin drives its clears
directly.

The block bounds the wire from each reset pin to every clear by one core
period (slack 11.231 ns for ``core_rst_n`` and 11.801 ns for ``reg_rst_n``
at ss). The chip needs no clocked budget for the resets. Note that the
timing models carry a setup check on each reset pin against its clock. It
stands for that inner bound, and the chip may leave the reset pins
unclocked.

Port budgets
------------

Each budget is the external delay that the block was closed to, counted
from the mean clock arrival at the block's registers. Minimum delays are
0 ns. The block was closed with a ``sky130_fd_sc_hd__buf_4`` driving every
input and 10 fF on every port.

====================================================  ============  ============  ============
ports                                                 clock         ``func``      ``shift``
====================================================  ============  ============  ============
``smp_i``, ``smp_q``, ``smp_valid``, ``smp_frame``    ``core_clk``  in 5.3 ns     in 5.3 ns
``fwd_i``, ``fwd_q``, ``fwd_valid``, ``fwd_frame``    ``core_clk``  out 6.0 ns    out 6.0 ns
``rpt_data``, ``rpt_valid``                           ``core_clk``  out 6.7 ns    out 6.7 ns
``rpt_ready``                                         ``core_clk``  in 6.0 ns     in 6.0 ns
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  ``reg_clk``   in 8.0 ns     in 8.0 ns
``reg_rdata``, ``reg_ack``                            ``reg_clk``   out 9.0 ns    out 9.0 ns
``scan_in[6:0]``                                      ``core_clk``  in 3.333 ns   in 10.0 ns
``scan_out[6:0]``                                     ``core_clk``  out 3.333 ns  out 10.0 ns
``scan_in[7]``                                        ``reg_clk``   in 5.0 ns     in 10.0 ns
``scan_out[7]``                                       ``reg_clk``   out 5.0 ns    out 10.0 ns
``scan_en``, ``test_mode``                            --            held at 0     held at 1
``core_rst_n``, ``reg_rst_n``                         --            asynchronous  asynchronous
====================================================  ============  ============  ============

The standalone constraints give each budget as a plain number from the
clock edge at the pin. At ss the ``smp_*`` input maximum is
5.3 + 3.929 = 9.229 ns, where 3.929 ns is the late arrival of the reference
register. Input maxima and output minima take its late arrival and the
others its early one, as sign-off does. Inputs read the same slack under
these numbers as under the project's own constraints (within 0.5 ps).
Outputs read up to 0.316 ns less at ss and 0.068 ns less at ff, because
sign-off credits the clock branch that an output register shares with the
reference register, which a plain number can't.

Port timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst slack of each interface in ``func`` mode, from
the block's own netlist and parasitics with the standalone constraints
(netlist) and from the timing model in a top level that holds the block
(model), both under the same budgets and with a sharp edge at every input.
The two agree within 6 ps in setup and 3 ps in hold at ss, and within 2 ps
at ff, on every port. No port path passes through an SRAM, so none of
these figures rests on the SRAM's typical-only Liberty.

=================  ===============  ===============  ===============  ===============
ports              ss setup (ns)    ss hold (ns)     ff setup (ns)    ff hold (ns)
                   netlist / model  netlist / model  netlist / model  netlist / model
=================  ===============  ===============  ===============  ===============
``smp_i``          5.220 / 5.220    1.022 / 1.022    6.877 / 6.877    0.305 / 0.305
``smp_q``          5.235 / 5.235    1.058 / 1.058    6.888 / 6.888    0.310 / 0.310
``smp_valid``      5.028 / 5.028    1.162 / 1.162    6.828 / 6.828    0.358 / 0.358
``smp_frame``      5.019 / 5.019    1.177 / 1.177    6.826 / 6.826    0.360 / 0.360
``fwd_i``          4.651 / 4.649    1.069 / 1.069    6.174 / 6.173    0.329 / 0.329
``fwd_q``          4.605 / 4.602    1.110 / 1.110    6.162 / 6.161    0.334 / 0.334
``fwd_valid``      4.752 / 4.750    1.193 / 1.191    6.216 / 6.215    0.346 / 0.345
``fwd_frame``      4.958 / 4.956    1.017 / 1.015    6.287 / 6.285    0.279 / 0.279
``rpt_data``       3.607 / 3.607    0.581 / 0.579    5.478 / 5.477    0.139 / 0.139
``rpt_valid``      4.261 / 4.260    0.991 / 0.991    5.584 / 5.583    0.271 / 0.271
``rpt_ready``      3.298 / 3.298    0.483 / 0.483    5.791 / 5.791    0.141 / 0.141
``reg_req``        9.065 / 9.065    0.649 / 0.649    10.854 / 10.854  0.159 / 0.159
``reg_we``         10.304 / 10.304  0.588 / 0.588    11.247 / 11.247  0.121 / 0.121
``reg_addr``       10.318 / 10.318  0.458 / 0.458    11.239 / 11.239  0.075 / 0.075
``reg_wdata``      10.303 / 10.303  0.449 / 0.449    11.232 / 11.232  0.072 / 0.072
``reg_rdata``      8.823 / 8.822    0.876 / 0.875    10.080 / 10.079  0.246 / 0.246
``reg_ack``        9.150 / 9.149    1.115 / 1.115    10.115 / 10.115  0.340 / 0.340
``scan_in``        7.039 / 7.039    0.504 / 0.504    8.799 / 8.799    0.119 / 0.119
``scan_out``       6.812 / 6.810    0.754 / 0.754    8.646 / 8.644    0.207 / 0.207
=================  ===============  ===============  ===============  ===============

The ``shift`` models were read back in the same way and agree with the
netlist within the same margins. In ``shift`` every port but the scan
ports has 28.82 ns or more of setup slack, and every port has the same hold
slack as in ``func``. The scan ports, which the tester drives while
shifting, read as follows.

=================  ===============  ===============  ===============  ===============
ports              ss setup (ns)    ss hold (ns)     ff setup (ns)    ff hold (ns)
                   netlist / model  netlist / model  netlist / model  netlist / model
=================  ===============  ===============  ===============  ===============
``scan_in``        27.039 / 27.039  0.504 / 0.504    28.799 / 28.799  0.119 / 0.119
``scan_out``       26.812 / 26.810  0.754 / 0.754    28.646 / 28.644  0.207 / 0.207
=================  ===============  ===============  ===============  ===============

The models' checks at the inputs already hold the block's 5% derates, but
their arcs to the outputs hold none. The chip must therefore derate the
block's cell as it derates its own cells (5% early and late), which the
read-back did. Without that derate the outputs read about 5% of their
clock-to-output delay too well, 0.28 ns at ss on the layout of 1.0 (run
record "Hand-off views").

Scan
----

The block has full scan in eight chains. No chain crosses clocks and none
ends on the first stage of a synchronizer. The lengths come from the chain
file of the stitching step of the same build.

=====  ============  ======  ==================  ===================
chain  clock         flops   ``scan_in`` x (um)  ``scan_out`` x (um)
=====  ============  ======  ==================  ===================
0      ``core_clk``  1,079   836.05              951.97
1      ``core_clk``  1,079   1,077.09            1,085.83
2      ``core_clk``  1,079   1,179.21            1,233.49
3      ``core_clk``  1,080   1,303.41            1,389.89
4      ``core_clk``  1,079   3,314.99            3,571.67
5      ``core_clk``  1,079   3,606.63            3,719.33
6      ``core_clk``  1,080   3,775.91            3,885.39
7      ``reg_clk``   82      1,342.51            1,377.47
=====  ============  ======  ==================  ===================

To shift:

- Hold ``test_mode`` and ``scan_en`` high, and both resets high. With
  ``test_mode`` high a low reset pin clears the flops at once.
- Clock chains 0 to 6 on ``core_clk`` and chain 7 on ``reg_clk``, each at
  40 ns or slower. The two clocks need no relation to each other.
- Give ``scan_in`` and take ``scan_out`` within the shift budgets of
  10 ns. A pattern needs 1,080 shifts on ``core_clk`` and 82 on ``reg_clk``.
- The clock gates pass the clock while ``scan_en`` is high, so every chain
  shifts whatever the gates' enables hold.

Capture runs with ``scan_en`` low and is timed as ``func`` mode. No test
patterns have been generated.

Both modes hold ``scan_en`` by case analysis, so neither times the net
itself. It reaches the scan enable of all 7,637 scan flops and the test
enable of all 47 clock gates through a tree of 1,392 buffers and inverters,
up to 28 in series. ``make check_scan_enable`` times it in a ``shift``
session of its own with the case analysis removed and the shift input
budget of 5.3 ns after the mean clock arrival. The table gives the
figures of the final layout, with its parasitics of each corner.

==========================================  ============  ============
``scan_en``, from the shift edge            ss_100C_1v60  ff_n40C_1v95
==========================================  ============  ============
delay from the pin to the last pin          7.417 ns      2.736 ns
latest arrival, budget included             12.717 ns     8.036 ns
capture edge needed after that shift edge   14.586 ns     8.884 ns
hold, ``scan_en`` changing at the edge      +1.471 ns     +0.469 ns
==========================================  ============  ============

The capture edge is needed latest at the test enable of the clock gate
``u_detector.g_entry[9].u_gate``, at both corners. Every gate is clocked
ahead of the registers, so its test enable must settle earlier. The tester
must therefore leave one whole shift period (40 ns) between the last shift
edge and the capture edge, and one between the capture edge and the next
shift edge. That leaves 25.4 ns to spare at ss. A capture edge one functional
period (13.33 ns) after the last shift edge would be too early at ss.
``scan_en`` may change at the shift edge itself. The check fails if the
needed edge lies beyond one shift period.

The scan timing models carry this timing as setup and hold arcs of
``scan_en`` against ``core_clk`` and ``reg_clk``, the clocks of the scan flops
and clock gates that it enables. They are written from the scan constraints,
which are the ``shift`` constraints with the case analysis on ``scan_en``
removed and the same 5.3 ns budget against each clock. A change launched on
one clock and caught on the other is set false, because the tester changes
``scan_en`` once, within the budget of the last shift edge of both clocks.
Every other arc of the scan models equals that of the ``shift`` models. The
arcs hold no clock uncertainty. Their values at a sharp clock and data edge
are given below, for a rising and a falling ``scan_en``.

=============================  ===============  ===============
arc of ``scan_en`` (ns)        ss_100C_1v60     ff_n40C_1v95
                               rise / fall      rise / fall
=============================  ===============  ===============
setup to ``core_clk`` rising   4.761 / 4.850    1.751 / 1.718
hold to ``core_clk`` rising    2.045 / 2.089    0.763 / 0.738
setup to ``reg_clk`` rising    4.902 / 5.298    1.770 / 1.781
hold to ``reg_clk`` rising     -3.382 / -3.489  -1.205 / -1.212
=============================  ===============  ===============

The read-back times each scan model in a top level as the check times the
netlist, with a ``sky130_fd_sc_hd__buf_4`` on every input and the 5.3 ns
budget counted from the check's own reference registers. It must give the
check's needed capture edge and hold slack of each clock within 20 ps, and
``make views`` fails when it doesn't or when an arc is missing. The figures
come from ``make views`` in the record sign-off run of release 1.2.1
(revision ``6f29660``).

==========================  ===============  ===============
``scan_en`` (ns)            ss_100C_1v60     ff_n40C_1v95
                            check / model    check / model
==========================  ===============  ===============
capture edge, ``core_clk``  14.586 / 14.585  8.884 / 8.884
capture edge, ``reg_clk``   11.759 / 11.758  7.761 / 7.761
hold slack, ``core_clk``    1.471 / 1.470    0.469 / 0.469
hold slack, ``reg_clk``     4.005 / 4.004    1.400 / 1.400
==========================  ===============  ===============

``test_mode`` has no arc in any model. It must be high from before the
first shift until after capture, because the flops of the reset
synchronizers are on the chains, and with ``test_mode`` low the clears would
follow the values shifted into them. While a reset is asserted, both inputs
of its select are low, so a change of ``test_mode`` then moves no clear and
needs no timing. Capture with ``test_mode`` high has not been timed as a
case of its own. Its data paths are those of ``func``, and its clears follow
the reset pins, which the tester holds high.

Supply
------

The block's only supply pins are its met5 straps: 48 ``VPWR`` and 48
``VGND``, each 1.6 um wide, running west to east from x = 10.12 um to
x = 3,954.62 um. ``VGND`` straps are centred at y = 24.48 + 27.2 k um and
``VPWR`` straps at y = 38.08 + 27.2 k um, for k = 0 to 47. Below them lie
the block's met4 straps and met1 rails and the SRAMs' ``vccd1`` and
``vssd1`` stripes, which the met5 straps join. None of those is a pin.

The chip must join every strap at both its west and its east end, on met5
and at the strap's own y. Sign-off fed both ends of every strap. With
5 mW assumed for each active SRAM, the record sign-off run of release 1.2.1
(revision ``6f29660``) read a static drop of 0.314% on ``VGND`` and 0.310% on
``VPWR`` (5.65 mV, worst at ``prev``) against the 3% limit. The same run
gives 63.0 mW for the block on the workload at tt, 37.3 mW of it in the
SRAMs, of which 35 mW is the specification's fixed estimate of 5 mW for each
(run record "Power on the workload"). The chip's own drop up to the
strap ends adds to the block's drop.

Keep-outs and routing layers
----------------------------

- li1 and met1 to met4 are blocked over the whole die. No chip wire may
  cross the block on them. In the read-back a chip wire from the west edge
  to the east edge went round the block (5,368.7 um, the shortest way round
  being 5,362.1 um).
- met5 is blocked over the die except for a band along each strap, 1.6 um
  wider than the strap on both sides and running across the full width. The
  chip can only join the straps there. No chip signal may cross the block
  on met5, because the block's timing counts no coupling from above.
- The signal pins lie at the die edge under the obstruction, as in
  OpenROAD's abstracts, and are reached from outside the die. In the
  read-back the router joined all 159 pins from a top level with a 40 um
  margin round the block, on met1 to met4 with no violation.
- The block keeps its cells 10 um inside the die edge, and the abstract
  needs no halo beyond the die. Chip cells placed closer to the block than
  that were not checked with DRC.
- The GDS holds the pin shapes on both the pin and the drawing layers.

Views
-----

All views are written into ``build/srch/views/`` by ``make views`` from the
final database and its DEF. Timing corners pair ss_100C_1v60 with the
maximum RC rules and ff_n40C_1v95 with the minimum RC rules of the kit's
extraction rules. The parasitics are extracted from the final DEF as
sign-off extracts its own, with the kit's resistance for each cut layer
(mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohms a cut). They are
copies of the final stage's SPEF files. In the record sign-off run of
release 1.2.1 (revision ``6f29660``) they were the same files as sign-off's
parasitics but for the date line, as on the layout of 1.0 (run record
"Hand-off views").

================================  ====================================================
file                              content
================================  ====================================================
``srch.gds``                      the merged GDS that sign-off checks
``srch.lef``                      the abstract: size, pins, supply straps, obstructions
``srch.v``                        the final netlist without supply pins, and without
                                  the fill and tap cells, which have no logic
``srch_pg.v``                     the final netlist with ``VPWR`` and ``VGND`` on every
                                  instance, fill and tap cells included
``srch_max.spef``                 parasitics at maximum RC, for ss
``srch_min.spef``                 parasitics at minimum RC, for ff
``srch_func_ss_100C_1v60.lib``    timing model of the block in ``func`` mode at ss
``srch_func_ff_n40C_1v95.lib``    timing model of the block in ``func`` mode at ff
``srch_shift_ss_100C_1v60.lib``   timing model of the block in ``shift`` mode at ss
``srch_shift_ff_n40C_1v95.lib``   timing model of the block in ``shift`` mode at ff
``srch_scan_ss_100C_1v60.lib``    timing model of ``shift`` with ``scan_en`` arcs, at ss
``srch_scan_ff_n40C_1v95.lib``    timing model of ``shift`` with ``scan_en`` arcs, at ff
``srch_func_ss_100C_1v60.sdc``    standalone constraints of ``func`` at ss
``srch_func_ff_n40C_1v95.sdc``    standalone constraints of ``func`` at ff
``srch_shift_ss_100C_1v60.sdc``   standalone constraints of ``shift`` at ss
``srch_shift_ff_n40C_1v95.sdc``   standalone constraints of ``shift`` at ff
``srch_scan_ss_100C_1v60.sdc``    constraints of ``shift`` with ``scan_en`` free, at ss
``srch_scan_ff_n40C_1v95.sdc``    constraints of ``shift`` with ``scan_en`` free, at ff
================================  ====================================================

Each standalone constraint file sources nothing. It holds the clocks,
uncertainty, derates, case analysis, loads, port budgets as numbers and the
exceptions, with the reason of each as a comment. It sets no driving cell,
because the chip's drivers take that place and a timing model written with
one counts that cell into every arc.

Each timing model was written in a session of its own with one corner
loaded, from the standalone constraints of its mode and corner. The
``shift`` models time the scan ports against their chain clocks and every
other port as ``shift`` mode times it, with the 40 ns clocks. To use a
model, read the cell Liberty of the same corner, clock the block's pins and
derate the block's cell with the chip's other cells. Hold ``scan_en`` and
``test_mode`` at 0 with a ``func`` model and at 1 with a ``shift`` model.
With a scan model, hold ``test_mode`` at 1 and leave ``scan_en`` free, so
that its change between shift and capture is timed against both clocks.

The ``func`` and ``shift`` models carry no arc from ``scan_en`` or
``test_mode``, because their constraints hold both pins by case analysis.
The scan models carry the arcs of ``scan_en`` given under Scan.

For flat timing, read ``srch.v`` with the cells' Liberty of the corner and
the SRAM Liberty, then the constraint file of the mode and corner, then the
SPEF of its RC corner. The kit's SRAM Liberty limits the slew at ``addr0``,
``addr1`` and ``wmask0`` to 0.04 ns, which no approved cell meets at ss.
The block was closed against a copy without that limit, which ``make kit``
writes to ``build/srch/kit/``, and the constraints hold those pins to 0.4 ns
instead.

With a ``sky130_fd_sc_hd__buf_4`` added on every input but the clock pins,
as the block was closed, the netlist, parasitics and standalone constraints
give the final stage's worst setup and hold within 18.2 ps in both modes
at both corners. The largest gap is 18.2 ps of setup in ``func`` at ff
(5.130 ns against 5.148 ns), on the read of ``prof2a`` into
``u_energy.prof2_word[9]``. That path starts on the falling clock edge and
ends on the rising one. The final stage, like sign-off, drives ``core_clk``
with a ``buf_4``, whose delay differs between the two edges, where the
standalone files give the clock pins a sharp edge. The worst endpoints are
the same in both modes at both corners. Hold at ff reads 0.096 ns in the
final stage at ``reg_wdata`` into the register port, where the standalone
files read 0.104 ns, mostly because the final stage's ``buf_4`` on
``reg_clk`` is derated early at the reference register and late at the
capture register.

In this run the views and the final stage timed the inputs of a gate that
carry one signal as switching together, which sign-off does not, and read
1.613 ns of setup in ``func`` at ss, into
``u_correlator.g_lane[22].u_lane.sum_i[15]``, where sign-off reads 1.657 ns,
into the same accumulator bit of ``g_lane[1]``. ``make signoff`` stopped on
the final stage's comparison with the report (exit status 2, 43.3 ps against
the 20 ps allowed). From revision ``5857f1d`` the final stage and the views
time each input on its own. On the same layout the views of that revision
differ from this run's only there: they read 1.656 ns on the path of
``g_lane[1]``, and every figure lies within 18.0 ps of this run's sign-off
report.

Estimates and open items
------------------------

- Paths into and out of the SRAMs rest on the SRAM's typical-only Liberty
  with a 10% derate, so the block's figures for those paths are estimates.
  The worst setup path at ss (slack 1.657 ns in ``func``, which sets the
  models' least period of 11.677 ns in the views of ``5857f1d``) runs
  between registers of a correlator lane. The worst hold at ff is 0.096 ns
  with ``buf_4`` drivers, as the final stage reads it, at ``reg_wdata`` into
  the register port, or 0.072 ns on the same path with a sharp edge at the
  inputs. The port figures above don't depend on the SRAM either.
- The drop figure assumes 5 mW for each active SRAM, which is an estimate,
  because the SRAM has no characterized power.
- The power figure is an estimate as well. It is a fixed 5 mW for each SRAM
  plus the timer's figure on the sign-off workload.
- The clock gates change nothing at the ports. The function at every port
  is unchanged cycle by cycle, and every port keeps its budget.
- The top-level read-back timed the chip's wires as ideal and gave the
  block's inputs a sharp edge. A weaker driver than ``buf_4`` or more than
  10 fF on a port changes the figures.
- The GDS is a copy of the final GDS, and nothing but sign-off reads it.

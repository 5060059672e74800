Kodkod-SRCH integration notes
=============================

The chip takes ``srch`` as a hard macro. It is one flat block of
3,964.96 x 1,336.48 um in sky130hd that holds seven 512x32 SRAMs, routes its
signals on met1 to met4 and takes its supply on met5 straps. It runs at
75 MHz on ``core_clk`` and 50 MHz on ``reg_clk``. The behaviour at its ports
is given in the interface specification. These notes give what the chip
needs to place, feed, clock, constrain and test it.

Every figure below comes from the views that ``make views`` wrote from the
final database of revision ``c816f69``, the layout that was signed off in
1.0 and rebuilt unchanged in 1.0.1, and from our read-back of them in the
same run, unless it names another run. The run record "Hand-off views" gives
that run.

Outline and pins
----------------

The abstract is a ``CLASS BLOCK`` macro with its origin at the lower left
corner of the die. The core lies 10 um inside the die on every side. The
views describe the block in R0, as it was built.

Signal pins sit on the die edge. Those on the west and east edges are met3
rectangles 0.80 um deep and 0.30 um wide, and those on the north and south
edges are met2 rectangles 0.49 um deep and 0.14 um wide. Positions are the
centre of the pin along its edge, y on the west and east edges and x on the
north and south edges.

=====  =====  ====================  ===  ===================
edge   layer  pins                  dir  position (um)
=====  =====  ====================  ===  ===================
west   met3   ``smp_valid``         in   631.38
west   met3   ``smp_frame``         in   632.74
west   met3   ``smp_q[5:0]``        in   635.46 to 650.42
west   met3   ``smp_i[5:0]``        in   638.18 to 647.70
east   met3   ``fwd_valid``         out  627.30
east   met3   ``fwd_frame``         out  628.66
east   met3   ``fwd_q[5:0]``        out  636.82 to 651.78
east   met3   ``fwd_i[5:0]``        out  639.54 to 649.06
east   met3   ``rpt_data[31:0]``    out  677.62 to 723.86
east   met3   ``rpt_valid``         out  718.42
east   met3   ``rpt_ready``         in   719.78
north  met2   ``reg_wdata[31:0]``   in   1,319.51 to 1,358.15
north  met2   ``reg_addr[7:0]``     in   1,325.95 to 1,375.63
north  met2   ``reg_clk``           in   1,335.15
north  met2   ``reg_we``            in   1,343.43
north  met2   ``reg_rdata[31:0]``   out  1,351.71 to 1,388.51
north  met2   ``reg_rst_n``         in   1,359.07
north  met2   ``reg_req``           in   1,359.99
north  met2   ``reg_ack``           out  1,389.43
south  met2   ``core_rst_n``        in   1,365.51
south  met2   ``test_mode``         in   1,369.19
south  met2   ``scan_en``           in   1,797.91
south  met2   ``core_clk``          in   1,982.83
south  met2   ``scan_in[7:0]``      in   see Scan
south  met2   ``scan_out[7:0]``     out  see Scan
=====  =====  ====================  ===  ===================

The bits of a bus are not in index order along the edge. Each pin's exact
rectangle is in the abstract.

The timing models give the load of each input, 3.0 to 23.4 fF (the largest
is ``reg_clk``), and allow each output at most 81 to 199 fF at ss.
Transitions at the inputs are limited to 0.4 ns.

Clocks
------

Both clocks come from the chip, each to its own pin. They are asynchronous
to each other, and the register port is the only path between them. The
block generates no clock of its own. Inside, each clock passes only through
its tree and the ``sdlclkp`` clock gates, which scan shift holds open.

============  ==========  ===============  ===============  ============================================
clock         pin         ``func``         ``shift``        reaches
============  ==========  ===============  ===============  ============================================
``core_clk``  south met2  13.333 ns        40 ns (25 MHz)   the datapath, ``clk0`` of every SRAM,
                          (75 MHz)                          ``clk1`` of ``sbuf0`` and ``sbuf1``,
                                                            scan chains 0 to 6
``reg_clk``   north met2  20 ns (50 MHz)   40 ns (25 MHz)   the register-port front end, scan chain 7
============  ==========  ===============  ===============  ============================================

The block was closed with 0.4 ns of setup and 0.05 ns of hold uncertainty
on both clocks, so the chip's jitter must fit inside those.

The insertion delay from the pin to the registers is shown below as the
early and late arrival at the register that stands for the mean arrival,
with a sharp edge at the pin. The timing models carry the tree in their
clock-tree arcs, which span all registers (for ``core_clk`` at ss, 3.36 to
3.80 ns at a sharp edge).

============  =================  =================
clock         ss_100C_1v60       ff_n40C_1v95
============  =================  =================
``core_clk``  3.467 to 3.832 ns  1.254 to 1.386 ns
``reg_clk``   0.638 to 0.706 ns  0.242 to 0.267 ns
============  =================  =================

The port budgets count from that mean arrival and not from the pin. A chip
register that is clocked as early as the block's clock pin gains the
insertion delay on a path into the block and loses it on a path out of it.
We suggest that the chip balance the registers that talk to the block
against the block's registers. The timing models carry the insertion delay
in their arcs, so a chip timed with them sees the difference as it is.

Resets
------

Both resets are active low. Each is asserted without a clock and released
through a two-flop synchronizer of its own domain. Either can be asserted
alone, at any time. What each does, and at which edge after release the
block takes its first input, is given in the interface specification,
section Resets.

==============  ==========  ============  ========================================  ===============
reset           pin         domain        clears                                    least length
==============  ==========  ============  ========================================  ===============
``core_rst_n``  south met2  ``core_clk``  the core, its registers, counters and     80 ns
                                          report port
``reg_rst_n``   north met2  ``reg_clk``   the register-port front end               80 ns
==============  ==========  ============  ========================================  ===============

80 ns is 4 ``reg_clk`` cycles and 6 ``core_clk`` cycles. With ``test_mode``
high the synchronizers are bypassed and each pin drives its clears
directly.

The block bounds the wire from each reset pin to every clear by one core
period (slack 12.604 ns for ``core_rst_n`` and 12.770 ns for ``reg_rst_n``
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
5.3 + 3.832 = 9.132 ns, where 3.832 ns is the late arrival of the reference
register. Input maxima and output minima take its late arrival and the
others its early one, as sign-off does. Inputs read the same slack under
these numbers as under the project's own constraints (within 0.5 ps).
Outputs read up to 0.110 ns less at ss and 0.113 ns less at ff, because
sign-off credits the clock branch that an output register shares with the
reference register, which a plain number can't.

Port timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst slack of each interface in ``func`` mode, from
the block's own netlist and parasitics with the standalone constraints
(netlist) and from the timing model in a top level that holds the block
(model), both under the same budgets and with a sharp edge at every input.
The two agree within 3 ps in setup and 4 ps in hold at ss, and within 2 ps
at ff, on every port. No port path passes through an SRAM, so none of
these figures rests on the SRAM's typical-only Liberty.

=================  ===============  ===============  ===============  ===============
ports              ss setup (ns)    ss hold (ns)     ff setup (ns)    ff hold (ns)
                   netlist / model  netlist / model  netlist / model  netlist / model
=================  ===============  ===============  ===============  ===============
``smp_i``          5.405 / 5.405    0.851 / 0.851    6.934 / 6.934    0.239 / 0.239
``smp_q``          5.434 / 5.434    0.883 / 0.883    6.943 / 6.943    0.250 / 0.250
``smp_valid``      5.572 / 5.572    0.733 / 0.733    6.960 / 6.960    0.208 / 0.208
``smp_frame``      5.591 / 5.591    0.753 / 0.753    6.959 / 6.959    0.211 / 0.211
``fwd_i``          4.623 / 4.621    1.146 / 1.144    6.137 / 6.136    0.370 / 0.370
``fwd_q``          4.627 / 4.625    1.117 / 1.116    6.140 / 6.139    0.345 / 0.345
``fwd_valid``      4.677 / 4.677    1.257 / 1.254    6.162 / 6.161    0.391 / 0.390
``fwd_frame``      4.659 / 4.659    1.271 / 1.267    6.150 / 6.150    0.400 / 0.399
``rpt_data``       3.749 / 3.746    0.629 / 0.626    5.454 / 5.453    0.165 / 0.165
``rpt_valid``      4.436 / 4.436    0.797 / 0.794    5.633 / 5.632    0.221 / 0.220
``rpt_ready``      2.360 / 2.360    1.524 / 1.524    5.484 / 5.484    0.444 / 0.444
``reg_req``        9.030 / 9.030    0.443 / 0.443    10.801 / 10.801  0.102 / 0.102
``reg_we``         10.003 / 10.003  0.904 / 0.904    11.126 / 11.126  0.231 / 0.231
``reg_addr``       9.977 / 9.977    0.451 / 0.451    11.117 / 11.117  0.074 / 0.074
``reg_wdata``      10.174 / 10.174  0.441 / 0.441    11.182 / 11.182  0.072 / 0.072
``reg_rdata``      8.839 / 8.838    0.836 / 0.835    10.085 / 10.084  0.242 / 0.241
``reg_ack``        9.197 / 9.196    1.055 / 1.053    10.136 / 10.135  0.314 / 0.314
``scan_in``        7.117 / 7.117    0.566 / 0.566    8.811 / 8.811    0.139 / 0.139
``scan_out``       7.746 / 7.745    0.578 / 0.577    8.950 / 8.949    0.140 / 0.140
=================  ===============  ===============  ===============  ===============

The ``shift`` models were read back in the same way and agree with the
netlist within the same margins. In ``shift`` every port but the scan
ports has 28.8 ns or more of setup slack, and every port has the same hold
slack as in ``func``. The scan ports, which the tester drives while
shifting, read as follows.

=================  ===============  ===============  ===============  ===============
ports              ss setup (ns)    ss hold (ns)     ff setup (ns)    ff hold (ns)
                   netlist / model  netlist / model  netlist / model  netlist / model
=================  ===============  ===============  ===============  ===============
``scan_in``        27.117 / 27.117  0.566 / 0.566    28.812 / 28.812  0.139 / 0.139
``scan_out``       27.152 / 27.152  0.578 / 0.577    28.812 / 28.811  0.140 / 0.140
=================  ===============  ===============  ===============  ===============

The models' checks at the inputs already hold the block's 5% derates, but
their arcs to the outputs hold none. The chip must therefore derate the
block's cell as it derates its own cells (5% early and late), which the
read-back did. Without that derate the outputs read about 5% of their
clock-to-output delay too well, 0.28 ns at ss.

Scan
----

The block has full scan in eight chains. No chain crosses clocks and none
ends on the first stage of a synchronizer. The lengths come from the chain
file of the stitching step of the same build.

=====  ============  ======  ==================  ===================
chain  clock         flops   ``scan_in`` x (um)  ``scan_out`` x (um)
=====  ============  ======  ==================  ===================
0      ``core_clk``  1,072   294.63              937.71
1      ``core_clk``  1,072   1,064.67            1,090.89
2      ``core_clk``  1,072   1,191.63            1,240.39
3      ``core_clk``  1,072   1,370.57            2,116.23
4      ``core_clk``  1,072   3,190.79            3,386.75
5      ``core_clk``  1,072   3,604.79            3,647.57
6      ``core_clk``  1,072   3,735.43            3,812.25
7      ``reg_clk``   80      1,362.75            1,445.09
=====  ============  ======  ==================  ===================

To shift:

- Hold ``test_mode`` and ``scan_en`` high, and both resets high. With
  ``test_mode`` high a low reset pin clears the flops at once.
- Clock chains 0 to 6 on ``core_clk`` and chain 7 on ``reg_clk``, each at
  40 ns or slower. The two clocks need no relation to each other.
- Give ``scan_in`` and take ``scan_out`` within the shift budgets of
  10 ns. A pattern needs 1,072 shifts on ``core_clk`` and 80 on ``reg_clk``.
- The clock gates pass the clock while ``scan_en`` is high, so every chain
  shifts whatever the gates' enables hold.

Capture runs with ``scan_en`` low and is timed as ``func`` mode. No test
patterns have been generated.

Both modes hold ``scan_en`` by case analysis, so neither times the net
itself. It reaches the scan enable of all 7,584 scan flops and the test
enable of all 26 clock gates through a tree of 1,435 buffers and inverters,
up to 25 in series. ``make check_scan_enable`` times it in a ``shift``
session of its own with the case analysis removed and the shift input
budget of 5.3 ns after the mean clock arrival. The table gives the
figures of the final layout, with its parasitics of each corner.

==========================================  ============  ============
``scan_en``, from the shift edge            ss_100C_1v60  ff_n40C_1v95
==========================================  ============  ============
delay from the pin to the last pin          6.800 ns      2.472 ns
latest arrival, budget included             12.100 ns     7.772 ns
capture edge needed after that shift edge   13.817 ns     8.539 ns
hold, ``scan_en`` changing at the edge      +1.665 ns     +0.531 ns
==========================================  ============  ============

The capture edge is needed latest at the test enable of
``u_report.u_copy_gate``, whose clock arrives early. The tester must
therefore leave one whole shift period (40 ns) between the last shift edge
and the capture edge, and one between the capture edge and the next shift
edge. That leaves 26.2 ns to spare at ss. A capture edge one functional
period (13.33 ns) after the last shift edge would be too early at ss.
``scan_en`` may change at the shift edge itself. The check fails if the
needed edge lies beyond one shift period.

Supply
------

The block's only supply pins are its met5 straps: 48 ``VPWR`` and 48
``VGND``, each 1.6 um wide, running west to east from x = 10.12 um to
x = 3,954.62 um. ``VGND`` straps are centred at y = 24.48 + 27.2 k um and
``VPWR`` straps at y = 38.08 + 27.2 k um, for k = 0 to 47. Below them lie
the block's met4 straps and met1 rails and the SRAMs' ``vccd1`` and
``vssd1`` stripes, which the met5 straps join. None of those is a pin.

The chip must join every strap at its west end, its east end or both, on
met5 and at the strap's own y. Sign-off fed both ends of every strap. With
5 mW assumed for each active SRAM, it read a static drop of 0.394% on
``VGND`` and 0.383% on ``VPWR`` (7.10 mV, worst at ``prev``) against the
3% limit. That figure is from the closing sign-off run of revision
``525e056`` (run record "Closing sign-off run"), on the layout that these
views describe. The same run gives 86.5 mW for the block on the workload at
tt, 53.8 mW of it in the SRAMs. The chip's own drop up to the strap ends adds to the
block's drop.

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
  needs no halo beyond the die. We have not checked chip cells placed
  closer to the block than that with DRC.
- The GDS holds the pin shapes on both the pin and the drawing layers.

Views
-----

All views are written into ``build/srch/views/`` by ``make views`` from the
final database and its DEF. Timing corners pair ss_100C_1v60 with the
maximum RC rules and ff_n40C_1v95 with the minimum RC rules of the kit's
extraction rules. The parasitics are extracted from the final DEF as
sign-off extracts its own, with the kit's resistance for each cut layer
(mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohms a cut). They are
the same files as sign-off's parasitics of this layout but for the date
line.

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
``srch_func_ss_100C_1v60.sdc``    standalone constraints of ``func`` at ss
``srch_func_ff_n40C_1v95.sdc``    standalone constraints of ``func`` at ff
``srch_shift_ss_100C_1v60.sdc``   standalone constraints of ``shift`` at ss
``srch_shift_ff_n40C_1v95.sdc``   standalone constraints of ``shift`` at ff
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

The models carry no arc from ``scan_en`` or ``test_mode``, in either mode.
Both modes hold these pins by case analysis, so no path starts at them and
the model writer finds nothing to write. A change of ``scan_en`` between
shift and capture is therefore not timed by the models. The chip times that
net up to the block's pin, and the block's part is given under Scan (6.8 ns
at ss, 2.5 ns at ff).

For flat timing, read ``srch.v`` with the cells' Liberty of the corner and
the SRAM Liberty, then the constraint file of the mode and corner, then the
SPEF of its RC corner. The kit's SRAM Liberty limits the slew at ``addr0``,
``addr1`` and ``wmask0`` to 0.04 ns, which no approved cell meets at ss.
The block was closed against a copy without that limit, which ``make kit``
writes to ``build/srch/kit/``, and the constraints hold those pins to 0.4 ns
instead.

With a ``sky130_fd_sc_hd__buf_4`` added on every input but the clock pins,
as the block was closed, the netlist, parasitics and standalone constraints
give sign-off's worst setup and hold within 20 ps in both modes at both
corners, on the same endpoints. The largest gap is 18 ps of setup in
``func`` at ff, on the read of ``prof2a`` into its capture register. That
path starts on the falling clock edge and ends on the rising one. Sign-off
drives ``core_clk`` with a ``buf_4``, whose delay differs between the two
edges, where the standalone files give the clock pins a sharp edge.

Estimates and open items
------------------------

- Paths into and out of the SRAMs rest on the SRAM's typical-only Liberty
  with a 10% derate, so the block's figures for those paths are estimates.
  The worst setup path at ss (slack 1.096 ns in ``func``, which sets the
  models' least period of 12.237 ns) runs between registers. The worst hold
  at ff is a removal check on the ``reg_clk`` reset synchronizer (0.096 ns
  with ``buf_4`` drivers, as sign-off reads it), or 0.072 ns at
  ``reg_wdata`` with a sharp edge at the inputs. The port figures above
  don't depend on the SRAM either.
- The drop figure assumes 5 mW for each active SRAM, which is an estimate,
  because the SRAM has no characterized power.
- The top-level read-back timed the chip's wires as ideal and gave the
  block's inputs a sharp edge. A weaker driver than ``buf_4`` or more than
  10 fF on a port changes the figures.
- The GDS is a copy of the final GDS, and nothing but sign-off reads it.
- The figures above were first taken on a copy of the build folder of the
  signed-off layout (run record "Hand-off views"). The whole sign-off run of
  1.0.1 from a clean checkout of ``495f951`` built the same views and found
  each mode's and corner's worst setup and hold within 20 ps of its own
  (run record "Sign-off run of 1.0.1").

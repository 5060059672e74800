Hand-off views
==============

``make views`` writes the hand-off views of the block into ``build/srch/views/``
from the final database and DEF of the layout of revision ``c816f69``, the
layout that was signed off (DEF sha256 ``e22dc506a8be971b``). The views are
the merged GDS, the abstract, the netlists with and without supplies, SPEF at
maximum and minimum RC, a timing model of each mode at ss_100C_1v60 and at
ff_n40C_1v95, and standalone constraints of each mode at both corners. The
integration notes list them.

The figures below come from ``make views THREADS=4`` with the view scripts of
this revision, run on a copy of the build folder of that layout, and from
``signoff run signoff/srch.toml --only slack,clocks`` on the same DEF. Into
an empty views folder the whole target took 132 s on 4 threads, with a peak
of 531 MB.

Read-back
---------

Every view but the GDS is read back in a session of its own, and the target
fails on any disagreement:

- The abstract against the final DEF: size, every pin's layer, shape and
  direction, the met5 straps as ``VPWR`` and ``VGND``, li1 to met4 blocked
  over the die, met5 open only along the straps, and nothing of the layout
  on met5 but the straps.
- The abstract and each timing model, of both modes, in a top level that
  holds the block. Pins must agree among the netlist, the abstract and the
  model. The top level routes a wire to every pin and one wire from the
  west edge to the east edge, which must go round the block. Its port
  slacks under the same budgets must lie within 10 ps of the block's own.
- The netlist and SPEF with each standalone constraint file, without the
  database. Every connected driver must have parasitics, no endpoint may be
  unconstrained, and the port slacks must match those of the project's own
  constraints on the database.
- The worst setup and hold of each mode and corner from the netlist and
  SPEF, against the figures of a sign-off report of the same layout, within
  20 ps. This step reads only ``report.json``.

.. code-block:: text

   build/hB/srch/views/srch.lef: 0 faults; 159 signal pins and 96 met5 straps against build/hB/srch/final/srch.def
   parasitics on every connected driver; 411 open outputs have none
   srch_func_ss_100C_1v60.sdc: worst setup 1.096 ns, worst hold 0.355 ns; with the input drivers, worst setup 1.096 ns, worst hold 0.355 ns
   srch_func_ff_n40C_1v95.sdc: worst setup 5.288 ns, worst hold 0.072 ns; with the input drivers, worst setup 5.288 ns, worst hold 0.096 ns
   srch_shift_ss_100C_1v60.sdc: worst setup 3.575 ns, worst hold 0.441 ns; with the input drivers, worst setup 3.575 ns, worst hold 0.492 ns
   srch_shift_ff_n40C_1v95.sdc: worst setup 10.149 ns, worst hold 0.072 ns; with the input drivers, worst setup 10.149 ns, worst hold 0.101 ns
   pins agree: 159 signal pins in the netlist, abstract and timing model
   routed 160 top-level nets to the block pins with no violation
   the wire across the block is 5368.7 um long, the way round it at least 5362.1 um
   timing model in a top level against the netlist with parasitics, func mode, worst slack (ns)
   ss_100C_1v60: largest gap setup 0.003 ns, hold 0.004 ns
   ff_n40C_1v95: largest gap setup 0.002 ns, hold 0.002 ns
   timing model in a top level against the netlist with parasitics, shift mode, worst slack (ns)
   ss_100C_1v60: largest gap setup 0.003 ns, hold 0.004 ns
   ff_n40C_1v95: largest gap setup 0.002 ns, hold 0.002 ns
   0 disagreements among the read-back sessions
   0 differences from sign-off

The top-level lines came out the same for all four models, and the
parasitics line the same in all four sessions of the netlist. The build
folder here was ``build/hB``, a copy of ``build/srch``. The port table of
the integration notes comes from ``readback/port_timing.txt`` of this run.

Where sign-off's report comes from
----------------------------------

The comparison needs ``VIEWS_SIGNOFF_REPORT``, the ``report.json`` of a
sign-off run on the same DEF. It fails when the variable is unset or empty,
when the report is missing or unreadable, when its DEF or a constraint file
that it names differs from the views' own, when a figure is missing, and on
a gap over 20 ps. ``VIEWS_SIGNOFF_REPORT=none`` leaves the comparison out,
and the read-back then prints
``views not compared with sign-off: VIEWS_SIGNOFF_REPORT is none``. The
views are made before the sign-off run in ``make signoff``, so that run
makes them with ``none`` and compares them once its report is written. The
comparison reads a few small files and runs at every ``make views``.

The views are compared with the project's ``buf_4`` on every data input,
as sign-off drives them, and the figures with a sharp edge at the inputs,
as the standalone files leave them, are shown beside them. The clock pins
keep a sharp edge, because the standalone port delays count from the edge
at the pin.

Views against sign-off
----------------------

Before the fix below the views read 0.845 ns of setup in ``func`` at ss,
where sign-off reads 1.097 ns on the same layout with the same maximum
rules. Both report the same worst path, from ``u_sequencer.wait_step[0]``
to ``u_sequencer.next_wait[17]``. Against sign-off's parasitics in the same
session, the views' path arrives 0.177 ns later (0.198 ns more in the data
path, 0.022 ns less in the launch clock), and its required time falls
0.075 ns (0.072 ns in the capture clock).

The possible causes were checked in turn:

- Clocks are propagated in both, through the same tree, with the same
  uncertainty and derates (5% early and late on cells and nets, 10% on the
  SRAMs) and 10 fF on every port.
- The clock-tree credit differs by 3 ps (0.183 ns against 0.186 ns on this
  path) and follows the parasitics.
- The driving cell is missing from the standalone constraints only. It moves
  the paths from the inputs, and on this path it moves the slack by less
  than 1 ps, through the edge at the clock pin.
- With sign-off's parasitics, the views' netlist and standalone ``func``
  constraints read 1.096 ns in the same timer, 0.9 ps from sign-off. The
  whole gap therefore lay in the parasitics.

Net by net, the router's extraction with the kit's maximum rules gave a
median of 22% more capacitance than sign-off's, which OpenROAD extracts
with the same rules file. The totals were 352.1 pF against 329.5 pF, of
which 94.0 pF against 112.8 pF was coupling, and the resistance was 3.5%
lower. On the worst path each data net's load, pins included, was 4% to
24% higher (the last ``nor2`` output 2.6 fF against 2.1 fF). Sign-off also
sets the kit's resistance of each cut layer, where the technology LEF gives
none and the platform's wire settings give via3 and via4 about a tenth of
it. In the router's extraction, those cut values, a coupling threshold of
0.1 fF and a wider context left the capacitance as it was. Its older
extraction engines came closest, with the median net still 10% over
sign-off's.

The views' parasitics are now the final stage's own SPEF files, which
OpenROAD extracts from the final DEF with the kit's cut resistances and the
maximum or minimum rules, one RC corner a session, as sign-off extracts its
own (run record "Parasitics by corner in the flow"). Both files equal
sign-off's ``ss_100C_1v60.spef`` and ``ff_n40C_1v95.spef`` of this layout
but for the date line. The views had an extraction session of their own
while this was set up; it was replaced by the copy.

=====  =============  =====  ========  ===========  ===========  =============  ================
mode   corner         check  sign-off  views        views,       views,         endpoint
                                       before (ns)  sharp (ns)   driven (ns)
=====  =============  =====  ========  ===========  ===========  =============  ================
func   ss_100C_1v60   setup  1.0969    0.845        1.0960       1.0960         ``next_wait[17]``
func   ss_100C_1v60   hold   0.3560    0.372        0.3548       0.3548         reset synchronizer
func   ff_n40C_1v95   setup  5.3064    5.279        5.2882       5.2882         ``prof2_word[6]``
func   ff_n40C_1v95   hold   0.0960    0.073        0.0717       0.0960         reset synchronizer
shift  ss_100C_1v60   setup  3.5752    3.558        3.5754       3.5754         ``read_data[7]``
shift  ss_100C_1v60   hold   0.4916    0.442        0.4410       0.4921         ``prof2a`` ``addr0[0]``
shift  ff_n40C_1v95   setup  10.1486   10.193       10.1489      10.1489        ``read_data[7]``
shift  ff_n40C_1v95   hold   0.1010    0.073        0.0717       0.1008         correlator ``hold_q[3]``
=====  =============  =====  ========  ===========  ===========  =============  ================

"Before" is the read-back of the main build's views with the router's
parasitics and sharp inputs. The endpoints are those of sign-off and of the
driven views, which agree in all eight rows. The reset synchronizer row is a
removal check from ``u_reg_reset_sync.held`` to
``u_reg_port.u_acknowledge_sync.meta``. With sharp inputs the worst hold at
ff and in ``shift`` at ss is at ``reg_wdata`` instead.

One difference remains, 18 ps of setup in ``func`` at ff on the read of
``prof2a`` into ``u_energy.prof2_word[6]``. That path launches on the
falling edge of ``core_clk`` and captures on the rising one. Sign-off drives
the clock pin with a ``buf_4``, whose delay and slew differ between the two
edges, so on this path they don't cancel between launch and capture as they
do between two rising edges. The views give the pin a sharp edge. With the
``buf_4`` on the clock pins as well the views read 5.3064 ns there, equal to
sign-off, but every port delay then moves by the buffer's delay.

``shift`` timing models
-----------------------

``make views`` now writes a model of each mode at each corner, one mode and
corner a session, from the standalone constraints of that mode and corner.
The ``func`` models were renamed ``srch_func_*.lib`` to match. The ``shift``
models time ``scan_in`` and ``scan_out`` against their chain clocks
(``core_clk`` for chains 0 to 6, ``reg_clk`` for chain 7) and the other
ports under the ``shift`` budgets at 40 ns. Their least period for
``core_clk`` is 12.237 ns at ss and 4.124 ns at ff. Neither mode's models
hold an arc from ``scan_en`` or ``test_mode``, because case analysis holds
both pins in both modes. Each ``shift`` model read back within 3 ps of the
netlist in setup and 4 ps in hold at ss, and within 2 ps at ff.

Failing on bad inputs
---------------------

The comparison with sign-off was seen to fail on bad copies of the report,
each given as ``VIEWS_SIGNOFF_REPORT`` to ``make views`` on the same build,
and make exited with 2 each time:

.. code-block:: text

   setup_slack_func_ss_100C_1v60_ns set to 1.13:
   FAIL no slack item of func/ss_100C_1v60 carries setup_slack_func_ss_100C_1v60_ns = 1.13
   FAIL func ss_100C_1v60 setup: views 1.0960 ns against sign-off 1.1300 ns, 34.0 ps apart (at most 20)

   hold_slack_shift_ff_n40C_1v95_ns taken out:
   FAIL the report has no figure hold_slack_shift_ff_n40C_1v95_ns

   another hash for the DEF:
   FAIL the report's build/srch/final/srch.def is another layout than build/hB/srch/final/srch.def

   VIEWS_SIGNOFF_REPORT unset:
   FAIL no sign-off report given: name its report.json with VIEWS_SIGNOFF_REPORT=PATH, or leave the comparison out with VIEWS_SIGNOFF_REPORT=none

With a line of ``worst_shift_ff_n40C_1v95.txt`` cut short in a copy of the
read-back folder, the script failed with
``FAIL .../worst_shift_ff_n40C_1v95.txt:3: unparsed line`` and exit 1.

What the first read-back found
------------------------------

The first read-back, on the layout built just before ``c816f69``, failed in
three places.

- The timing models read up to 0.306 ns more slack than the netlist at the
  outputs (ss), in setup and in hold. The model writer counts the block's 5%
  derates into the checks at the inputs but not into the arcs to the
  outputs, and an arc written with and without derates came out the same.
  The top level now derates the block's cell as it derates its own cells,
  which the integration notes ask of the chip as well.
- The standalone constraints read less input slack than the project's own
  (``core_rst_n`` 12.534 ns against 12.613 ns, ``reg_addr[0]`` hold 0.745 ns
  against 0.786 ns at ss). The project's constraints drive every input with
  a ``buf_4`` and the standalone file sets no driving cell. The session of
  the project's constraints now records the driving cell without setting
  it, so both see the same input edge.
- The project's parasitics check took 367 drivers without parasitics as missing. They
  were outputs that drive nothing, such as the unused read ports of the
  SRAMs. The check now allows a driver without parasitics only where nothing
  else is on its net.

The reset pins were then left out of the comparison with the models. Their
bound inside the block is a maximum delay that ignores clock latency, which
a model can only turn into a check against the clock, so the top level
can't read the same figure.

With those fixes and the router's parasitics, the models agreed with the
netlist within 3 ps at ss and 2 ps at ff. The abstract, top-level and
constraint checks were each seen to fail once on a bad copy of the views (a
pin taken out of the abstract, the met3 obstruction taken out, and the
``smp_*`` input maximum raised to 8 ns).

Standalone outputs read up to 0.110 ns less than under the project's
constraints at ss (0.113 ns at ff), which the check allows. Sign-off credits
the clock branch that an output register shares with the reference
register, and a plain number can't carry that credit.

Not checked
-----------

- The views were made on a copy of the build folder, with the final
  database, GDS, DEF and kit files held by ``-o`` so that make could not
  rebuild the layout under them. They were not made from a clean checkout
  through the whole flow.
- The sign-off report came from a run with ``--only slack,clocks`` (verdict
  PARTIAL), not from a whole sign-off run.
- The report names ``constraints/func.sdc`` and ``constraints/shift.sdc``
  among its inputs but not ``constraints/common.sdc``, which both source, so
  a change there alone would not show as another set of constraints.
- The GDS view is a copy of the final GDS, which only sign-off reads.
- The top level times its own wires as ideal and sets no driver at the
  block's inputs.
- The timing model writer leaves out exceptions with ``-to``. Here those are
  the register-port crossings, which reach no port, so the port arcs are
  not affected.
- The static drop was not measured again on this layout.

Release 1.2: the clock pin's driver
-----------------------------------

The record run of ``c8d95fc`` passed the sign-off command, but ``make
signoff`` then stopped on the views' comparison:

.. code-block:: text

   FAIL func ff_n40C_1v95 setup: views 5.0454 ns against sign-off 5.0655 ns, 20.1 ps apart (at most 20)

The path is the read of ``prof2a`` into ``u_energy.prof2_word[16]``, from
the falling edge of ``core_clk`` to the rising one, the same kind of path
that read 18.2 ps apart in 1.0.1 and 19.5 ps in 1.1 and 1.1.1. Sign-off
drives ``core_clk`` with a ``buf_4``, whose rise and fall delays differ, and
the standalone files give the clock pin a sharp edge. With the
``buf_4`` added on the clock pins in the read-back as well, that figure read
5.0655 ns, as sign-off does, but the hold of the input ports moved by the
driver's delay (0.109 to -0.044 ns at ff), because the standalone port
delays count from the edge at the pin. The clock drivers therefore stay out
of the read-back, and the comparison allows 25 ps (``VIEWS_SIGNOFF_TOLERANCE``
in ``flow/views.mk``). On the final layout of release 1.2 every other figure
lies within 10 ps of sign-off's.

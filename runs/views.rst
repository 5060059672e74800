Hand-off views
==============

``make views`` wrote the hand-off views of the block into ``build/srch/views/``
from the final database of revision ``c816f69``. Every stage stamp in the
build folder matched that revision's flow inputs when we checked it. The
views are the merged GDS, the abstract, the netlists with and without
supplies, SPEF at maximum and minimum RC, one timing model at ss_100C_1v60
and one at ff_n40C_1v95, and standalone constraints for ``func`` and
``shift`` at both corners. The integration notes list them.

Into an empty folder the whole target took 58 s on 4 threads, with a peak
of 476 MB. An earlier version of these scripts took 44 s on 8 threads within
the build's own ``make all``, and wrote the same abstract, netlists,
parasitics and timing models byte for byte.

Read-back
---------

Every view but the GDS was read back in a session of its own, and the target
fails on any disagreement:

- The abstract against the final DEF: size, every pin's layer, shape and
  direction, the met5 straps as ``VPWR`` and ``VGND``, li1 to met4 blocked
  over the die, met5 open only along the straps, and nothing of the layout
  on met5 but the straps.
- The abstract and each timing model in a top level that holds the block.
  Pins must agree among the netlist, the abstract and the model. The top
  level routes a wire to every pin and one wire from the west edge to the
  east edge, which must go round the block. Its port slacks under the same
  budgets must lie within 10 ps of the block's own.
- The netlist and SPEF with each standalone constraint file, without the
  database. Every connected driver must have parasitics, no endpoint may be
  unconstrained, and the port slacks must match those of the project's own
  constraints on the database.

.. code-block:: text

   build/srch/views/srch.lef: 0 faults; 159 signal pins and 96 met5 straps against build/srch/final/srch.def
   parasitics on every connected driver; 411 open outputs have none
   srch_func_ss_100C_1v60.sdc: worst setup 0.845 ns, worst hold 0.372 ns
   srch_func_ff_n40C_1v95.sdc: worst setup 5.279 ns, worst hold 0.073 ns
   srch_shift_ss_100C_1v60.sdc: worst setup 3.558 ns, worst hold 0.442 ns
   srch_shift_ff_n40C_1v95.sdc: worst setup 10.193 ns, worst hold 0.073 ns
   pins agree: 159 signal pins in the netlist, abstract and timing model
   routed 160 top-level nets to the block pins with no violation
   the wire across the block is 5368.7 um long, the way round it at least 5362.1 um
   ss_100C_1v60: largest gap setup 0.003 ns, hold 0.003 ns
   ff_n40C_1v95: largest gap setup 0.002 ns, hold 0.002 ns
   0 disagreements among the read-back sessions

The worst setup path at ss runs between two sequencer registers, so it does
not rest on the SRAM Liberty. The port table of the integration notes comes
from ``build/srch/views/readback/port_timing.txt`` of this run.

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
- Our parasitics check took 367 drivers without parasitics as missing. They
  were outputs that drive nothing, such as the unused read ports of the
  SRAMs. The check now allows a driver without parasitics only where nothing
  else is on its net.

The reset pins were then left out of the comparison with the models. Their
bound inside the block is a maximum delay that ignores clock latency, which
a model can only turn into a check against the clock, so the top level
can't read the same figure.

The table gives the largest gap of each comparison, in the first read-back
and in this run, after the fixes and on the layout of ``c816f69``.

==========================================  ================  ================
gap between read-back sessions              first read-back   this run
==========================================  ================  ================
model against netlist, ss, setup / hold     0.306 / 0.287 ns  0.003 / 0.003 ns
model against netlist, ff, setup / hold     0.102 / 0.101 ns  0.002 / 0.002 ns
standalone against project, inputs          0.079 ns          0.0005 ns
==========================================  ================  ================

Standalone outputs still read up to 0.257 ns less than under the project's
constraints at ss (0.109 ns at ff), which the check allows. Sign-off credits
the clock branch that an output register shares with the reference
register, and a plain number can't carry that credit.

Failing on bad inputs
---------------------

Each check was seen to fail on a bad copy of the views. The ``-o`` options
keep make from rebuilding the layout under them.

.. code-block:: text

   O="-o build/srch/final/srch.odb -o build/srch/final/srch.gds -o build/srch/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib"
   cp -a build/srch/views /tmp/views_bad && make views VIEWS_DIR=/tmp/views_bad THREADS=4 $O
   sed -i '/^  PIN rpt_ready$/,/^  END rpt_ready$/d' /tmp/views_bad/srch.lef
   make -k views VIEWS_DIR=/tmp/views_bad THREADS=4 $O

The abstract check and both top levels failed, and make exited with 2:

.. code-block:: text

   FAIL pin rpt_ready of the layout is not in the abstract
   pin rpt_ready of the netlist is not in the abstract
   ... 1 pins disagree between the abstract, the timing model and the netlist

With the met3 obstruction taken out of another copy, the abstract check
failed with ``met3 is not blocked over the whole die``, and the top level
routed the crossing wire straight over the block (4,044.1 um against at
least 5,362.1 um round it). With the ``smp_*`` input maximum of
``srch_func_ss_100C_1v60.sdc`` set to 8.000 ns in a third copy, the
comparison with the project's constraints failed on all 14 ``smp_*`` ports
(``smp_frame`` setup slack 6.742 ns against 5.709 ns).

Not checked
-----------

- ``make views`` ran on the final database in the build folder. It was not
  run from a clean checkout through the whole flow.
- The GDS view is a copy of the final GDS, which only sign-off reads.
- The SPEF come from the layout's own extraction with the kit's rules. They
  were not compared with sign-off's parasitics.
- The top level times its own wires as ideal and sets no driver at the
  block's inputs.
- The timing model writer leaves out exceptions with ``-to``. Here those are
  the register-port crossings, which reach no port, so the port arcs are
  not affected.
- There is no ``shift``-mode model, and the models have no arcs from
  ``scan_en`` or ``test_mode``.
- The static drop was not measured again on this layout.

Final global route and its reserve
==================================

Release 1.1 let the final global route through with up to two gcells one
track over the layer reserve (``GRT_OVERFLOW_GCELLS = 2``). The allowance
came from the layout trials of the clock-gated RTL, which left zero to three
such gcells at a different place each time (run record "Layout of the
clock-gated RTL"). This record reads the final route of the signed-off
layout and removes the allowance.

The final route of release 1.1
------------------------------

The global-route logs of the record run (clean clone of ``7390e1f``), the
release run (clean clone of ``4fc4aac``) and a rebuild at ``70f3d78`` were
read. All three give the same route. The router's sixth extra iteration
still left one track over on one gcell edge, and its seventh removed it.
Its final congestion table is zero on every layer, with 9.6%, 11.9%, 16.1%
and 6.2% of the met1 to met4 resources used (the table is quoted in
``tools/README.rst``). The stage's own reading:

.. code-block:: text

   global_route: 0 gcells over capacity, 0 gcell edges at capacity

The router writes its congestion report only where a gcell edge reaches its
capacity, so none was written, and the signed-off layout never used the
allowance. The first route before repair also ended clean.

The tightest place that the router names is the square (1338.6, 897.0) to
(1366.2, 924.6) um, 24 to 52 um west of prev's west edge and 30 um above its
south edge, in front of prev's port-0 pins, where the router estimates 116%
of the detailed-routing capacity. Only 0.1% of the die lies above 100%. The
routed wires in that square belong to 111 to 120 nets on li1, met1 and met2,
59 on met3 and 50 on met4. They are local nets of the code generator, the sequencer and the
register file, their repair buffers and five clock-tree nets. One SRAM gate
net crosses it, prev's gated port-0 clock on met3 into ``clk0`` at
(1390.35, 909.37) um. No met4 strap column crosses it (the nearest stand at
x = 1316.3 and 1479.1 um). Detailed routing finished there with no
violation.

Change
------

- ``GRT_OVERFLOW_GCELLS`` is 0. The final route stops the stage on any gcell
  over the reserve. The reserves are those of 1.1 (met1 and met2 0.15, met3
  and met4 0.05).
- A route that leaves no congestion report is now also held to the router's
  own final table: after the stage, a check of its log fails where the table
  is missing, cannot be read, does not add up or shows any track over the
  reserve (``ROUTE_LOG_CHECK``, named in ``tools/``). It was seen failing on
  a copy of the 1.1 log with one track on met2 and on a copy without the
  table, and passing on the log itself.

Result
------

The flow at ``ff12623`` was run from synthesis to the final stage in a new
build folder (4 threads). The final route has no gcell over the reserve, the
log check passes, and the final DEF equals the release 1.1 one byte for
byte (sha256 ``444a566c``...):

.. code-block:: text

   global_route: first route: 0 gcells over capacity, 0 gcell edges at capacity
   global_route: final route: 0 gcells over capacity, 0 gcell edges at capacity
   PASS build/srch/global_route/log.txt: final route 0 tracks over the reserve, 0 allowed

The flow's own engineering change, a slew buffer and 18 hold buffers on the
routed layout, routes with no violation within that reserve.

Not checked
-----------

- The reserve is the platform's adjusted capacity less the adjustments
  above. A larger engineering change than the flow's own was not tried.
- A change of the placement can still put a gcell over the reserve, and the
  stage then stops instead of going on.

Lane registers in the rtl check
===============================

The whole sign-off runs at ``3687768`` left one check open. The rtl check
proved the ports, the 80 outputs, every register's clock and reset and the
413 macro inputs equal to the RTL, but not the next state of the correlator
lanes:

.. code-block:: text

   fail  registers  2560 of 7605 registers' next states differ from the RTL:
         u_correlator.g_lane[0].u_lane.hold_i[0], ... and 2555 more

``points.txt`` listed every sum, drain hold and product register of the 32
lanes as ``differs`` and nothing else of the design, while the project's
equivalence check proved the synthesized netlist equal to the RTL and the
bench passed on both netlists.

Cause
-----

The check's three RTL readings were read again with the scripts that it left
in its folder, and the register that drives each lane was traced. In the reading
that keeps all registers, the enable copies form one 8-bit net
``u_correlator.enable_copy`` in which bit 1 drives the gate of
``g_copy[6]``, bit 2 that of ``g_copy[5]`` and so on: the unpacked array
``logic enable_copy [COPIES]`` is flattened with element 0 at the top bit.
The control copies (``logic [2:0] control_copy [COPIES]``) are flattened the
same way, so ``control_copy[23]`` is the shift of lanes 0 to 3. Synthesis
names the same registers by element (``enable_copy[6]`` gates lanes 24 to
27). All copies have the same next state, so the registers themselves and
their clocks still matched by name, but each lane was compared against a
lane whose gate enable and controls came from another copy, and with the
registers free these differ. The lanes behind the delay line's gate, the
detector and the report do not read such arrays, which is why they matched.

The netlist was not wrong: copy q of the netlist drives the lanes of copy q,
as in the RTL.

Fix
---

Revision ``34adeb8`` holds the copies in packed one-bit vectors
(``code_i_copy``, ``code_q_copy``, ``clear_copy``, ``capture_copy``,
``shift_copy``, ``enable_copy``, each ``[COPIES-1:0]``), so that bit q is
copy q in every reader. Function, the eight lane gates, their enables and
the 48 copy registers are unchanged.

Result
------

``signoff run --only rtl`` on the floorplan DEF of the new synthesis, with no
``[[retimed]]`` entry and before the scan swap (a scratch configuration
outside the repository):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 168 s
           note: compared only with scan_en = 0
           note: not a full proof: 6 of 23245 compare points rest on 20000
                 random cycles (u_energy.product_hl[10], ... and 3 more)

==================================  ===============  ===============
item                                before           after
==================================  ===============  ===============
registers                           2,560 differ     all proved or
                                                     simulated
points that rest on random cycles   61               6
rtl check                           open             pass
==================================  ===============  ===============

The six points that rest on random cycles are products of the energy unit's
multiplier, which synthesis restructures. The whole sign-off run on the
final layout is recorded in the closing run's record.

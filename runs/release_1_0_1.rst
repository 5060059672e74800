Release 1.0.1
=============

Release 1.0.1 is revision ``977835f``. It was cloned into a new folder, its
``build/`` was linked to an empty folder under ``/var/cache``, and this was
run::

   make signoff THREADS=8 SIGNOFF_ARGS=--release

The run rebuilt everything from the committed files, the hand-off views
included, passed the project's own checks, ran the sign-off command with its
release bars and then compared the final stage's and the views' worst
slacks with the run's report. It took 2,648 s. A CI run of the same
revision shared the machine for its first nine minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 68 s
   PASS  slack        45 of 45 items passed, 380 s
   PASS  gatesim      24 of 24 items passed, 490 s
   PASS  rtl          7 of 7 items passed, 543 s
   PASS  mutants      2 of 2 items passed, 702 s
   PASS  lvs          10 of 10 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 2233 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make compare_signoff SIGNOFF_REPORT=build/signoff/srch/report.json
   PASS: 8 figures within 0.020 ns
   0 differences from sign-off

The report marks the run as a release. The record check compared the run's
figures with ``runs/signoff.csv`` and all lay within its 2% (setup slack
+1.097 ns, hold slack +0.096 ns, 86.5 mW). The final DEF is that of run 9
(sha256 ``e22dc506...``), so the layout picture did not change. The twelve
testbench runs took 25.1 s of CPU while CI ran beside them.

The final stage's and the views' worst setup and hold of both modes at
both corners were the ones of the run record "Sign-off run of 1.0.1", within
20 ps of sign-off's on the same endpoints.

Open and unchecked
------------------

- ``signoff/pending`` is empty, and no check failed.
- Four checks had nothing to judge: frozen, rebuilt, levels and faults.
- The estimates and limitations of the README's release section stand:
  typical-only SRAM views, models whose output arcs carry no derate and no
  arc from ``scan_en``, six rtl compare points on random simulation, six
  surviving mutants, and the sample buffers' longest read-address net.

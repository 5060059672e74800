Release 1.0
===========

Release 1.0 is revision ``150bb59``. It was cloned into a new folder, its
``build/`` was linked to an empty folder under ``/var/cache``, and this was
run::

   make signoff THREADS=8 SIGNOFF_ARGS=--release

The run rebuilt everything from the committed files, the hand-off views
included, passed the project's own checks and ran the sign-off command with
its release bars. It took 2,424 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rtl          7 of 7 items passed, 635 s
   PASS  mutants      2 of 2 items passed, 773 s
   PASS  lvs          10 of 10 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 2158 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release. The record check compared the run's
figures with ``runs/signoff.csv``, written by the closing run of
``525e056``, and all 17 lay within its 2% (setup slack +1.097 ns, hold slack
+0.096 ns, 86.5 mW), so a clean build reproduces the figures of the README.

Open and unchecked
------------------

- ``signoff/pending`` is empty, and no check failed.
- Four checks had nothing to judge: frozen, rebuilt, levels and faults.
- The estimates and limitations of the README's release section stand:
  typical-only SRAM views, models of ``func`` mode only, six rtl compare
  points on random simulation, six surviving mutants, and the sample
  buffers' longest read-address net.

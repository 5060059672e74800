Release 1.1.1
=============

Release 1.1.1 is revision ``5322fef``, the revision of the record run
(runs/signoff_1_1_1.rst). It was cloned again into a new folder beside the
lock folder, its ``build/`` was linked to an empty folder under
``/var/cache``, and this was run with the Makefile's default of four
threads::

   make signoff SIGNOFF_ARGS=--release

The run rebuilt everything from the committed files, the hand-off views
included, passed the project's own checks, ran the sign-off command with its
release bars and then compared the final stage's and the views' worst
slacks and the power table with the run's report. It took 2,947 s and
ended with exit status 0, the comparisons after it included. Nothing else
ran on the machine. The lock check found 0 of 37 locked files missing or
changed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  bench        16 of 16 items passed, 266 s
   PASS  slack        45 of 45 items passed, 482 s
   PASS  power        4 of 4 items passed, 749 s
   PASS  lvs          10 of 10 items passed, 1328 s
   PASS  gatesim      24 of 24 items passed, 1420 s
   PASS  mutants      2 of 2 items passed, 1883 s
   PASS  drc          3 of 3 items passed, 2027 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release. The record check compared the run's
figures with ``runs/signoff.csv`` of that revision, the record of release
1.1, and all lay within its 2% (setup slack +1.218 ns, hold slack +0.100 ns,
62.3 mW). The final DEF is that of release 1.1 (sha256 ``444a566c``...). The
twelve testbench runs took 26.9 s of CPU, ``frames`` 17.1 s of them.

After the run the flow's final stage read every worst setup and hold within
1.2 ps of sign-off's (``PASS: 8 figures within 0.020 ns``), the views within
19.5 ps (``0 differences from sign-off``), the scan models within 2 ps of the
scan-enable check, and ``make power`` 27.286 mW against sign-off's timer part of 27.283 mW.

Open and unchecked
------------------

- ``signoff/pending`` is empty, and no check failed.
- The testbench figure of this run lies 6.9 s above the record run's on the
  same revision and machine, the spread that the machine's speed gives
  (doc/verification.rst, Run time).
- The estimates and limitations of the README's release section stand.

Release 1.1
===========

Release 1.1 is revision ``4fc4aac``. It was cloned into a new folder, its
``build/`` was linked to an empty folder under ``/var/cache``, and this was
run::

   make signoff THREADS=8 SIGNOFF_ARGS=--release

The run rebuilt everything from the committed files, the hand-off views
included, passed the project's own checks, ran the sign-off command with its
release bars and then compared the final stage's and the views' worst
slacks and the power table with the run's report. It took 3,193 s and ended with exit status 0, the comparisons after it included. A CI
run of revision ``28d8b67`` shared the machine for 13 minutes of it, and CI
passed.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 57 s
   PASS  slack        45 of 45 items passed, 389 s
   PASS  power        4 of 4 items passed, 461 s
   PASS  rtl          7 of 7 items passed, 685 s
   PASS  gatesim      24 of 24 items passed, 695 s
   PASS  mutants      2 of 2 items passed, 935 s
   PASS  lvs          10 of 10 items passed, 1282 s
   PASS  drc          3 of 3 items passed, 2190 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The report marks the run as a release. The record check compared the run's
figures with ``runs/signoff.csv`` and all lay within its 2% (setup slack
+1.218 ns, hold slack +0.100 ns, 62.3 mW). The final DEF is that of the
record run of ``7390e1f`` (sha256 ``444a566c...``). The twelve testbench runs
took 37.7 s of CPU, with the sign-off command's other checks beside them.

After the run the flow's final stage read every worst setup and hold within
1.2 ps of sign-off's (``PASS: 8 figures within 0.020 ns``), the views within
19.5 ps (``0 differences from sign-off``), and ``make power`` 27.287 mW
against sign-off's timer part of 27.284 mW.

The clone had no lock folder beside it, so its lock check had nothing to
compare and was not applicable. From a clone of the same revision beside the lock folder,
``signoff lock`` printed ``LOCK PASS`` (0 of 40 locked files missing or
changed, 0 pending rows off the locked list), and ``signoff run
signoff/srch.toml --only lock`` passed 3 of 3 items.

Open and unchecked
------------------

- ``signoff/pending`` is empty, and no check failed.
- The testbench's CPU time lies above the 30 s that release 1.1 aimed at.
- The estimates and limitations of the README's release section stand.

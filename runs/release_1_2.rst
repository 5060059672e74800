Release 1.2
===========

Release 1.2 is revision ``10330c5``. It holds the RTL, testbench and flow of
the record run of ``c8d95fc`` (runs/signoff_1_2.rst), the views'
comparison allowance of 25 ps, the record in ``runs/signoff.csv`` and the
documents of that run, and the read of ``SYMBOL_CYCLES`` at the end of the
``strobe`` tail. It was cloned into a new folder beside the lock folder, its
``build/`` was linked to an empty folder under ``/var/cache``, and this was
run with the Makefile's default of four threads::

   make signoff SIGNOFF_ARGS=--release

The run rebuilt everything from the committed files, the hand-off views
included, passed the project's own checks, ran the sign-off command with its
release bars and then compared the final stage's and the views' worst
slacks and the power table with the run's report. It took 2,024 s and
ended with exit status 0, the comparisons after it included. Nothing else
ran on the machine. From the same clone ``signoff lock`` found 0 of 37
locked files missing or changed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  crossings    6 of 6 items passed, 82 s
   PASS  power        4 of 4 items passed, 250 s
   PASS  slack        45 of 45 items passed, 271 s
   PASS  coverage     3 of 3 items passed, 498 s
   PASS  bench        16 of 16 items passed, 510 s
   PASS  lvs          10 of 10 items passed, 726 s
   PASS  gatesim      24 of 24 items passed, 863 s
   PASS  mutants      2 of 2 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 1422 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release. The record check compared the run's
figures with the record of ``c8d95fc``, and all lay within its 2% (setup
slack +1.051 ns, hold slack +0.099 ns, 62.3 mW). The final DEF is that of
layout run 11 (sha256 ``606f6060``...). The twelve testbench runs took
16.2 s of CPU, ``frames`` 10.3 s of them. The mutants scored 28 of 30 and 17
of 20, with the survivors of the record run.

After the run the flow's final stage read every worst setup and hold within
20 ps of sign-off's (``PASS: 8 figures within 0.020 ns``), the views within
20.1 ps (``0 differences from sign-off``, 25 ps allowed), the scan models
within 3 ps of the scan-enable check, and ``make power`` 27.343 mW against
sign-off's timer part of 27.341 mW.

Open and unchecked
------------------

- ``signoff/pending`` is empty, and no check failed.
- The testbench figure of this run lies 4.7 s below the record run's, which
  other testbench runs shared the machine with.
- The estimates and limitations of the README's release section stand.

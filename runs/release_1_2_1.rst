Release 1.2.1
=============

Release 1.2.1 is revision ``6a1b7b6``. It holds the RTL and flow of layout
run 12, the record of ``6f29660`` in ``runs/signoff.csv``, the ``reset_core``
check of a request held through a core reset, the timer setting that times
each input of a gate on its own in the final stage and the views, and the
documents of the record run. It was cloned into a new folder beside the lock
folder, its ``build/`` was linked to an empty folder under ``/var/cache``,
and this was run with the Makefile's default of four threads::

   make signoff SIGNOFF_ARGS=--release

The run rebuilt everything from the committed files, the hand-off views
included, passed the project's own checks, ran the sign-off command with its
release bars and then compared the final stage's and the views' worst
slacks and the power table with the run's report. It took 2,327 s and ended
with exit status 0, the comparisons after it included. A CI run of the same
revision shared the machine for six of those minutes. From the same clone
``signoff lock`` found 0 of 37 locked files missing or changed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  crossings    6 of 6 items passed, 290 s
   PASS  slack        45 of 45 items passed, 543 s
   PASS  bench        16 of 16 items passed, 557 s
   PASS  coverage     3 of 3 items passed, 660 s
   PASS  power        4 of 4 items passed, 777 s
   PASS  lvs          10 of 10 items passed, 844 s
   PASS  gatesim      24 of 24 items passed, 1096 s
   PASS  mutants      2 of 2 items passed, 1407 s
   PASS  drc          3 of 3 items passed, 1594 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release. The record check compared the run's
figures with the record of ``6f29660``, and all lay within its 2% (setup
slack +1.657 ns, hold slack +0.096 ns, 63.0 mW). The final DEF is that of
layout run 12 (sha256 ``f260bd3a``...). The twelve testbench runs took
22.0 s of CPU, ``frames`` 14.3 s of them. The mutants scored 28 of 30 and 17
of 20: ``reset_core`` now catches mutant 17, and the survivors are 22, 29,
108, 109 and 110, as in the record run.

After the run the flow's final stage read every worst setup and hold within
1.2 ps of sign-off's (``PASS: 8 figures within 0.020 ns``), the views within
18.0 ps (``0 differences from sign-off``, 25 ps allowed), the scan models
within 2 ps of the scan-enable check, and ``make power`` 28.023 mW against
sign-off's timer part of 28.022 mW.

Open and unchecked
------------------

- ``signoff/pending`` is empty, and no check failed.
- The testbench figure depends on the machine and its load.
- The estimates and limitations of the README's release section stand.

Sign-off with the REALIGNS saturation check
===========================================

Revision ``7fa9867`` changes release 1.2.1 only in the testbench and the
verification notes: the ``strobe`` tail ends with a stuck strobe line of
65,516 strobes that takes ``REALIGNS`` to 0xFFFE, 0xFFFF and then holds it
there (verification notes, section Testbench runs). The RTL, constraints and
flow are those of release 1.2.1. The revision was cloned into a new folder
beside the lock folder, its ``build/`` was linked to an empty folder under
``/var/cache``, and this was run alone on the machine with the Makefile's
default of four threads::

   make signoff SIGNOFF_ARGS=--release

It took 2,533 s and ended with exit status 0, the comparisons after the
sign-off command included. ``signoff lock`` from the same clone found 0 of
37 locked files missing or changed.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 210 s
   PASS  coverage     3 of 3 items passed, 998 s
   PASS  gatesim      24 of 24 items passed, 1370 s
   PASS  drc          3 of 3 items passed, 1666 s
   PASS  mutants      2 of 2 items passed, 1693 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release, and the record check found every
figure within 2% of the record of ``6f29660``. The layout is that of
layout run 12 (final DEF sha256 ``f260bd3a``...), and the slacks, power
(63.02 mW) and IR drop (0.314%) equal those of the release run of 1.2.1.

==========================  ==================  ==================
figure                      1.2.1 release       ``7fa9867``
==========================  ==================  ==================
testbench CPU, twelve runs  22.0 s              24.5 s
``strobe``                  not read            4.9 s
``frames``                  14.3 s              12.7 s
gate-level check ended at   1,096 s             1,370 s
whole run                   2,327 s             2,533 s
lines, branches             862/862, 361/363    862/862, 361/363
mutants, all and control    28/30, 17/20        28/30, 17/20
==========================  ==================  ==================

The gate-level check runs ``strobe`` on both netlists from four starts, so
the stuck line's 589,781 cycles show most there. The survivors are 22, 29,
108, 109 and 110, as in release 1.2.1.

After the run the final stage read every worst setup and hold within 1.2 ps
of sign-off's (``PASS: 8 figures within 0.020 ns``), the views within
18.0 ps (``0 differences from sign-off``), and ``make power`` 28.023 mW
against sign-off's timer part of 28.022 mW.

Open and unchecked
------------------

- ``signoff/pending`` is empty, and no check failed.
- The testbench figure depends on the machine and its load, so the
  difference in ``frames`` is not the change's.
- ``DROPS`` is still never taken to saturation (verification notes, section
  Not checked).

Verification
============

The block is verified against the interface specification by a bit-exact
reference model and a self-checking top-level testbench. The model
(``model/srch_model.py``) was written from the specification alone and
generates the stimulus and the expected report words of every case into
``tests/cases/`` (``model/gen_cases.py``, see ``model/README.rst``). The
testbench (``tb/srch_tb.sv``) was written from the specification by another
author than the RTL's, and reads those cases. Both were written before the RTL
was complete and were not changed to follow it.

Testbench runs
--------------

Each run ends in ``BENCH PASS`` or fails. Every run checks every report word,
the forwarded samples four cycles after their arrival, the valid/ready and
request/acknowledge rules, and that no control output is unknown once the
resets have acted.

================  ==================================================================
run               content
================  ==================================================================
``smoke``         one cell on antenna 1, one dwell of two pairs, one report
``sttd``          STTD on and off, more than 16 paths above threshold, a threshold
                  equal to an energy, a nonzero ``DIVERSITY``, two paths whose
                  combined energies straddle 2^27
``regs``          every address (reset values, field masks, read-only and unlisted
                  registers), code preparation time, a back-to-back burst, a core
                  reset swept over each cycle of a held read
``rewrite``       code, window, dwell length and threshold rewritten in every dwell,
                  a code change mid-frame, a code written just before a dwell start
``window``        window 0xFFFF, a window across the frame end, a window moved
                  1,000 chips earlier, windows 20, 300, 300, 60 in short dwells
``frames``        three frame boundaries with STTD on, an in-line strobe, a wrap
                  without strobe and a late strobe
``strobe``        an early strobe, a strobe on the second sample of a chip, no
                  strobe after a core reset
``reset_core``    core reset alone in mid-traffic and in mid-report, at 6 cycles,
                  with accesses and samples right after the release
``reset_reg``     ``reg_rst_n`` alone for 4 cycles in every cycle of a write and a
                  read, each followed by an access in the first cycle after release
``reset_both``    both resets at their minimum length from a random start state
``backpressure``  random ``rpt_ready``, a stalled report whose bank and settings
                  are reused, a dropped report and ``DROPS``
``workload``      seven consecutive dwells with STTD on; prints the figures below
================  ==================================================================

The workload run prints ``FIGURE symbol_cycles 4336`` (read from
``SYMBOL_CYCLES``, limit 4,500) and ``FIGURE forward_latency 4`` (measured at
the ports on every sample, limit 4). The twelve runs take about 25 to 34 s
together in Verilator, of which ``frames`` takes about 17 s.

Coverage and mutants
--------------------

Both are the sign-off command's checks, run with ``--only``.

==================================  =================  =========
figure                              result             bar
==================================  =================  =========
lines                               807 of 809, 99.8%  90%
branches                            336 of 339, 99.1%  90%
mutants over all modules            26 of 30           26
mutants in control logic            17 of 20           14
==================================  =================  =========

The coverage figures are from revision ``2a48555`` and the mutant figures
from ``0b9e4ee``. The uncovered lines are one arm of the dwell-start
arithmetic (a frame wrap inside the bound-to-symbol distance) and the
test-mode arm of the reset synchronizer.

The surviving mutants, and why no test within the specification catches them:

- 2 (``delta_less[8]`` in the sequencer): it acts only when a word arrives in
  the cycle that the dwell-start arithmetic ends, which samples at least 9
  cycles apart never allow.
- 10 (the test-mode select of a reset synchronizer inverted in functional
  mode): the register port then leaves reset two ``reg_clk`` edges early,
  and the specification gives no earliest release for that domain. The
  mutant list names the core synchronizer, while the mutated netlist inverts
  the register port's.
- 15 (``sbuf0`` write clock inverted): the macro samples the same values half
  a cycle later, which only a timed simulation shows.
- 22 and 108 (the pair sign stuck): the energy of a sign-flipped estimate is
  the same.
- 107 (a sample-buffer write select inverted): the write lands one cycle later,
  and words are always several cycles apart.
- 109 (a profile-scan bank select): the extra reads reach a macro that is idle
  in every legal schedule.

Own checks
----------

These cover what the sign-off command does not measure. Each was seen to fail
on a bad input, given with the command.

==============================  ==============================================  ===========================
check                           what it holds                                   make target
==============================  ==============================================  ===========================
``scripts/check_cells.py``      no instance outside the approved list           ``synth``, every stage
``scripts/check_floorplan.py``  utilization, outline, macros, pins, chains,     ``check_floorplan``
                                routing layers
``scripts/check_log.py``        no constraint that matches nothing, no          ``check_constraints``
                                unconstrained endpoint, in both modes
``scripts/scan_shift.py``       a pattern through every chain after exactly     ``scan_shift``
                                its length
``tests/reset_x``               no unknown control output after both resets,    ``reset_x``
                                in four-state simulation of RTL and netlist
==============================  ==============================================  ===========================

Not checked
-----------

- The testbench runs in two-state Verilator, so its own X checks cannot fire
  there. The four-state reset simulation stands in for them.
- Within one run the two clocks keep nearly one phase relation. The twelve
  runs use twelve phases.
- The model refuses a strobe or core reset during the last symbol of a dwell
  and a code pending at the first dwell after a reset, so no case holds them.
- The register-port reset sweep covers ``THRESHOLD`` with no dwell running.

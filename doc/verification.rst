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
                  with accesses and samples right after the release, and a strobe
                  at edge 2 and at edge 3 after a release
``reset_reg``     ``reg_rst_n`` alone for 4 cycles in every cycle of a write and a
                  read, each followed by an access in the first cycle after release,
                  and a one-cycle request at edge 3 and at edge 4 after a release
``reset_both``    both resets at their minimum length from a random start state,
                  and a released pair with a strobe and a request one edge before
                  the first that takes them, then at that edge
``backpressure``  random ``rpt_ready``, a stalled report whose bank and settings
                  are reused, a dropped report and ``DROPS``
``workload``      seven consecutive dwells with STTD on; prints the figures below
================  ==================================================================

The three reset runs begin with two directed releases before their case. In
the first, the strobe sample or a one-cycle write request comes one edge before
the first edge at which the interface specification (section Resets, Release
timing) lets it be taken. It must leave no trace: nothing is forwarded,
``STATUS.aligned`` stays 0, ``reg_ack`` stays low and ``THRESHOLD`` keeps its
value. In the second it comes at that edge, and it must be forwarded after the
third edge from there, align the block, be acknowledged within 16 cycles and
land. During case traffic every sample taken from edge 3 after a core release
must be forwarded. The checks were seen to fail on three edited copies of the
RTL, one with both reset synchronizers bypassed, one with only the register
port's bypassed and one with a third synchronizer stage.

The workload run prints ``FIGURE symbol_cycles 4336`` (read from
``SYMBOL_CYCLES``, limit 4,500) and ``FIGURE forward_latency 4`` (measured at
the ports on every sample, limit 4). In the sign-off run named below the twelve
runs took 35.3 s together. With ``make bench`` they took 29.3 s on a lightly
loaded machine, of which ``frames`` took 19.4 s, and up to 40.8 s (``frames``
25.8 s) while other jobs shared the machine. The margin to the 40 s limit
therefore rests on ``frames``.

Coverage and mutants
--------------------

Both are the sign-off command's checks. CI runs them on every landing, with
``--only lock,design,bench,coverage,mutants``.

==================================  =================  =========
figure                              result             bar
==================================  =================  =========
lines                               812 of 814, 99.8%  90%
branches                            336 of 339, 99.1%  90%
mutants over all modules            27 of 30           26
mutants in control logic            17 of 20           14
==================================  =================  =========

The figures are from ``signoff run signoff/srch.toml --only
design,bench,coverage,mutants -j 4`` on the bench of revision ``842a225``
(the RTL of ``34adeb8``). That run took 6 min 14 s, and ``--only coverage`` alone took
50 s. Three branches are not reached:

- the test-mode arm of the reset synchronizer, because the testbench holds
  ``test_mode`` at 0,
- the frame-wrap arm of the dwell-start arithmetic (``position_sum >= FRAME``
  in the sequencer), which needs the bound of a dwell in the last 512 chips of
  a frame and a window change that moves its first symbol past the frame end.
  With a constant window the first symbol is the one at the bound. Only
  ``frames`` reaches a frame end, and its window stays at 512,
- the word arm of the wait step in the cycle after a symbol start, which can
  never be taken for the reason given for mutant 2 below.

The surviving mutants, and why no test within the specification catches them:

- 2 (``delta_less[8]`` in the sequencer): ``delta_less`` is used instead of
  ``delta`` only when a chip word arrives in the cycle in which the dwell-start
  arithmetic ends, 7 cycles after the dwell is triggered. A dwell is triggered
  by a strobe word or by a symbol start. A symbol starts exactly two cycles
  after the word that completes its chips, because those chips complete 5,000
  cycles after the previous symbol's, later than the end of its 4,336 cycles of
  processing and of the code jumps. Words are at least 18 cycles apart, so no
  word meets the end of the arithmetic.
- 15 (``sbuf0`` write clock inverted): the macro takes the same address and
  data at the other edge and writes them half a cycle later. Every word is read
  thousands of cycles after its write, so only a timed simulation could show
  the change.
- 22 and 108 (the pair sign *s* stuck): *s* only decides the sign of the
  antenna-2 estimate a2, which E2 squares, so no port or register shows it.
- 107 (``sbuf0`` write select inverted): the write port is then selected in
  every cycle except the one after a word, so each word lands one cycle late
  and is written again with the same address and data until the next word.
  Before the first word after a reset it writes the unreset address and data
  registers, and the pointer overwrites that address before any read. Every
  word is read thousands of cycles after its write.
- 109 (the bank test in bank 0's scan select stuck true): every scan of bank 1
  then also reads bank 0, whose data is not selected, and would override an
  energy-unit access to bank 0. The only dwell on bank 0 at that time is the
  next one, whose first pair is written more than a symbol after the scan ends,
  also when a strobe restarts it.

Mutant 10 of the same draw (the test-mode select of the register port's reset
synchronizer inverted, so the port leaves reset two ``reg_clk`` edges early)
survived until the release checks above and is now caught by ``reset_both``.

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
- The release edges are checked in zero-delay simulation, where edge 1 is
  always the first edge after the pin rises. A release close to an edge in
  silicon may be seen one edge later, which no simulation here shows.

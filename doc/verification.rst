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
                  without strobe, a dwell whose first symbol lies past the frame
                  end, and a late strobe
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

In ``frames`` processing crosses the first frame end inside a dwell, with the
in-line strobe. Before the second frame end a dwell of 5 pairs at window 511
ends on symbol 147, so its bound is the last chip of the frame. The one-pair
dwell after it, at window 510, starts on symbol 0 of the next frame, 510 chips
past the frame end, which the dwell-start arithmetic reaches only through its
frame-wrap arm. Two edited copies of the sequencer, one that never takes the
arm and one that subtracts 38,144 instead of 38,400 there, both fail ``frames``
at that dwell's report and pass the previous ``frames`` case, which never
reached the arm.

The workload run prints ``FIGURE symbol_cycles 4336`` (read from
``SYMBOL_CYCLES``, limit 4,500) and ``FIGURE forward_latency 4`` (measured at
the ports on every sample, limit 4).

Run time
--------

The sign-off command adds up the CPU seconds that each run prints and notes a
total over 40 s, because its gate-level and mutant checks repeat the runs many
times. The twelve cases cover 2.52 million core cycles, of which ``frames``
takes 1.57 million (62%), so ``frames`` decides most of the total.

We profiled the sign-off command's build of the bench with callgrind on
``smoke``, whose instruction counts do not depend on the load, and timed every
run. Reading the cases costs nothing measurable, and the testbench's own
processes and checks cost a few percent. Two causes stood out:

- The kit's SRAM model wakes up 1 ns after every rising edge of each of its
  clocks to make its output unknown, through the simulator's timing scheduler.
  The nine clocked ports did so in every cycle. With the model described
  below, ``smoke`` took 1,059 million instructions instead of 1,426 million
  (26% fewer).
- The check that ``reg_ack`` is low half a cycle after ``reg_rst_n`` falls was
  the only process on the falling edge of ``reg_clk``, so the simulator
  evaluated the design there too. It cost 39 million instructions (4%).

We fixed both:

- ``tb/sram_model.v`` is the project's own model of the macro, and
  ``signoff/srch.toml`` names it as the macro's model, so the bench, coverage,
  mutant and gate-level checks all use it. It takes its inputs at the rising
  edge, writes at the falling edge and gives read data 3 ns after the falling
  edge, as the kit's model does. Its output becomes unknown at the rising edge
  itself, after every register has sampled it, instead of 1 ns later, so the
  unknown window starts earlier and ends at the same time.
  ``make sram_model_check`` compares it with the kit's model on 512 writes
  and 40,000 cycles of random accesses, at every rising edge and 3.5 ns after
  every falling edge that follows a read (88,624 values). It fails on a copy
  of the model with one write-mask bit moved.
- The ``reg_ack`` check now waits for the falling edges of ``reg_clk`` by
  time, and only while ``reg_rst_n`` is low, where it can fail. It checks the
  same edges, and on a copy of the RTL whose handshake levels reset
  synchronously ``reset_reg`` gives the same 45 failures at the same edges as
  before. It also fails when ``reg_clk`` is not low at the time it checks,
  which a copy of the bench with the clock starting high showed. It costs 12
  million instructions, and ``smoke`` now takes 1,033 million (28% fewer than
  before).

The sign-off command builds the bench with fixed options (``-O1``,
``--x-assign unique``, ``--x-initial unique``, one thread, four output groups),
and no key of ``signoff/srch.toml`` changes them. In our own build ``-O2``
and ``-O3`` gave 3% fewer instructions and ``--x-assign fast`` none. ``make
bench`` now builds with the sign-off command's options, so its seconds compare
with the sign-off figure, runs four runs side by side, and rebuilds only when
the content of a source or an option changes.

=================  =============  =============
run                loaded (s)     two idle
                                  cores (s)
=================  =============  =============
``smoke``          0.50 / 0.37    0.55 / 0.36
``sttd``           1.33 / 0.70    0.88 / 0.78
``regs``           1.12 / 0.80    1.09 / 0.66
``rewrite``        1.54 / 1.08    1.53 / 0.71
``window``         2.26 / 1.61    1.90 / 1.28
``frames``         22.56 / 16.65  21.60 / 17.03
``strobe``         1.06 / 0.84    0.91 / 0.80
``reset_core``     1.38 / 0.95    1.21 / 1.01
``reset_reg``      0.89 / 0.81    1.04 / 0.75
``reset_both``     1.00 / 0.58    0.94 / 0.55
``backpressure``   1.35 / 0.60    1.14 / 0.79
``workload``       1.08 / 0.95    1.56 / 0.90
total              36.06 / 25.94  34.34 / 25.60
=================  =============  =============

Each entry gives the CPU seconds before and after the change (before / after),
from the sign-off command's build of the bench. "Before" is revision ``72b4e07`` with the kit's
SRAM model, "after" is this bench with our model and the new ``frames`` case,
which is 10,000 cycles longer. The two builds ran each case side by side, so
both saw the same load. In the first column eleven further simulations kept
the machine busy (load average 2.7 to 9 on 15 cores). In the second the pair
was pinned to two cores that nothing else used (load average 2). A single
run varies by up to 20% between repetitions, so the short runs can come out
either way.

The sign-off command's own figure (``rtl_simulation_s``, ``signoff run
signoff/srch.toml --only bench -j 4``) was 35.8 s before the change, while six
layout jobs ran (load average 5), and 24.6 s after it (load average 2), with
``frames`` at 21.8 s and 15.1 s.

Release 1.1 gates clocks, and every gated clock is a trigger of its own in
the simulator, which evaluates all triggers in each of its many scheduling
rounds per cycle. The SRAM gates cost the most, because the locked SRAM
model's processes then wait on nine clocks of their own instead of
``core_clk``. ``make bench`` on this machine, whose load varied by up to a
fifth between these runs:

============================================  ===========  =========
RTL                                           ``frames``   total
============================================  ===========  =========
1.0.1 (revision ``42cc5e4``)                  13.7 s       24.3 s
1.0.1 with the nine SRAM gates only           18.2 s       30.2 s
1.1, one gate per bank (60 new gates)         26.9 s       44.8 s
1.1 as released (21 new gates)                17.1 s       30.6 s
============================================  ===========  =========

A profile of ``frames`` showed the trigger evaluation at 13% of the time
with the SRAM gates against 10% without, and the simulator's trigger
scheduler twice as busy. We therefore gathered the banks of each unit that
load on related conditions under one gate each. A shared gate for the
detector's sixteen list entries would have saved another 4.5 s, but it made
the detector 17% larger in area, and its cluster then overflowed in global
routing, so the entries keep their own gates. The sign-off command's figure
of the record run is given under Release 1.1 in the README; it lies above
the 30 s that the release aimed at.

Coverage and mutants
--------------------

Both are the sign-off command's checks. CI runs them on every landing, with
``--only lock,design,bench,coverage,mutants``.

==================================  =================  =========
figure                              result             bar
==================================  =================  =========
lines                               832 of 832, 100%   90%
branches                            350 of 352, 99.4%  90%
mutants over all modules            28 of 30           26
mutants in control logic            16 of 20           14
==================================  =================  =========

The figures are from ``signoff run signoff/srch.toml --only
bench,coverage,mutants -j 4`` with the clock-gated RTL of release 1.1
(revision ``2930884``), which moved the draw of mutants. The figures of
release 1.0.1 (814 of 814 lines, 337 of 339 branches, 27 of 30 and 17 of 20
mutants) came from ``signoff run signoff/srch.toml --only
design,bench,coverage,mutants,macros,gatesim -j 4`` on the bench, ``frames``
case and SRAM model described under Run time, with the RTL of ``34adeb8``. That
run took 10 min 44 s. Its checks ran side by side, the mutants for 10 min 41 s,
the gate-level runs for 7 min 8 s and coverage for 2 min 46 s. All 24
gate-level items passed with our SRAM model, on the synthesized and final
netlists then in the main build. The earlier figures, 812 lines
and 336 branches with the same mutant counts, came from the bench of revision
``842a225``, before ``frames`` reached the frame-wrap arm of the dwell-start
arithmetic. Two branches are not reached:

- the test-mode arm of the reset synchronizer, because the testbench holds
  ``test_mode`` at 0,
- the word arm of the wait step in the cycle after a symbol start, which can
  never be taken for the reason given for mutant 2 below.

The surviving mutants of release 1.1, and why no test within the
specification catches them (numbers of the 1.1 draw, with those of the 1.0.1
draw where the mutant is the same):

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
- 21 and 108 (the pair sign *s* stuck at the drain or at the STTD's
  register, 22 and 108 before): *s* only decides the sign of the antenna-2
  estimate a2, which E2 squares, so no port or register shows it.
- 28 (bit 5 of the drain count's decrement inverted): the count then runs
  32, 63, 30, 61, 28 and so on down to 2, 33 and 0, so it still reaches zero
  after exactly 32 results and only its zero test is used. The mutant is
  equivalent at ``LANES`` = 32, and the sign-off command's proof did not
  settle it.
- 106 (the dwell trigger stuck true in the load condition of the sequencer's
  dwell settings): the settings then follow the register file whenever no
  code is pending, instead of only at a dwell start. Every unit reads them
  only in the cycle after the trigger, so only ``STATUS`` could show it, where
  the active code would change as soon as a new code is prepared rather than
  at the next dwell start. As the mutant survives, no run of the testbench
  reads ``STATUS`` in that window. A read of ``STATUS`` between the end of a
  code's preparation and the next dwell start would catch it; the testbench
  is locked for release 1.1, so this stays open.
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
``tb/sram_model_check.sv``      the project's SRAM model gives the kit model's  ``sram_model_check``
                                read data at every rising edge and after every
                                falling edge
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
- The SRAM model check compares read data only. The unknown windows are not
  compared, because an unknown value is an arbitrary one in two-state
  simulation. ``make ci`` does not run the check yet.
- Processing crosses a frame end inside a dwell only at the in-line strobe of
  ``frames``. At its wrap without strobe a dwell now ends on symbol 147 and the
  next starts on symbol 0, to reach the frame-wrap arm, and a third frame would
  add 750,000 cycles to the longest run.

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
                  strobe after a core reset, then strobes on consecutive samples
                  and a stuck line that takes ``REALIGNS`` to saturation
``reset_core``    core reset alone in mid-traffic and in mid-report, at 6 cycles,
                  with accesses and samples right after the release, a strobe at
                  edge 2 and at edge 3 after a release, and a read and a write
                  held through a core reset at 8 release phases
``reset_reg``     ``reg_rst_n`` alone for 4 cycles in every cycle of a write and a
                  read, each followed by an access in the first cycle after release,
                  a one-cycle request at edge 3 and at edge 4 after a release, then
                  ``reg_rst_n`` with ``core_clk`` stopped or slowed, also after the
                  core has synchronized a request but not performed it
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

Before its case, ``reset_core`` also holds a ``THRESHOLD`` access through a
core reset, with both clocks at their own periods. The host raises a read or a
write while ``core_rst_n`` is low, or one ``reg_clk`` cycle before it falls, so
that the port takes the access at the edge before the reset and the core has
not yet seen it. ``core_rst_n`` stays low for at least 80 ns and rises 1.25 to
18.75 ns after a ``reg_clk`` edge in steps of 2.5 ns, 1 ns later where that
would lie within 0.5 ns of a ``core_clk`` edge. Each of the four variants runs
at each of the eight phases (32 accesses). The interface specification
(section Resets, Release timing) has the core perform such an access at edge 6
after the release, so ``reg_ack`` must not rise before the third ``reg_clk``
edge after ``core_clk`` edge 6. It must rise within 16 ``reg_clk`` cycles of
the release and fall within 16 cycles of the fall of ``reg_req``, and a second
rise is looked for during 8 more cycles. A read must return the reset value of
``THRESHOLD`` rather than the value written before the reset, and after a
write ``THRESHOLD`` must read the new value. The run prints the earliest and
latest ``reg_clk`` edge, counted from edge 6, at which ``reg_ack`` rose.

On the current RTL ``reset_core`` passes at its own phase and at the 16
``reg_clk`` phases from 0.35 to 12.95 ns, and every access is acknowledged at
exactly the third ``reg_clk`` edge after edge 6. Because ``core_clk`` keeps
its own grid, the eight release phases place edge 6 at only three offsets from
the ``reg_clk`` edge before it within one run, about 6.7 ns apart (3.3 to 4.4,
9.8 to 11.3 and 16.4 to 18.0 ns at the phase of 0.35 ns, from a temporary
print). The 16 phases move these offsets across the cycle.

The check was seen to fail on a copy of the RTL whose request reset
synchronizer (``u_request_reset_sync``) is cleared by ``reg_rst_n`` alone, so
that a core reset no longer clears the core's request synchronizer and the
held access can be performed two core cycles sooner. Run with
``+max_errors=1000``, ``reset_core`` then fails all 32 accesses at its own phase and at each of the 16 phases, for
example with ``read held through a core reset, raised during it, release 1.25
ns after a reg_clk edge: reg_ack rose at reg_clk edge 2 after core_clk edge 6,
before the third`` and ``write held through a core reset, raised during it,
release 6.25 ns after a reg_clk edge: reg_ack rose at reg_clk edge 1 after
core_clk edge 6, before the third``. With the bench's limit of 20 errors the
run stops at the 20th line. The bench without this sequence passes
``reset_core`` on that copy. On edited copies of the bench, the checks of the
read data and of the written value failed at all 32 accesses, and the rise
limit, shortened to 5 cycles, failed at all 32. A copy that never lowers
``reg_req`` failed the check of the fall at all 32 accesses, and one that raises
``reg_req`` again once ``reg_ack`` has fallen failed the check of a second rise
(``reg_ack rose 2 times``). Callgrind counts of ``reset_core`` on
the ``make bench`` build rise by 2.3% with the sequence (2,856 to 2,923
million instructions). Five runs of each on the loaded machine took 0.50 to
0.92 s of CPU time without it and 0.54 to 0.96 s with it, too spread to show
the difference.

Two runs end with a directed tail after their case. In ``strobe`` the core is
reset, and the bench then drives its own samples 9 or 10 cycles apart. Strobes
come on consecutive samples: a pair as the first strobes after the reset,
pairs whose first strobe is on the first, the second and again the first
sample of a chip, three in a row, and a stuck line of 12. Every strobe must
count, so ``REALIGNS`` reads 1 after the first pair and 3, 5, 7, 10 and 22
after the later groups. Each group ends with a sample that completes the last
strobe's word, and each read starts at least 4 core cycles after the edge that
takes that sample. ``STATUS.aligned`` must be 1 once the second strobe of the
first pair has been taken. With the stuck line paused after its sixth strobe,
``REALIGNS`` must have risen by 5 or 6. Plain samples then follow until
5,000 core cycles after the last strobe, fewer than 511 chips after it, and
``SYMBOL_CYCLES`` must still read 0, because no dwell of the tail has had the
chips of its first symbol. The RTL that started symbols on the status bit
fails this read with ``strobe tail: no symbol within 511 chips of the last
strobe: register 15 reads 000010f0, expected 00000000 under mask ffffffff``.

The tail ends with a stuck line that takes ``REALIGNS`` to saturation. Its
samples come exactly 9 cycles apart, the minimum spacing, to keep the run
short. After 65,512 strobes and the sample that completes the last one's word,
``REALIGNS`` must read 0xFFFE. It must read 0xFFFF after one more strobe and
still 0xFFFF after three more, and ``STATUS.aligned`` must then be 1. The
bench without this part passes ``strobe`` on two edited copies of the
sequencer, and with it both fail. The copy whose count stops at 0xFFFE instead
of 0xFFFF fails with ``strobe tail: strobe that saturates REALIGNS: register
12 reads 0000fffe, expected 0000ffff under mask ffffffff`` and the same values
after the three further strobes. The copy without the saturation test, whose
count wraps, fails with ``strobe tail: 3 strobes after saturation: register 12
reads 00000002, expected 0000ffff under mask ffffffff``.

In the ``reset_reg`` tail a ``THRESHOLD`` write is acknowledged, and
``core_clk`` is held low from the edge at which the host sees ``reg_ack``. The
host lowers ``reg_req`` at once and holds ``reg_rst_n`` low for 4 cycles. The
next access is present from edge 1 after the release, and ``reg_ack`` must
stay low for the 24 edges during which ``core_clk`` stays stopped. Once it
runs, the access must complete. A write must land, and a read must return the
value of the write before the reset. The same sequence runs with ``core_clk``
slowed instead of stopped, at 50 ns for a write and at 80 ns for a read. At
50 ns the core can drop the earlier acknowledge before the port looks at it,
and a read then passes on the RTL of release 1.1.1 at some ``reg_clk`` phases.
The host's ``reg_ack`` bounds count only while ``core_clk`` runs at its own
period.

The tail goes on with nine variants across a write that the port has taken and
not acknowledged. ``core_clk`` stops right after its first, second or third
rising edge after the ``reg_clk`` edge that takes the write, so the core holds
the request in its first synchronizer flop, has it synchronized, or has
performed it (on the current RTL, has decided it and performs it at its next
edge). The host lowers ``reg_req``, resets the port for 4 cycles and
presents a read of ``THRESHOLD`` from edge 1, and ``core_clk`` runs again right
after edge 2, 3 or 4. The read must be acknowledged once, and not before the
third ``core_clk`` edge after edge 4, or the first if ``core_clk`` had fewer
than two edges between its restart and edge 4. ``THRESHOLD`` must then hold the
new value, or the old one unless the write was performed before the stop, and
the read must have returned that same value. Both outcomes occur on the
RTL of release 1.2. The write is lost there when the port takes the read
before the core performs the write, as after edge 4 and, at 2 of the 16 phases
named below, with the stop at edge 1 and the restart after edge 3. On the
current RTL, whose core clears its request synchronizer at once with either
reset, the write lands only when the core had decided it before the stop (edge
3), at all 16 phases.

Last comes a ``THRESHOLD`` access held through a port reset that catches a
write which the core has synchronized but not performed. With ``core_clk``
stopped the port takes a write of ``2b6e49dc``, and ``core_clk`` then gives
exactly two rising edges, so both of the core's synchronizer flops hold the
request. At the next ``reg_clk`` edge the host lowers ``reg_req`` and holds
``reg_rst_n`` low for 4 cycles. From the release it holds a write of
``3fbd5fd7`` or a read of ``THRESHOLD``, which the port takes at edge 4. The
first ``core_clk`` edge after the reset comes 0.5 to 6.5 ns before edge 4 in
steps of 0.5 ns, at 6.6, 6.8, 8, 10.5 and 13 ns before it, or 1 and 6 ns after
it, each once with the write and once with the read (40 accesses). The bench
places that edge to the picosecond, because a stopped ``core_clk`` otherwise
resumes on its own grid, which meets ``reg_clk`` at only three phases.

``reg_ack`` must rise exactly once, within 16 ``reg_clk`` cycles of the
restart or of edge 4, whichever is later, and fall within 16 cycles of the
fall of ``reg_req``. A second rise is looked for during 8 more cycles. After
the write ``THRESHOLD`` must read ``3fbd5fd7``. The read must return what
``THRESHOLD`` holds afterwards, which is ``2b6e49dc`` if the held write landed
first and the value before it otherwise. Before each access ``THRESHOLD`` is
rewritten if it already holds the value that the check looks for. A port left
without ``reg_ack`` is reset once more, so that the next access starts idle.

Without the held synchronized write, both tails were seen to fail on the RTL
of release 1.1.1 and to pass on the RTL of release 1.2, at each run's own
``reg_clk`` phase and at 15 others from 0.35 to 12.95 ns (``+reg_phase_ns``).
On the RTL of release 1.1.1 ``strobe`` fails with 8 lines, among them ``strobe tail: strobes on the first two samples
after a core reset: register 12 reads 00000000, expected 00000001 under mask
ffffffff``. ``reset_reg`` fails with 13 lines, 8 of them from the pending-write
variants, among them ``core_clk stopped: write after a register-port reset
acknowledged at edge 5``, ``core_clk stopped: after a register-port reset:
register 03 reads 22222222, expected 33333333 under mask ffffffff`` and
``core_clk at 80 ns: read after a register-port reset returned 66666666,
expected 77777777``. The slowed write passes on that RTL, because the core
still sees the new request and performs it. Callgrind counts of the ``make
bench`` build, with and without the tails, rise by 1.1% for ``strobe`` and by
0.6% for ``reset_reg``. The plain samples before the read of
``SYMBOL_CYCLES`` add 6.1% more to ``strobe`` (2,284 to 2,423 million
instructions), and the pending-write variants 1.0% more to ``reset_reg``
(2,052 to 2,072 million).

The held synchronized write was run on the RTL of release 1.2, on the RTL of
``fdf32bd``, which only clears the core's request synchronizer at once with
either reset, and on the current RTL. On the
RTL of release 1.2 ``reset_reg`` fails with 28 lines at its own phase and at
each of the 16 phases, one for every access restarted 0.5 to 6.6 ns before
edge 4, among them ``write after a register-port reset, core_clk restarted 0.5
ns before release edge 4: reg_ack did not rise within 16 reg_clk cycles`` and
``read after a register-port reset, core_clk restarted 6.6 ns before release
edge 4: reg_ack did not rise within 16 reg_clk cycles``. That core performs
the held write at its first edge and then drops its acknowledge for one core
cycle in which no ``reg_clk`` edge falls, so the port never sees it low. With
the bench's limit of 20 errors the run stops at the 20th line. Restarted 6.8
ns or more before edge 4, or after it, the accesses complete, and the held
write lands ahead of the read at 18 of the 20 leads.

On the RTL of ``fdf32bd`` and on the current RTL, all twelve runs pass,
``reset_reg`` passes at the 16 phases, and the held write never lands. The
checks of the value, the read data, the fall of ``reg_ack``, a second rise and
a late restart were each seen to fail on an edited copy of the bench. On the
RTL of release 1.2 without the port's check of a low acknowledge, described
below, the sequence passes at the run's own phase. Callgrind counts of
``reset_reg`` on the RTL of ``fdf32bd`` rise by 3.8%
with the sequence (2,114 to 2,194 million instructions). Single runs on the
loaded machine took 0.46 to 0.72 s of CPU time with and without it, too
spread to show the difference.

On the RTL without the port's check of a low acknowledge after the request,
the pending-write variants restarted after edge 2 fail with 4 lines at the
run's own phase. That port completes the read on the acknowledge of the held
write, and the lines include ``core_clk stopped at edge 2 of a write,
restarted after release edge 2: read acknowledged at edge 5, 2 core_clk edges
after edge 4, before the core performed it`` and ``core_clk stopped at edge 2
of a write, restarted after release edge 2: read returned 8888000a, THRESHOLD
then reads 9999000a``. The variant stopped at edge 2 and restarted after edge
2 fails at all 16 phases. Restarted after edge 3 the variants pass on that RTL,
because the core has performed the read by the time the stale acknowledge
completes it. An edited copy of the port
that resets its held write data fails with ``core_clk stopped at edge 2 of a
write, restarted after release edge 2: THRESHOLD reads 00000000, neither
8888000a nor 9999000a``, and a copy with a third flop in the core's request
synchronizer fails the variant stopped at edge 3 and restarted after edge 4.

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
times. The twelve runs cover 3.11 million core cycles, of which ``frames``
takes 1.57 million (50%) and ``strobe`` 0.68 million. The stuck line that
takes ``REALIGNS`` to saturation gives ``strobe`` 589,781 of its cycles.
On the ``make bench`` build it raised that run's callgrind count
from 2,481 to 19,366 million instructions. Its CPU time rose from 0.62 to
0.76 s before to 3.68 to 4.37 s after, in three runs each on a shared machine.

The simulator evaluates every trigger of the design in each of its scheduling
rounds, and it runs several rounds in every time step, at each edge of either
clock and at each timed wake-up. Every gated clock is a trigger of its own, and
the design has 47 clock gates, so the bench keeps its own triggers, rounds and
time steps few:

- ``tb/sram_model.v`` is the project's model of the macro, and
  ``signoff/srch.toml`` names it as the macro's model, so the bench, coverage,
  mutant and gate-level checks all use it. One process per macro takes every
  edge of both port clocks. It takes its inputs at the rising edge and writes
  at the falling edge, as the kit's model does. Its output becomes unknown at
  the rising edge itself, after every register has sampled it, instead of 1 ns
  later. Read data appear at the falling edge instead of 3 ns after it, so that
  a read cycle needs no time step of its own. Every register that takes a
  macro output is clocked at a rising edge, where both models give the same
  data.
- The check that ``reg_ack`` is low half a cycle after ``reg_rst_n`` falls
  waits for the falling edges of ``reg_clk`` by time, and only while
  ``reg_rst_n`` is low. The tasks that pull the pin low start it.
- Apart from the check of the outputs during a core reset, no process waits
  on a falling edge of ``core_clk``, and none on an event that only a few
  runs use. The register host and the per-cycle checks never wait, so the
  simulator runs them as plain processes rather than coroutines. A fault in
  them that stops the run ends it at once.

``make sram_model_check`` compares the model with the kit's on 512 writes and
40,000 cycles of random accesses, at every rising edge and 3.5 ns after every
falling edge that follows a read (77,770 values). Each port clock is gated by
its select, except in one cycle of eight, which clocks an idle port or leaves
a selected one unclocked. The check fails on a copy of the model with one
write-mask bit moved.

The SRAM model of release 1.1 had a process on each edge of each port clock
and a timed update for every read, which took the largest share of the bench's
time. Callgrind counts on the sign-off command's build of the bench, which do
not depend on the load:

==============================================  ==============  ===============
bench                                           ``smoke``       ``frames``
==============================================  ==============  ===============
release 1.1 (revision ``70f3d78``)              1,340 million   60,606 million
the new SRAM model                              1,061 million   46,205 million
the new SRAM model and the bench's processes    976 million     42,617 million
==============================================  ==============  ===============

With the kit's 3 ns kept as a timed update, the new model took 1,236 million
instructions on ``smoke``, 16% more, and ``frames`` ran as long as with the
model of release 1.1. The rest is the simulator's scheduling of the design.
The edges of ``reg_clk`` are 40% of the time steps, and with ``reg_clk``
slowed a hundredfold ``smoke`` took 603 million instructions instead of 976
million, because each time step evaluates every trigger and every clock-gate
latch, whichever clock moved.

``make bench`` and ``signoff run signoff/srch.toml --only bench -j 4`` were run
twice for each bench, one bench after the other, on an otherwise idle machine:

======================  ==============  ==============
run                     1.1 (s)         new (s)
======================  ==============  ==============
``smoke``               0.60            0.39
``sttd``                1.44            0.77
``regs``                1.09            0.83
``rewrite``             1.59            1.30
``window``              2.86            2.06
``frames``              23.71           14.89
``strobe``              1.48            0.79
``reset_core``          1.59            1.06
``reset_reg``           1.19            0.98
``reset_both``          0.93            0.70
``backpressure``        1.11            0.80
``workload``            1.24            0.93
total                   38.83           25.48
total, second pair      35.29           25.84
sign-off figure         39.28 / 38.65   30.01 / 29.39
======================  ==============  ==============

The runs are from the first pair of ``make bench``. ``make bench`` uses the
kit's cell models, and its totals come out about 15% below the sign-off
command's. The machine's speed varies over the day: with nothing else
running, ``signoff run --only bench -j 4`` read 38.7 s for the bench of
release 1.1 and 27.8 s for this one, one after the other, and 30.6 s for this
one with ``-j 8``. In the whole sign-off runs of release 1.1.1 the twelve runs
took 20.0 s (record run, ``frames`` 11.7 s) and 26.9 s (release run), against
33.0 and 37.7 s in those of release 1.1. The record run of release 1.2, with
the directed tails of ``strobe`` and ``reset_reg``, read 20.9 s (``frames``
12.9 s) while testbench runs of other revisions shared the machine, and its
release run 16.2 s (``frames`` 10.3 s) alone on it. The record run of
release 1.2.1, with the held synchronized write in ``reset_reg``, read 23.5 s
(``frames`` 14.5 s) with a coverage and mutant run and testbench runs of a
later revision beside it. The whole sign-off run of ``7fa9867``, with the
stuck line to ``REALIGNS`` saturation, read 24.5 s (``frames`` 12.7 s,
``strobe`` 4.9 s) alone on the machine.

The sign-off command builds the bench with fixed options (``-O1``,
``--x-assign unique``, ``--x-initial unique``, one thread, four output
groups), and no key of ``signoff/srch.toml`` changes them. ``make bench``
builds with the same options, runs four runs side by side, and rebuilds only
when the content of a source or an option changes.

Release 1.0.1 replaced the kit's SRAM model, which woke up 1 ns after every
rising edge of each clock, and took the ``reg_ack`` check off the falling edge
of ``reg_clk``, which brought the sign-off figure from 35.8 to 24.6 s. Every
clock gate costs bench time, so release 1.1 gathered the banks of each unit
that load on related conditions under one gate each. With one gate per bank
(60 new gates) ``make bench`` took 44.8 s, as released (21 new gates) 30.6 s,
against 24.3 s for release 1.0.1. A shared gate for the detector's sixteen
list entries would have saved another 4.5 s, but it made the detector 17%
larger in area, and its cluster then overflowed in global routing.

Coverage and mutants
--------------------

Both are the sign-off command's checks. CI runs them on every landing, with
``--only lock,design,bench,coverage,mutants``.

==================================  =================  =========
figure                              result             bar
==================================  =================  =========
lines                               100%               90%
branches                            99.4%              90%
mutants over all modules            28 of 30           26
mutants in control logic            17 of 20           14
==================================  =================  =========

The figures are from the whole sign-off run of revision ``7fa9867``, with
862 of 862 lines and 361 of 363 branches, as in a coverage and mutant run of
revision ``6e77754`` before the ``REALIGNS`` saturation check. The
record sign-off run of release 1.2.1 (revision ``6f29660``, before the
``reset_core`` check of a request held through a core reset) had the same
coverage and 27 of 30 mutants. The draw of mutants follows the RTL. Release
1.2 had 28 of 30 and 17 of 20 mutants, release 1.1.1 832 of 832 lines, 350 of
352 branches and the same mutant figures, and release 1.0.1 814 of 814
lines, 337 of 339 branches, 27 of 30 and 17 of 20 mutants.
Two branches are not reached:

- the test-mode arm of the reset synchronizer, because the testbench holds
  ``test_mode`` at 0,
- the word arm of the wait step in the cycle after a symbol start. A symbol
  starts exactly two cycles after the word that completes its chips, because
  those chips complete 5,000 cycles after the previous symbol's, later than the
  end of its 4,336 cycles of processing and of the code jumps. Words are at
  least 18 cycles apart.

The command proved mutant 95 (the next symbol's address without reset)
equivalent and replaced it. On the RTL of ``42e1472``, which started a
symbol on a lost aligning strobe, it stayed undecided. The survivors, and
why no test within the specification catches them:

- 22 and 109 (the pair sign *s* stuck at the drain or at the STTD's
  register): *s* only decides the sign of the antenna-2 estimate a2, which E2
  squares, so no port or register shows it.
- 29 (bit 5 of the drain count's decrement inverted): the count then runs 32,
  63, 30, 61, 28 and so on down to 2, 33 and 0, so it still reaches zero after
  exactly 32 results, and only its zero test is used. The mutant is equivalent
  at ``LANES`` = 32, and the sign-off command's proof did not settle it.
- 108 (``sbuf0``'s write select inverted): the write port is then selected in
  every cycle except the one after a word, so each word lands one cycle late
  and is written again with the same address and data until the next word.
  Before the first word after a reset it writes the unreset address and data
  registers, and the pointer overwrites that address before any read. Every
  word is read thousands of cycles after its write, so only the macro's clock
  pulses and repeated writes change, which no port or register shows.
- 110 (the bank test in bank 0's scan select stuck true): every scan of bank 1
  then also reads bank 0, whose data is not selected, and would override an
  energy-unit access to bank 0. The only dwell on bank 0 at that time is the
  next one, whose first pair is written more than a symbol after the scan ends,
  also when a strobe restarts it.

Mutant 106 (the dwell trigger stuck true in the load condition of the
sequencer's code, so ``ACTIVE_CODE`` takes a new code as soon as it is ready)
survived release 1.1. ``rewrite`` now reads ``STATUS`` and ``ACTIVE_CODE``
after each of its four ``CODE`` writes, once the code is ready and long before
the next dwell start (samples 1,400, 3,300, 5,600 and 7,500). The expected
values are the reference model's with those reads added to the case, and
``ACTIVE_CODE`` must still give the code of the dwell that started last. On a
copy of the RTL with the mutant applied by hand, ``rewrite`` fails at all four
reads, the third with ``read of 11 (event at sample 5600) returned 00001388,
expected 00000020``. Mutant 17 (a core reset no longer clearing the core's
request synchronizer) survived the record run of release 1.2.1 and is caught
by the check of a request held through a core reset in ``reset_core``.
Mutant 12 (the test-mode select of the register port's
reset synchronizer inverted, so the port leaves reset two ``reg_clk`` edges
early) is caught by ``reset_both``.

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
- The model lets a strobe act 1 to 6 cycles after the strobe's own sample,
  while the design acts within 4 cycles of the edge that takes the next
  sample, 9 or 10 cycles later. The model answers no read within 320 cycles
  of a strobe's time, far more than that difference, so no case depends on
  it.
- The register-port reset sweep covers ``THRESHOLD`` with no dwell running.
- The pending-write variants take the core's request crossing as two
  synchronizer flops (implementation plan, section Clocks and modes) and the
  access as performed one cycle later. A deeper crossing fails the variant
  stopped at edge 3 and restarted after edge 4, although the interface
  specification would then let the write be lost.
- The release edges are checked in zero-delay simulation, where edge 1 is
  always the first edge after the pin rises. A release close to an edge in
  silicon may be seen one edge later, which no simulation here shows.
- The SRAM model check compares read data only. The unknown windows are not
  compared, because an unknown value is an arbitrary one in two-state
  simulation. The model's window ends at the falling edge, 3 ns before the
  kit's.
- ``DROPS`` is never taken to saturation. That needs 65,535 dropped reports,
  at least one dwell of two symbols (10,000 cycles) apart, or about 655
  million cycles. A fault in its saturation test would pass the bench, as one
  in that of ``REALIGNS`` did before the stuck line reached 0xFFFF.
- No run was counted for a wrap of ``DWELLS`` or of the report's 8-bit dwell
  index, and no case was traced for a profile sum of exactly 2^32 - 1
  against one of 2^32, although ``window`` expects saturated profile values.
- No strobe follows an in-line strobe on the next sample, and no strobe
  discards the half word of an in-line one. The next frame wrap after the
  ``strobe`` case is 38,400 chips away, about 750,000 cycles, which would add
  more than the run's whole time.
- The 4-cycle bound on a strobe's effect is checked through register reads.
  A read samples the registers only after its request has crossed into the
  core, several core cycles after the request rises, so an effect that comes
  a few cycles late still passes.
- Processing crosses a frame end inside a dwell only at the in-line strobe of
  ``frames``. At its wrap without strobe a dwell now ends on symbol 147 and the
  next starts on symbol 0, to reach the frame-wrap arm, and a third frame would
  add 750,000 cycles to the longest run.

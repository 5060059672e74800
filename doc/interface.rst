Kodkod-SRCH interface
=====================

The searcher ``srch`` takes receive samples, forwards them to the finger bank
and reports the strongest CPICH paths of each dwell. It is programmed through
a request/acknowledge register port. Everything a user sees at the ports and
registers is specified here, so that a testbench can be written from this page
and the reference model in ``model/``.

Ports
-----

=================  ====  =====  ========  ==============================================
port               dir   width  clock     function
=================  ====  =====  ========  ==============================================
``core_clk``       in    1      --        core clock, 75 MHz
``core_rst_n``     in    1      async     core reset, active low
``smp_i``          in    6      core_clk  in-phase sample, two's complement
``smp_q``          in    6      core_clk  quadrature sample, two's complement
``smp_valid``      in    1      core_clk  a sample is present in this cycle
``smp_frame``      in    1      core_clk  this sample is the first of a radio frame
``fwd_i``          out   6      core_clk  forwarded ``smp_i``
``fwd_q``          out   6      core_clk  forwarded ``smp_q``
``fwd_valid``      out   1      core_clk  forwarded ``smp_valid``
``fwd_frame``      out   1      core_clk  forwarded ``smp_frame``
``rpt_data``       out   32     core_clk  report word
``rpt_valid``      out   1      core_clk  ``rpt_data`` holds a word
``rpt_ready``      in    1      core_clk  the receiver takes the word
``reg_clk``        in    1      --        register-port clock, 50 MHz, asynchronous to ``core_clk``
``reg_rst_n``      in    1      async     register-port reset, active low
``reg_req``        in    1      reg_clk   request level
``reg_we``         in    1      reg_clk   1 for a write, 0 for a read
``reg_addr``       in    8      reg_clk   register address
``reg_wdata``      in    32     reg_clk   write data
``reg_rdata``      out   32     reg_clk   read data, valid while ``reg_ack`` is high
``reg_ack``        out   1      reg_clk   acknowledge level
``scan_en``        in    1      --        scan shift enable, 0 in functional mode
``test_mode``      in    1      --        1 in scan modes, bypasses the reset synchronizers
``scan_in``        in    8      --        scan chain inputs
``scan_out``       out   8      --        scan chain outputs
=================  ====  =====  ========  ==============================================

The top module has one parameter, ``LANES`` (even, 24 to 32, default 32). The
search window is ``16 * LANES`` half-chip hypotheses, 512 at the default. An
odd or out-of-range value stops elaboration.

Samples and forwarding
----------------------

Samples arrive at two per chip (7.68 Msps, one every 9.77 core cycles on
average, never closer than 9 cycles). Any spacing of 9 cycles or more is
allowed, for any length of time, pauses included. ``smp_valid`` is high for
one cycle per sample, and ``smp_frame`` is read only together with it. A
sample presented in core cycle *n* appears on the ``fwd_*`` outputs in cycle *n* + 4, with its valid and frame flags, whatever
the searcher is doing. Forwarding never stalls and drops no sample. While the
core is in reset ``fwd_valid`` and ``fwd_frame`` are low.

Consecutive samples are paired into chip words: the first sample of a word is
the on-time sample of a chip, the second the sample half a chip later. The
sample that carries ``smp_frame`` is always stored as the first sample of a
word. A strobe that arrives while a word holds only its first sample discards
that half word.

Frame timing
------------

A frame is 38,400 chips (150 symbols of 256 chips). The block counts chip words
since its reset.

- The first ``smp_frame`` after ``core_rst_n`` aligns the block and starts the
  first dwell. No dwell starts before it.
- A later strobe is in line when it arrives on the first sample of the chip at
  which the block's own frame count wraps (38,400 chips after the previous
  frame start) and no half word was discarded. It changes nothing.
- Any other strobe (early, late, or on the second sample of a chip) realigns the
  frame count to that sample, ends the running dwell without a report,
  increments ``REALIGNS`` and starts a new dwell when the strobe's chip word is
  complete. The running dwell is the one started last. A symbol whose
  processing has begun is finished, so a dwell whose last symbol had begun is
  still scanned and reported.
- A strobe whose half word the next strobe discards still aligns the block or
  increments ``REALIGNS`` as above, but its word never completes, so the
  dwell starts with the later strobe's word. With ``smp_frame`` high on every
  sample, every strobe counts.
- ``STATUS.aligned`` and ``REALIGNS`` show a strobe within 4 core cycles of
  the edge that takes the next sample.
- With no further strobe the frame count wraps by itself every 38,400 chips.

Search
------

Let *W* be the window start in whole chips (register ``WINDOW``), *F* the chip
index of the frame start and *L* = ``LANES``. Hypothesis *h* (0 to 16L - 1) is
the path delay ``d = 2W + h`` half-chips after the frame start. For a symbol
whose first chip for hypothesis 0 is chip *A* = *F* + 256 *j* + *W*, the symbol
index in its frame is *k* = *j* mod 150, and the coherent correlation of
hypothesis *h* is

.. code-block:: text

   r(h) = sum over c = 0..255 of  x(A + c + floor(h/2), h mod 2) * conj(S(256k + c))

where ``x(word, 0)`` and ``x(word, 1)`` are the first and second samples of a
chip word and S is the downlink scrambling code of the dwell's code number
(3GPP TS 25.213, section on downlink scrambling codes), restarting at every
frame. With the code chip written as ``S = cI + j cQ`` (each +1 or -1) and the
sample as ``sI + j sQ``, the product is
``(sI cI + sQ cQ) + j (sQ cI - sI cQ)``. The sums are exact, and each component
lies within +-16,384.

A dwell of *D* pairs (register ``DWELL``) covers 2D consecutive symbols,
starting at an even *k*. Pairs (2m, 2m + 1) follow the antenna-2 CPICH pattern
of 3GPP TS 25.211, section on the common pilot channel, so antenna 2 sends
(s, -s) with s = (-1)^m. From the pair's correlations r0 and r1:

.. code-block:: text

   a1 = r0 + r1                    antenna-1 estimate
   a2 = s * (r0 - r1)              antenna-2 estimate
   E1 = a1.I^2 + a1.Q^2            E2 likewise from a2

E1 and E2 of each hypothesis are accumulated over the dwell's pairs into a
profile, saturating at 2^32 - 1. The first pair writes the profile, so no
result depends on memory contents at power-up.

Dwell scheduling
~~~~~~~~~~~~~~~~

- The settings of a dwell are taken at its start. A dwell starts at the
  aligning strobe, at a realigning strobe, or when the last symbol of the
  previous dwell begins processing.
- The first symbol of a dwell is the first even symbol (smallest even *j*) with
  *A* at or after a bound *B*, and *j* may be negative. *B* is the aligning or
  realigning strobe's chip, or else 256 chips after the first chip *A* of the
  previous dwell's last symbol. Each symbol's chips are therefore complete at
  least one symbol time after the previous symbol's, the searcher never falls
  behind the samples, and a smaller window start never reads chips that the
  sample buffer has already overwritten. A larger one skips ahead.
- A symbol is processed once chip *A* + 8L + 255 has been written, one chip
  after the last that any of its hypotheses needs. Processing begins within 8
  core cycles of the edge that takes the sample that completes that chip. It
  takes ``SYMBOL_CYCLES`` core cycles (16 lane groups), under 4,500 at
  L = 32, so the searcher keeps up with the 5,000 cycles of a symbol and
  catches up after a change of window.
- Code numbers are 0 to 8,191. After a write to ``CODE`` the block prepares the
  new code's start state, which takes between code number and code
  number + 16 core cycles, and
  ``STATUS.code_pending`` is high meanwhile. A dwell that starts while a code is
  pending keeps all settings of the previous dwell (code, window, dwell length,
  threshold and diversity ratio), so a report never mixes two settings. The
  first dwell that starts after the code is ready takes all current settings.
  A second write to ``CODE`` restarts the preparation. Before the first dwell
  after a reset the kept settings are the reset values.
- A register write that reaches the core before a dwell's start applies to that
  dwell, including its detection and report, and one that reaches it later
  applies to the next. A write that meets a dwell start in the same cycle
  applies to exactly one of the two, and which one is free.

Detection and reports
~~~~~~~~~~~~~~~~~~~~~

When a dwell's last pair has been accumulated, the profile is scanned with the
dwell's own settings while the next dwell fills the other profile bank. The
combined energy ``C = E1 + E2`` (33 bits, not saturated) of each hypothesis is
compared with ``THRESHOLD``. Of the hypotheses with ``C > THRESHOLD``, the 16
with the largest C are kept, sorted by C from the largest, and among equal C
the smaller *h* first.

The diversity indicator is computed over the N kept paths:
it is 1 when N > 0 and ``8 * sum(E2) >= RATIO * sum(E1)``, with ``RATIO`` in
eighths (register ``DIVERSITY``, default 2, that is 0.25), and 0 otherwise.

At the end of a scan the result is handed to the report port if the port has
sent every word of the previous report. The port copies the whole report
(settings and paths), so its words describe that dwell however long the
receiver stalls. If the port is still busy, the new report is dropped whole and
``DROPS`` increments. Every scanned dwell increments ``DWELLS``, dropped or not.
A dwell that a strobe or reset ended is never scanned.

A report is 2 + 3N words, sent in order:

=======  =======  ==========================================================
word     bits     content
=======  =======  ==========================================================
0        31       diversity indicator
0        30:29    0
0        28:16    code number of the dwell
0        15:0     window start *W* of the dwell
1        31:24    dwell index, ``DWELLS`` before this dwell was counted (mod 256)
1        23:21    0
1        20:16    N, number of paths (0 to 16)
1        15:8     dwell length *D* in pairs, as used (1 for ``DWELL`` = 0)
1        7:0      0
2 + 3i   31:18    0
2 + 3i   17:0     delay ``2W + h`` of path i in half-chips
3 + 3i   31:0     E1 of path i (saturated profile value)
4 + 3i   31:0     E2 of path i
=======  =======  ==========================================================

The first word of a dwell's report, unless the report is dropped, is on
``rpt_data`` at most ``SYMBOL_CYCLES`` + 20L + 48 core cycles after the edge
that takes the sample completing chip *A* + 8L + 255 of its last symbol.

A word is transferred at a rising edge of ``core_clk`` at which ``rpt_valid``
and ``rpt_ready`` are both high. Once ``rpt_valid`` is high it and
``rpt_data`` stay unchanged until the transfer. The words of one report follow
without gaps while ``rpt_ready`` is high. Sample input is never stalled.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and holds them until step 3. The host may instead lower
   ``reg_req`` after the first rising edge of ``reg_clk`` at which it is high,
   outside the release of a register-port reset (see release timing). The
   access is still performed, and ``reg_ack`` rises and falls.
2. The block performs the access in the core and raises ``reg_ack``. For a read
   ``reg_rdata`` is valid while ``reg_ack`` is high. For a write its value is
   not defined.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again once it
   sees ``reg_ack`` low.

With both clocks running, ``reg_ack`` rises within 16 ``reg_clk`` cycles of
``reg_req`` and falls within 16 of its fall. Either clock may stop between
edges. An access then completes once both clocks run, and these bounds count
from then. ``reg_ack`` rises only after the core has performed the access.

Registers
~~~~~~~~~

Addresses are word addresses. An address not listed reads 0, and a write to it
or to a read-only register is acknowledged and ignored. Unused bits read 0.

=======  ==================  ====  =========  ============================================
address  name                type  reset      content
=======  ==================  ====  =========  ============================================
0x00     ``CODE``            RW    0          [12:0] scrambling code number
0x01     ``WINDOW``          RW    0          [15:0] window start *W* in chips
0x02     ``DWELL``           RW    1          [7:0] pairs per dwell; 0 acts as 1
0x03     ``THRESHOLD``       RW    0          [31:0] combined-energy threshold
0x04     ``DIVERSITY``       RW    2          [3:0] ``RATIO``, diversity limit in eighths
0x10     ``STATUS``          RO    0          [0] aligned, [1] code_pending, [2] report_busy
0x11     ``ACTIVE_CODE``     RO    0          [12:0] code number of the dwell last started
0x12     ``REALIGNS``        RO    0          [15:0] realigning strobes, saturating
0x13     ``DROPS``           RO    0          [15:0] dropped reports, saturating
0x14     ``DWELLS``          RO    0          [15:0] scanned dwells, wrapping
0x15     ``SYMBOL_CYCLES``   RO    0          [15:0] core cycles taken by the last symbol
=======  ==================  ====  =========  ============================================

RW registers read back the value last written, masked to their fields.
``report_busy`` is high from the hand-over of a report until its last word has
been transferred.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in
each domain that they clear. ``reg_rst_n`` clears the register-port front end
on ``reg_clk`` and the core's synchronizer of the request level on
``core_clk``. Each must be held low for at least 4 ``reg_clk`` cycles
(80 ns), which is also 6 ``core_clk`` cycles. Either can be asserted alone, at
any time.

``core_rst_n`` alone
  Every core register returns to its reset value: registers, counters, frame
  alignment, both profile banks' contexts and the report port. ``rpt_valid``,
  ``fwd_valid`` and ``fwd_frame`` go low at once, and a report in progress is
  lost (the words already transferred are a prefix of it). Samples are neither
  forwarded nor stored until the core takes inputs again (see release timing
  below). A register request is held without ``reg_ack`` until the core is out
  of reset, and is then performed. A request that the core had performed before
  the reset may be performed again after it, and ``reg_rdata`` then shows the
  value read after the reset.

``reg_rst_n`` alone
  The front end returns to idle and ``reg_ack`` stays low. The core discards
  at once, even with ``core_clk`` stopped, any request that it has not yet
  begun to perform. An access that it has begun is completed with its own
  copy of the address, write flag and data, once ``core_clk`` runs, and is
  not acknowledged. An access caught by the reset is therefore performed
  whole or not at all, and its acknowledge cannot complete a later access. A
  request still held after the release is performed as a new access. The
  core's registers and processing are not otherwise disturbed.

Both
  Everything above. The block then behaves as after power-up, except that
  memory contents are kept, which no result depends on.

Release timing
~~~~~~~~~~~~~~

Each synchronizer counts the edges of its own clock. Edge 1 is the first rising
edge at which the release meets the recovery time of the synchronizer flops,
which in zero-delay simulation is the first rising edge after the pin rises.
The synchronized reset ends after edge 2, and the logic behind it takes its
first input at the edge given below.

==============  ============  ====  ===============================================
reset           clock         edge  first input taken
==============  ============  ====  ===============================================
``core_rst_n``  ``core_clk``  3     a sample with ``smp_valid`` high at that edge
``reg_rst_n``   ``reg_clk``   4     a request with ``reg_req`` high at that edge
==============  ============  ====  ===============================================

- A sample taken at edge 3 is forwarded and stored as usual. If it carries
  ``smp_frame``, it is the aligning strobe, and the first dwell starts when its
  chip word is complete. A sample at edge 1 or 2 is dropped whole, so it is
  neither forwarded nor stored, and its ``smp_frame`` is ignored.
- A register request held through a core reset is taken by the core at edge 3
  as well and performed at edge 6, not before. The acknowledge crosses back
  through the port's synchronizer, so ``reg_ack`` rises no earlier than the
  third ``reg_clk`` edge after edge 6.
- The register port does not look at ``reg_req`` at edges 1 to 3, because its
  idle state lasts one edge past the synchronized release. A request that is
  high only within those edges has no effect and gets no ``reg_ack``.
- From edge 4 on, a request is taken at the first edge at which ``reg_req`` is
  high and the core has dropped the acknowledge of any access taken before the
  reset, with the address, write flag and data present at that edge. With both
  clocks running the core has dropped it by edge 4, because it does so at the
  first ``core_clk`` edge after the reset's assertion. If the acknowledge is
  still high with ``core_clk`` stopped, the request waits until ``core_clk``
  runs again, and a request that falls before it is taken has no effect and
  gets no ``reg_ack``.
- The core's request synchronizer is released after edge 2 of ``core_clk``
  that follows the release of ``reg_rst_n``. A request taken while
  ``core_clk`` is stopped is therefore performed by the sixth ``core_clk``
  edge after the clock runs again, and ``reg_ack`` rises within 16
  ``reg_clk`` cycles of the restart.
- A request taken at an edge is performed even if ``reg_req`` falls right after
  that edge. ``reg_ack`` then rises within 16 ``reg_clk`` cycles of that edge
  and falls within 16 cycles of its rise.
- When both resets are released together, each domain counts its own edges. A
  request taken at edge 4 of ``reg_clk`` is performed once the core is out of
  reset.

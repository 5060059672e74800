Kodkod-SRCH implementation plan
===============================

``srch`` is a transmit-diversity CPICH path searcher for a WCDMA modem with one
receive antenna. It searches a window of ``16 * LANES`` half-chip delays with a
bank of ``LANES`` correlator lanes, separates the two STTD antennas, accumulates
energy over a dwell and reports the 16 strongest paths with a diversity
indicator. It is one flat level in sky130hd at 75 MHz with seven
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The behaviour at the ports is in
the interface specification (``doc/interface.rst``).

Data flow and cycle budget
--------------------------

Samples arrive at 7.68 Msps, one pair of samples per chip every 19.53 core
cycles. ``srch_input`` pairs them into 24-bit chip words, which are written on
port 0 of the sample buffer and forwarded east through two relay registers. A
symbol is 256 chips, 5,000 core cycles.

The sequencer starts a symbol once its last needed chip (chip *A* + 8L + 255)
is in the buffer. The correlator then runs 16 lane groups. Each group reads
``LANES/2`` words to fill the delay line and 256 more while all lanes
accumulate, then hands its results to the drain and starts the next group.

=============================  ==========================================
item                           value at ``LANES`` = 32
=============================  ==========================================
hypotheses per symbol          16 x 32 = 512 (256 chips)
cycles per group               256 + 15 fill + turnaround
cycles per symbol              about 4,400 (``SYMBOL_CYCLES``), limit 4,500
cycles left per symbol         about 600, for the last group's drain
result drain                   one result per 4 cycles, 128 of about 275 cycles
prev accesses per hypothesis   2 (write on the first symbol, read on the second)
profile accesses               2 per hypothesis and macro (read, write)
detector scan                  512 cycles plus pipeline, once per dwell
=============================  ==========================================

The buffer holds 1,024 chips. A symbol needs chips *A* to *A* + 511 and is
processed while chips up to about *A* + 736 arrive, so the oldest chip kept
(*A* - 288) is never one it needs. The dwell-start rule keeps the same margin
after a change of window.

Word widths follow from the sample format. A despread chip lies within
+-64, so the coherent sum of 256 chips lies within +-16,384 (16 bits). The
antenna estimates are 17 bits and each energy fits 32 bits unsigned
(at most 2 x 32,768^2 = 2^31). Profiles saturate at 2^32 - 1.

Clocks and modes
----------------

==============  ========  ==========  ==========  ================================================
clock           port      ``func``    ``shift``   reaches
==============  ========  ==========  ==========  ================================================
``core_clk``    south     13.333 ns   40 ns       all datapath logic, ``clk0`` of all SRAMs,
                                                  ``clk1`` of ``sbuf0`` and ``sbuf1``
``reg_clk``     north     20 ns       40 ns       register-port front end only
==============  ========  ==========  ==========  ================================================

- The clocks are asynchronous. The register port crosses with a request level
  and an acknowledge level, each through a two-flop synchronizer, and the held
  fields and read data are qualified by those levels.
- Resets are asserted asynchronously and released through a synchronizer in
  each domain. In ``test_mode`` the synchronizer is bypassed.
- In ``shift`` both clocks run at 25 MHz from their own pins with
  ``scan_en`` and ``test_mode`` high. Capture is timed in ``func``.
- Setup uncertainty is 0.4 ns and hold uncertainty 0.05 ns in both modes.
  Setup and hold are timed at ss_100C_1v60 and ff_n40C_1v95, power at
  tt_025C_1v80. Derates are 5% on cells and nets and 10% on the SRAMs, whose
  Liberty is typical only, so SRAM figures are estimates.

Clock gating
~~~~~~~~~~~~

Every register bank that holds for most cycles and every used SRAM clock pin
sits behind an ``sdlclkp`` gate of ``srch_clock_gate``. Each gate passes the
clock while ``scan_en`` is high, so shift and capture are unchanged.

- The SRAM charges its clock energy on every edge of a clock pin, selected or
  not. Each used pin (``clk0`` of all seven macros, ``clk1`` of ``sbuf0`` and
  ``sbuf1``) has its own gate in ``srch_sram``, enabled by the inverted chip
  select of its port. The selects are registered on the free-running clock,
  so a select is active only in the cycles of its accesses and the macro sees
  one pulse per access. The macro holds its output until its next edge, so
  read data is still captured at the edge after the access.
- The registers that drive the enables are on the free-running clock or in a
  bank whose gate is open in the cycle that loads them.
- The clock-tree stage holds the nine SRAM gates off the tree while it is
  built. It then places each near its macro's clock pin (in the band below
  or above the macro's corner where the pin lies within 50 um of that edge)
  and clocks it from the tree net nearby that arrives one gate delay before
  the registers' mean. Each pin is then timed, and one more than 0.15 ns from
  the mean tries other nets, with the gate placed for each. A pin more than
  150 um from the tree gets three buffers on its gate's output wire.
- After routing, the clock-margin stage times each SRAM clock pin on the
  extracted layout at ss, and one more than 0.15 ns before the mean gets
  buffers ahead of its gate until it is within that.

The gated banks, with the flops behind each gate in the final netlist:

==========================================  =======  ==================================================
gate                                          flops  enable
==========================================  =======  ==================================================
``u_input.u_sample_gate``                        36  ``in_valid``
``u_sample_buffer.u_write_gate``                 76  ``word_valid``
``u_code_gen.u_state_gate``                     135  a code is prepared, a dwell starts, jumps run or a
                                                     symbol starts
``u_sequencer.u_dwell_gate``                    241  a chip word, a dwell start or its arithmetic, a
                                                     symbol start or the last group of a symbol
``u_correlator.g_copy[0..7].u_lane_gate``   8 x 320  lanes busy (unchanged)
``u_correlator.u_line_gate``                    384  delay line shifting (unchanged)
``u_correlator.u_result_gate``                   45  ``drain_tick``
``u_sttd.u_result_gate``                        156  a result, its read word or its separation
``u_energy.u_pipeline_gate``                    182  ``pair_valid`` and six cycles after it
``u_energy.u_port_gate``                        168  any profile macro selected
``u_energy.u_word_gate``                        128  any profile macro accessed at the last edge
``u_detector.u_context_gate``                   146  ``ctx_valid``
``u_detector.u_scan_gate``                      112  scan start, scan reads and their three stages
``u_detector.g_entry[0..15].u_gate``        16 x 74  an insert reaches the entry (unchanged)
``u_detector.u_sum_gate``                       151  scan start, insert, sums done, scan end
``u_report.u_copy_gate``                      1,219  report copy (unchanged)
==========================================  =======  ==================================================

Of the 7,588 flops, 585 on ``core_clk`` and the 80 on ``reg_clk`` stay on
the free-running clocks. The forward path's relay and output registers stay
there too, because each of its three stages needs a gate of its own, some
1,300 um from the next, for about 0.1 mW. Banks of one unit that load on
related conditions share a gate, with the conditions kept inside, because
every gated clock costs the testbench's simulator a trigger of its own.

Timing budgets
--------------

========================================  ============================================
path                                      budget
========================================  ============================================
core register to register                 13.333 - 0.4 = 12.93 ns, 5% derate
SRAM read to capture register             half a period, 6.67 ns, less clock-to-output
                                          and setup (read data follows the falling edge)
west input to first register              13.333 - 5.3 - 0.4 = 7.63 ns
last register to ``fwd_*``                13.333 - 6.0 - 0.4 = 6.93 ns
last register to ``rpt_data``             13.333 - 6.7 - 0.4 = 6.23 ns
``rpt_ready`` to first register           13.333 - 6.0 - 0.4 = 6.93 ns
register port in                          20 - 8 - 0.4 = 11.6 ns
register port out                         20 - 9 - 0.4 = 10.6 ns
========================================  ============================================

Port budgets count from the mean clock arrival at the registers. Each SRAM
read is captured in a register within 100 um of the macro pins, with no logic
between.

Floorplan
---------

Utilization is the floorplan's: all instance area, macros included, over the
core area, from the scan-replaced netlist before taps and buffering. At 34,000
cells of about 11 um^2 with scan flops (0.37 mm^2) and seven macros of
683.1 x 416.5 um (1.99 mm^2), 45% gives about 5.25 mm^2, so a core of about
3,970 x 1,320 um at 3:1. The height also follows from the macro rows:
40 + 416.5 + 400 + 416.5 + 40 um is 1,313 um.

.. code-block:: text

   north  [sbuf0 MX]  reg port   [prev R0]  [prof2a R0]  [prof2b R0]
          input,      correlator bank   STTD     energy unit       detector,
   west   write       delay line, lanes unit                       report,    east
   pins   logic                                                    fwd out    pins
   south  [sbuf1 R0]  clock, scan pins        [prof1a MX]  [prof1b MX]

- Each SRAM's data bus faces the band. The sample buffers' ``dout1`` faces the
  band and their ``din0`` the edge channel. The other five use port 0 only,
  with ``din0`` and ``dout0`` toward the band.
- Macros stand about 40 um inside the north and south core edges, at least
  60 um apart, with about 40 um between the sample buffers and the west edge
  for their write controls.
- Placement regions follow the data flow, and the forward path's two relay
  registers are fenced at about one third and two thirds of the length, so
  no stage of it spans more than 1,400 um.
- The code chips and lane controls reach the lanes through a registered tree
  with one copy for every four lanes, because no buffer above drive 8 is
  approved.
- Signals use met1 to met4, and li1 only inside cells, because the SRAM LEF
  does not obstruct li1. Nothing is routed on met5.

Power
-----

met1 rails, met4 vertical and met5 horizontal straps cover the core. The met5
straps cross each SRAM's met4 ``vccd1`` and ``vssd1`` stripes, which join
``VPWR`` and ``VGND``. The block's supply pins are its met5 straps. Static drop
is held to 3% of 1.8 V (54 mV) with 5 mW assumed per SRAM.

The met4 straps stand 81.4 um apart (``VPWR`` and ``VGND`` alternating,
162.84 um pitch each). At 13.6 um, as up to 1.0.1, each strap took two or
three of the seven met4 tracks of its gcell column, and global routing
overflowed by a track on those columns in the detector's cluster once its
banks were gated. The drop stays far below the limit (sign-off figures in the
run record).

RTL freeze
----------

The RTL was frozen at revision ``5014cd5``. Synthesis of that revision gives
22,648 cells (22,638 without buffers and ties) and seven SRAMs at
``LANES`` = 32, the largest legal value. It lies below the estimate of about
34,000 cells, and the function was neither padded nor cut to reach it.

========================  =====================  ================
outline                   width x height (um)    area (um^2)
========================  =====================  ================
die                       3,964.96 x 1,336.48    5,299,090
core (rows)               3,944.50 x 1,313.76    5,182,126
========================  =====================  ================

The core followed from 45% utilization of the scan-replaced netlist
(345,157 um^2 of cells and 1,991,769 um^2 of macros) at 3:1, with a 10 um
margin to the die. Since the freeze the floorplan stage sets these figures
directly, so a new synthesis cannot move the outline, and the floorplan check
still measures the utilization against 45%. The die must lie between
5,280,000 and 5,310,000 um^2, which leaves room for row and site rounding
only.

The cell figure of the sign-off limits, 46,000, is a ceiling and not the
planned size. It is twice the planned size of about 23,000 cells that the
first complete synthesis gave at ``LANES`` = 32, because synthesis settings
alone move the count by about half. The size check allows 1.5 times the
ceiling. The count after synthesis stays the figure that is reported.

After the freeze an RTL change needs a reason from a report, a review or a
failing test. One was made:

- Revision ``34adeb8`` holds the correlator's code, control and enable copies
  in packed one-bit vectors instead of unpacked arrays. The sign-off reader
  flattens an unpacked array with element 0 at the top bit, while synthesis
  names its registers by element, so copy q of the netlist was matched with
  copy 7 - q of the RTL. Every lane then seemed to be gated and fed by
  another copy, and the rtl check of the sign-off run reported all 2,560 lane
  registers as different. Function, gate count, enables and copies are
  unchanged (run record: Lane registers in the rtl check). Synthesis of this
  revision gives 22,787 cells.
- Release 1.1 gates the SRAM clock pins and the holding register banks
  (Clock gating above) to bring the workload's power under 68 mW, as the
  power budget of the 1.0.1 layout required (run record: Power on the
  workload). The function at the ports is unchanged cycle by cycle.

Units
-----

======================  =======================================================
module                  work
======================  =======================================================
``srch``                top level, reset synchronizers, scan ports
``srch_input``          input register at the west pins, pairs samples into chip words
``srch_forward``        two relay registers and the output register of the forward path
``srch_sample_buffer``  1,024-chip circular buffer over ``sbuf0`` and ``sbuf1``
``srch_code_gen``       downlink scrambling code, code preparation, 256-chip jump
``srch_sequencer``      chip and frame counts, dwell and symbol scheduling, lane-group control
``srch_correlator``     shared delay line, code distribution, result drain
``srch_lane``           one lane's despreading and coherent accumulation
``srch_sttd``           first-symbol store in ``prev``, antenna separation
``srch_energy``         squares, profile accumulation in ``prof1a/b`` and ``prof2a/b``
``srch_detector``       profile scan, threshold, sorted list of 16, diversity sums
``srch_report``         report copy and the ``rpt_*`` valid/ready port
``srch_reg_port``       register-port front end on ``reg_clk``
``srch_registers``      core-side register file and handshake
``srch_sram``           SRAM macro wrapper
``srch_clock_gate``     ``sdlclkp`` clock gate wrapper
``srch_sync``           two-flop synchronizer
``srch_reset_sync``     reset synchronizer with test-mode bypass
======================  =======================================================

Unit boundaries
~~~~~~~~~~~~~~~

All signals below are on ``core_clk`` and active high unless named ``_n``.

Input to sample buffer and sequencer (``srch_input``):

=================  =====  ================================================
signal             width  meaning
=================  =====  ================================================
``word_valid``     1      one-cycle pulse, a chip word is complete
``word_data``      24     ``{q1, i1, q0, i0}``, sample 0 in bits 11:0
``word_frame``     1      the word's first sample carried ``smp_frame``
``word_misphase``  1      with ``word_frame``, a half word was discarded
=================  =====  ================================================

Register file to the front end (``srch_registers`` to ``srch_sequencer`` and
``srch_code_gen``): ``cfg_code[12:0]``, ``cfg_window[15:0]``, ``cfg_dwell[7:0]``,
``cfg_threshold[31:0]``, ``cfg_ratio[3:0]`` (current register values) and
``cfg_code_write`` (one-cycle pulse when ``CODE`` is written).

Status to the register file: ``st_aligned``, ``st_code_pending``,
``st_active_code[12:0]``, ``st_realigns[15:0]``, ``st_symbol_cycles[15:0]``
from the front end, and ``st_drops[15:0]``, ``st_dwells[15:0]``,
``st_report_busy`` from the back end.

Front end to back end (``srch_correlator`` and ``srch_sequencer`` to
``srch_sttd``, ``srch_energy`` and ``srch_detector``):

=====================  =====  =========================================================
signal                 width  meaning
=====================  =====  =========================================================
``ctx_valid``          1      pulse at a dwell start, the dwell's settings follow
``ctx_bank``           1      profile bank of the dwell (0: a, 1: b)
``ctx_code``           13     code number used
``ctx_window``         16     window start *W*
``ctx_pairs``          8      pairs in the dwell, 1 or more
``ctx_threshold``      32     threshold
``ctx_ratio``          4      diversity ratio in eighths
``res_valid``          1      pulse, one hypothesis result; at least 4 cycles apart
``res_hyp``            9      hypothesis *h*
``res_i``, ``res_q``   16     coherent correlation, signed
``res_second``         1      0: first symbol of a pair, 1: second
``res_sigma``          1      pair sign *s*: 0 for +1, 1 for -1
``res_first_pair``     1      the dwell's first pair (write the profile, do not add)
``res_bank``           1      profile bank
``dwell_end``          1      pulse after the last result of a dwell's last pair
``dwell_end_bank``     1      its bank
=====================  =====  =========================================================

A dwell that a strobe ends sends no ``dwell_end``. The next dwell then reuses
its bank, and its first pair overwrites the profile. The back end keeps one
context per bank and uses, for a scan, the context of the bank it scans.

Back-end boundaries
~~~~~~~~~~~~~~~~~~~

The back end is a chain of four units. ``srch_sttd`` hands each pair's
antenna estimates to ``srch_energy``, which accumulates them in the profile
macros and also carries the detector's scan reads. ``srch_detector`` passes a
finished report to ``srch_report`` in one cycle. Cycle numbers below count
``core_clk`` edges from the cycle in which a signal is high.

=====================  =====  ==========================================================
signal                 width  meaning
=====================  =====  ==========================================================
``pair_valid``         1      pulse, the estimates of one hypothesis are ready
``pair_hyp``           9      hypothesis *h*
``pair_first``         1      the dwell's first pair
``pair_bank``          1      profile bank
``pair_a1_i``, ``_q``  17     antenna-1 estimate a1, signed
``pair_a2_i``, ``_q``  17     antenna-2 estimate a2, signed
``profile_done``       1      pulse, the last writes of a dwell have reached its bank
``profile_done_bank``  1      that bank
``scan_read``          1      the detector reads ``scan_addr`` in both macros of ``scan_bank``
``scan_bank``          1      bank being scanned, constant during a scan
``scan_addr``          9      hypothesis read
``scan_e1``, ``_e2``   32     profile words, three cycles after their ``scan_read``
``report_load``        1      pulse, ``srch_report`` copies every ``report_*`` field
``report_diversity``   1      diversity indicator
``report_code``        13     code number of the dwell
``report_window``      16     window start *W*
``report_pairs``       8      dwell length *D*
``report_index``       8      ``DWELLS`` before this dwell, mod 256
``report_paths``       5      N, 0 to 16
``report_hyp``         16x9   *h* of each kept path, largest C first
``report_energy``      16x32  C of each kept path, modulo 2^32
``report_e1``          16x32  E1 of each kept path
``st_report_busy``     1      also read by the detector to decide between hand-over and drop
=====================  =====  ==========================================================

Timing of one result:

- A result in cycle *n* gives ``pair_valid`` in cycle *n* + 4. The pair
  values hold until the next ``pair_valid``, at least four cycles later,
  because the energy unit squares the four components one after the other
  with a single squarer.
- The antenna-1 macro writes the new value in cycle *n* + 11 and the
  antenna-2 macro in cycle *n* + 13. Each macro reads the old value three
  cycles before it writes, so a read and a write of successive results never
  fall in one cycle.
- ``profile_done`` comes 11 cycles after ``dwell_end``, so the first scan
  read reaches the macro after the dwell's last write even when ``dwell_end``
  is in the cycle of the last result.
- The scan reads one hypothesis per cycle. ``report_load`` (or a drop) comes
  16 *L* + 17 cycles after ``dwell_end`` (529 at *L* = 32), and the first
  report word is on ``rpt_data`` two cycles later.

The specification leaves these points open, and the design settles them as follows:

- Every estimate component lies within +-32768 because each correlation
  component lies within +-16,384. The squarer therefore takes a 16-bit
  magnitude, and each antenna energy of a pair fits 32 bits.
- The detector decides at the end of a scan from ``st_report_busy``. A last
  word that is transferred at the same edge still counts as not sent, so that
  report is dropped.
- The detector owns the two macros of the bank it scans, and the energy unit
  only accesses the bank of its current result. The two never meet on one
  macro, because the scan starts after the bank's last write, and the next
  write to that bank needs a complete dwell on the other bank (at least two
  symbols). For the same reason the scanned bank's context cannot change
  during the scan (about 530 cycles), so the detector reads it in place and
  copies it only at hand-over.
- ``report_energy`` carries C modulo 2^32, which is all that E2 = C - E1
  needs. The report copy therefore holds 73 bits per path.

Front-end boundaries
~~~~~~~~~~~~~~~~~~~~

The front end is a chain from ``srch_input`` through ``srch_sample_buffer``
to ``srch_correlator``. ``srch_sequencer`` schedules the reads, and
``srch_code_gen`` supplies the chips in step with them. Cycle numbers below
count ``core_clk`` edges from the cycle in which a signal is high.

=====================  =====  ==========================================================
signal                 width  meaning
=====================  =====  ==========================================================
``in_i``, ``in_q``     6      input register at the west pins, shared with ``srch_forward``
``in_valid``           1      ``smp_valid`` in the input register
``in_frame``           1      ``smp_frame`` in the input register
``write_pointer``      10     buffer address of the next chip word
``rd_valid``           1      the buffer reads ``rd_addr`` in this cycle
``rd_addr``            10     chip word address, ``sbuf1`` when bit 9 is set
``rd_data``            24     word read three cycles earlier
``lane_first``         1      with ``rd_valid``, the word that carries chip 0 of a lane group
``lane_last``          1      with ``rd_valid``, the last word of a lane group
``tag_*``              9      group *g*, pair position, *s*, first pair, bank and last symbol of the group just read
``chip_i``, ``_q``      1      code chip, 1 for -1
``code_keep``          1      a code is pending or being written, a dwell starting now keeps its settings
``code_prepared``      13     code number of the prepared start state
``code_dwell_start``   1      pulse, a dwell takes its settings and, unless kept, the prepared code
``code_load``          1      pulse, position the next symbol at index ``code_jumps``
``code_jumps``         8      processed-symbol index *k* of the dwell's first symbol
``code_ready``         1      the next symbol's state is in place
``code_symbol``        1      pulse, a symbol starts, so its state is saved and the next one prepared
``code_restart``       1      with ``code_symbol``, the next symbol is symbol 0 of a frame
``code_group``         1      pulse, restart the chips from the saved symbol state
=====================  =====  ==========================================================

Timing of the front end:

- A sample at the pins in cycle *n* is on ``fwd_*`` in cycle *n* + 4. The
  word that a sample completes has ``word_valid`` in cycle *n* + 2.
- A read in cycle *n* gives ``rd_data`` in cycle *n* + 3 whichever macro
  holds the word. Each macro's ``dout1`` is registered at its pins in cycle
  *n* + 2 and the bank is selected after that register.
- A lane group reads 256 + *L*/2 - 1 words back to back, and the 16 groups of
  a symbol follow without a gap. ``SYMBOL_CYCLES`` counts from the first read
  of group 0 to the last read of group 15, both included, which gives
  16 (255 + *L*/2) cycles: 4,336 at *L* = 32 and 4,272 at *L* = 24.
- The first result of a group comes 8 cycles after its last read, then one
  every 4 cycles in lane order, so ``res_hyp`` = *gL* + *l*. ``dwell_end``
  comes 4 cycles after the last result of the dwell's last pair.
- The settings are sampled one cycle after a dwell is triggered, and
  ``ctx_valid`` follows one cycle later. ``cfg_code`` must hold a new value
  from the cycle after ``cfg_code_write`` at the latest.

The specification leaves these points open, and the design settles them as follows:

- The symbols of a frame alignment lie on the chips *F* + *W* + 256 *j* for
  any whole *j*, negative ones included, with *k* = *j* mod 150. The first
  symbol of a dwell therefore lies at most 511 chips after its bound, also
  for a window start beyond a frame. Since a frame is 75 times 512 chips, the
  sequencer derives that distance from the bound's frame position alone.
- A strobe does not stop a symbol whose reads have begun. Its results follow,
  and when it is the last symbol of a dwell that had already ended normally,
  so does that dwell's ``dwell_end``. Only symbols not yet started are
  dropped. The aligning strobe after reset is not counted in ``REALIGNS``.
- A symbol waits for chip *A* + 8 *L* + 255, as the interface specification
  gives, although the last chip it reads is *A* + 8 *L* + 254.
- The buffer keeps a symbol's chips while 1,024 - (8 *L* + 255) more chips
  arrive (513 at *L* = 32, about 10,000 cycles). A symbol can wait at most
  one symbol time for the correlator, so its chips are never overwritten and
  the two ports never meet on one address.
- ``fwd_frame`` carries ``smp_frame`` as it arrives, also in cycles without
  ``smp_valid``. Only a strobe with ``smp_valid`` counts for the search.

Kodkod-SRCH implementation plan
===============================

``srch`` is a transmit-diversity CPICH path searcher for a WCDMA modem with one
receive antenna. It searches a window of ``16 * LANES`` half-chip delays with a
bank of ``LANES`` correlator lanes, separates the two STTD antennas, accumulates
energy over a dwell and reports the 16 strongest paths with a diversity
indicator. It is one flat level in sky130hd at 75 MHz with seven
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The behaviour at the ports is in
the interface specification (``doc/interface.rst``).

Units
-----

=====================  ========================================================
module                 work
=====================  ========================================================
``srch``               top level, reset synchronizers, scan ports
``srch_input``         input register at the west pins, pairs samples into chip words
``srch_forward``       two relay registers and the output register of the forward path
``srch_sample_buffer`` 1,024-chip circular buffer over ``sbuf0`` and ``sbuf1``
``srch_code_gen``      downlink scrambling code, code preparation, 256-chip jump
``srch_sequencer``     chip and frame counts, dwell and symbol scheduling, lane-group control
``srch_correlator``    shared delay line, code distribution, result drain
``srch_lane``          one lane's despreading and coherent accumulation
``srch_sttd``          first-symbol store in ``prev``, antenna separation
``srch_energy``        squares, profile accumulation in ``prof1a/b`` and ``prof2a/b``
``srch_detector``      profile scan, threshold, sorted list of 16, diversity sums
``srch_report``        report copy and the ``rpt_*`` valid/ready port
``srch_reg_port``      register-port front end on ``reg_clk``
``srch_registers``     core-side register file and handshake
``srch_sram``          SRAM macro wrapper
``srch_clock_gate``    ``sdlclkp`` clock gate wrapper
``srch_sync``          two-flop synchronizer
``srch_reset_sync``    reset synchronizer with test-mode bypass
=====================  ========================================================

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

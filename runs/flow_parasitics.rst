Parasitics by corner in the flow
================================

On the layout of run 9 the flow's final stage read +1.558 ns of setup slack
at ss and +0.023 ns of hold at ff, where sign-off reads +1.097 ns and
+0.096 ns. Its clock report gave core_clk latencies of 0.666 to 2.504 ns,
while the clock-arrival check of the same layout read 3.374 to 3.687 ns at
ss. Both gaps were traced path by path and fixed in the flow. The layout
did not change.

Cause
-----

- The detailed-route and final stages extracted with the router's own
  command and then timed. The router hands an extraction to the timer only
  through ``write_spef`` and ``read_spef``, and neither stage read one back,
  so both reports were timed without any wire. A session on the final
  database gives the same figures with no parasitics at all:

  .. code-block:: text

     slow setup 1.558 ns, fast hold 0.023 ns
     Found 40009 unannotated drivers.

- One extraction with the platform's nominal rules served both corners, and
  the cut layers kept the platform's wire settings, which give via3 and via4
  about a tenth of the kit's resistance. The clock checks read that SPEF.
- With the kit's maximum and minimum rules and the kit's cut resistance,
  each read with ``read_spef -corner``, the router's extraction still gave
  +0.845 ns of setup at ss on sign-off's worst endpoint
  (``u_sequencer.next_wait[17]``), 0.25 ns low. It holds 7% more capacitance
  than OpenROAD's extraction with the same rules, and a sixth more on the
  median net, so most cells on that path were 2 to 12 ps slower and its
  capturing clock arrived 70 ps earlier. Given sign-off's own SPEF files,
  the router's timer agreed with sign-off within 4 ps on that path, and on
  all register endpoints at ss but 38 at setup and 82 at hold.
- The port budgets take their reference pin from the clock arrival that the
  timer reads when the constraints are set. With the SPEF read only after
  the constraints, port slacks moved by up to 0.25 ns.
- Modes need sessions of their own, and the flow timed func only.

Fix
---

- Every stage that extracts (detailed route, the ECO stage when it has no
  sign-off parasitics, final) writes its DEF and extracts it with OpenROAD
  in a session of its own, as sign-off does: maximum RC at ss, minimum at
  ff, the kit's cut resistance (flow/extract.tcl, ``extract_corners`` in
  flow/report.tcl, settings under PARASITICS in flow/config.mk). Each file
  is read with ``read_spef -corner``.
- The final stage writes final/srch_ss_100C_1v60.spef,
  srch_ff_n40C_1v95.spef and srch_tt_025C_1v80.spef (nominal RC, for the
  clock checks at tt). It then times func and shift at ss and at ff, each in
  a session with one corner loaded, the SPEF read ahead of the constraints.
  final/slack.txt holds the worst late and early check of each, with its
  endpoint, and final/timing.rpt adds the clock arrival and the paths.
- The detailed-route stage still reads the constraints before routing.
  Without them the router placed its antenna diodes elsewhere, and the
  layout changed, so its port slacks keep reference pins chosen before the
  wires existed.
- The clock checks read the final stage's SPEF of their own corner.

Slack
-----

Sign-off is ``signoff run signoff/srch.toml --only slack,clocks`` on the
final DEF of run 9. The flow columns are the final stage of release 1.0 and
the final stage after the fix, on the same DEF. The third column is the
trial with the router's extraction at the kit's rules.

=====  ============  =====  ==========  ===========  ==========  ==========
mode   corner        check  before      router's     after       sign-off
                                        extraction
=====  ============  =====  ==========  ===========  ==========  ==========
func   ss_100C_1v60  setup  +1.558 ns   +0.845 ns    +1.0960 ns  +1.0969 ns
func   ss_100C_1v60  hold   +0.256 ns   +0.372 ns    +0.3548 ns  +0.3560 ns
func   ff_n40C_1v95  setup  +5.353 ns   +5.298 ns    +5.3064 ns  +5.3064 ns
func   ff_n40C_1v95  hold   +0.023 ns   +0.100 ns    +0.0960 ns  +0.0960 ns
shift  ss_100C_1v60  setup  not timed   not timed    +3.5754 ns  +3.5752 ns
shift  ss_100C_1v60  hold   not timed   not timed    +0.4921 ns  +0.4916 ns
shift  ff_n40C_1v95  setup  not timed   not timed    +10.149 ns  +10.149 ns
shift  ff_n40C_1v95  hold   not timed   not timed    +0.1008 ns  +0.1010 ns
=====  ============  =====  ==========  ===========  ==========  ==========

Every endpoint of the after column is sign-off's, and the largest gap is
1.2 ps. scripts/compare_slack.py puts final/slack.txt beside a sign-off
report.json and fails on a gap over 20 ps, a missing figure or a line that
it cannot read:

.. code-block:: text

   python3 scripts/compare_slack.py --corner ss_100C_1v60 --corner ff_n40C_1v95 \
     build/srch/final/slack.txt SIGNOFF_OUT/report.json
   func   ss_100C_1v60  setup    1.0960     1.0969  -0.0009  u_sequencer.next_wait[17]$_DFF_PP0_/D (same in sign-off)
   PASS: 8 figures within 0.020 ns

It failed, as it should, on a copy of the table with the func setup at ss
set to the old +1.558 ns (``FAIL: 1 of 8 figures differ by more than 0.020
ns``), on a copy with one slack misspelt and one row taken out, and on a
copy of report.json without ``hold_slack_shift_ss_100C_1v60_ns``.

Clock arrival
-------------

The old final report mixed corners. Without a scene the latency report takes
its early end from the fast corner and its late end from the slow one, so
0.666 ns was ff and 2.504 ns ss, both without wires and derated, over clock
gates and registers alike. The clock-arrival check timed one corner at a
time, midway between early and late, over the rising-edge registers without
clock gates and SRAMs, but on the nominal SPEF.

The final report now gives, at each corner, each clock's registers and clock
gates (count, minimum, mean and maximum arrival, midway between early and
late) and every clocked SRAM clock pin apart. It counts the registers as the
clock-arrival check does.

=====================================  =====================  =====================
core_clk registers                     ss_100C_1v60           ff_n40C_1v95
=====================================  =====================  =====================
old final report (no wires, derated)   up to 2.504            from 0.666
old clock-arrival check (nominal RC)   3.374 / 3.572 / 3.687  1.292 / 1.382 / 1.422
final report after the fix             3.531 / 3.824 / 3.971  1.276 / 1.384 / 1.437
sign-off mean arrival                  3.823                  1.384
=====================================  =====================  =====================

Figures are in ns, as minimum, mean and maximum over the 7,504 registers. The 26
clock gates sit at 2.797 ns on average at ss, and the nine clocked SRAM clock
pins at 3.636 to 3.847 ns. reg_clk reads 0.866 ns at ss against sign-off's
0.866 ns. The clock checks passed at ss, ff and tt in both modes with the new
SPEF files, with tt at a mean of 2.095 ns (sign-off 2.094 ns).

Layout
------

The flow was rerun from the clock tree stage to the final stage on run 9's
placement. The DEF and database of every stage from the clock tree on, and
the final netlist, are byte for byte those of run 9 (final DEF sha256
``e22dc506...``). The detailed-route stage now reads +1.096 ns of setup at ss
and +0.096 ns of hold at ff, both within 1 ps of the final stage. The stages
take longer: detailed route 56 to 67 s (was 10 s) and final 77 to 105 s
(was 7 s) in these runs, most of it in the extractions.

The ECO stage was run once with ``FLOW_ECO=1`` on this layout. It extracted
both corners, found no setup or hold miss, added four hold buffers on
endpoints that met hold narrowly, and routed clean. That database was not timed by sign-off
and is not part of the default flow.

Not checked or left open
------------------------

- The 88 output paths read 38 to 311 ps lower in the flow than at sign-off
  at ss and 14 to 112 ps lower at ff, at setup and hold alike. Both timers
  choose the same reference pin, but the router's timer takes its early
  arrival at setup and its late one at hold, and sign-off's timer the other
  way round. The flow is the more pessimistic, and no output path is near
  the worst here. Input paths agree within 3 ps.
- Of some 18,000 register endpoints, 38 at setup and 82 at hold read more
  than 4 ps lower in the flow at ss (14 and 59 at ff), by up to 62 ps and
  86 ps, with the same SPEF. The gap sits in single arcs (the sum output of
  ``fa_1`` cells, ``o22ai_1``), which the two timers evaluate differently.
  Again the flow is the more pessimistic, and the worst paths agree.
- 411 drivers stay unannotated in every session. None of their nets has a
  routed wire: 171 outputs drive no net and 240 nets join abutting pins.
- The final stage does not time tt. Its SPEF serves the clock checks only.
- No new sign-off run was made, since the layout did not change.

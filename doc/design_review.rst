Design review findings
======================

The plan was reviewed against the requirements before any RTL was written, by
working concrete cases through it. A second set of cases (S1 to S5) was found
later by reading the plan and the requirements. Each finding changed the
specification, and each has the test or run that covers it. A bench run is
named by its ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Code 0 changes to 16 and the next dwell starts at symbol 100. The
       generator could only restore the old code's state or step one chip a
       cycle, so up to 25 pairs were despread with the wrong phase.
     - high
     - A second x register prepares the new code's start state, a 256-chip
       jump network follows the processed-symbol index, and the code applies
       at the first dwell start after it is ready (``STATUS.code_pending``).
     - run ``rewrite``
   * - R2
     - A frame of 38,400 chips is no multiple of 1,024, so a frame-aligned
       buffer address reads stale chips at symbol 149. Pair parity and code
       restart taken from the arriving count pair the wrong symbols and cancel
       antenna 2.
     - high
     - Free-running buffer pointer, processed-symbol index for code restart
       and parity, no dwell before the first strobe, defined realignment.
     - runs ``frames`` and ``strobe``
   * - R3
     - Settings rewritten during dwell d were used by dwell d's detection,
       which runs during dwell d+1, so it reported noise 512 half-chips off.
     - high
     - Settings are copied into a context per profile bank. The detector and
       report port use the context of the bank they scan, and the first
       report word carries the window and code.
     - run ``rewrite``
   * - R4
     - An odd window start in half-chips, or an odd ``LANES``, put every
       hypothesis of odd groups half a chip off.
     - medium
     - Window start in whole chips. ``LANES`` even, checked at elaboration.
     - run ``window`` and the elaboration check
   * - R5
     - The SRAM Liberty limits ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns
       slew, which no approved driver meets at ss. Repair stops on it.
     - high
     - Pins listed as macro pins with a reason, an SDC max transition, repair
       against a run-time Liberty copy without the pin limit, last driver
       beside the pin.
     - electrical check of the first whole sign-off run (run record "First
       whole sign-off run")
   * - R6
     - The SRAM LEF obstructs met1 to met4 but not li1, so a router could run
       a write net over a macro on li1 and short in the GDS.
     - high
     - Signals on met1 to met4, li1 only inside cells.
     - floorplan target check (routing layers), and routing, DRC and LVS of
       the first whole sign-off run
   * - R7
     - In R0 the sample buffers' ``addr1[6:2]`` pins are 320 to 349 um from
       the band, so band-side registers drove 330 to 470 um nets that switch
       every cycle.
     - medium
     - Pin-side table from the LEF, read-address drivers east of each buffer
       and in the outer channel, write controls in the 40 um west channel.
     - run record "SRAM pins on the final layout": mean net 135 to 192 um,
       worst 331 um, so partly met
   * - R8
     - ``clk1`` of the five port-0-only macros was clocked, costing 500 um of
       clock wire each and about 2 mW per pin.
     - medium
     - ``clk1`` tied low, ``csb1`` high and ``addr1`` constant in the SRAM
       wrapper.
     - run record "SRAM pins on the final layout" (nine SRAM clock sinks)
       and the power check
   * - R9
     - ``reg_rst_n`` alone during a write let the core act on cleared request
       fields, which could write a threshold into another register.
     - medium
     - Only the request level and the core's acknowledge reset. Held address
       and data, the read-data register and the port's acknowledge
       synchronizer have none, so after a port reset a request waits for the
       core to drop the acknowledge of an earlier access. The core's request
       synchronizer is cleared by either reset at once, even with
       ``core_clk`` stopped, so no request from before a port reset is
       performed after a new one is taken. The core decides an access into
       one flop and performs it at the next edge from its own copy of the
       held fields, so that clear cannot tear a write, and it acknowledges
       the access only outside a port reset. An access completes only on an
       acknowledge seen low after its request rose. Each reset lasts 4
       ``reg_clk`` cycles at least.
     - runs ``reset_reg``, ``reset_core`` and ``reset_both``
   * - S1
     - A report stalled by ``rpt_ready`` until its bank is reused took the new
       dwell's window and code into its first word while ``rpt_valid`` was
       high.
     - high
     - The report port copies the whole report at hand-over and holds it until
       the last word leaves.
     - run ``backpressure``
   * - S2
     - A code written shortly before a dwell start was not ready, so the dwell
       searched with the old code and the new window and reported the new
       code.
     - high
     - While a code is pending every setting of the previous dwell is kept.
       All settings switch together once the code is ready, and the context
       holds the code actually used.
     - run ``rewrite``
   * - S3
     - With ``core_rst_n`` released between the two samples of a chip every
       word joined halves of two chips, and paths were reported half a chip
       off.
     - medium
     - The strobe's sample always starts a word. A strobe on a second sample
       discards the half word and realigns, even at the frame wrap.
     - run ``strobe``
   * - S4
     - The window start moved from 1,000 to 0 chips between dwells, and the
       next dwell read 456 chips that the buffer had already overwritten.
     - medium
     - A dwell starts at the first even symbol whose first chip is at least
       256 chips after that of the previous dwell's last symbol. The bound
       without those 256 chips still let several window changes in short
       dwells put processing a symbol behind per change, until a first chip
       was overwritten (windows 20, 300, 300, 60 in dwells of 2, 1, 1, 2
       pairs), so it was moved on by one symbol.
     - run ``window``
   * - S5
     - The diversity indicator had no defined sum, limit or value without
       paths. Over the whole bank a one-antenna cell read 0.84.
     - medium
     - The ratio is summed over the reported paths only, with a programmable
       limit in eighths (default 0.25), and the indicator is 0 with no path.
     - run ``sttd``

Release 1.1 findings
--------------------

The power recovery of release 1.1 was reviewed by reading its plan against
the requirements and the released design (P1 to P3).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Sign-off adds a fixed 35 mW for the SRAMs, so 68 mW leaves 33 mW of
       the timer's 51.5 mW. SRAM gating alone removes about 16.5 mW, and
       most other registers already sat behind gates.
     - high
     - A budget by unit, group and register bank from the 1.0.1 layout
       before the gates were chosen, and the same table of the final layout.
     - ``make power``, run record "Power on the workload"
   * - P2
     - A chip-select register in a bank gated by its load condition stays
       active until its next load, and the gated SRAM clock then runs every
       cycle, which the testbench cannot see.
     - high
     - Every select register stays on the free-running clock. Each SRAM clock
       pin must pulse once per request of its port, counted in an RTL run of
       the workload.
     - ``make check_sram_pulses`` (part of ``make signoff``), seen failing
       on a netlist copy with sbuf0's write select held
   * - P3
     - The clock-tree stage held SRAM clock pins off the tree by their net
       ``core_clk``. Behind a gate it finds none, and the macro pin arrives a
       gate delay late.
     - medium
     - The stage holds the nine SRAM gates off the tree, stops unless it
       finds nine, and joins each to a tree net near it whose arrival leaves
       room for the gate's delay, timing each pin and trying other nets for
       a pin more than 0.15 ns from the registers' mean.
     - clock-arrival check on the final layout at ss, ff and tt, with each
       SRAM pin and its gate listed

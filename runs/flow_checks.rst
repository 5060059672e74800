Checks of the final layout
==========================

``make checks`` runs three checks after the final stage. The two clock
checks time the final database with its extracted parasitics
(final/srch.spef, the platform's nominal rules, when these figures were
taken; since 1.0.1 each corner's own SPEF) at ss_100C_1v60,
ff_n40C_1v95 and tt_025C_1v80, each in func and shift, one session each.

================================  ==============================================  ==========================
check                             rule                                            run 4
================================  ==============================================  ==========================
``check_clock_arrival``           every clocked SRAM clock pin and every port     9 SRAM pins and 235 port
(scripts/clock_arrival.tcl)       register within 0.3 ns of the mean arrival of   register pins inside, at
                                  its clock over the rising-edge registers        all six corners and modes
``check_clock_slew``              every pin of each clock tree within the         worst 0.343 ns against
(scripts/clock_slew.tcl)          tightest ``set_max_transition`` that holds on   0.4 ns at ss, 0.228 ns at
                                  its paths, ``-clock_path`` or design-wide       tt, 0.174 ns at ff
``check_cells``                   every cell of every stage's DEF on the          10 DEFs, up to 407,694
(scripts/check_cells.py)          approved list                                   cells, all approved
================================  ==============================================  ==========================

Mean arrivals of core_clk at ss were 3.261 ns (3.110 to 3.398 ns over 7,504
registers), and of reg_clk 0.700 ns. The gated registers (5,347 behind the 26
clock gates) averaged 3.263 ns and the others 3.237 ns, so the builder
balanced the gated branches. The scan_en port drove a tree of 942 buffers to
its 7,611 loads in run 4 (1,435 buffers and inverters to 7,610 loads in
run 9, run record "Timing of the scan enable").

Each check was seen to fail on a bad input:

- Clock arrival, on a copy of the final database with one SRAM clock pin
  moved to the clock port's net (``$iterm connect [$block findNet core_clk]``
  on u_energy.prof1a.u_macro/clk0, then ``write_db``), with
  ``CLOCK_CHECK_PARASITICS=placement``:
  ``FAIL SRAM clock pin u_energy.prof1a.u_macro/clk0 -3.577 ns from the mean of core_clk``.
- Clock slew, on the final layout with an SDC that sources func.sdc and adds
  ``set_max_transition -clock_path 0.15 [get_clocks core_clk]``: 5,149 tree
  pins over, the first ``u_correlator.g_copy[0].u_lane_gate.u_cell/CLK slew 0.224 ns over 0.150 ns``.
- Approved cells, on the clock tree stage's DEF with its first clkbuf_8
  renamed clkbuf_16: ``FAIL ...: 1 of 72105 cell instances not approved``.

The clock sessions were started by hand for these, as
``CLOCK_CHECK_LIB=... CLOCK_CHECK_SDC=... CLOCK_CHECK_DB=... CLOCK_CHECK_PARASITICS=...``
with the router's command on the script, in the environment that
flow/config.mk exports. A check that cannot read an input, finds no register,
no SRAM clock pin, no port register or no slew limit, or crashes, exits with
an error and fails make.

The flow's extraction is not sign-off's, so these figures differ from the
sign-off clocks check by some tens of picoseconds. Port registers here are
those that the timer reaches from a clocked port, which counts the scan ports'
flops too (235 pins against sign-off's 84 and 75 registers).

Power on the workload
=====================

Release 1.0.1 drew 86.5 mW on the sign-off workload at tt: the
specification's 5 mW for each of the seven SRAMs (35 mW, fixed) and
51.5 mW that the timer reads from the final netlist's activity. The limit of
release 1.1 is 68 mW, so the timer's part had to come down to 33 mW. The
SRAM Liberty charges its clock energy on every edge of a clock pin, selected
or not, and the nine used clock pins ran in every cycle.

``make power`` runs the final netlist on the workload (``+test=workload`` of
the testbench, 87,435 core cycles) in the simulator with SAIF tracing, and
reads that activity in one timer session at tt with the final layout and its
tt parasitics. ``make check_sram_pulses`` counts each SRAM clock pin's pulses
in that run against the requests of its port, counted in an RTL run of the
same workload. Both run in ``make signoff``, and the power table is compared
instance by instance with the sign-off run's (within 1%, or the target
fails).

Budget of release 1.0.1
-----------------------

``make power`` on the final layout of release 1.0.1 (revision ``977835f``):

=============  ========  =========  =======  ======
group          internal  switching  leakage  total
=============  ========  =========  =======  ======
SRAM             18.642      0.024    0.124  18.790
clock             3.063      7.004    0.000  10.068
sequential       16.186      0.757    0.000  16.944
combinational     2.194      3.537    0.000   5.731
total                                        51.532
=============  ========  =========  =======  ======

Sign-off's timer part of that run was 51.517 mW, 0.03% below the project's
table. Grouped as the project's table groups them, the sign-off instances agree within 0.15% in
every group.

By unit, before and after (mW, timer only):

=====================  =======  =======  =======
unit                     1.0.1      1.1   change
=====================  =======  =======  =======
input                    0.223    0.106   -0.117
forward                  0.228    0.251   +0.023
sample buffer            9.245    2.355   -6.890
code generator           0.718    0.242   -0.476
sequencer                1.390    0.573   -0.817
correlator              14.383   14.336   -0.047
STTD                     2.769    0.435   -2.334
energy                  10.237    0.965   -9.272
detector                 1.578    0.185   -1.393
report                   0.158    0.159   +0.001
register port            0.192    0.192   +0.000
registers                0.367    0.368   +0.001
reset synchronizers      0.012    0.012   +0.000
scan                     0.072    0.108   +0.036
clock trees              9.959    7.002   -2.957
total                   51.532   27.287  -24.245
=====================  =======  =======  =======

The nine used SRAM clock pins pulsed in every one of the 87,435 cycles, while
their ports were accessed 2,048 to 34,112 times (table below). Of the 7,584
flops, 2,237 ran on the free-running clocks, and 300 of the 501 register
banks held their value in more than half of the cycles in which they were
clocked (10.6 of the 16.9 mW of the registers). The largest were the energy
unit's profile port and capture registers (64 flops each at a duty of
0.041), the detector's bank contexts, sums and ratio product (duty below
0.002), the STTD's port and pair registers and the sequencer's dwell
arithmetic and settings.

Planned gates
-------------

The estimate of each gate is the flop power of its banks in the 1.0.1 table
times one less the duty, less about 3 uW for the gate itself. The gates that
share one clock gather banks of one unit whose load conditions overlap,
because every gated clock costs the testbench's simulator a trigger of its
own (doc/plan.rst, section Clock gating).

==========================================  =====  =======  =========
gate                                        flops  duty     estimate
==========================================  =====  =======  =========
nine SRAM port gates (``srch_sram``)        --     0.116    16.5 mW
``u_sequencer.u_dwell_gate``                241    < 0.06   0.8 mW
``u_energy.u_port_gate``                    168    0.16     0.5 mW
``u_detector.u_context_gate``               146    0.000    0.5 mW
``u_detector.u_sum_gate``                   151    < 0.01   0.5 mW
``u_sttd.u_result_gate``                    156    0.17     0.5 mW
``u_code_gen.u_state_gate``                 135    < 0.01   0.45 mW
``u_energy.u_pipeline_gate``                182    0.29     0.4 mW
``u_detector.u_scan_gate``                  112    0.045    0.3 mW
``u_energy.u_word_gate``                    128    0.16     0.3 mW
``u_sample_buffer.u_write_gate``             76    0.05     0.25 mW
``u_correlator.u_result_gate``               45    0.088    0.15 mW
``u_input.u_sample_gate``                    36    0.10     0.1 mW
total                                                       21.3 mW
==========================================  =====  =======  =========

The SRAM estimate is the share of pin-cycles without an access (88%) of the
18.8 mW. The 21.3 mW leave about 2.8 mW of margin on the 18.5 mW that 68 mW
needs. Synthesis infers no clock gate in this flow, so every gate of the
block is one of the RTL's.

Release 1.1
-----------

By group, ``make power`` on the final layout of release 1.1 (the layout of
the record sign-off run of revision ``7390e1f``):

=============  ========  =========  =======  ======  ========
group          internal  switching  leakage  total   1.0.1
=============  ========  =========  =======  ======  ========
SRAM              2.167      0.021    0.124   2.312    18.790
clock             2.029      5.154    0.000   7.183    10.068
sequential       11.204      0.970    0.000  12.174    16.944
combinational     2.157      3.460    0.000   5.617     5.731
total                                        27.287    51.532
=============  ========  =========  =======  ======  ========

With 35 mW for the SRAMs that makes 62.3 mW. Sign-off's timer part of that
run was 27.284 mW, 0.01% below the project's table, and its figure 62.284 mW
against the limit of 68 mW. Grouped as the project's table groups them, the instances agree within
0.04% in every group.

The SRAMs saved 16.5 mW, as estimated. The registers and clock trees saved
7.8 mW, against 4.8 mW estimated, because gating also removed the enable
multiplexers of the gated banks and the clock wires below the gates (the
clock trees alone went from 9.96 to 7.00 mW). The correlator is unchanged,
because its lanes were already gated. Its lane registers (7.9 mW) and delay
line (1.4 mW) are now the largest share.

SRAM clock pulses against the accesses of each port, counted in the same
workload run, before and after:

==========  ====  ======  =======  ========
macro       pin   1.0.1   1.1      accesses
==========  ====  ======  =======  ========
``sbuf0``   clk0  87,435    2,371     2,371
``sbuf0``   clk1  87,435   30,928    30,928
``sbuf1``   clk0  87,435    2,048     2,048
``sbuf1``   clk1  87,435   34,112    34,112
``prev``    clk0  87,435    7,680     7,680
``prof1a``  clk0  87,435    4,096     4,096
``prof1b``  clk0  87,435    3,072     3,072
``prof2a``  clk0  87,435    4,096     4,096
``prof2b``  clk0  87,435    3,072     3,072
==========  ====  ======  =======  ========

The unused ``clk1`` of the five single-port macros is tied low and shows no
pulse. A copy of the final netlist with ``sbuf0``'s write select held active
still passes the testbench, and the check fails it at ``sbuf0``'s ``clk0``
(87,426 pulses for 2,371 accesses), as review finding P2 expected.

Not done
--------

- The forward path's three stages stay on the free-running clock (0.1 mW,
  doc/plan.rst).
- The register file's settings and read data (105 flops, about 0.35 mW)
  stay ungated. With a gate of their own, the mouth of the channel between
  ``sbuf0`` and ``prev``, where the register file lies, overflowed in global
  routing.
- Operand isolation and further trimming of the clock tree below the gates
  were not tried; the margin to 68 mW did not need them.
- The activity comes from a simulation without delays, so glitch power is
  not counted, by sign-off either.

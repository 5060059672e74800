Layout of release 1.2
=====================

Release 1.2 changes the RTL in two places: the input pairing passes on a
strobe whose half word the next strobe discards, and the register port's
acknowledge synchronizer loses its reset and an access completes only on an
acknowledge seen low after its request rose. Synthesis gives a new netlist
(22,943 cells in 1.1.1), so the layout was rebuilt with the flow of 1.1.1
rather than changed by an engineering change on the signed-off database.
Each trial ran from synthesis to the last stage it reached, in one build
folder, on four threads.

Trials
------

=====  ===========  ===============================  ==========================================
trial  revision     stopped at                       reading
=====  ===========  ===============================  ==========================================
A      ``04f1913``  final global route               one gcell one track over the reserve
B      ``d20db10``  clock-arrival check after final  two SRAM clock pins beyond 0.3 ns at ss
C      ``d20db10``  clock-slew check after final     prof1b's clock pin 0.872 ns at ss
D      ``d20db10``  clock-arrival check after final  two SRAM clock pins beyond 0.3 ns at ss
E      ``42e1472``  complete, every check passed     setup +0.872 ns (ss), hold +0.101 ns (ff)
F      ``c8d95fc``  complete, every check passed     setup +1.050 ns (ss), hold +0.099 ns (ff)
=====  ===========  ===============================  ==========================================

Trial A had the strobe mend and the unreset acknowledge synchronizer but not
yet the port's check of a low acknowledge. Its final global route left one
horizontal gcell edge one track over the reserve, where the stage allows
none. The router's congestion report gave 14 tracks used of 13 in the gcell
(3029.1, 648.6) to (3036.0, 655.5) um, crossed by energy-unit nets, their
repair buffers and one leaf clock net. The netlist of ``d20db10`` (two more
flops in the register port) placed differently and routed with no gcell
over the reserve, so the reserves were left as they are.

Trial B routed and met timing, but ``sbuf1``'s write clock pin came 0.472 ns
after the registers' mean arrival at ss and prof1b's 0.343 ns before it,
against the flow's limit of 0.3 ns. The clock-tree stage's log shows the
cause:

.. code-block:: text

   cts: u_sample_buffer.sbuf1.u_macro/clk0 +0.699 ns from the mean on
        clknet_10_13__f_core_clk (first choice +0.699 ns, slew 0.292 ns)

``sbuf1``'s write clock is a far pin: its gate stands at the tree net and
three buffers carry the gated clock 600 um to the macro's west edge. The
first choice arrived late, and every one of the twelve nets tried after it
read a slew of 0.42 to 0.75 ns, above the 0.30 ns limit of the choice,
because the gate and its buffers stayed at the first net while the gate was
joined to nets up to 1,000 um away. prof1b's gate, which is not far, kept the
best net it found at -0.307 ns, and the final layout put it at -0.343 ns.

Trial C tried every candidate net with the gate where the first choice
would have placed it for that net. ``sbuf1`` found a net at +0.251 ns, but
prof1b's gate then stood 220 um from its macro, and the pin's slew reached
0.872 ns at ss (0.629 ns at the gate's output), over the clock-slew limit of
0.4 ns. Trial D added the gate's output to the slew test but still moved
every gate. With the far pin's buffers left in place, no candidate for
``sbuf1`` passed the test, and ``sbuf0``'s and ``sbuf1``'s write clocks ended
at -0.315 and +0.467 ns.

Change
------

In trial E, a far pin's candidate net is tried with the gate at that net
and its three buffers spread evenly from there to the pin, as the first
choice places them. Other gates stay where the first choice put them. A
candidate is passed over when the slew exceeds the limit on the tree net or
at the gate's own output. With placement parasitics the nine pins came out
at +0.007 to +0.314 ns from the mean (prof1b's first choice, which no
candidate bettered), and ``sbuf1``'s write clock at +0.164 ns:

.. code-block:: text

   cts: u_sample_buffer.sbuf1.u_macro/clk0 +0.164 ns from the mean on
        clknet_7_7__f_core_clk (first choice +0.699 ns, slew 0.292 ns)

Result
------

Trial E ran every stage and every check of the flow. Run again with the
clock-tree script tidied, it gave the same final DEF (sha256 ``30c6db90...``),
and so did a record sign-off run from a clean checkout, which ended SIGNOFF
PASS (run record "Sign-off of release 1.2"). At ss the nine SRAM clock pins
lay between -0.227 and +0.206 ns of the registers' mean arrival, and setup
slack was +0.872 ns, on a path inside a correlator lane's accumulator.

A strobe whose half word the next strobe discards then turned out to start
a symbol when it aligned the block, from the reset state of the next-symbol
registers, because symbols started on the status bit. The sequencer of
``c8d95fc`` starts symbols only after a strobe's word has completed, and
trial F laid that netlist out with the flow of trial E. It ran every stage
and every check. At ss the nine SRAM clock pins lie between -0.201 ns
(prof1a) and +0.154 ns (prev) of the mean, and the worst clock-tree slew is
0.366 ns against the limit of 0.4 ns. The engineering change added 134 hold
buffers (32 in trial E), from a detailed-route hold slack of +0.073 ns at
ff. Trial F is layout run 11 (final DEF sha256 ``606f6060``...).

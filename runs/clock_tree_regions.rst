Clock tree after the unit regions
=================================

The first clock tree was built on the placed database with the unit regions
still in it. It came out with 5.2 ns of skew and the block missed setup by
2.8 ns at ss_100C_1v60. The tree builder gave latencies of 5.29 to 10.50 ns,
a largest slew of 1.36 ns at a register and 776 mm of clock wire, and found
too few places for its cells between the taps, blocks, supply wiring and
tracks. The stage's report:

.. code-block:: text

   cts: slow setup -2.814 ns tns -439.788 ns hold 0.317 ns

The latest registers were the gated detector entries and the report copies at
the east edge, and the clock paths to them ran through undersized cells on
long wires (an inv_2 driving 0.17 pF, a clkbuf_1 driving 75 fF at 1.37 ns of
slew). Neither a wider skew bound, smaller clusters, clock gate copies nor a
later tree repair changed the picture, which pointed at room rather than at
the settings. The regions are inclusive, clock buffers join no group and the
legalizer keeps cells that are no members out of a region, so the tree could
only place its cells in the gaps between the regions. With the regions
removed before the tree, the same builder gave 105 ps of skew.

That tree still clocked the SRAMs on a branch of their own, 2.3 ns ahead of
the registers (u_energy.prof2a.u_macro/clk0 at 1.32 ns against a mean of
about 3.6 ns at ss). Asking the builder to ignore insertion delays made the
skew worse (1.7 ns). The flow now takes the SRAM clock pins off the clock net
while the tree is built and hangs each on the nearest register leaf afterwards.

The list of clkbuf cells for the tree was also dropped. With clkbuf_4 and
clkbuf_8 alone the latency rose to 7.9 to 8.2 ns, against 3.6 to 3.7 ns with
the buffers and inverters of the approved list. The probe buffers, whose
output lies on met5, went onto the flow's own don't-use list after global
routing refused a tree leaf of that kind.

============================  ==============  ===============
figure at ss_100C_1v60        regions kept    regions dropped
============================  ==============  ===============
tree latency (builder)        5.29-10.50 ns   3.88-3.92 ns
tree skew (builder)           5212 ps         44 ps
clock wire                    776 mm          153 mm
worst setup slack             -2.814 ns       +0.406 ns
total negative slack          -439.8 ns       0
worst hold slack (ff)         +0.056 ns       +0.102 ns
============================  ==============  ===============

All figures come from the clock tree stage with placement parasitics. The
comparisons without regions and with other tree settings were made on copies
of the placed database outside the flow, and only their builder reports were
read.

Layout of the clock-gated RTL
=============================

The RTL of release 1.1 adds nine SRAM clock gates and twelve register-bank
gates. Its layout runs (trials t1 to t43, each from the committed flow of the
moment in a folder of its own, 8 threads) met three problems.

Global routing at the margin
----------------------------

Every trial left zero to three gcells one track over the reserve of the final
global route, at a different place each time:

.. code-block:: text

   t1   23 gcells, top row of the north strip at prev's east end
   t3    2 gcells, STTD cluster below prev; mouth west of prev
   t6   25 gcells, detector cluster (x 3,600 to 3,750 um)
   t10   9 gcells, detector cluster, all on met4 strap columns
   t28   1 gcell,  detector cluster
   t32   1 gcell,  prev's west corner (capacity 9)

- Cells spread into the 40 um strip above the north macros, with the repair
  buffers of their long nets. Soft blockages now cover that strip above every
  north macro and channel but the register pins' own (t1: 23 gcells, and 2
  with the blockages).
- The overflow in the detector's cluster sat on the columns of the met4
  straps, which stood every 13.6 um and took two or three of the seven met4
  tracks of their column. With the same placement, straps every 27.1 um
  left 1 gcell (t15), and every 81.4 um none (t22). They now stand every
  81.4 um, and the drop is 0.31% (first record run) against 0.39% in 1.0.1.
- A shared gate for the detector's sixteen list entries made the detector
  17% larger (64,813 to 76,052 um2 after synthesis), and its cluster read
  108 to 113% of what detailed routing can fill. The entries keep their
  gates (t29: 0 gcells).
- Smaller reserves (met1 and met2 0.15, met3 and met4 0.05) and a soft corner
  at prev's west corner moved the last spots but did not remove them. Every
  trial that reached detailed routing (seven) ended with no violation, so the
  final global route may now leave two gcells one track over the reserve.

SRAM clock arrival
------------------

The clock-arrival check bounds every SRAM clock pin to 0.3 ns from the
registers' mean arrival. Behind a gate the pin arrives one gate delay (0.4 to
0.45 ns at ss) after the gate's clock pin.

- Clocked from the parent net of the nearest leaf cell, as planned, the pins
  came out up to 0.8 ns late or 1.4 ns early (t19, t29), because leaf cells
  hang off different levels of the tree, and one parent was a clkbuf_1 that
  slowed down under the gate's wire (prof2a, +0.36 ns).
- The clock-tree stage now joins each gate at the tree net near it whose
  arrival suits the gate's delay, passes over nets of weak cells, times each
  pin and tries other nets for a pin more than 0.15 ns off. Far pins (more
  than 150 um from the tree) get three buffers on the gate's output wire.
  Joined to far leaf nets, the gates once gave 15 tree pins a slew of up to
  0.57 ns (t41), so a net whose slew exceeds 0.3 ns is passed over.

=====================================  ===========  ===========
SRAM clock pin, ss, from the mean      t39          release
=====================================  ===========  ===========
``prof1a/clk0``                        -0.411 ns    -0.126 ns (cts)
worst of the other eight               +0.216 ns    +0.236 ns (cts)
=====================================  ===========  ===========

The final figures of the release layout are in the record of its sign-off
run.

Slew after routing
------------------

The first record run (revision ``49041d1``) ended with one pin over the slew
limit, ``u_sttd.prev.u_macro/addr0[3]`` at 0.441 ns at ss, and everything
else passing (27 checks). The flow's engineering-change stage now runs in
every build. It buffered that net and added 18 hold buffers, and the
electrical, slack, routing and antenna checks then passed on the same
layout (t43).

Not checked
-----------

- The routing margin rests on seven trials. A change of the placement can
  put a third gcell over the reserve, and the stage then stops.
- The choice of an SRAM gate's net is timed with placement parasitics. The
  final figures lay within 0.1 ns of those estimates in t39 to t43.

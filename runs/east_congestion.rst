Global-route overflow at the east edge
======================================

Once the tree was built, the first global route ended with 580 tracks of
overflow on 535 gcell edges, nearly all on met2 and all between x = 3600 and
4000 um and y = 400 and 1000 um:

.. code-block:: text

   met2            532251         96692           18.17%             0 /  4 / 445
   Total          1927612        289853           15.04%             2 /  5 / 580

The rest of the die used 15% of its tracks. The congested gcells carry the
detector and report nets, whose cells had gathered into a tight cluster in
the middle of the east region. Cell area over the region's width, by 100 um
bands in y, read 0.51 to 0.56 from y = 400 to 1000 um and nothing below 300 or
above 1100 um. A lower placement density (0.40), a lower overflow target
(0.05) and routability-driven placement each left the cluster where it was,
with 550 to 620 tracks of overflow. An overflow target of 0.03 brought it
to 240 tracks but cost 5.2 ns of setup slack at placement.

Two changes spread the cluster:

- The detector and report cells get two sites of padding on each side in
  global placement (227 tracks of overflow with this alone).
- The east region also takes the east end of the logic band, 300 um west of
  the last profile column, which the energy unit did not use (2 tracks with
  both).

The last few tracks sat at the mouth of the channel between prev and prof2a,
where repair buffers add to the sequencer's wires. The met1 and met2
adjustments went from 0.45 and 0.35 to 0.35 and 0.3, the least change that
routed this mouth clean in both global routes of the stage. The stage now
fails unless the congestion report of each global route is empty.

=============================  ================  ================
figure                         first route       final flow
=============================  ================  ================
overflow, first global route   580 tracks        0
overflow, after repair         571 tracks        0
tightest area                  104%              91%
worst setup slack, ss          +0.325 ns         +0.733 ns
worst hold slack, ff           +0.106 ns         +0.102 ns
=============================  ================  ================

The slacks are from global-route parasitics. The mouth between prev and
prof2a stays the tightest place of the die (91% of what detailed routing can
fill), so any change of the band's logic should be judged there first.

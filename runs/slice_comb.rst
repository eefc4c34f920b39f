Slice comb floorplan
====================

The slice was floorplanned again with every memory upright in the kit's own views, because a turned memory has no legal pin access (runs/r90_trial.rst). The memories stand in a row of columns along the north edge of the core, each pin edge facing a logic tooth, over a logic band that spans the width (specification, Floorplan, Slice). The run-time memory views with pulled-back M4 are gone: every stage reads the kit's LEFs. Utilization stays at 52% and the width follows from it, so each band height below is a different outline of the same area.

The first three runs went to global route at SS from the same netlist (commit e28140a and its uncommitted floorplan scripts, 8 threads), and only the core's height changed between them.

.. list-table::
   :header-rows: 1

   * - Band
     - Core (um)
     - Nets crossing partial-sum memory 1
     - Global route overflow
     - Setup WNS at SS (ps)
     - Register skew at SS (ps)
     - Hold buffers
   * - 16 um
     - 175.99 x 100.98
     - 467
     - 15,145 tracks, 197% at the middle tooth's corner; the stage stopped (GRT-0116)
     - n/a
     - n/a
     - n/a
   * - 24 um
     - 162.97 x 109.08
     - 436
     - 3,228 tracks, 4.6% of the die over 100%
     - -239.3
     - 205.5
     - 11.09%
   * - 34 um
     - 149.31 x 119.07
     - 344
     - 673 tracks, 0.6% of the die over 100%
     - +13.9
     - 162.2
     - 9.74%

The congestion map of the 16 um and 24 um runs had two hot areas: the band under partial-sum memories 1 and 2, where the middle and east teeth exchange the partial-sum rows, and the 1 um strip between the memories' tops and the die's north edge, which global routing used as a second east-west path once the band was full. At 24 um the worst path at SS ran from ``u_psum.completed[156]`` to ``u_requant.sum[12]`` through two nets of 67 fF each, detoured round the memories. The count of crossing nets per column and the band's usable tracks are in the specification; the 34 um band keeps the crossings under a third of its tracks.

With the 34 um band the detailed route left one M4 spacing marker, at the first pin of the upper feature memory against the obstruction of the lower one, which abutted it. The stacked memories now stand 0.48 um apart.

The same route left 14 pins over the slew limit at SS. Nine of them were on nets between the tops of the middle and east teeth: placement sees such a net as 40 um long, and routing takes it down one tooth, along the band and up the other, about 300 um. The slice's ECO stage now puts a strong buffer in the band under the middle of such a net, gives any other driver over a limit the next stronger cell of its kind, and puts a buffer after a flip-flop over a limit. What one round leaves is recorded in the stage's report for sign-off to judge.

The register skew at global route (162 ps at SS, against 17 ps estimated by the tree builder at placement) comes from clock nets that the same detours lengthen. Sink clusters are now kept narrower than a memory column with its keep-outs (15 um), so that no leaf net has sinks on both sides of a memory.

Placed at SS, the final comb slice (commit d3f7ce7) against the turned-memory slice of runs/slice_place.rst:

.. list-table::
   :header-rows: 1

   * - Figure
     - Turned memories
     - Comb
   * - Utilization at the floorplan / after placement
     - 52.0% / 52.6%
     - 52.0% / 52.8%
   * - Setup WNS / TNS at placement
     - +33.2 / 0 ps
     - +22.4 / 0 ps
   * - Hold WNS before the clock tree
     - -102.4 ps
     - -108.6 ps
   * - Global placement overflow
     - 0.099
     - 0.100
   * - Core
     - 274.0 x 64.8 um
     - 149.3 x 119.1 um

The slice's whole sign-off on the final layout is in runs/slice_signoff_6.rst. The layout pictures are doc/images/greip_slice.png and greip_top.png (``make picture``).

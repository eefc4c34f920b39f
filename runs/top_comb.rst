Top on the comb slice
=====================

The top was floorplanned again on the comb slice's abstract (151.47 x 121.23 um): the core is 458 rows high, so that four rows remain above and below each slice, and the top region is 73.9 um wide at 52%, which makes the die 731.53 x 124.74 um (91,251 um2 against the goal of 92,000). In the narrower region the collector's two memories and the weight store's three stand in two stacks either side of the middle, pins facing it. The H-tree is drawn as fixed wires (runs/htree_drawn.rst). Each build below ran the whole top flow on 8 threads, in 6 to 18 minutes.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - A
     - first top on the comb slice, margin M4 strap on one rail of each net
     - routed with no router marker but the VDD ones at the collector memories; a sign-off of its copy: slack met at every corner, 9 pins over the slew limit (repeater stretches climbing 121 um between the margins), IR 4.17% (VDD) under a cluster of some 40 repeaters in one margin row over slice 1, the drawn tree open on two leaves and eight markers on it
   * - B
     - the climb counted with the span, repeaters of a chain staggered by up to 8 um, an M4 strap on every margin rail
     - 453 router markers, nearly all M4 end-of-line and minimum-area in the margins: withdrawn to one strap a net
   * - C
     - placement padding of three sites round the tree's cells
     - stopped in global route: the tree's own cells abut, which fails the padding check; withdrawn
   * - D
     - blockages over the drawn stacks' M1 to M3 pieces
     - stopped in global route: the tree's fixed cells lay under the blockages
   * - E
     - the blockages cut clear of the tree's cells (commit 6fe2055)
     - ten router markers, the VDD ones at the collector memories that every top had; flat timing and the tap report pass (runs/flat_timing_3.rst)

Placed at SS, build E against the last top on the turned-memory slice (runs/top_place.rst, with its fences): setup WNS +80.0 ps (was -2,068 ps before the flow's later fixes), TNS 0, hold WNS +15.5 ps, global placement overflow 0.127 (0.124), top region utilization 51.4% at the floorplan (51.9%).

The third whole sign-off of this layout is in runs/top_signoff_3.rst.

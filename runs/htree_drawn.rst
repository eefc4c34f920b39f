Top H-tree drawn as fixed wires
===============================

The top's H-tree is drawn by script once its buffers stand, and the router
routes around it, instead of routing it with matched lengths. Every trunk
and leaf runs on M6 (horizontal) and M7 (vertical) at 0.16 um under the
``htree`` rule. Each turn has a V6 bar as wide as the M7 wire. The
buffers' M1 pins are reached by a stack of V1 to V4 with short M2 to M5
pieces on their tracks and a V5 bar as tall as the M6 wire. The slices' M5
clock pins take the V5 bar directly. All tracks and positions are found by
query: pin shapes, track grids, supply shapes and the wires drawn before.
No M6 or M7 shape narrows, so M6.W.3 and M7.W.3 have no edge to mark.

Lengths are equal per level. Each net gets a lane (an M6 row next to its
first load), M7 columns to the pins, and teeth of 0.32 um pitch on the
part common to all its loads until it is as long as the longest net of its
level. The centre trunk is drawn at ``HTREE_CENTER_FOLD`` (0.85) of the
straight trunks, because its teeth lie in the crowded top region.

.. list-table::
   :header-rows: 1

   * - Level
     - Drawn length to the first load (um)
   * - trunks west, east
     - 356.3, 356.4
   * - trunk centre
     - 302.8
   * - leaves (all nine)
     - 143.7 to 143.9

Flow
----

The steps run inside the flow's stages, which pass databases only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Step
   * - clock tree
     - ``htree_build.tcl``
     - buffers placed and held, ``htree`` rule on the nets
   * - clock tree
     - ``top_post_cts.tcl``
     - after the delay stages (``htree_insertion.tcl``), a legalization,
       and every ``htree_*`` cell held
   * - clock tree
     - ``htree_draw.tcl``, ``htree_wires.tcl``
     - drawing, extraction of the tree alone into ``4_cts_htree.spef``,
       then the tree as special wires
   * - clock tree, global route
     - ``htree_parasitics.tcl`` (``PRE_GLOBAL_ROUTE_TCL`` in the second)
     - the tree priced from that file before each repair
   * - detailed route
     - ``htree_restore.tcl`` (``POST_DETAIL_ROUTE_TCL``)
     - the special wires turned back into the nets' ordinary wires

Global and detailed routing keep clear of special wires and never change
them, and the database holds them, so no DEF round trip is needed. The
estimates leave special nets without parasitics, and a SPEF read into a
session makes the repairs treat the design as extracted. The tree is
therefore priced as constraints: each net's extracted capacitance as a net
load, and the Elmore delay from its driver to each load as an assigned
wire delay. In a session this gives the same tap arrivals as reading the
SPEF, within 0.5 ps. Assigned delays are not written to the stage's SDC.
Net loads are, and the timer takes a net load before extraction, so the
flow deletes the tree's loads from ``4_cts.sdc`` and ``5_1_grt.sdc``. The
stage reports (``stage_report.tcl``) read the tree's SPEF at the clock
tree and global route. The router's length matching (``net_lengths.tcl``)
is gone.

Results
-------

The test bed was run r90's placed top (slice 276 x 67 um), taken through
the clock tree, global route and detailed route stages by the ORFS
makefile with the flow's settings on 4 threads, once with the drawn tree
and once with the flow as it was (matched lengths), which reproduced r90's
routed figures exactly. Detailed routing took 10 min 38 s with the drawn
tree and 10 min 25 s with matched lengths. With the drawn tree the
router's DRC leaves 8 markers, the same 8 as with matched lengths and in
r90 (``VDD`` against ``u_collector.u_fifo_even`` and ``u_fifo_odd``), and
a check of the final database after the tree's return finds the same 8.
After the route the tree's 12 nets are ordinary routed nets under the
``htree`` rule with no special wire, and antenna checks find no violation.

.. list-table:: Tap arrivals (ps): estimate before the global-route repair, extracted after detailed route
   :header-rows: 1

   * - Tap
     - SS estimate
     - SS extracted
     - FF estimate
     - FF extracted
   * - u_slice0/clk
     - 184.0
     - 189.1
     - 108.6
     - 111.4
   * - u_slice1/clk
     - 183.6
     - 190.3
     - 108.4
     - 112.1
   * - u_slice2/clk
     - 184.5
     - 193.0
     - 109.1
     - 113.8
   * - u_slice3/clk
     - 184.2
     - 193.7
     - 108.8
     - 114.1
   * - channel01 (htree_delay_6/A)
     - 182.7
     - 188.7
     - 107.9
     - 111.1
   * - channel23 (htree_delay_28/A)
     - 183.4
     - 192.4
     - 108.4
     - 113.3
   * - center_west (htree_delay_10/A)
     - 178.4
     - 195.1
     - 104.0
     - 114.4
   * - center (htree_delay_14/A)
     - 178.0
     - 195.2
     - 103.7
     - 114.5
   * - center_east (htree_delay_18/A)
     - 178.6
     - 196.0
     - 104.1
     - 114.9
   * - tap spread
     - 6.5
     - 7.3
     - 5.4
     - 3.8

The estimate is low by 5.1 to 17.4 ps at SS and by 2.8 to 10.8 ps at FF,
within 20 ps at every tap. The centre taps carry the largest error,
because the routed neighbours in the top region add the most capacitance.

.. list-table:: Clock report after detailed route (ps)
   :header-rows: 1

   * - Tree
     - Tap spread SS
     - Tap spread FF
     - Register skew SS
   * - matched lengths, routed with folds
     - 35.8
     - 31.8
     - 129.1
   * - drawn
     - 7.3
     - 3.8
     - 101.0

.. list-table:: Worst slack (ps), setup at SS and hold at FF
   :header-rows: 1

   * - Run
     - Setup, global route
     - Hold, global route
     - Setup, route
     - Hold, route
   * - matched lengths
     - 27.4
     - 14.8
     - -6.4
     - -8.3
   * - drawn tree, priced as constraints
     - 18.8
     - 14.2
     - 22.2
     - 11.2
   * - drawn tree, SPEF read before repair
     - -429.1 (repair's own figure)
     - not kept
     - not run
     - not run

.. list-table:: Cells added by the repairs
   :header-rows: 1

   * - Run
     - Hold, clock tree
     - Slew and length, global route
     - Setup, global route
     - Hold, global route
   * - matched lengths
     - 1,599
     - 4,687
     - 46
     - 1,832
   * - drawn tree, priced as constraints
     - 1,215
     - 5,225
     - 41
     - 1,485
   * - drawn tree, SPEF read before repair
     - not kept
     - 785
     - 183
     - 241

Read as a SPEF, the tree's figures stopped the repairs' buffering, and the
global-route stage ended 429 ps short. Priced as constraints, the repairs
behave as on the flow as it was.

Wire of the restored tree
-------------------------

The restored wire was first written with one path per drawn shape, and the
paths met only by overlap. ``check_wiring`` found 489 faults on the
current top, all on the tree's 12 nets, and sign-off, which reads the DEF
and extracts it again, found two leaves open:

.. code-block:: text

   fail SS: 2 of 22755 loaded nets have no or partial parasitics (unrouted or open?): htree_leaf_east_0, htree_leaf_east_1

``make_wire`` in ``htree_wires.tcl`` now builds a graph of each net before
writing it. Its nodes are the points where cuts land, on both metal layers
of the cut. Every M6 and M7 wire is split at each cut on its middle line,
and each stack piece of M2 to M5 joins its two cuts, with the piece's
overhang written as point extensions. A piece with a single cut (the M1
and M2 pads of the stacks) is a patch on that cut. The wire is then
written as a tree from the driver's M1 pin, and every path starts at a
junction of an earlier one. A path holds a single layer and ends at a cut,
so the next layer starts at the cut's junction under that layer's width of
the ``htree`` rule. A reader that keeps a path's first width across its
cuts then sees the same widths. Each pin is attached at the cut that lands
on it. A drawn piece that meets no cut, a loop, a part not reached from the
driver, or a pin without a cut stops the hook with an error.

The fix was checked on a copy of the final database of the current top.
The tree was put back as special wires from the clock-tree database, and
the hook was run on it once with the old ``make_wire`` and once with the
new one. Each run was extracted and written as DEF, and sign-off's
parasitics check read the DEF.

.. list-table::
   :header-rows: 1

   * - Check
     - Old wire
     - New wire
   * - ``check_wiring`` on the whole design
     - 489 (12 opens, 376 dead ends, 101 ties, all on the tree)
     - 0
   * - Sign-off parasitics, SS, TT and FF
     - 2 of 22755 nets open
     - 0 of 22755
   * - Tree nets with every pin in one resistor network, SPEF of the
       flow's extraction
     - 12 of 12
     - 12 of 12
   * - The same after OpenROAD reads the DEF and extracts it
     - 10 of 12
     - 12 of 12

The geometry is unchanged. Per net and layer, the shapes of the new wire
cover exactly the area of the drawn special wires (an empty XOR), and the
254 vias keep their names and positions. The extra boxes (2 per trunk, 1
per three-load leaf) come from wires split at a cut. The router's
extraction gives the same capacitance per net as before (0.0185 pF on
``htree_leaf_east_0``, for example), and a total resistance per net 0.1 to
2.7 % lower. OpenROAD reads the DEF without errors, and a DEF written
back by it holds the same geometry with no ``check_wiring`` fault.

The drawing stage's own use of ``make_wire``, for the tree's SPEF at the
clock tree, was not rerun, and neither were the flow's stages.

Same-net spacing of the drawn tree
----------------------------------

The sign-off routing check of the current top found 8 markers, all on
the drawn leaves:

.. list-table::
   :header-rows: 1

   * - Rule
     - Net
     - Position (um)
   * - Metal Spacing, M6
     - ``htree_leaf_east_1``
     - 649.878, 122.864
   * - Metal Spacing, M6
     - ``htree_leaf_east_2``
     - 568.912, 62.896
   * - Metal Spacing, M6
     - ``htree_leaf_west_0``
     - 81.806, 122.864
   * - Rect Only, M6 (4 markers)
     - ``htree_leaf_west_1``
     - 242.476 to 242.656, 123.28
   * - Lef58CutSpacingTable, V6
     - ``htree_leaf_west_1``
     - 242.576, 123.248

Each leaf's lane was taken as the first free M6 row from its primary
load's row, with no regard to the net's own rows. On slices 0 and 3 the
lane came 0.192 um above the row on which the V5 bar lands on the slice's
clock pin, so the two 0.16 um M6 wires of one net were 0.032 um apart,
against 0.072 um for wide M6. On slice 1 the lane came 0.064 um below the
row of the tap's stack, so the two wires overlapped in an L-shaped union,
which M6 forbids (RECTONLY), and their two V6 bars stood 0.032 um apart,
against the cut spacing of 0.034 um. The ``htree_leaf_east_2`` marker is
the same gap at the tap of the channel 2-3 stub.

Rows and columns of one net must now either coincide, so that their wires
merge into one rectangle, or lie at least 0.232 um apart (the wire width
and the spacing), four tracks on the 0.064 um grid. ``free_row`` applies this to the
lane against the driver's row and every load's row, and ``free_column``
to each load's column against the columns chosen before it. After the
drawing, and before any wire is written, ``htree_draw.tcl`` merges each
net's wires per row and column and checks every pair of M6 and M7 shapes
for 0.072 um and every pair of V5 and V6 cuts for 0.034 um, and stops
with the list of faults if one is short. With the old choice of rows the
check stops on the current clock-tree database with 4 faults, the three
leaves above. ``htree_wires.tcl`` is unchanged.

The fix was checked on two test beds. On the current clock-tree database
the tree's special wires were removed and the tree drawn again. The
sign-off's geometry was rebuilt from the DEF of its snapshot, with every
signal wire removed and the tree drawn again. In both, the tree was
restored by ``htree_restore.tcl`` and the router's DRC was run on each
net's bounding box grown by 1 um.

.. list-table:: Router DRC markers on the tree's nets
   :header-rows: 1

   * - Test bed
     - Old drawing
     - New drawing
   * - sign-off snapshot, redrawn
     - 7 (all 4 leaves above)
     - 0
   * - current clock-tree database, redrawn
     - 8 (west 0, west 1, east 1)
     - 0

Both runs also report markers of ``VDD`` on M4 at the FIFO macros, the
same with either drawing. ``check_wiring`` finds no fault on the tree's
nets after the restore. The primary loads keep their drawn lengths, and
the taps beside the slices lose 0.128 um because their lane moved up by
one row. The flow's stages and sign-off were not rerun.

Open points
-----------

- The fold factor was checked on r90's geometry only, where the centre
  taps come last at SS, 1.4 to 7.3 ps after the others. The new slice (151.47 x 121.23 um, its
  clock pin at the middle of its north edge, on a die 124.74 um high) had
  no built top yet, so the drawing and ``HTREE_CENTER_FOLD`` are unchecked
  there.
- The slow corner's register skew (101.0 ps against 100) still fails in
  the clock report, by less than with matched lengths. It lies below the
  taps.
- ``make -n top-final`` lists the new scripts in the stamps of the
  clock-tree, global-route and detailed-route stages and the deletion of
  the tree's net loads. The flow's own targets were not run end to end,
  and neither were the final stage, KLayout's DRC on the drawn tree or
  sign-off.

Top through placement
=====================

The first floorplan and placement of the top, on the placed slice's abstract
(a LEF with every layer up to M5 closed over the slice, pins and supply pins
aside). No timing view of the slice exists yet, so paths into and out of the
slices are not timed.

Floorplan
---------

Slices 0 and 1 are placed from the west edge and slices 2 and 3 from the east
edge, all R0, with channels of 9.72 um (10 um rounded down onto the 0.432 um
grid that the sites and the M4 and M5 tracks share). The top region between
slices 1 and 2 holds the weight store pair in its middle and the collector pair
against its south edge, each pair facing the other (MY on the west, R0 on the
east). Pixel pins stand straight above the slice pins they feed, and the
slices' scan pins straight below theirs.

Rows run up to the slices' north and south edges. Each slice's pixel
registers are fenced into the three rows above it, and the far-channel stages
(``u_channel01``, ``u_channel23``) into their channels. The ports' input
buffers join the fence of the registers that they feed after global
placement.

The top region is sized so that the top's own cells, taps and memories fill
52 % of it at the floorplan:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
   * - standard cells, the 3,752 scan flip-flops among them
     - 1,838
   * - taps and end caps, in the region, the channels and the margins
     - 82
   * - memories (two ``fakeram7_128x64``, two ``fakeram_256x64``)
     - 2,127
   * - total at the floorplan
     - 4,047

4,047 um2 / 0.52 over a 69.12 um core gives 112.6 um; the region is 112.84 um
wide, and the die 1,186.7 x 70.2 um (16.9 to 1).

Results
-------

Timing is at the slow corner, before any timing repair, on ideal clocks and
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without fences
     - With fences
   * - top region utilization at the floorplan
     - 51.9 %
     - 51.9 %
   * - setup WNS
     - -147 ps
     - -2,068 ps
   * - setup TNS
     - -413 ps
     - -34,381 ps
   * - hold WNS
     - +8 ps
     - -7 ps
   * - unconstrained endpoints (slice pins without a timing view)
     - 464
     - 464
   * - global placement overflow
     - 0.098
     - 0.124
   * - run time on 8 threads
     - 66 s
     - 60 s

Without fences the placer pulled the channel stages and pixel registers into
the top region, next to the collector, which is not the pipeline of the plan.
With them the worst paths are the returns from ``u_channel23`` to
``u_edge_east``, which cross slice 2 (about 270 um). No buffer can stand over
the slice, and before repair the driving flip-flop (``SDFHx1``) sees 49 fF:

::

    u_channel23.u_stage.edge_feat_rd_data[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)  cap 48.8  slew 765.1  delay 338.6
    rebuffer2949/Y (INVx1_ASAP7_75t_R)                                          cap 48.1  slew 669.1  delay 789.6

The placement estimate prices these wires at the flow's average signal layer
(32 ohm/um), while they will run on M6 and M7 (12 ohm/um). They need stronger
drivers at the channel and a layer assignment in the estimate before their
slack means much; the plan gives them a full cycle each. The floorplan check
passed on both DEFs.

Not checked
-----------

Routing, the clock tree, timing repair and the grid's drop were not run. The
grid's via stacks from M8 onto the slices' M5 pins were built with no
warning, but their spacing on M6 and M7 was not checked against the deck.

Top clock tree, reset stages and first routing
==============================================

The top was taken from placement through its clock tree, repair at SS and
FF, global routing and detailed routing on M1 to M7, on the slice's views
at hand (``make -f flow/flow.mk top-route``). The H-tree is built by
``flow/scripts/htree_build.tcl`` from the clock tree stage's first hook,
the trees below its taps by the tree builder, and the taps are matched to
the slice's own tree by ``flow/scripts/htree_insertion.tcl`` before repair.
``make -f flow/flow.mk top-clock-report`` reports the taps, insertion and
skew (``scripts/clock_report.py``).

Reset stages and pixel registers
--------------------------------

The floorplan finds the register that drives each slice's ``rst_n`` by
tracing the pin's net back through buffers and inverters, and fences it in
a box 5.2 um wide in the south margin, centred under the pin. The pin's
inverter joins the fence.

.. list-table::
   :header-rows: 1

   * - Slice
     - Last reset stage
   * - ``u_slice0``
     - ``u_channel01.u_stage.slice_rst_n``
   * - ``u_slice1``
     - ``u_center.u_stage1.slice_rst_n``
   * - ``u_slice2``
     - ``u_center.u_stage2.slice_rst_n``
   * - ``u_slice3``
     - ``u_channel23.u_stage.slice_rst_n``

The pixel registers keep their fences in the margin over each slice. After
the first routed run the pixel registers of slice 3 stood 86 to 127 um from
their pins along the margin, and the wires to the pins were given repeaters
over the slice. A step after global placement (``top_pin_stages.tcl``) now
moves every register fenced in a margin, with the inverters and buffers
before the pin, straight over (or under) the pin that it drives. The fences
are lifted before the clock tree, because the legalizer kept every cell
outside a fence out of the fenced rows: the H-tree's buffers and the pixel
registers' clock buffers went to the south margin, and the clock of the
pixel registers crossed the slice twice.

H-tree
------

Three root buffers (``BUFx24``) stand side by side at the centre of the top
region, below the clock pin. Each drives a trunk to a node of three leaf
buffers (``BUFx16f``): in channel 0-1, in channel 2-3, and in the south-west
corner of the top region. Each leaf buffer drives one leaf, to a slice's
clock pin, to the tap of its channel (the stub) or to one of the centre's
three taps. Every tap of the top is a ``BUFx12``, whose input load is close
to the slice's clock pin (1.12 against 1.28 fF). A tap of the top also
stands at the end of each slice's leaf, beside the clock pin, for the
registers in the margins over and under that slice. Clocked from the
channel's tap, the far ones came several hundred ps late.

The lengths are matched by the router: the trunks and the leaves each get
a least length and are routed equal within 1 um (``tools/net_lengths.tcl``).
The centre's trunk and leaves and the channels' stubs fold with turns that
the detailed router adds. The global router does not fold, so every
estimate before detailed routing sees the centre taps about 200 ps early,
and the repair at the clock tree and global route stages acts on that.

The tree's nets have a rule of double spacing and a width of 0.16 um on M6
and M7. A rule of twice the width (0.064 um) was written as a taper at the
least width, because the width tables of M6 and M7 allow 0.032 um and then
0.16 um.

Trees below the taps
--------------------

The tree builder runs on the nine tap nets and on the fourteen gated nets
behind them (``clock_tree_synthesis -clk_nets``). Two steps follow, before
the memories get their leaves and timing is repaired:

- Each clock gate climbs its tree, a buffer or a pair of inverters at a
  time, while that brings its registers nearer to the free registers of its
  tap. Built as they were, the gated registers came 100 to 250 ps after the
  free ones.
- Each tap then gets ``BUFx12`` stages ahead of it until the mean latency of
  its registers reaches the middle of the slice's own register latency at
  SS (269.6 ps in the last run, from the slice's report).

Results
-------

Each run went from the placed top through detailed routing. The figures are
from extracted parasitics, with the slice's registers taken at their tap
plus the slice's own register latency at that corner (258 to 286 ps at SS
and 139 to 157 ps at FF in the slice's report of the first runs, 256 to 284
and 140 to 158 ps in the last). Tap spread, insertion and skew are given at SS
and FF, timing at SS unless marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tap spread (ps)
     - Insertion (ps)
     - Skew (ps)
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Hold buffers
     - DRC
   * - 1
     - first tree: rule of twice the width, centre node beside the root,
       five taps of the top, fences kept
     - 213.1 / 176.0
     - 791.2 / 515.5
     - 403.9 / 302.7
     - -96.2
     - -61.1 / -87.1
     - 5,471 (10.9 %)
     - 8
   * - 3
     - 0.16 um rule, fences lifted, taps beside the slices' clock pins,
       centre node in the south-west corner, gates climb
     - 31.0 / 25.8
     - 625.9 / 401.4
     - 241.6 / 167.9
     - -52.0
     - +7.2 / -8.1
     - 4,462 (8.9 %)
     - 8
   * - 4, 5
     - new slice views, channel registers moved to their pins too
     - not routed
     - not routed
     - not routed
     - n/a
     - n/a
     - n/a
     - 65,867
   * - 6
     - channel registers left in place, centre trunk at 0.85 of the length,
       gates climb over inverter pairs
     - 11.9 / 7.5
     - 636.9 / 368.4
     - 200.0 / 119.1
     - -25.2
     - +38.9 / +8.9
     - 4,585 (9.2 %)
     - 8
   * - 7
     - stages below the tap instead of ahead of it
     - 88.5 / 69.9
     - 629.8 / 384.1
     - 315.6 / 215.1
     - -36.6
     - +33.3 / +9.2
     - 4,622 (9.7 %)
     - 9
   * - 8
     - stages ahead of the tap again, centre taps 20 um above the south edge
     - 14.4 / 9.6
     - 639.1 / 359.5
     - 206.3 / 114.0
     - -22.0
     - +25.2 / +13.3
     - 4,247 (8.7 %)
     - 8

Run 8 is the flow as it stands. Its clock report at SS:

::

    tap                              arrival (ps)
    htree_delay_7/A                     205.2
    u_slice3/clk                        210.4
    u_slice2/clk                        210.6
    u_slice1/clk                        217.2
    u_slice0/clk                        219.6
    htree_trunk_center 302.1 um, htree_trunk_east 364.8, htree_trunk_west 365.4
    htree_leaf_* 150.9 to 151.9 um, stubs 52.9 and 93.8 um
    top registers        4272     432.7 to   639.1 ps, mean 485.2
    slice registers               466.2 to   503.1 ps
    tap spread            14.4 ps, limit 15  ok
    insertion            639.1 ps, limit 595  FAIL
    register skew        206.3 ps, limit 100  FAIL

At FF the taps lie within 9.6 ps, the insertion is 359.5 ps and the skew
114.0 ps. Setup at FF has +280 ps. The worst setup paths at SS are the
pixel inputs of slice 2 (``pix2_data[78]`` to ``u_pixel2.out_data[78]``,
-22.0 ps, TNS -104 ps), whose registers are clocked earlier than the mean
arrival from which the port budget counts. Global routing left 1,168
tracks of overflow against the derated capacity, none beyond the tracks.
The eight router violations are M4 spacing at y = 42.86 um between x = 615
and 657 um, along the top edge of the collector memories, where the
router reports pins hemmed in by obstructions and supply wires.

The registers that drive slice pins stand within 5.9 um of their pins
along the strip (``make -f flow/flow.mk top-route`` writes
``5_2_route_pin_registers.txt``):

.. list-table::
   :header-rows: 1

   * - Slice
     - Pixel registers, farthest from the pin (um)
     - Reset stage from the pin (um)
   * - ``u_slice0``
     - 5.9
     - 0.1
   * - ``u_slice1``
     - 5.1
     - 0.1
   * - ``u_slice2``
     - 1.1
     - 0.2
   * - ``u_slice3``
     - 5.4
     - 1.3

Causes
~~~~~~

The tap spread came from three sources, in order of size. The centre
trunk, 2.7 um long beside the root in run 1, got no turns at all; with its
node across the region the router folds it. Folded, it has some hundred
M6 to M7 vias against 25 on a straight trunk, and came 30 ps late with the
same length, which a trunk at 0.85 of the length cancels. East and west
trunks of equal length differed by 33 ps in run 1, at the least width, and
by 7 to 9 ps at 0.16 um.

The insertion and skew left over are the top's own: gated registers whose
gate has climbed to its tap and still come late (``u_center.u_stage2``,
``u_channel23.u_stage`` and ``u_pixel3`` gates, 97 to 117 ps after the free
registers of their taps at the clock tree stage), and taps whose free
registers alone are slower than the slice's tree (``htree_tap_slice2``,
278 ps with no stage). The means agree: the top's registers average
485.2 ps at SS and 279.2 ps at FF after routing, against the middle of the
slices' registers at 484.7 and 282.0 ps. The spread around the mean is
what breaks the limits.

The router adds turns only within reach: each group of nets is matched to
its longest member, and when one leaf came out 204 um (run 7, on a
placement made again in between), the others stayed short and the taps
spread by 88 ps. Run 4 and 5 did not route because the channel registers,
moved to the channel's edge nearest their pins, crowded the south ends of
the channels on M6 and M7.

Not checked
-----------

Flat timing across both levels, sign-off and the grid's drop were not run
on these layouts. The 0.16 um rule on M6 and M7 was checked by the router
only, not by the sign-off rule deck. The tap matching depends on the
router adding turns, which came short in runs 1 and 7, and the stages are
counted on placement estimates at SS; FF follows only because the stages
are buffers.
The least lengths are a setting of the place-and-route tool
(``tools/net_lengths.tcl``), which the tools' README does not list yet.

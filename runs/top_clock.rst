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
channel's tap, the far ones came about 300 ps late.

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

TBD

Not checked
-----------

TBD

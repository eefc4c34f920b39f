Port registers of the top balanced by margin
============================================

The top's fourth sign-off (runs/top_signoff_4.rst) failed one check: the
clocks check's port skew, 52.6 ps at SS against 50, at ``u_pixel2.out_frame``.
These runs find the cause and take the clock-tree stage of the top through
six trials to the layout of commit 825d12d. Each ran the top from its
placement of commit 74078ce (unchanged) on 8 threads in the final build
folder, with the slice of commit d3f7ce7; the slice was not rebuilt.

Cause
-----

Sign-off's port skew is the largest distance of a port register's clock
arrival from the mean of all of them. The three registers over the limit
were the free registers of the pixel stage above slice 2
(``u_pixel2.out_frame``, ``out_first``, ``out_valid``), 53 ps after the
mean at every corner, while the 80 gated data registers of the same stage
stood at the mean. Slice 2's tap stands on the north edge beside the
slice's clock pin and served both margins of the slice: the pixel stage in
the north margin and 13 free registers and a gate of the centre stage in
the south margin. The tree builder rooted that tap's tree at the middle of
its sinks, 1.35 um above the south edge, so the three north registers were
clocked down to the south margin and back: three buffers and about 320 um
of wire. The insertion step matched the tap's mean latency to the slice's,
and the pixel stage's gate climbed until its registers met the mean of the
tap's free registers (both margins), which left the data registers 55 ps
before their own stage's free registers.

Trials
------

The figure is the largest distance of a port register's arrival from the
mean of the port registers, at the tree stage (placement parasitics, the
clock at M5's resistance) and at detailed route (the flow's extraction).
For the first and the last layout it is from ``flow/scripts/port_arrivals.tcl``
(502 registers; sign-off counts 501); for the trials in between it is
from a first version of the same report that was not kept, which named the
pixel stages' free registers instead of tracing them (500 registers) and
gave 34.1 ps where the kept report gives 34.2 ps on the final route. Setup
and hold are the flow's route reports, register skew its clock report
(``make top-route``).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Trial
     - Tree stage SS / FF (ps)
     - Route SS / FF (ps)
     - Route setup SS (ps)
     - Route hold FF (ps)
     - Register skew SS / FF (ps)
     - Sign-off port skew SS / FF (ps)
   * - base: layout of 74078ce
     - 35.9 / n/a
     - 44.6 / 47.7
     - +27.2
     - +9.7
     - 80.4 / 66.6
     - 52.6 / 53.2
   * - a: the south margin's sinks of a slice's tap on a branch buffer; gates matched to the free registers of their own half of the strip
     - 71.4 / 38.5
     - not routed
     -
     -
     -
     -
   * - b: a branch buffer for each margin, each matched to the slice's latency on its own
     - 143.8 / 84.3
     - not routed
     -
     -
     -
     -
   * - c: the tap's own net left to the tap; a branch's latency counted from the tap's input
     - 32.6 / 14.0
     - 44.8 / 15.7
     - +62.7
     - +9.8
     - 81.7 / n/a
     -
   * - d, e: the stage that drives each head sized among seven buffers, for the mean (d), then for the mean square (e); both chose the same sizes
     - 27.7 / 12.9
     - 43.8 / 17.2
     - +107.4
     - +14.2
     - 84.6 / 42.3
     -
   * - f: gates moved to their registers from 5 um (was 20 um); commit 825d12d
     - 21.6 / 17.7
     - 34.2 / 18.4
     - +102.7
     - +10.1
     - 68.4 / 59.7
     - 43.0 / 27.6

What each trial showed:

- a: with one branch for the south margin only, the tap's stages matched
  the mean of both margins, and the north margin's pixel stages above
  slices 0 and 2 came 33 to 71 ps early at SS.
- b: the tap's net, still given to the tree builder, got two buffers of
  its own ahead of the branches, which the insertion step does not count
  (it measures a branch from its own input): the north branches came 130
  ps late.
- c: the tap now drives its two branches directly, and each branch is
  measured from the tap's input, as a tap of its own is. Whole delay
  stages, about 30 ps each at SS, left heads up to 15.5 ps from the slice's
  latency.
- d, e: sizing the last stage of each chain brought every late head within
  5.8 ps of the slice's latency at the tree stage (349.2 ps); the early
  ones gained at most 3 ps, since no size in the list is much slower than
  the stage's own, and the north branch above slice 0 stayed 12.8 ps short. At route,
  the pixel stage above slice 3 stood +43.8 ps from the mean: its ICGx1
  stood 18 um from the root of its tree, and that wire took 57.4 ps at
  route against 41.1 ps estimated.
- f: every gate more than 5 um from the register nearest the middle of its
  registers moves there before the trees are built (nine gates, the four
  pixel stages' among them). The pixel stage above slice 3 came to +6.0 ps.
  The extremes are now the free registers above slice 0 (-34.2 ps at SS)
  and the data registers above slice 2 (+33.6 ps).

The flow's extraction and sign-off's do not read the port registers alike.
On the base layout, relative to each one's mean, sign-off put the centre
region's port registers (``isp_*``, ``seq_*``) 7 to 14 ps earlier and the
pixel stages' registers 2 to 14 ps later than the flow did; its port skew
was 8 ps (SS) and 5.5 ps (FF) above the flow's figure. On the final layout
it was 8.8 ps above at SS and 9.2 ps above at FF. The cause of that
difference was not examined.

Files
-----

- ``flow/scripts/htree_build.tcl``: the branch buffers
  (``htree_branch_slice0_north`` and ``_south``, the same for slice 2;
  slices 1 and 3 have sinks in one margin only), the tree builder's net list
  without the branched taps' nets, and gates moved from 5 um.
- ``flow/scripts/htree_insertion.tcl``: heads instead of taps, a branch
  measured from its tap's input, gates matched to the free registers of
  their own half, and the last stage of each chain sized from
  ``HTREE_TRIM_CELLS`` (``flow/top/config.mk``) for the least mean square
  distance of the head's registers from the slice's latency. The top stage
  keeps its size, because the drawn H-tree lands on its input pin: sized,
  the draw found no landing on it and stopped (``htree_wires.tcl``'s
  consistency check, seen to fail here on a real input for the first time).
- ``flow/scripts/port_arrivals.tcl``: the report of the port registers'
  arrivals, written by ``make top-route`` for each corner.

The final layout's top stage log reads::

    htree_build.tcl: clk_tap_slice0: 4 sinks in the north margin hang on htree_branch_slice0_north at (12.5, 123.8)
    htree_build.tcl: clk_tap_slice0: 34 sinks in the south margin hang on htree_branch_slice0_south at (6.8, 8.0)
    htree_build.tcl: clk_tap_slice2: 4 sinks in the north margin hang on htree_branch_slice2_north at (419.0, 123.7)
    htree_build.tcl: clk_tap_slice2: 14 sinks in the south margin hang on htree_branch_slice2_south at (460.5, 1.0)

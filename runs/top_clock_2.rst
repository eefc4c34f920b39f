Top clock gates, repeater spacing and the memories' grid
=========================================================

Runs of the top from placement (or from the floorplan) to detailed route,
each on 8 threads with the slice of commit b91f94c, read at route on the
flow's extracted parasitics (``make top-route``); n/a marks a figure that
was not kept. The clock report is
``make top-clock-report`` (``scripts/clock_report.py``). Each run is named
by what it changed against the one before it.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Tap spread SS / FF (ps)
     - Insertion at SS (ps)
     - Register skew SS / FF (ps)
     - Hold buffers (% of cell area)
   * - base: the flow of commit ccce01b with the grid changes of commit b91f94c
     - -110.4
     - -52.2
     - 24.1 / 21.8
     - 723.1
     - 287.7 / 188.6
     - 6.99
   * - gates: clock gates moved to their registers and climbing through the tap's stages (commit fc40aa1), with repeaters at most 140 um apart over the slices
     - -16.0
     - +10.3
     - 16.1 / 14.3
     - 527.6
     - 90.7 / 79.4
     - 6.51
   * - gates, with the centre trunk laid at 0.75 of the straight trunks instead of 0.85
     - -62.5
     - +8.3
     - 18.8 / 17.3
     - 532.2
     - 86.8 / 67.4
     - 9.12
   * - the same, with the H-tree's wires read into the estimates from a SPEF of their own (withdrawn)
     - -451.0
     - -6.2
     - 11.0 / 11.3
     - 514.1
     - 78.8 / 57.2
     - 8.87
   * - gates, with the memories' dense straps and the grid script's slice-only margins (commit 3c7bcec)
     - -19.7
     - +9.7
     - 16.5 / n/a
     - 619.2
     - 183.7 / n/a
     - 7.79
   * - final: the same with no delay cells in the clock trees (commit 1a69239)
     - -6.4
     - -8.3
     - 35.8 / 31.8
     - 547.7
     - 129.1 / 72.2
     - 7.39

Causes, as read in the databases
--------------------------------

*Clock gates.* ``u_center.u_stage2``'s return gate stood at 707 um along
the strip while placement put its 64 registers at 864 to 1,037 um, so its
own tree ran the clock back across that span and its registers came 189 ps
after the free registers of their tap. ``u_channel23``'s return gate came
104 ps late after climbing its tap's tree, because that tree is two levels
deep and the gate's own tree three. ``htree_build.tcl`` now moves a gate
that stands more than 20 um from the middle of its registers onto the
register nearest that middle, before the taps are assigned (nine gates
moved), and ``htree_insertion.tcl`` lets a gate that is still late climb on
through its tap and the tap's delay stages, never onto the H-tree's leaf.
After both, every gate's registers lie within 35 ps of the free registers
of their tap at placement.

*Repeaters over the slices.* The first top sign-off failed the slew limit
on 639 pins, worst 1.022 ns at a repeater's input. The chains had a
repeater at the driver and one in each gap between slices, so a stretch
ran over a whole slice and part of the top region: 320 um apart, routed as
about 400 um of M6 and M7 (``repeater_2397`` to ``repeater_2398``, 402 um,
914 ps at SS). ``crossing_buffers.tcl`` now adds repeaters in the margin
beside the slice so that no stretch over the slices exceeds 140 um
(``CROSSING_MAX_SPAN``): 3,689 repeaters instead of 2,464. Sign-off's
electrical check on the final top (below) finds 108 pins over the limit,
worst 0.518 ns, where a stretch also crosses the top region or a channel
and so runs up to 210 um along the strip. Counting the whole stretch
instead, at 110 um, gave 90 pins over (worst 0.498 ns) but moved the
repair enough to miss setup at SS by 125 ps in sign-off, and was not kept.

*The centre's trunk.* The taps of the centre came 10 to 20 ps after those
of the slices in two runs (folded trunk and leaves, whose vias add
resistance). Laid shorter (0.75), the centre's taps came early, but the
channels' folded stubs came late by as much: the tap spread moves by
10 ps from run to run with the router's folds, and no fold factor holds
it. The factor stays at 0.85.

*The estimates of the H-tree.* The placement and global-route estimates
price the H-tree at the layers' least width and at the straight distance,
while it is laid at 0.16 um and folded to its matched length. Against the
extracted route at SS the leaves' ends came 53 to 117 ps late at global
route and about 190 ps late at placement, by different amounts for each
branch, so hold repair padded inputs into registers that it saw as late.
Reading the H-tree's nets from a SPEF of their own matched the extracted
arrivals within 20 ps, but repair after it inserted 803 buffers where it
had inserted 4,840 and left a 451 ps setup miss on a select net that the
other runs buffered; the method was withdrawn and the estimate stays a
known error of the flow.

*The memories' grid.* The top's grid check on the gates run read a static
drop of 2.36% (VDD) and 2.08% (VSS) at the weight store's memories. Each
memory's current ran along the 0.12 um M5 straps, 4.6 um apart, up to 5 um
to the nearest M8 crossing. The memories now get M5 straps four times as
dense, each with a via stack onto the M8 straps. The grid script also
counted the memories as slices when it looked for the margins beside the
slices; it now takes the slices alone.

*Delay cells in the clock trees.* The run with the memories' straps put
two HB1 delay cells into the tree below ``u_pixel2``'s clock gate: the
clock tree stage frees the delay cells for hold repair, and the tree
builder took them as buffers. The insertion step walks the trees through
buffers and inverters, so it never saw that gate, and its 80 registers
came 120 ps after the mean of the port registers (sign-off's port skew
150 ps at SS against 50). The delay cells are now barred while the trees
are built.

Sign-off checks on the last two runs
------------------------------------

``signoff run`` with ``--only`` on each run's final layout, in a folder of
its own:

.. list-table::
   :header-rows: 1

   * - Check
     - Memories' straps (3c7bcec)
     - Final (1a69239)
   * - crossings
     - pass
     - not run (passes in the whole run)
   * - slack, both modes, SS, TT and FF
     - pass
     - pass
   * - clocks
     - fail: port skew 150.1 ps at SS (``u_pixel2``)
     - pass
   * - electrical
     - fail: 128 pins over at SS, worst 0.562 ns
     - fail: 108 pins over at SS, worst 0.518 ns
   * - ir
     - fail: VDD 2.35%, VSS 2.06%, at repeaters in the margin over slice 1
     - see the whole run

The flow's own report at route disagrees with sign-off on the final run
(setup -6.4 ps at SS and hold -8.3 ps at FF in the flow; both met in
sign-off), because the flow reads one SPEF for both corners and the
H-tree's estimate error of the clock tree stage is baked into its repair.

The tap spread is set by how the router folds the centre's trunk and the
channels' stubs to their matched lengths, and it changed from 11 to 36 ps
between runs whose H-tree inputs were the same. No setting tried holds it
under 15 ps; the finding stays open (doc/design_review.rst, R6).

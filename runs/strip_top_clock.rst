Strip top: clock balance on the routed layout
==============================================

The strip top of commit c5b9c35 failed sign-off on setup (-67.5 ps, the
reset to slice 0's pixel registers), hold (-4.3 ps at FF, 16 pixel
inputs), slew (11 pins) and port skew (51.7 ps against 50)
(runs/strip_top.rst). All but the slew came from the clock. The insertion
step matches each head of the H-tree to the slice's register latency
(329.4 ps at SS, from the end of its leaf) on the tree stage's estimate,
and on the routed layout the margins' branches came 27 to 48 ps early and
the centre's taps up to 34 ps late. The balance step's report of the
final layout (5_3_balance.txt of runs 5 and 7, the flow's extraction at
SS, one delay stage 36.0 ps):

.. list-table::
   :header-rows: 1

   * - Head
     - Registers
     - Latency (ps)
     - Stages changed
     - After (ps)
   * - htree_branch_slice0_north
     - 18
     - 292.0
     - +1
     - 329.2
   * - htree_branch_slice0_south
     - 19
     - 287.6
     - +1
     - 320.6
   * - htree_branch_slice2_north
     - 3
     - 281.8
     - +1
     - 324.1
   * - htree_branch_slice2_south
     - 120
     - 326.6
     - 0
     - 331.6
   * - htree_branch_slice3_north
     - 15
     - 302.7
     - +1
     - 333.5
   * - htree_branch_slice3_south
     - 19
     - 297.5
     - +1
     - 328.1
   * - htree_tap_center
     - 1,338
     - 363.3
     - -1
     - 341.9
   * - htree_tap_center_east
     - 450
     - 337.6
     - 0
     - 338.1
   * - htree_tap_center_west
     - 672
     - 350.6
     - -1
     - 328.4
   * - htree_tap_channel01
     - 506
     - 343.7
     - 0
     - 343.9
   * - htree_tap_channel23
     - 467
     - 353.0
     - -1
     - 331.4
   * - htree_tap_slice1
     - 151
     - 341.5
     - 0
     - 347.5

A head within half a stage of the target keeps its stages, so the heads
stand within 19 ps of it afterwards. The registers of a head's clock gates
that climbed above it are not counted in its mean.

Balance step
------------

``flow/scripts/top_clock_balance.tcl`` now runs ahead of the top's ECO
script. It measures each head's mean register latency once, on the routed
layout's extraction, and adds or removes whole delay stages next to the
head. A clock gate that climbed onto a removed stage moves to the stage
above with the head. Two registers that drive wires across much of the
strip take their clock from one level higher in their tap's tree: the
reset's (u_reset.top_rst_n) and the east edge's return select
(u_edge_east.return_outer, 0.93 ns to its return registers at SS). Hold
is then repaired at the fast corner on the tree priced as sign-off prices
its wires (make htree-price), with the constraints read after the
parasitics, and the new cells are legalized with the cells within 10 um
of them free to move.

The ECO script then runs twice, the second time on the first round's
layout without its filler cells, with the slew limit at 280 ps in its
session (TOP_ECO_MAX_TRANSITION).

Runs
----

Each run rebuilt the top's ECO stage on 8 threads and was signed off with
``signoff run signoff/greip_strip_top.toml``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off
   * - 1
     - balance and reset lift, hold margin 20 ps in the ECO script
     - FAIL, 18 passed. Three clock gates that sat on removed stages were left undriven, so 272 registers had no clock. Setup -18.3 ps (u_edge_east.return_outer), hold -8.2 ps (45 pixel inputs), slew 1 pin, port skew met.
   * - 2
     - gates move with their stage; hold repaired on the priced tree, margin 20 ps, new cells legalized with all others locked
     - FAIL, 24 passed. Setup -14.8 ps at one pixel input, whose hold cell was legalized 28 um away. Hold -1.6 ps, slew 1 pin (0.421 ns).
   * - 3
     - all cells free in legalization, long wires split, margin 25 ps
     - not signed off: 5,676 hold buffers, setup -345.8 ps in the session
   * - 3a
     - the flow's repair_design ahead of hold repair
     - not signed off: 12,159 buffers on 5,601 wires taken as too long, and 20,615 shorts after routing
   * - 4
     - cells within 10 um free in legalization, margin 22 ps
     - FAIL (stopped after slack and electrical). Setup met. Hold -3.4 ps on 5 paths from the west edge to the centre, slew 6 pins, hold buffers 10.23 % of the cell area
   * - 5
     - the centre trunk drawn a tenth shorter (HTREE_CENTER_FOLD 0.9)
     - FAIL on slew only (3 pins, worst 0.410 ns): slack and clocks pass at every corner and mode; hold buffers 8.88 %
   * - 6
     - the ECO script run twice
     - FAIL on slew only: 4 pins at SS, worst eco_buffer_1223319/A 0.3234 ns, each a BUFx12f that the ECO script put after a hold cell; TT and FF pass
   * - 7
     - a last step gives those buffers a smaller cell (top_eco_slew.tcl)
     - FAIL on record only (no row yet), 26 passed; power, IR and levels open

Run 5's sign-off::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    FAIL  electrical   slew/func/SS: 3 pins over; worst _15836_/A 0.4101 ns (at most 0.32), repeater_173/A 0.4004 ns (at most 0.32)

Run 7's sign-off, on the layout of commit 77b48e5::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    figures: ... setup_slack_ns=0.027259 hold_slack_ns=0.000298 timed_endpoints=21591 ...
    SIGNOFF FAIL greip_strip_top (not signed off): 26 passed; failed: record; open: power, ir, levels

The record row was then written (``--record`` on the checks that give
figures) and committed. Hold at FF is met by 0.3 ps: the balance step's
margin of 22 ps on the priced tree leaves that little on sign-off's
parasitics, on a path from the west edge to the centre's stage 1. The
slew step resized four buffers (two to BUFx2, two to BUFx10) and rerouted
8 nets. The flow's final report reads setup +14.4 ps at SS, hold +21.0 ps
at FF and hold buffers at 8.87 % of the cell area.

Sign-off and the flow disagree most on the H-tree. Sign-off extracts its
0.16 um wires at the layer's least width. On this top its trunks and
leaves read 4.0 to 4.4 times the flow's resistance and 0.46 to 0.66 times
its capacitance, against the 3.73 and 0.56 taken from release 1.1 for the
priced tree. With the flow's own extraction of the tree, the pixel
inputs' hold read 27 ps above sign-off, and on the priced tree 15 to 21
ps above it, hence the hold margin of 22 ps.

Clock figures of run 5
----------------------

Run 7 differs from run 5 only in the ECO rounds, which touch no clock net,
so these figures stand for it too; they were not measured again on run 7.

From ``make top-clock-report CONFIG=strip`` (the flow's extraction of the
final layout), ``make flat-timing CONFIG=strip`` and ``make
tap-hold-report CONFIG=strip``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Tap spread, clock report
     - 15 ps
     - 16.2 ps (miss)
     - 10.9 ps
   * - Tap spread, tap and hold report
     - 15 ps
     - 17.8 ps (miss)
     - 12.5 ps
   * - Insertion, clock report
     - 595 ps
     - 594.1 ps
     - 353.0 ps
   * - Register skew, clock report
     - 100 ps
     - 103.8 ps (miss)
     - n/a
   * - Flat timing: setup, hold
     - met
     - +17.7 ps, +40.7 ps
     - +277.7 ps, +12.1 ps
   * - Flat timing: insertion, skew
     - 595 ps, 100 ps
     - 554.3 ps, 115.9 ps (miss)
     - 330.3 ps, 83.2 ps
   * - Cross-slice hold, worst
     - met
     - +199.1 ps
     - +83.4 ps

The fold moved the centre's taps from 17 ps after the west's to the
middle (206 ps at SS), and the east trunk's taps now come last: slices 2
and 3 at 212.9 and 216.3 ps against 200.2 ps at slice 0. The trunks are
drawn 360.8 (west), 325.3 (centre) and 365.6 um (east). The flat skew's
extremes are slice 0's earliest register (438.5 ps) and the east edge's
return registers (554.3 ps), which sit below a clock gate four levels
deep. Neither was changed.

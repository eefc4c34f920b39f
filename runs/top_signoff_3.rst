Top sign-off on the comb slice
==============================

The top's third whole sign-off ran on the layout of commit 6fe2055 (build E of runs/top_comb.rst), on the slice of commit d3f7ce7, whose own sign-off passes on the same GDS (runs/slice_signoff_6.rst). Both modes, 10 threads, 48 minutes, most of them in DRC. It ended::

    SIGNOFF FAIL greip_top (not signed off): 25 passed; failed: levels, record; open: ir, drc, electrical; not applicable: frozen, antenna, rebuilt, faults

Two of the failures were the pending list's and the record's, not the layout's. The levels check passed on the slice's run and failed only on its pending row ("nothing fails under the pending row greip_top:levels: remove the row"), which commit a7c8399 removes. The record check failed on the figures of the previous top (cell area 3,125 against 3,533 um2, setup slack 64.8 against 39.8 ps, wire length 559 against 769 mm); runs/signoff.csv now holds this layout's figures, written by sign-off's ``--record`` on its placement, routing and slack checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Slack, both modes, SS, TT and FF
     - pass: setup +64.8 ps at SS, hold +6.7 ps at FF (func)
   * - Clocks
     - pass: latency 504.8 ps, skew 79.6 ps, port skew 45.1 ps, clock slew 25.5 ps at the registers
   * - Parasitics, routing, LVS, grid, placement, macros
     - pass; the drawn H-tree extracts as any routed net and has no router marker
   * - Levels
     - pass on the slice's run (failed on the stale pending row)
   * - Power
     - 316.4 mW at TT, 303.6 mW of it in the slices and memories
   * - Electrical
     - open: 11 pins over the slew limit at SS (4 at TT, 1 at FF), worst 0.373 ns at ``repeater_2627/A``
   * - IR drop
     - open: VDD 5.36% at ``clkbuf_leaf_1_clk_tap_slice1`` (233.01, 0.81 um), VSS 5.97% at ``clkbuf_0_clk_tap_slice1`` (253.10, 1.62 um), against 2%
   * - DRC, 193 of 962 windows
     - open: 146 M7.W.3 on the grid's stacks along the slices' edges, 4 M4.AUX.3 where the margins' M4 straps end at slice 2's east edge
   * - Function: bench, coverage, mutants, gatesim, equivalence, RTL
     - pass: lines 99.8%, branches 99.0%, mutants 90% and 90% in control logic

The slew misses are single repeater stretches of about 300 um that climb 121 um between the margins, for example ``repeater_2626`` at the region's north edge (407.3, 123.4 um) driving ``repeater_2627`` in the south margin over slice 3 (585.4, 1.1 um). Against the second sign-off (108 pins, worst 0.518 ns) the count fell tenfold with the span rule that counts the climb.

The drop is a property of the margin rows: every margin row drops about 1.7% (VDD) and 3.7% (VSS), against a median of 0.2% elsewhere, and the worst points stand under the clock buffers of tap slice 1's subtree and the repeaters in the south margin over slices 1 and 2. The margins are fed through their rails, one M4 strap a net and the continued slice straps, and the nearest VSS M8 strap is 5 um away. A strap on every margin rail left 453 router markers (runs/top_comb.rst).

Unchecked: the DRC deck ran on 193 of the die's 962 windows. The memories' timing and power rest on their typical-only views.

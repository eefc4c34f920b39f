Greip-CNN design review
=======================

The plan was reviewed before design work by reviewers who had no part in it and got only the requirements and the plan. Each finding below was shown with a failing case; the plan was fixed for each. A second set of cases was found later by reading the plan and the requirements, without running anything; those that held are entered as S1 to S5. The strip configuration's plan had a review of its own, entered as D1 to D5. The last column names the bench run or layout run that covers the finding; a run marked "planned" does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two quads per holding word, filled by write mask, so a line of 64 back-to-back beats needs 128 writes in 64 cycles on a one-port memory. Half the line is lost.
     - high
     - One unmasked word per beat at {line parity, beat}; quads are formed on the read side.
     - Bench run ``workload`` (every line is 64 back-to-back beats), checked against the model.
   * - R2
     - Reset falls in the middle of a weight-write packet. The sequencer, which is not reset, keeps sending, and the parser takes a data word as a header.
     - high
     - ``seq_last`` ends each packet; after reset the parser discards words up to a packet start (see S5).
     - Bench run ``reset``.
   * - R3
     - The next frame start arrives while the old frame's last passes still run. The settings switch in the middle of a row, and the old set can be overwritten.
     - high
     - Settings take effect at the new frame's first pass, which starts after the old frame's trailing pass; a set is protected until its frame's last pass ends; no set is protected before the first frame start.
     - Bench run ``frame_edges``.
   * - R4
     - Boundary registers on ``scan_en`` and ``test_mode`` become scan flops, so the first 0 shifted in stops the shift.
     - high
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` and ``rst_n`` are not registered at the boundary; the first two go out by buffer trees.
     - The floorplan and scan check in CI (no flop on those nets); the scan shift simulation through all 25 chains (runs/scan_shift.rst, and on the final layouts runs/flat_timing_2.rst).
   * - R5
     - An ISP stall longer than about 4,700 cycles replaces a row's words with the next row's, unflagged.
     - medium
     - The collector checks its reads against the slices' buffer swap, sends lost words as zero, flags the row with ``isp_error`` and counts it.
     - Bench run ``backpressure`` (a stall inside and one beyond the limit).
   * - R6
     - The top's centre clock tap sits beside the root and would need delay cells to match the slice taps, which miss 15 ps at one corner or the other.
     - high
     - Taps are matched by structure: the centre tap passes the same buffers and the same length of wire, folded in the top; channel taps get a stub equal to a leaf.
     - Tap-arrival report at SS and FF (``make tap-hold-report``, runs/flat_timing_3.rst): on the top with the H-tree drawn as fixed wires, the taps spread over 8.7 ps at SS and 6.0 ps at FF, within 15 ps at both corners; on the final top, 9.6 and 6.9 ps (runs/top_signoff_5.rst). With the router folding the tree (runs/top_clock_2.rst) the spread had moved between 11.0 and 35.8 ps from run to run.
   * - R7
     - All slice memories R90 put the south row's pins against the slice's south edge, and that row left 13 um for keep-outs that need 16.
     - high
     - South row R270 with pins north; one feature memory moved to the north row.
     - Slice floorplan run and the CI floorplan check of orientation per row.
   * - R8
     - For paths whose last common clock point is the root, the unshared tree length is the whole insertion on each side, about 85 ps of hold pessimism at SS, against the 50 ps planned; slice-to-top captures cannot be fixed at slice inputs.
     - medium
     - The slice's minimum input and output budgets are sized from the root-common case at SS and FF; hold buffers go in at slice inputs and outputs.
     - The slice SDC and the port budgets document; flat timing and the cross-slice hold report (runs/flat_timing.rst on the first routed top and runs/flat_timing_2.rst on the final one: cross-slice hold met at SS and FF on both).
   * - R9
     - The kit's memories have their signal pins as 0.024 um M4 squares on the west edge as drawn, under an M4 obstruction over the whole macro. Turned R90 or R270, no pin can be left by a via or along M4: the R90 memory trial found no access point on any of 267 pins, and a slice routed on pulled-back copies of the views failed sign-off's routing check with 3,538 M4 markers against the kit's views.
     - high
     - Every memory stands upright (R0, MX, MY or R180) in the kit's own views, at both levels and in every stage; the strip's height follows the 84 um memory, and the aspect is a listed miss.
     - The slice's whole sign-off on the kit's views passes, its routing check among the 28 (runs/slice_signoff_6.rst), and the CI floorplan check of the four upright orientations fails on a memory turned R90 (``make check-floorplan-cases``).
   * - R10
     - Only M2 and M4 run east-west in a slice, and both are blocked over every memory. Memories standing across the core would cut it into columns, a logic column faces at most two pin edges, and a third partial-sum memory's pins, the east halo and the completed row would have to cross a memory column with no track to do it.
     - high
     - The slice is a comb of memory columns over a logic band that spans the width; the band is sized from a count of the wires that cross each memory column against the M2 and M4 tracks.
     - The slice placed and routed on a 34 um band with no global-route edge beyond its tracks and no router marker (runs/slice_comb.rst), where 16 um and 24 um bands overflowed, and the crossing count and band height in the specification (Floorplan, Slice).
   * - R11
     - The routed top had 129 ps of register skew at SS with a 36 ps tap spread. Cutting the spread to 15 ps still leaves at least 108 ps, from the slice's own skew and the offset of the top's subtrees, which the plan did not budget.
     - high
     - A skew budget at SS and FF of 15 ps for the taps, 60 ps for the slice's own skew and 20 ps for the offset of the top's subtrees; the top's subtrees are matched to the slice by wire length as well as by buffers.
     - The tap and cross-slice hold report and the flat skew at SS and FF on the routed top, and the slice's own skew at SS and FF recorded with its abstract (doc/budgets.rst). On the final top (runs/top_signoff_5.rst, runs/skew_budget.rst) the taps (9.6 and 6.9 ps) and the slice's own skew (44.7 and 31.2 ps) meet their shares and the flat skew is 75.3 ps at SS and 58.3 ps at FF; the top's subtrees stand up to 58.4 ps (SS) and 46.4 ps (FF) from the slice's mean against 20, a listed miss.
   * - R12
     - The cross-boundary hold budget took the two port registers of a crossing to differ only by the tap spread. With the capture register at 595 ps and the launch register 100 ps earlier, a crossing needs about 164 ps at SS, not 85.
     - medium
     - The slice's port registers are balanced as one group, their arrival range at SS and FF is recorded with the abstract, and the minimum port budgets follow from that range and the top's register offsets.
     - The port registers' arrival range at SS and FF and the minimum budgets derived from it (doc/budgets.rst, runs/skew_budget.rst): the input budgets and the FF output budget hold, the SS output budget is 40.8 ps short by the arithmetic because of the top's late subtrees (R11); flat timing and the tap report find no hold miss at any crossing, worst +80.5 ps at FF (runs/flat_timing_3.rst). On the final top the output budget is about 25 ps short at SS and 8 ps at FF by the same arithmetic, and flat timing holds every crossing by at least +86.7 ps at FF (runs/top_signoff_5.rst).
   * - R13
     - At LANES = 24 the lanes take 24 x 8 = 192 weight bits a cycle, while the requirements ask for a 128-bit broadcast, two weight memories and 32 SRAMs.
     - medium
     - ``wgt_data[191:0]``, three weight memories in the top and 33 SRAMs in all, listed as deviations that follow from the accepted LANES = 24.
     - This specification (Rates and sizes, Memories), the interface document, the bench's weight latency assertion, and the deviations in the README's targets table.
   * - S1
     - The pixel bus marks only the first beat of a line, so after a reset in the middle of line 700 the slices pair lines 701 and 702 as a quad row, and every later frame stays mispaired.
     - high
     - ``pixN_frame`` marks line 0 of a frame and aligns the slice; after reset lines are ignored until it arrives.
     - Bench run ``realign``.
   * - S2
     - A register write that follows a frame start changes that frame or not, depending on whether its first pass has begun.
     - medium
     - A frame start captures the staged settings and protects the captured kernel set; the captured settings become active at the first pass.
     - Bench run ``packet_order``.
   * - S3
     - The top's IR-drop check, run on slice abstracts, has no current for the slices, so the mesh passes with most of the load missing.
     - high
     - Each slice's M5 supply pins are loaded with the slice's whole power in the top's IR run, which fails if a slice has no power value.
     - The top's whole sign-offs (runs/top_signoff.rst, runs/top_signoff_2.rst): 303 of its 318 mW are in macros, the four slices' own runs among them, so the drop check carries the slices' current. The drop itself still fails, by less (runs/top_signoff_2.rst).
   * - S4
     - The cross-slice hold budget leaves out clock skew below the taps: a top register at 500 ps launching into a slice register at 595 ps needs about 160 ps.
     - high
     - Insertion below the top's taps is matched to the slice's internal insertion at SS and FF, and the remaining skew is added to the slice's minimum budgets.
     - The slice SDC and the port budgets document (minimum budgets by corner); flat timing and the cross-slice hold report (runs/flat_timing.rst); the match below the taps is still open in the H-tree work.
   * - S5
     - After reset the parser discards up to the next ``seq_last``, so the first complete packet after power-up is silently lost.
     - high
     - ``seq_first`` marks a packet's header; after reset the parser discards words only until one with ``seq_first``.
     - Bench run ``reset``.
   * - D1
     - Set A's banks, 16 x 16.72 um and two holding memories with keep-outs, need about 302 um of row in a core about 273 um wide, so some x holds a north and a south bank and a band of about 20 um.
     - high
     - Set A, stacked only at the slice's east end, chosen from the count of crossing nets at every x against the band's M2 and M4 tracks; set B's band of 30.5 um would carry up to 0.65 nets per track over the lanes.
     - The crossing count of the placed slice (``make crossings CONFIG=strip``, runs/strip_floorplan.rst): at most 0.46 under the lanes, but 0.523 at one line of the stacked east end against 0.52, a listed miss; its global route (411 tracks over, none beyond the tracks) before detailed routing, which ended with no marker.
   * - D2
     - A slice as high as the top leaves no room for the top's margins.
     - medium
     - The outline from the core outward: a 65.07 um core, slice die 281.2 x 67.23 um, top die 1,299.2 x 70.74 um with 8 um channels and the release's margins.
     - The floorplan check of both strip levels (aspect 18.4:1, 91,908 um2 against 92,000, top region 51.9 %); the top's sign-off passes slack, clocks and slew in its margins (runs/strip_top_clock.rst).
   * - D3
     - Eighteen memories draw about 145 mW a slice; fed at its pads, the release grid would drop about 1.7 %.
     - high
     - Three more M5 straps of each net over every bank, M8 straps at 5.514 um over the slices.
     - The project's own drop analysis of the routed strip slice: 0.53 % and 0.61 % fed at the pads (``make slice-ir CONFIG=strip``); sign-off's power and IR checks stop on the locked limits' absent memories, and the top's drop is not measured (runs/strip_top.rst).
   * - D4
     - Banked wrappers break the units' test-mode assertions on ``u_memory.u_macro``.
     - medium
     - The check moves into every wrapper and covers each bank; release 1.x's netlist is unchanged.
     - The bench on both configurations, the strip memory cases (``make strip-memory-cases``) and the release netlists compared byte for byte (runs/strip_memories.rst).
   * - D5
     - Spare cells serve no function and break full scan.
     - medium
     - No spare cells.
     - Sign-off's structure check of both strip levels (runs/strip_floorplan.rst, runs/strip_top.rst).

Greip-CNN design review
=======================

The plan was reviewed before design work by reviewers who had no part in it and got only the requirements and the plan. Each finding below was shown with a failing case; the plan was fixed for each. A second set of cases was found later by reading the plan and the requirements, without running anything; those that held are entered as S1 to S5. The last column names the bench run or layout run that covers the finding; a run marked "planned" does not exist yet.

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
     - Tap-arrival report at SS and FF (``make top-clock-report``): within 15 ps at both corners in one of the six routed runs of runs/top_clock_2.rst (11.0 ps at SS), 16.1 to 24.1 ps at SS in four others, and 35.8 ps at SS on the final top, because the router folds the centre's trunk and the channels' stubs differently from run to run. The finding stays open.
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

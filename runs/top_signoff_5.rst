Top sign-off on the port-register rework
========================================

The top's fifth and sixth whole sign-offs ran on the layout of commit
825d12d (runs/top_clock_3.rst, trial f), on the slice of commit d3f7ce7,
whose own run on the same GDS and RTL passes (runs/slice_signoff_8.rst).
Both modes, 12 threads, ``--record``.

The fifth ended::

    SIGNOFF FAIL greip_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every item of the clocks check passed, port skew among them, and the check
failed only on its pending row, which no longer applied ("nothing fails
under the pending row greip_top:clocks: remove the row"). The row was
removed (commit eee8687) and the top run again, on the same layout: the
final stage was rebuilt in between, because a comment of the insertion
script had changed after the layout was made, and its DEF is byte for byte
the one the fifth run read (md5 1b1fc7f5...). The sixth ended::

    SIGNOFF PASS greip_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clocks
     - pass: port skew 43.0 ps at SS, 33.3 ps at TT, 27.6 ps at FF against 50, at ``u_pixel2.out_data[67]``, none of 501 port registers over (52.6 ps at SS in the fourth sign-off); clock slew 31.5 ps against 60
   * - Slack, both modes, SS, TT and FF
     - pass: setup +80.4 ps at SS, hold +9.9 ps at FF (func); +38.6 and +10.6 ps in the fourth
   * - Electrical
     - pass: no pin over the slew or capacitance limit at any corner, worst slew 0.259 ns at SS
   * - IR drop, with each slice's 67.36 mW
     - pass: VDD 1.79%, VSS 1.78% against 2%
   * - DRC, 193 of 962 windows
     - pass: no marker beyond the 18 rules that stock blocks break; the other 769 windows were not checked
   * - LVS
     - pass: the GDS's metal and vias traced to the cells' pins (the kit has no device-level deck)
   * - Power
     - 316.6 mW at TT, the slices' 269 mW among it
   * - Routing, parasitics, grid, placement, macros, levels and the function checks
     - pass; levels passes on the slice's own run

The figures above are those of the fifth run; the sixth gave the same figures (port skew, slack, drop, power and register skew equal to the last digit) and wrote them to runs/signoff.csv. The drop analysis's note and DRC's sampling are as in the fourth sign-off: the deck ran on 193 of the die's 962 windows, so the other 769 were not checked, and the kit has no device-level LVS deck.

The project's own reports
-------------------------

``make scan-shift reset-x flat-timing tap-hold-report`` and ``make skew-budget`` ran on the same layouts between the two sign-offs (``FLAT_THREADS=3``).

.. list-table::
   :header-rows: 1

   * - Report
     - SS
     - FF
     - Verdict
   * - Flat timing, func: setup WNS, hold WNS
     - +13.4 ps, +40.3 ps
     - +300.7 ps, +12.7 ps
     - pass
   * - Flat timing, shift: setup WNS, hold WNS
     - +753.5 ps, +40.3 ps
     - +875.7 ps, +12.7 ps
     - pass
   * - Insertion, skew over 22,620 registers
     - 504.7 ps, 75.3 ps
     - 296.2 ps, 58.3 ps
     - pass (595, 100)
   * - Tap spread over 13 taps
     - 9.6 ps
     - 6.9 ps
     - pass (15)
   * - Worst cross-slice hold
     - +188.6 ps
     - +86.7 ps
     - pass
   * - Skew budget, top offsets from the slice's mean
     - -5.6 to +58.4 ps
     - -8.9 to +46.4 ps
     - fail (20), listed
   * - Scan shift, 25 chains, 22,618 flip-flops
     -
     -
     - pass
   * - Four-state reset, 21 control outputs
     -
     -
     - pass

The flow's route report on the same layout gives setup +102.7 ps at SS and hold +10.1 ps at FF, against sign-off's +80.4 ps and +9.9 ps; hold buffers are 6.77% of the top's cell area. The port report (``make top-route``) gives 34.2 ps at SS and 18.4 ps at FF as the largest distance of a port register from the mean, 8.8 and 9.2 ps below sign-off's figures. Flat timing finds 77 drivers without parasitics (78 on the previous layout). Its list (``func_slow_paths.txt`` in the flat build folder) holds 76 unloaded carry outputs (``CON``) of half adders, 68 in the slices and 8 in the top, and one clock buffer, ``clkbuf_leaf_3_clk_branch_slice2_south``, whose output net has no load: the centre stage's return gate climbed off that leaf of the south branch's tree and left the tree builder's buffer behind. Flat timing fails only a loaded net without parasitics. The insertion step does not remove a buffer that a climbing gate leaves without a load; that is a listed weakness, not fixed here.

On sign-off's worst setup path (``seq_data[16]`` to ``u_parser.in_word[16]``, +80.4 ps) the input delay is counted from a clock arrival of 540.2 ps, the clock pin of ``u_collector.job_status[2]``, while the flow's route report counts it from 495.6 ps and reads the same path at +106.7 ps. This accounts for the flow reading the top's port paths better than sign-off does on this layout; it was not examined further.

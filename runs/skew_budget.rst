Clock skew budget on the final layouts
======================================

``make skew-budget`` on the final layouts of both levels (the slice's and the top's ``6_final``, extracted afresh by ``make flat-extract`` into a build folder of its own, ``FLAT_THREADS=3``). It takes the tap spread from the tap and cross-slice hold report, which it runs first, then times the slice alone at SS and FF (``scripts/skew_budget_slice.tcl``) and the flat array at SS and FF (``scripts/skew_budget_flat.tcl``). ``scripts/skew_budget.py`` writes all four sessions into ``skew_budget.txt`` in the flat build folder. The whole target took 45 s.

The slice alone is timed on ``constraints/greip_slice_views.sdc`` in the functional mode, so its clock port is undriven as in its abstract. A top register's tap is found by walking its clock back to the load pin on one of the nine leaves. All 4,272 of the top's registers lie below one of its nine taps.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (ps)
     - SS (ps)
     - FF (ps)
     - Verdict
   * - Tap spread
     - 15
     - 8.7
     - 6.0
     - pass
   * - Slice's own skew below its clock pin
     - 60
     - 44.7
     - 31.2
     - pass
   * - Top's offset from the slice's mean
     - 20
     - +5.7 to +73.9
     - -8.2 to +34.9
     - fail at both
   * - Port registers from the slice's mean
     - none
     - -17.6 to +18.5
     - -13.0 to +18.2
     -

From the report::

    top registers below each tap at slow, latency below the tap and its offset from the slice mean
      leaf                   tap                  registers    min ps   mean ps    max ps   min off   max off
      htree_leaf_west_1      htree_delay_10/A            66     324.7     329.4     332.8     +22.2     +30.2
      htree_leaf_west_2      htree_delay_17/A           481     333.2     344.8     367.6     +30.6     +65.1
      htree_leaf_center_0    htree_delay_23/A           509     322.7     331.8     335.2     +20.1     +32.6
      htree_leaf_center_1    htree_delay_29/A          1877     309.3     338.7     360.1      +6.7     +57.5
      htree_leaf_center_2    htree_delay_36/A           564     328.2     334.4     346.9     +25.7     +44.3
      htree_leaf_east_0      htree_delay_39/A           161     311.0     328.6     355.7      +8.4     +53.1
      htree_leaf_west_0      htree_delay_4/A            117     313.4     319.1     322.5     +10.8     +19.9
      htree_leaf_east_1      htree_delay_44/A            34     308.2     308.7     309.1      +5.7      +6.6
      htree_leaf_east_2      htree_delay_51/A           463     329.9     343.6     376.5     +27.3     +73.9
    top offset +5.7 to +73.9 ps from the slice mean
    worst top offset +73.9 ps at u_pixel3.out_data[56]$_DFF_P_/CLK under htree_delay_51/A (limit 20)

    summary
      corner    taps ps  slice skew ps    top offset ps  worst ps          port range ps
      slow          8.7           44.7    +5.7 to +73.9     +73.9  36.1 (-17.6 to +18.5)
      fast          6.0           31.2    -8.2 to +34.9     +34.9  31.2 (-13.0 to +18.2)

    RESULT FAIL (offset at slow, offset at fast)

The taps and the slice meet their limits. The top's subtrees do not: at SS every one of them is later than the slice, by 6 to 42 ps on average and by up to 74 ps at channel 2-3's tap. The top's clock tree is built to the H-tree's taps but not to the slice's insertion below them, which the plan asks for at SS and FF. The flat skew still meets its 100 ps limit (89.3 ps at SS), because the slice's earliest registers and the top's latest lie no farther apart than that.

The slice's mean insertion below its pin is 290.4 ps at SS alone and 302.6 ps in the flat array, and 164.5 and 169.0 ps at FF. The slice's stage report reads 48.1 and 32.4 ps of skew, against 44.7 and 31.2 ps here, because it takes late arrivals with the derate and the clock port's driving cell.

The minimum budgets that follow from these figures are derived in the port budgets document (Measured skew and minimum budgets). By that sum the output side needs 155.8 ps at SS against the -115 ps of the constraints, and the other three cases hold (inputs 61.6 ps at SS and 50.3 ps at FF, outputs 85.5 ps at FF against -90 ps). Flat timing finds no crossing short of hold: worst +80.5 ps at FF and +176.5 ps at SS in the same run's ``tap_hold.txt``.

Bad inputs
----------

``make check-skew-budget-cases`` writes two bad inputs, runs the whole target on each, and passes only when each fails on its own part. The unchanged layouts fail on the top's offsets, as above. On these layouts it passed::

         unchanged: exited 1, RESULT FAIL (offset at slow, offset at fast)
    ok   clock_loaded: exited 1, FAIL slice_skew: 86.4 ps (slice skew at SS 86.4 ps, unchanged 44.7 ps)
    ok   tap_report_missing: exited 1, FAIL taps: no tap spread at slow in .../skew_budget_cases/tap_hold_missing.txt

``clock_loaded`` is the slice's SPEF with the capacitance of one clock leaf (``clknet_leaf_14_clk``) raised 20 times and its resistance 5 times (tests/cases/skew_budget/make_cases.py). A session without a verdict, an input that is missing, a level that is not extracted from routed metal, a register without a clock arrival and a top register under no tap fail as well.

Not checked
-----------

- The shift mode is not timed. Its clock is the same.
- The port registers are found from hold paths with up to 16 paths to each endpoint, so that the scan ports, which the functional mode times for hold only, are found as well. A register reached from more ports than that is still counted, but the table by port may then leave out one of its ports.
- The offsets count every top register, not only those that launch into or capture from a slice. The derivation of the budgets takes their extremes, which is the conservative side.
- ``make flat-timing`` was not rerun. ``make tap-hold-report`` ran as the first step of the target, in the same build folder, and gave a tap spread of 8.7 and 6.0 ps and a worst cross-slice hold of +176.5 and +80.5 ps.

On the layouts of the top's supply rework
-----------------------------------------

``make skew-budget`` on the final layouts of runs/top_margins.rst (build h; the slice unchanged) gave::

    summary
      corner    taps ps  slice skew ps    top offset ps  worst ps          port range ps
      slow          9.3           44.7    +3.2 to +78.2     +78.2  36.1 (-17.6 to +18.5)
      fast          6.7           31.2   -10.5 to +50.5     +50.5  31.2 (-13.0 to +18.2)

    RESULT FAIL (offset at slow, offset at fast)

The worst offsets stand under slice 2's tap: ``u_center.u_stage2.slice_wgt_data[158]`` at SS and ``u_pixel2.out_frame`` at FF. That subtree's registers spread from +14.4 to +78.2 ps at SS, because the centre stage's registers and the pixel stage above slice 2 run along 100 um of margin below one tap. Moving the centre stage's return gate to the middle of its registers brought its latest register from +91.2 to +78.2 ps. By the sum of the port budgets document, with the tap arrivals of the release layouts, the slice's minimum output budget is then about 45 ps short at SS and 12 ps short at FF, while flat timing holds every crossing by at least +78.9 ps at FF.

On the layouts of the port-register rework
------------------------------------------

``make skew-budget`` (``FLAT_THREADS=3``) on the top's layout of commit 825d12d (runs/top_clock_3.rst, trial f), the slice unchanged, gave::

    summary
      corner    taps ps  slice skew ps    top offset ps  worst ps          port range ps
      slow          9.6           44.7    -5.6 to +58.4     +58.4  36.1 (-17.6 to +18.5)
      fast          6.9           31.2    -8.9 to +46.4     +46.4  31.2 (-13.0 to +18.2)

    RESULT FAIL (offset at slow, offset at fast)

The worst offset at both corners is ``u_center.u_stage2.slice_rst_n`` below the south branch of slice 2's tap (+58.4 ps at SS, +46.4 ps at FF). Slice 2's tap's registers now spread from +1.0 to +58.4 ps at SS, against +14.4 to +78.2 ps before. The channel taps' and the centre's subtrees stand +1.7 to +56.6 ps at SS. The insertion step matches each head's mean to the slice's at the tree stage's estimate (placement parasitics), and at SS every subtree's mean stands after the slice's on the extracted layout; why each moves by how much was not examined. With the release's tap arrivals, the sum of the port budgets document leaves the slice's minimum output budget about 25 ps short at SS and 8 ps short at FF, while flat timing in the same run holds every crossing by at least +188.6 ps at SS and +86.7 ps at FF.

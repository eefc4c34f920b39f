Top sign-off, first whole run
=============================

The first whole sign-off of ``greip_top`` ran on the final top (6_final, after the H-tree run recorded in runs/top_clock.rst and the rename of the H-tree's node buffers), with the slice read through its abstract and its timing views and the slice's GDS merged. An earlier attempt stopped at once in four checks, because an H-tree buffer and its output net had one name, which the netlist reader refuses.

::

    signoff run signoff/greip_top.toml -j 10

Results
-------

The run took 39 minutes on 10 threads, most of it in DRC. Its verdict and the failing items as it printed them:

::

    FAIL  crossings    3 of 4 items passed, 89 s
            fail unlisted/func: 20 crossings with no [[crossing]] entry: scan_in[19] (asynchronous) to u_slice3.scan_in[4] (clk).
    FAIL  electrical   7 of 13 items passed, 193 s
            fail slew/func/SS: 639 pins over; worst repeater_1640/A 1.022 ns (at most 0.32), repeater_1619/A 0.8734 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed, 194 s
            fail hold/func/FF: -0.005037 ns (at least 0), u_edge_west.stage_wgt_data[41]$_DFF_P_/QN to u_center.u_stage1.slice_wgt_data[108]$_DFF_P_/SI; 4 of 10519 endpoints miss, by 0.01582 ns in all
    FAIL  clocks       7 of 10 items passed, 578 s
            fail port_skew/func/SS/clk: 0.18361 ns (at most 0.05), u_pixel0.out_data[3]$_DFF_P_/CLK at 0.6729, mean 0.4893; 243 of 501 port registers over
    FAIL  ir           0 of 2 items passed, 851 s
            fail drop/VDD: 78.432 % (at most 2), 549 mV at _13230_ (439.101, 0.81)
            fail drop/VSS: 2.3271 % (at most 2), 16.3 mV at repeater_1027 (725.166, 1.08)
    FAIL  drc          3 of 7 items passed, 2336 s
            fail rule/M4.W.2: 260 of 'Max. vertical width of M4 : 480nm' at (295.52, 11.15) in greip_top, ...
            fail rule/M6.W.2: 909 of 'Max. vertical width of M6 : 640nm' at (638.22, 2.54) in greip_top, ...
            fail rule/M8.S.5: 4 of 'Min. spacing between two M8' edges ... : 80nm' at (143.44, 69.64) in greip_top, ...
            fail rule/V6.S.1-2-3: 59264 of 'Min. spacing between V6 : 45nm' at (642.83, 2.57) in greip_top, ...
    OPEN  levels       0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL greip_top (not signed off): 22 passed; failed: crossings, ir, drc, slack, clocks, electrical, record; open: levels; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause, as far as read
   * - lock, size, structure, design, equiv, rtl, placement, grid, parasitics, corners
     - pass
     -
   * - bench, coverage, mutants, gatesim
     - pass
     -
   * - exceptions, constrained, sdc, macros, routing, power, lvs
     - pass
     -
   * - crossings
     - fail
     - The functional mode drops setup on ``scan_in``, so sign-off takes it as an asynchronous input into the slices. The configuration now lists it as static in that mode; the next run checks the entry.
   * - electrical
     - fail
     - The repeaters of the nets over the slices drive wires far longer than their slew allows (worst 1.02 ns at SS). The estimate before routing priced these nets on M6 and M7; the routed wires were not read yet.
   * - slack
     - fail
     - Four scan hops in the top miss hold at FF by up to 5 ps.
   * - clocks
     - fail
     - The pixel registers above slice 0 are clocked 184 ps after the mean of the port registers at SS, against 50 ps. They hang on the tap beside the slice's clock pin, whose subtree is late.
   * - ir
     - fail
     - VDD drops 78% at one cell of the south margin under the top region (439.1, 0.8 um), which points to a rail segment with no via to the grid; VSS drops 2.3% at a repeater, against 2%.

   * - drc
     - fail
     - Almost all markers are V6 spacing in the grid's via arrays between M6 and M7, which need a wider cut pitch in add_pdn_connect; the wide-shape markers on M4 and M6 were not read yet. The deck ran on 207 of the die's 1,032 windows.
   * - levels
     - open
     - The slice's own run is OPEN.
   * - record
     - error
     - No figures of the top in runs/signoff.csv yet.

The run's power is 318 mW, of which 303 mW is in macros: the four slices' own runs (67 mW each) and the top's memories, so the top's drop check carries the slices' current. The die is 1,285.8 x 70.47 um, 18.2 to 1, with 77,521 cells at all levels.

Top sign-off, first whole run
=============================

The first whole sign-off of ``greip_top`` ran on the final top (6_final, after the H-tree run recorded in runs/top_clock.rst and the rename of the H-tree's node buffers), with the slice read through its abstract and its timing views and the slice's GDS merged. An earlier attempt stopped at once in four checks, because an H-tree buffer and its output net had one name, which the netlist reader refuses.

::

    signoff run signoff/greip_top.toml -j 10

Results
-------

The lines below are the failing items as the run printed them. DRC, the levels check and the record check were still running when this record was written, so the run has no verdict here.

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

Not run or not finished: DRC, levels (the slice's own run is OPEN, so this check cannot pass), record (no figures of the top in runs/signoff.csv yet), and the top's typical-corner slews beyond what the electrical check reads.

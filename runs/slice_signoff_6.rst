Slice sign-off on the comb floorplan
====================================

The slice's sixth and seventh whole sign-offs ran on the comb floorplan with every memory upright in the kit's own views (runs/slice_comb.rst), both modes, 4 threads.

The sixth ran on the layout of commit e7c1626 and ended SIGNOFF FAIL with 26 checks passing. Routing passed on the kit's memory views, so the pending row that had kept it open since the R90 trial failed the check ("nothing fails under the pending row: remove the row"), and the row was removed. Slack failed at SS in the functional mode by 4.8 ps on 19 input paths (``wgt_data[131]`` to ``u_lanes.weight_word[131]``, 29.8 ps in all), and the record check failed on the wire length of the old floorplan. The failing paths ran from ``cfg_data`` and ``wgt_data`` through three or four hold delay cells, whose setup the ECO stage had closed to +0.9 ps on its own extraction::

    fail setup/func/SS: -0.00484 ns (at least 0), wgt_data[131] to u_lanes.weight_word[131]$_DFF_P_/D; 19 of 9894 endpoints miss, by 0.02983 ns in all

The ECO stage now treats paths within 10 ps of a miss and tries their delay cells one size smaller while 6 ps of hold remains at their loads (commit d3f7ce7). The seventh ran on that layout with ``--record``, which wrote runs/signoff.csv, and ended::

    SIGNOFF PASS greip_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 30 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth (e7c1626)
     - Seventh (d3f7ce7)
   * - Verdict
     - FAIL, 26 pass
     - PASS, 28 pass
   * - Setup at SS, func
     - -4.8 ps
     - +2.8 ps
   * - Hold at FF
     - +5.2 ps
     - +3.4 ps
   * - Routing on the kit's views
     - no marker (pending row to remove)
     - no marker
   * - Static IR drop
     - 
     - 0.383% (2.68 mV), limit 1%
   * - DRC on 42 of 208 windows
     - 0
     - 0
   * - Register skew, port skew
     - 
     - 45.5 ps, 20.3 ps
   * - Power at TT
     - 67.4 mW
     - 67.4 mW (59.2 mW in memories)
   * - Die, cells placed
     - 18,363 um2
     - 18,363 um2, 23,360 cells
   * - Mutants, all and control
     - 93.3%, 85.0%
     - 93.3%, 85.0%
   * - Coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.1%

Unchecked: the DRC deck ran on 42 of the die's 208 windows, so markers elsewhere are not seen. Every path through a memory rests on its typical-only timing view and is an estimate. The surviving mutants 1 and 13 (a memory enabled in test mode, which the bench holds low), 91 and 99 (the word-position counter, visible only if ``wgt_valid`` comes without ``wgt_first``, which the top never drives) and 95 (east halo data loading while its valid is low) stay without a test of their own; the check passes at 93.3% and 85.0%.

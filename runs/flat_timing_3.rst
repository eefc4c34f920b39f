Flat timing and the tap report on the comb layouts
==================================================

The final slice of commit d3f7ce7 (slice sign-off PASS, runs/slice_signoff_6.rst) and the final top of commit 6fe2055, with the H-tree drawn as fixed wires (runs/htree_drawn.rst), were extracted (``make flat-extract``) and timed flat in both modes at SS and FF (``make flat-timing``), and their tap arrivals and cross-slice hold reported at SS and FF (``make tap-hold-report``), 2 threads. The scan shift through all 25 chains ran on the same layouts and the four-state reset check on the RTL (``make scan-shift reset-x``, 3 threads).

Every session passes. Compared with the last layouts of the turned memories (runs/flat_timing_2.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Turned memories (1a69239)
     - Comb, drawn H-tree
   * - Setup WNS, func, SS
     - 0
     - -6.6 ps
     - +13.4 ps
   * - Hold WNS, func, FF
     - 0
     - -10.9 ps
     - +12.7 ps
   * - Insertion, clock pin to any register, SS
     - 595 ps
     - 507.8 ps
     - 516.5 ps
   * - Skew over all registers, SS / FF
     - 100 ps
     - 118.5 / 65.7 ps
     - 89.3 / 46.9 ps
   * - H-tree tap spread, SS / FF
     - 15 ps
     - 35.8 / 31.8 ps
     - 8.7 / 6.0 ps
   * - Worst cross-slice hold, FF
     - 0
     - +77.5 ps
     - +80.5 ps (slice 0 to channel 0-1)
   * - Scan shift, 25 chains
     - every bit
     - pass
     - pass, 22,618 flip-flops
   * - Four-state reset
     - every control output known
     - pass
     - pass

From the tap report::

    summary
      corner   tap spread ps   hold ps  worst group            verdict
      slow               8.7     176.5  slice2-top             PASS
      fast               6.0      80.5  slice0-top             PASS

    RESULT PASS

The earliest tap is a delay stage of the top's own taps and the latest slice 1's clock pin at both corners. Every pair of neighbouring slices meets hold through its linking top register by at least 90.6 ps at FF.

Unchecked here: the TT corner. The flat sessions report 79 drivers without parasitics, which were not examined.

Release 1.0 run
===============

A clean clone of commit 04f241c, with no build folder, ran ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8`` (82 minutes) and then ``make handoff`` (2 minutes). The clone stood outside the project's usual place, so sign-off found no locked set beside it and its lock check was not applicable; the same commit's lock check passes in the working checkout. Both levels' final DEF files compared equal, byte for byte, to those of the working build from which runs/slice_signoff_6.rst, runs/top_signoff_3.rst and runs/flat_timing_3.rst were taken, and every figure below equals those records'.

The verdicts of ``make signoff``::

    SIGNOFF PASS greip_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN greip_top (not signed off): 26 passed; open: ir, drc, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The project's own checks in the same run: flat timing passes in both modes at SS and FF (setup +13.4 ps at SS, hold +12.7 ps at FF, insertion 516.5 ps, skew 89.3 ps at SS and 46.9 ps at FF), the tap report passes (tap spread 8.7 ps at SS and 6.0 ps at FF, worst cross-slice hold +80.5 ps at FF), the scan shift passes through all 25 chains (22,618 flip-flops) and the four-state reset check passes.

``make handoff`` wrote every view; the SDC read-back agreed within 0.01 ps on all four files (slice func setup -0.52 ps in the flow's timer, top func +78.16 ps).

The release sign-off, ``signoff run --release`` on each level of the same build (3 and 4 threads, side by side with the top's ``make signoff`` run)::

    SIGNOFF PASS greip_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL greip_top (not signed off): 26 passed; failed: ir, drc, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at SS, hold at FF
     - +2.8 ps, +3.4 ps
     - +64.8 ps, +6.7 ps
   * - Static IR drop
     - 0.38%
     - 5.97% (listed miss)
   * - DRC markers judged (windows)
     - 0 (42 of 208)
     - 150 (193 of 962, listed miss)
   * - Slew
     - met
     - 11 pins over at SS (listed miss)
   * - Power at TT
     - 67.4 mW
     - 316.4 mW
   * - Die
     - 18,363 um2
     - 91,252 um2

Release 2.0 run
===============

A clean clone of commit cf8e7bf beside the project's locked set, with an
empty build folder, ran::

    make -k signoff CONFIG=strip FLOW_THREADS=8 SIGNOFF_CORES=12
    make handoff CONFIG=strip HANDOFF_THREADS=4

from 06:18 to 07:06 for the first and in about a minute for the second.
The first ended with status 2, because three of the project's own checks
fail on the strip configuration (below); ``-k`` let the others run. The
second ended with status 0. Both final layouts equal byte for byte those
of the figures in the README: the slice's ``6_final.def`` has md5
4b83f5c0..., the top's 7aa1fbb9....

The verdicts of ``make signoff``, with the lock check applied::

    SIGNOFF OPEN greip_strip_slice (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN greip_strip_top (not signed off): 27 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

Power and IR stop at both levels on memories that the locked limits price
and the layouts lack (signoff/pending, 'tool:' rows). Levels is open at
the top because the slice's run is OPEN.

The release sign-off, ``signoff run --release`` on each level of the same
build with its own output folder (4 and 6 threads)::

    SIGNOFF FAIL greip_strip_slice (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL greip_strip_top (not signed off): 27 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at SS, hold at FF
     - +9.0 ps, +4.7 ps
     - +27.3 ps, +0.3 ps
   * - Port skew at SS, TT, FF (limit 50 ps)
     - 54.5 ps at SS (the slice's limit allows it)
     - 34.5, 37.3, 37.2 ps
   * - Worst slew at SS (limit 0.32 ns)
     - 0.316 ns
     - 0.302 ns
   * - DRC markers judged (windows)
     - 0 (41 of 203)
     - 0 (208 of 1,040)
   * - Die
     - 18,907 um2
     - 91,908 um2
   * - Power, static IR drop
     - not measured (tool)
     - not measured (tool)

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan checks, slice and top
     - pass; aspect 18.4:1, 91,908 um2, top region 51.9 %
   * - Top's clock report
     - FAIL at SS: tap spread 16.2 ps (limit 15), register skew 103.5 ps (limit 100); insertion 593.7 ps; FF passes (10.9 ps, 352.8 ps, 81.8 ps); 373 clock buffers, none without a load
   * - Clock report on a copy with an unloaded buffer
     - fails as it must
   * - Scan shift
     - pass, 25 chains, 22,640 flip-flops
   * - Four-state reset check
     - pass, 21 control outputs known in each of 1,000 cycles
   * - Flat timing, func and shift
     - FAIL at SS on skew (115.6 ps against 100); setup +17.7 ps and hold +41.0 ps at SS, hold +12.1 ps at FF; insertion 554.0 ps; FF passes
   * - Tap and cross-slice hold report
     - FAIL at SS on the tap spread (17.9 ps, htree_tap_slice0 first, u_slice3 last); cross-slice hold met on every pair, worst +83.4 ps at FF
   * - Timing views, corner against corner
     - pass

``make handoff CONFIG=strip`` takes the OPEN runs on the same layouts
(``--allow-open``), and its slacks through the views and the standalone
SDC equal sign-off's within 0.47 ps at every level, mode and corner, but
five listed rows of the reset input's path in the shift mode: the top's
SS, TT and FF setup (-8.24, -5.32, -3.82 ps) as in release 1.1, and the
slice's TT and FF setup (-2.94, -2.31 ps), where the timers delay one
cell (``_27312_``, AO33x2) on the path from ``rst_n`` to
``u_ctrl.position_last`` by 34.3 and 31.5 ps.

Not checked: DRC outside the sampled windows, the top's power and drop,
and every timing and power figure through a memory beyond its typical-only
view.

Slice sign-off, fourth whole run
================================

The fourth whole sign-off of ``greip_slice`` ran on the slice rebuilt from a
clean build folder at commit b91f94c: the grid with short via rows over the
turned memories and M5 straps to the die's edge, and the ECO rule that steps
a delay cell down on a setup miss. It recorded its figures in
runs/signoff.csv and took 23 minutes on 5 threads.

::

    make slice-final slice-views
    signoff run signoff/greip_slice.toml --record -j 5 --out build/signoff/greip_slice

Verdict
-------

::

    OPEN  routing      5 of 10 items passed, 327 s
            fail rules/Corner_Spacing/M4: 305 ...
            fail rules/Lef58EolKeepOut/M4: 5 ...
            fail rules/Lef58SpacingEndOfLine/M4: 50 ...
            fail rules/Metal_Spacing/M4: 1231 ...
            fail rules/Short/M4: 1947 ...
    PASS  ir           2 of 2 items passed, 1040 s
    PASS  drc          3 of 3 items passed, 1306 s
            note: the deck ran on 40 of the die's 196 windows; --seed draws others
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN greip_slice (not signed off): 26 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Routing stays open on the metal that the run-time memory views allow at the
pin edges of the turned memories (3,538 router markers against the kit's
views, all on M4), as listed in signoff/pending. Every other check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (b3cb08a)
     - Fourth run (b91f94c)
   * - setup slack at SS, func (ps)
     - +11.2
     - +7.3
   * - hold slack at FF (ps)
     - +3.7
     - +2.2
   * - clock latency and skew at SS (ps)
     - 252, 26
     - 258, 28
   * - port skew at SS (ps)
     - n/a
     - 15.0
   * - power (mW) and IR drop
     - 67.3, 0.34%
     - 67.2, 0.47%
   * - DRC markers judged, sampled windows
     - 0
     - 0 on 40 of 196
   * - router markers against the kit's views
     - 3,563
     - 3,538
   * - cells placed, cell area (um2)
     - n/a
     - 22,511, 3,477
   * - coverage, lines and branches
     - 99.8%, 99.0%
     - 100.0%, 99.0%
   * - mutants killed, all and control logic
     - 27 of 30, 18 of 20
     - 93.3%, 85.0%

The IR drop rose from 0.34% to 0.47%, within the 1% limit: the short vias
over the turned memories carry their current through rows 0.5 um apart
rather than one continuous array. The DRC check samples 40 windows a run,
so the memory-grid vias that broke M4.W.2 in earlier runs were found at the
top, whose run covered the slices' area; the next top run checks the fix
over all four slices.

Fifth run, on the slice that the final top reads
------------------------------------------------

The final top (runs/top_signoff_2.rst) was built with the slice rebuilt in
a build folder of its own from the same commit, whose GDS is a new file of
the same layout. Sign-off's levels and power checks at the top need a run
of the slice on that very GDS, so the slice's whole sign-off was run again
on it (23 minutes on 5 threads, ``--record``). Its verdict and every figure
equal the fourth run's: SIGNOFF OPEN, 26 checks pass, routing open with
3,538 router markers, setup +7.3 ps at SS, hold +2.2 ps at FF, IR drop
0.47%.

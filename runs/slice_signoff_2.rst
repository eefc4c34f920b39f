Slice sign-off, second whole run
================================

The second whole sign-off of ``greip_slice`` ran on the slice rebuilt after two changes to its constraints: the functional mode no longer checks setup on the paths from ``scan_in`` and to ``scan_out``, which carry nothing with ``scan_en`` at 0, and the flow mode gives the scan outputs ten cycles for setup, so their hold could be padded. The run recorded its figures in runs/signoff.csv. It took 18 minutes on 8 threads.

::

    signoff run signoff/greip_slice.toml -j 8 --record

Verdict
-------

::

    FAIL  electrical   11 of 13 items passed, 156 s
            fail slew/func/SS: 2 pins over; worst hold5328/Y 0.3396 ns (at most 0.32), hold5288/Y 0.3379 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst hold5328/Y 0.3396 ns (at most 0.32), hold5288/Y 0.3379 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 160 s
    FAIL  routing      5 of 10 items passed, 567 s
            fail rules/Short/M4: 1962 in .../routing/violations.txt: _04588_ and inst:u_feature.g_buffer[1].u_memory.u_macro at 230.827 17.820 um, ...
    SIGNOFF FAIL greip_slice (not signed off): 25 passed; failed: routing, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Routing fails as in the first run, on the metal that the run-time memory views allow at the pin edges (3,563 markers, all on M4). Slack now passes at every corner in both modes, and two hold cells that drive a long wire break the slew limit at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack at SS, func (ps)
     - -243.5
     - +11.2
   * - hold slack at FF (ps)
     - -4.2
     - +3.7
   * - slew over the limit at SS
     - 0 pins
     - 2 pins
   * - clock latency and skew at SS (ps)
     - 252, 26
     - 252, 26
   * - hold buffers, flow's final report
     - 3,693, 7.8% of cell area
     - 4,059, 300.4 um2, 8.5% of cell area
   * - power (mW) and IR drop
     - 67.2, 0.31%
     - 67.3, 0.34%
   * - router markers against the kit's views
     - 3,552
     - 3,563
   * - mutants, all and control (%)
     - 93.3, 85
     - 93.3, 85
   * - lines and branches covered (%)
     - 100, 99.0
     - 100, 99.0

The slews are to be fixed by an ECO stage on the routed database. Not run here: the top, flat timing (its own record), and the typical corner's slews beyond what the electrical check reads.

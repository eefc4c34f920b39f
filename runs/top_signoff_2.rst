Top sign-off, second whole run
==============================

The second whole sign-off of ``greip_top`` ran on the top built from commit
1a69239 (``make slice-final top-final`` on 8 threads, in a build folder of
its own, which the sign-off configuration's paths then named). The slice
it reads is the slice of that build, whose own run (the fifth, runs/slice_signoff_4.rst) had
judged the same GDS. The run recorded its figures in runs/signoff.csv.

::

    signoff run signoff/greip_slice.toml --record -j 5 --out build/signoff/greip_slice
    signoff run signoff/greip_top.toml --record -j 14 --out build/signoff/greip_top

An earlier attempt on the same layout, started before the slice's own run
on that GDS existed, read the slices with no power of their own (sign-off
takes a hardened block's power from its own run of the same GDS), so its
IR check carried the top's cells and memories alone: VDD 1.70%, VSS 1.47%.
It also failed IR on a pending row that no longer failed. Its other results
are those below, and it is not counted.

Verdict
-------

::

    FAIL  ir           0 of 2 items passed, 1012 s
            fail drop/VDD: 2.2384 % (at most 2), 15.7 mV at repeater_3497 (437.724, 0.81)
            fail drop/VSS: 2.1446 % (at most 2), 15 mV at repeater_3458 (433.512, 1.08)
    OPEN  electrical   7 of 13 items passed, 289 s
            fail slew/func/SS: 108 pins over; worst repeater_2354/A 0.5181 ns (at most 0.32), repeater_2485/A 0.5018 ns (at most 0.32)
    OPEN  drc          3 of 4 items passed, 2348 s
            fail rule/M7.W.3: 72 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (281.85, 7.81) ...
            note: the deck ran on 207 of the die's 1032 windows; --seed draws others
    OPEN  levels       0 of 1 items passed, 0 s
            fail greip_slice: build/signoff/greip_slice/report.json says OPEN
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL greip_top (not signed off): 25 passed; failed: ir; open: drc, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The run took 39 minutes on 14 threads, 23 of them in DRC. IR drop fails
with no pending row: the row had been taken off after the discarded
attempt, which read no slice power, passed it. The row stands again in
signoff/pending with this run's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - First run (b3cb08a)
     - Second run (1a69239)
   * - crossings
     - fail: scan_in taken as asynchronous
     - pass
   * - slack, SS, TT and FF, both modes
     - hold -5.0 ps at FF on four scan hops
     - pass: setup +39.8 ps at SS, hold +9.5 ps at FF
   * - clocks
     - port skew 183.6 ps at SS
     - pass: port skew 40.9 ps, register skew 79.2 ps, latency 512 ps
   * - electrical
     - 639 pins over the slew limit at SS, worst 1.022 ns
     - 108 pins over at SS, worst 0.518 ns at ``repeater_2354/A``
   * - ir
     - VDD 78.4%, VSS 2.33%
     - VDD 2.24%, VSS 2.14%, at repeaters in the margin rows over slices 1 and 2 (memories 1.70%)
   * - drc (207 of 1,032 windows)
     - 60,437 markers: V6.S.1-2-3, M6.W.2, M4.W.2, M8.S.5
     - 72 M7.W.3 markers, on the H-tree's folded stub in channel 0-1
   * - routing, lvs, grid, power, placement, equiv, rtl, bench, coverage, mutants, gatesim
     - pass
     - pass
   * - levels
     - open
     - open: the slice's own run is OPEN
   * - record
     - error: no top figures
     - figures written to runs/signoff.csv

Remaining failures, as read
---------------------------

- *Electrical.* The 108 pins are inputs of repeaters on nets over the
  slices, where one stretch crosses a slice and also the top region or a
  channel, up to about 210 um along the strip and 250 to 330 um of routed
  wire (runs/top_clock_2.rst). Stretches over the slices alone are now at
  most 140 um.
- *DRC.* M7.W.3 flags M7 pieces whose horizontal width is an even multiple
  of the least width (64 to 640 nm). All 72 lie at x 281.4 to 281.9 um, in
  channel 0-1, where the router folds the H-tree's channel stub at the
  0.16 um rule with jogs on M7. The first run's grid markers (via spacing
  and wide shapes in the stacks onto M8) are gone.
- *IR drop.* All 115 cells over 2% (VDD) stand in the south margin rows
  over slices 1 and 2, between x 409 and 871 um, most of them repeaters.
  The margin rows draw their current along their 0.018 um rails to the
  continued slice straps, 4.6 um apart. The weight store's memories, the
  worst points of the grid check before their dense straps (2.36%), now
  drop 1.70%.
- *Levels.* The slice's own run is OPEN on its routing against the kit's
  memory views, which the block owner decides.

The run's power is 318.5 mW, of which 302.9 mW is in macros (the four
slices' own runs and the top's five memories). The die is 1,285.8 x
70.47 um, 18.2 to 1, with 25,155 placed cells in the top and 77,521 cells
at all levels.

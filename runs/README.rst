Runs
====

One row per run that decided something. Timing is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, on ideal clocks unless the stage is after the clock tree. Area is standard cells, taps and memories at the floorplan. Each run has a record of its own in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r90_trial
     - 372be2c
     - trial block
     - pin access (failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - 267 pins without access
     - n/a
   * - slice_place
     - 372be2c
     - slice
     - global placement
     - +33.1
     - 0
     - -101.5
     - 0.099
     - not routed
     - 8,618
   * - top_place
     - 372be2c
     - top
     - global placement
     - -2,068
     - -34,381
     - -7
     - 0.124
     - not routed
     - 4,047
   * - slice_route (16 lanes)
     - 77f6c8e
     - slice
     - detailed route
     - -12.4
     - n/a
     - -67.2 (FF)
     - 0 over tracks
     - 0
     - n/a
   * - slice_route (24 lanes)
     - 77f6c8e
     - slice
     - detailed route
     - +7.3
     - 0
     - -37.1 (FF)
     - 0 over tracks
     - 0
     - n/a
   * - top_crossing
     - 77f6c8e
     - top
     - global route
     - +114.6
     - 0
     - not repaired
     - n/a
     - not routed
     - n/a
   * - scan_shift
     - 1828400
     - both
     - placed netlists, 25 chains
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - slice_signoff (first whole run)
     - 834d797
     - slice
     - GDS, sign-off
     - -243.5 (scan_in, func)
     - n/a
     - -4.2 (FF)
     - 0 over tracks
     - 3,552 (kit views)
     - 18,491 (die)
   * - slice_signoff_2
     - 248c7c4
     - slice
     - GDS, sign-off
     - +11.2
     - 0
     - +3.7 (FF)
     - 0 over tracks
     - 3,563 (kit views)
     - 18,491 (die)
   * - flat_timing
     - 5103b7f
     - both
     - routed top, flat
     - -33.6
     - -536
     - -7.2 (FF)
     - n/a
     - n/a
     - n/a
   * - slice_eco and third sign-off
     - b3cb08a
     - slice
     - GDS after ECO, sign-off OPEN
     - +11.2
     - 0
     - +3.7 (FF)
     - 0 over tracks
     - 3,563 (kit views)
     - 18,491 (die)
   * - top_clock (run 8)
     - b3cb08a
     - top
     - detailed route
     - -22.0
     - -104
     - +13.3 (FF)
     - 1,168 over derated capacity, 0 over tracks
     - 8
     - n/a
   * - top_signoff
     - b3cb08a, H-tree names of the next commits
     - top
     - GDS, sign-off (DRC unfinished)
     - met at SS
     - 0
     - -5.0 (FF)
     - n/a
     - routing check passes
     - n/a
   * - slice_signoff_4
     - b91f94c
     - slice
     - GDS, sign-off OPEN
     - +7.3
     - 0
     - +2.2 (FF)
     - 0 over tracks
     - 3,538 (kit views)
     - 18,491 (die)
   * - top_clock_2 (final route)
     - 1a69239
     - top
     - detailed route
     - -6.4
     - n/a
     - -8.3 (FF)
     - 996 over derated capacity, 0 over tracks
     - 8
     - n/a
   * - flat_timing_2
     - 1a69239
     - both
     - final top and slice, flat
     - -6.6
     - -6.6
     - -10.9 (FF)
     - n/a
     - n/a
     - n/a
   * - slice_signoff_5 (same layout, rebuilt)
     - 1a69239
     - slice
     - GDS, sign-off OPEN
     - +7.3
     - 0
     - +2.2 (FF)
     - 0 over tracks
     - 3,538 (kit views)
     - 18,491 (die)
   * - top_signoff_2
     - 1a69239 (pending list of b5da2ce)
     - top
     - GDS, sign-off FAIL (IR drop), open: electrical, DRC, levels
     - +39.8
     - 0
     - +9.5 (FF)
     - n/a
     - 72 M7.W.3 (sampled windows)
     - 90,609 (die)
   * - slice_comb (16 um band)
     - e28140a with the comb floorplan
     - slice
     - global route (stopped, GRT-0116)
     - n/a
     - n/a
     - n/a
     - 15,145 over derated capacity
     - n/a
     - 17,771 (core)
   * - slice_comb (24 um band)
     - e28140a with the comb floorplan
     - slice
     - global route
     - -239.3
     - -6,869.4
     - +32.5 (SS)
     - 3,228 over derated capacity
     - n/a
     - 17,777 (core)
   * - slice_comb (34 um band)
     - e7c1626
     - slice
     - global route, then GDS
     - +13.9 (global route), -2.9 (final)
     - 0, -12.5
     - +2.7 (FF, final)
     - 673 over derated capacity, 0 over tracks
     - 0 (router)
     - 17,778 (core)
   * - slice_signoff_6 (sixth)
     - e7c1626
     - slice
     - GDS, sign-off FAIL (slack, stale pending row, record)
     - -4.8
     - -29.8
     - +5.2 (FF)
     - 0 over tracks
     - 0 (42 windows)
     - 18,363 (die)
   * - slice_signoff_6 (seventh)
     - d3f7ce7
     - slice
     - GDS, sign-off PASS
     - +2.8
     - 0
     - +3.4 (FF)
     - 0 over tracks
     - 0 (42 windows)
     - 18,363 (die)
   * - htree_drawn (trial and in flow)
     - 35efd36 to 13d147d
     - top
     - detailed route (previous top), then the comb top
     - +22.2 (route, previous top)
     - n/a
     - +11.2 (FF)
     - n/a
     - 0 on the tree
     - n/a
   * - flat_timing_3
     - d3f7ce7 (slice), 6fe2055 (top)
     - both
     - final top and slice, flat
     - +13.4
     - 0
     - +12.7 (FF)
     - n/a
     - n/a
     - n/a
   * - skew_budget
     - d3f7ce7 (slice), 6fe2055 (top)
     - both
     - final top and slice
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top_comb (build E)
     - 6fe2055
     - top
     - GDS
     - n/a
     - n/a
     - n/a
     - 0 over tracks
     - 10 (router, VDD at the collector memories)
     - 91,252 (die)
   * - top_signoff_3
     - 6fe2055
     - top
     - GDS, sign-off FAIL (stale levels row, record), open: IR, DRC, electrical
     - +64.8
     - 0
     - +6.7 (FF)
     - n/a
     - 146 M7.W.3, 4 M4.AUX.3 (193 windows)
     - 91,252 (die)
   * - release_1_0
     - 04f241c (clean clone)
     - both
     - GDS, slice sign-off PASS (also --release), top OPEN (IR, DRC, electrical)
     - +2.8 (slice), +64.8 (top)
     - 0
     - +3.4 (slice, FF), +6.7 (top, FF)
     - 0 over tracks
     - slice 0, top 150 (sampled windows)
     - 18,363 and 91,252 (dies)
   * - top_margins (builds a to h)
     - 054584c to 74078ce
     - top
     - GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 452, 14, then 0 router markers
     - 91,252 (die)
   * - slice_signoff_8
     - d3f7ce7 (layout), b4317f7 (RTL)
     - slice
     - GDS, sign-off PASS
     - +2.8
     - 0
     - +3.4 (FF)
     - n/a
     - 0 (42 windows)
     - 18,363 (die)
   * - top_signoff_4
     - 74078ce
     - top
     - GDS, sign-off FAIL on clocks (port skew 52.6 ps); IR, DRC, electrical pass
     - +38.6
     - 0
     - +10.6 (FF)
     - n/a
     - 0 (193 windows)
     - 91,252 (die)
   * - top_clock_3 (trials a to f)
     - 825d12d (f)
     - top
     - GDS (c, e, f); tree stage (a, b, d)
     - +102.7 (f, route)
     - 0
     - +10.1 (f, route, FF)
     - 0 over tracks
     - 0 router markers
     - 91,252 (die)
   * - top_signoff_5
     - 825d12d (layout), eee8687 (pending list)
     - top
     - GDS, sign-off PASS (sixth run; the fifth failed only on the stale pending row)
     - +80.4
     - 0
     - +9.9 (FF)
     - n/a
     - 0 (193 windows)
     - 91,252 (die)
   * - clean_signoff_2
     - 260708f (layouts d3f7ce7 and 825d12d)
     - slice and top
     - GDS from a clean checkout, sign-off PASS at both levels, own checks pass
     - +2.8 (slice), +80.4 (top)
     - 0
     - +3.4 (slice, FF), +9.9 (top, FF)
     - n/a
     - 0 (42 and 193 windows)
     - 18,363 and 91,252 (die)
   * - handoff_timing
     - e581af1 with its changes (the commit of this record)
     - slice and top
     - GDS, sign-off PASS at both levels; hand-off views from sign-off's parasitics agree with sign-off within 0.06 ps but three listed rows
     - +2.8 (slice), +77.8 (top)
     - 0
     - +3.4 (slice, FF), +9.5 (top, FF)
     - n/a
     - 0 (42 and 193 windows)
     - 18,363 and 91,252 (die)
   * - release_1_1
     - 28943de
     - slice and top
     - GDS from a clean checkout, sign-off PASS at both levels, also with --release; hand-off passes
     - +2.8 (slice), +77.8 (top)
     - 0
     - +3.4 (slice, FF), +9.5 (top, FF)
     - n/a
     - 0 (42 and 193 windows)
     - 18,363 and 91,252 (die)
   * - strip_memories
     - 1d56bc6
     - strip RTL
     - function checks (lock, design, bench, mutants, coverage) at both levels; not synthesized
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - strip_floorplan (build 5)
     - e4edfb9
     - strip slice
     - GDS; sign-off 26 checks passed, power and IR open (locked limits price absent memories), record row not written
     - +9.0 (sign-off)
     - 0
     - +4.7 (sign-off, FF)
     - 682 over the reserve, none beyond the tracks (build 5 before the pin window: 411 after)
     - 0 (router)
     - 18,907 (die)
   * - strip_top (build 4)
     - e4edfb9
     - strip top
     - GDS; sign-off fails setup, hold and slew
     - -60.9 (sign-off)
     - -203.4
     - -4.5 (sign-off, FF)
     - 1,553 over the reserve, none beyond the tracks
     - 0 (router)
     - 91,908 (die)
   * - strip_top (build 6, ECO stage)
     - c5b9c35
     - strip top
     - GDS; sign-off fails setup, hold, slew and port skew
     - -67.5 (sign-off)
     - -238.6
     - -4.3 (sign-off, FF)
     - 1,553 over the reserve, none beyond the tracks
     - 0 (router)
     - 91,908 (die)
   * - strip_top_clock (run 2, clock balance)
     - 77b48e5 (its first form)
     - strip top
     - GDS; sign-off fails setup at one pixel input, hold and slew
     - -14.8 (sign-off)
     - -14.8
     - -1.6 (sign-off, FF)
     - 1,553 over the reserve, none beyond the tracks
     - 0 (router)
     - 91,908 (die)
   * - strip_top_clock (run 5, centre trunk 0.9)
     - 77b48e5 (its first form)
     - strip top
     - GDS; sign-off fails slew only (3 pins)
     - met (sign-off)
     - 0
     - met (sign-off, FF)
     - 1,386 over the reserve, none beyond the tracks
     - 0 (router)
     - 91,908 (die)
   * - strip_top_clock (run 7, slew step)
     - 77b48e5
     - strip top
     - GDS; sign-off 26 passed, power, IR and levels open
     - +27.3 (sign-off)
     - 0
     - +0.3 (sign-off, FF)
     - 1,386 over the reserve, none beyond the tracks
     - 0 (router)
     - 91,908 (die)
   * - port_repairs_bench
     - 061c6dd
     - testbench
     - 12 runs pass; each repair's part fails on d0f731f
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - port_repairs_layout (release 1.x, slice)
     - b9e9428
     - slice
     - GDS; SIGNOFF PASS, 28 checks with --record
     - +12.1 (sign-off)
     - 0
     - +3.2 (sign-off, FF)
     - not read
     - 0 (sign-off, sampled)
     - 18,363 (die)
   * - port_repairs_layout (release 1.x, top)
     - b9e9428
     - top
     - GDS; SIGNOFF PASS, 29 checks with --record, own skew at SS missed
     - +87.8 (sign-off)
     - 0
     - +3.1 (sign-off, FF)
     - not read
     - 0 (sign-off, 193 windows)
     - 91,366 (die)
   * - port_repairs_layout (strip, first build)
     - b9e9428
     - strip slice and top
     - GDS; slice hold -3.4 ps (FF), top setup -36.6 ps, slew, port skew
     - -36.6 (top, sign-off)
     - -84.2 (top)
     - -3.4 (slice, sign-off, FF)
     - n/a
     - not run
     - 18,900 (slice die)
   * - port_repairs_layout (strip, ECO hold margin 12)
     - 2b8e971
     - strip slice and top
     - slice GDS; top stops in its ECO stage (42 router violations)
     - n/a
     - n/a
     - see the record
     - n/a
     - 42 (router, top ECO)
     - n/a
   * - strip_port_repairs (slice, port stage)
     - 9d07cda
     - strip slice
     - GDS; SIGNOFF OPEN, 27 checks, power and IR open (tool rows)
     - +6.3 (sign-off)
     - 0
     - +2.2 (sign-off, FF)
     - n/a
     - 0 (sign-off, sampled)
     - 18,900 (die)
   * - strip_port_repairs (top, third layout)
     - before cec37bd
     - strip top
     - GDS; slack met, port skew 50.7 ps, slew 0.389 ns at the east trunk's nodes
     - met (sign-off)
     - 0
     - met (sign-off, FF)
     - n/a
     - not run
     - 91,988 (die)
   * - strip_port_repairs (top, fifth layout)
     - 21311b9
     - strip top
     - GDS; slack and clocks met, slew 0.412 ns at one pin, mutants 83.3 %
     - met (sign-off)
     - 0
     - met (sign-off, FF)
     - n/a
     - 0 (sign-off, 210 windows)
     - 91,988 (die)
   * - strip_mutants
     - 804e037
     - strip top and top (RTL)
     - bench, coverage and mutant checks; strip top's mutants 26 of 30 (86.7 %), mutant 23 caught at the pins
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - clock_rule_layouts (release 1.x top)
     - 7b91091, signed off at e8ba212
     - top
     - GDS; SIGNOFF PASS, register skew 61.8 ps at SS (clock report), 71.2 ps flat
     - +91.8 (sign-off)
     - 0
     - +1.6 (sign-off, FF)
     - n/a
     - 0 (sign-off, 193 windows)
     - 91,366 (die)
   * - clock_rule_layouts (strip top)
     - e8ba212
     - strip top
     - GDS; SIGNOFF OPEN on power, IR (tool rows) and levels; slew 0.312 ns at worst, mutants 86.7 %
     - +25.6 (sign-off)
     - 0
     - +5.4 (sign-off, FF)
     - n/a
     - 0 (sign-off, 210 windows)
     - 91,988 (die)

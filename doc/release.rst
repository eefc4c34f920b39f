Release 2.0
===========

Release 2.0 is the strip configuration of the same design, tagged ``v2.0``. Every 256-deep memory is built from 128-deep banks, so that the slice's core is 65.07 um high and the top's die 1,299.2 x 70.74 um, 18.4:1, the requirements' outline of about 18:1. Release 1.x keeps the requirements' memories and builds unchanged from the same checkout with plain ``make``. The strip configuration's flow and layouts are those of commit cf8e7bf; the tagged commit adds only the records of its release run.

It was built from a clean checkout beside the project's locked set, with an empty build folder, by ``make -k signoff CONFIG=strip FLOW_THREADS=8 SIGNOFF_CORES=12`` (48 minutes) and then ``make handoff CONFIG=strip HANDOFF_THREADS=4``. The release sign-off (``signoff run --release``) then ran on each level of that build. Both final layouts equal byte for byte those of the figures in the README (runs/release_2_0.rst).

Neither level is signed off: sign-off's power and IR checks stop on memories that the locked limits of this configuration price and its layouts do not contain.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Contents
   * - Memories
     - per slice 16 ``fakeram7_128x64`` banks and two ``fakeregfile_128x64`` holding memories, in the top seven ``fakeram7_128x64`` banks; 79 memories against the requirements' 32 (doc/plan.rst, section Strip configuration)
   * - RTL
     - the banked memory wrappers in rtl/strip/, the rest shared with release 1.x
   * - Flow
     - flow/strip/ and the shared scripts; memory rows along the slice's north and south edges, the top's ECO stage with its clock balance (runs/strip_top_clock.rst)
   * - Hand-off views
     - built by ``make handoff CONFIG=strip`` into build/strip/handoff from the OPEN sign-off runs of the same layouts
   * - Documents
     - doc/plan.rst (section Strip configuration), doc/design_review.rst (D1 to D5), this note, runs/strip_*.rst and runs/release_2_0.rst

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - ``make signoff CONFIG=strip``
     - ``signoff run --release``
   * - Slice
     - SIGNOFF OPEN, 27 checks pass, power and IR open
     - SIGNOFF FAIL, 27 checks pass, power and IR fail
   * - Top
     - SIGNOFF OPEN, 27 checks pass, power, IR and levels open
     - SIGNOFF FAIL, 27 checks pass, power, IR and levels fail

The project's own checks in the same run pass but three: the floorplan checks, the clock report's case with an unloaded buffer, the scan shift through all 25 chains, the four-state reset check and the timing views' check pass, and the top's clock report, flat timing and the tap and cross-slice hold report fail at SS on the H-tree's tap spread (16.2 and 17.9 ps against 15) and the skew over all registers (103.5 and 115.6 ps against 100). ``make handoff CONFIG=strip`` passes, with every setup and hold slack through its views within 0.47 ps of sign-off's but five listed rows of the reset input's path in the shift mode.

Listed misses
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Miss
     - Figure
     - Cause
   * - Power and IR drop, both levels
     - not measured by sign-off
     - The locked limits price memories that the layouts lack (slice: ``fakeram_256x128``, ``fakeram_256x64``; top: ``fakeram_256x64``, ``fakeregfile_128x64``), and sign-off requires each priced memory in the layout. The project's own analysis gives the slice 0.53 % and 0.61 % fed at its pads; the top is not measured.
   * - H-tree tap spread at SS
     - 16.2 ps (clock report), 17.9 ps (tap and hold report), against 15 ps
     - The east trunk's taps come last: slice 3's clock pin 16 ps after slice 0's. The centre trunk is drawn a tenth shorter; no setting draws the outer trunks apart.
   * - Skew over all registers at SS
     - 115.6 ps flat, 103.5 ps in the clock report, against 100 ps
     - Slice 0's earliest register against the east edge's return registers, below a clock gate four levels deep on the latest trunk.
   * - Crossing count of the placed slice
     - 0.523 nets a track at one line, against 0.52
     - The stacked east end of the slice (review finding D1); the slice routes with no marker.
   * - Memories
     - 79 against 32
     - The banks that the outline needs (D1).
   * - Hand-off timing, the reset input's path in the shift mode
     - 2.3 to 8.2 ps below sign-off's setup slack, five rows
     - The two timers delay one cell whose other inputs the mode holds constant differently.

Not checked: DRC outside the sampled windows (41 of 203 on the slice, 208 of 1,040 on the top); the top's power and drop; every timing and power figure through a memory rests on its typical-only view.

Release 1.1
===========

Release 1.1 is commit 28943de, tagged ``v1.1``. It holds the layouts that release 1.0 left open at the top, now closed: the top's supply grid, crossing repeaters and clock tree were reworked (runs/top_margins.rst, runs/top_clock_3.rst), and the clock tree's insertion step no longer leaves a clock buffer without a load. The hand-off views are built from the parasitics that each level's sign-off extracted, and the standalone SDC names the register from which sign-off counts the port budgets, so that a chip team reads sign-off's slacks from them (runs/handoff_timing.rst).

It was built from a clean checkout beside the project's locked set, with an empty build folder, by one ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=12`` (30 minutes) and then ``make handoff HANDOFF_THREADS=4``. The release sign-off (``signoff run --release``) then ran on each level of that build. Both final layouts equal byte for byte those of the figures in the README (runs/release_1_1.rst).

Both levels are signed off.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Contents
   * - RTL and testbench
     - rtl/, tb/ (the locked bench and model), models/ (the memories' models), frozen at 834d797 apart from assertions
   * - Constraints and limits
     - constraints/, signoff/ (the locked limits, the sign-off configuration and the pending list)
   * - Flow
     - flow/, tools/ and the make files; the slice as a comb of upright memories over a 34 um band, the top with the H-tree drawn as fixed wires
   * - Hand-off views
     - built by ``make handoff`` into build/handoff after ``make signoff``: GDS, LEF, Liberty and SPEF of each corner from sign-off's parasitics, netlists, a standalone SDC for each mode and corner, and the H-tree scripts (doc/integration.rst)
   * - Documents
     - doc/plan.rst (specification), doc/interface.rst, doc/budgets.rst, doc/design_review.rst, doc/integration.rst, this note, and runs/

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - ``make signoff``
     - ``signoff run --release``
   * - Slice
     - SIGNOFF PASS, 29 checks pass
     - SIGNOFF PASS, 29 checks pass
   * - Top
     - SIGNOFF PASS, 30 checks pass
     - SIGNOFF PASS, 30 checks pass

The project's own checks in the same run pass: flat timing in both modes at SS and FF, the tap and cross-slice hold report, the top's clock report with no clock buffer left without a load, the scan shift through all 25 chains, the four-state reset check, the floorplan checks and the timing views' check. ``make handoff`` passes, with every setup and hold slack through its views within 0.06 ps of sign-off's but the three listed rows of the top's reset path in the shift mode.

Listed misses
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Miss
     - Figure
     - Cause
   * - Aspect
     - 5.9:1 (731.5 x 124.7 um) against about 18:1
     - The upright 84 um partial-sum memory and the 34 um logic band set the slice's height; utilization stays at 52%.
   * - Skew budget, top subtrees
     - up to 56.3 ps (SS) and 25.0 ps (FF) from the slice's mean, against 20 ps
     - The insertion step matches each tap's mean latency to the slice's, not its spread; the centre tap's 1,875 registers alone spread over 51.6 ps at SS. The overall skew of 70.4 ps meets its 100 ps.
   * - H-tree tap spread on sign-off's parasitics
     - 26.2 ps at SS, 22.8 ps at FF, against 15 ps
     - The tree is balanced on the flow's extraction, which prices its wide wires at about a quarter of sign-off's resistance; on sign-off's parasitics the centre trunk's taps come about 20 ps early. Cross-slice hold stays met.
   * - Hand-off timing, the top's reset path in the shift mode
     - 3.7 to 7.5 ps below sign-off's setup slack
     - The two timers delay one cell whose other inputs the mode holds constant differently; every other setup and hold slack agrees within 0.06 ps.

Not checked: DRC outside the sampled windows (42 of 208 on the slice, 193 of 962 on the top); every timing and power figure through a memory rests on its typical-only view; the output ports' slacks in the hand-off, which sign-off reads 3 to 81 ps higher than the timer does on the same constraints, from a cause inside sign-off's output check.

Release 1.0
===========

Release 1.0 is commit 04f241c, tagged ``v1.0``. It was built from a clean checkout with an empty build folder by one ``make signoff`` on 8 threads, which rebuilt both levels to GDS, ran the sign-off of the slice and then of the top, and ran the project's own checks, and then by ``make handoff``. The release sign-off (``signoff run --release``) ran on each level of that build. The release build's final layouts are byte for byte those from which the figures of the README and of runs/ were taken (the DEF of each level compared equal).

The design is not signed off. The slice is; the top has three listed misses.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Contents
   * - RTL and testbench
     - rtl/, tb/, models/ (the memories' models), frozen at 834d797 apart from assertions
   * - Constraints and limits
     - constraints/, signoff/ (the locked limits, the sign-off configuration and the pending list)
   * - Flow
     - flow/, tools/ and the make files; the slice as a comb of upright memories over a 34 um band, the top with the H-tree drawn as fixed wires
   * - Hand-off views
     - built by ``make handoff`` into build/handoff: GDS, LEF, Liberty, netlists, SPEF, standalone SDC and the H-tree scripts (doc/integration.rst)
   * - Documents
     - doc/plan.rst (specification), doc/interface.rst, doc/budgets.rst, doc/design_review.rst, doc/integration.rst, this note, and runs/

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - ``make signoff``
     - ``signoff run --release``
   * - Slice
     - SIGNOFF PASS, 28 checks pass
     - SIGNOFF PASS, 28 checks pass
   * - Top
     - SIGNOFF OPEN, 26 checks pass; open: IR drop, DRC, electrical
     - SIGNOFF FAIL, 26 checks pass; failed: IR drop, DRC, electrical

The project's own checks in the same run pass: flat timing in both modes at SS and FF, the tap and cross-slice hold report, the scan shift through all 25 chains and the four-state reset check. The figures are in runs/release_1_0.rst.

Listed misses
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Miss
     - Figure
     - Cause
   * - Aspect
     - 5.9:1 (731.5 x 124.7 um) against about 18:1
     - The upright 84 um partial-sum memory and the 34 um logic band set the slice's height; utilization stays at 52%.
   * - Top IR drop
     - VDD 5.36%, VSS 5.97% against 2%
     - The margin rows above and below the slices are fed through their rails, one M4 strap a net and the continued slice straps; every margin row drops about 1.7% and 3.7%, and clusters of clock buffers and repeaters over slices 1 and 2 reach the worst.
   * - Top slew
     - 11 pins over 0.32 ns at SS, worst 0.373 ns
     - Single repeater stretches of about 300 um that climb between the margins.
   * - Top DRC
     - 146 M7.W.3 and 4 M4.AUX.3 on 193 of 962 windows
     - The grid's M5-to-M8 stacks along the slices' edges, and the margin straps' ends at slice 2's east edge.
   * - Skew budget, top subtrees
     - up to 73.9 ps (SS) from the slice's mean against 20 ps
     - The insertion step matches each tap's mean latency to the slice's, not its spread; the overall skew of 89.3 ps meets its 100 ps.

Not checked: DRC outside the sampled windows (42 of 208 on the slice, 193 of 962 on the top); every timing and power figure through a memory rests on its typical-only view.

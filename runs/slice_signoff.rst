Slice sign-off, first whole run
===============================

This is the first whole sign-off of ``greip_slice``, on the final layout
described in the record of the slice to GDS (``6_final.def`` and
``6_final.gds``) and the synthesized netlist. The sign-off configuration names no LEF for the
memories, so sign-off reads the kit's views, while the layout was routed on
the run-time views with 0.1 um of M4 clearance at the pin edge. The run took
18 min 21 s on 8 threads. It was started on an idle machine (load 1.2,
43 GB free), and about 5 GB were in use whenever memory was looked at.

::

    signoff run signoff/greip_slice.toml -j 8 --out build/flow/slice/signoff_full

The slice was built again afterwards, once the scan stitch joined its port and
hop buffers to the grid. That run gave a DEF equal byte for byte to the one
judged here (SHA-256 ``724d718a...``), and the GDS was streamed again from it.

Verdict
-------

The slice is not signed off. Twenty-five checks pass, routing and slack fail,
and the record check cannot run. The excerpt below is the verdict and every
failing item as the run printed them::

    FAIL  slack        32 of 36 items passed, 158 s
            fail setup/func/SS: -0.2435 ns (at least 0), scan_in[1] to u_lanes.weight_word[85]$_DFF_P_/SI; 17 of 9899 endpoints miss, by 0.9628 ns in all
            fail setup/func/TT: -0.047922 ns (at least 0), scan_in[1] to u_lanes.weight_word[85]$_DFF_P_/SI; 4 of 9899 endpoints miss, by 0.1157 ns in all
            fail output_hold/func/FF: -0.004186 ns (at least 0), u_psum.read_newer[5]$_DFF_P_/QN to scan_out[0]; 2 of 137 endpoints miss, by 0.00655 ns in all
            fail output_hold/shift/FF: -0.004186 ns (at least 0), u_psum.read_newer[5]$_DFF_P_/QN to scan_out[0]; 2 of 137 endpoints miss, by 0.00655 ns in all
    FAIL  routing      5 of 10 items passed, 638 s
            fail rules/Corner_Spacing/M4: 299 in .../routing/violations.txt: VDD and _04595_ at 232.819 17.796 um, ...
            fail rules/Lef58EolKeepOut/M4: 4 in .../routing/violations.txt: _04588_ and inst:u_feature.g_buffer[1].u_memory.u_macro at 230.803 17.832 um, ...
            fail rules/Lef58SpacingEndOfLine/M4: 49 in .../routing/violations.txt: VDD and _05102_ at 227.358 57.540 um, ...
            fail rules/Metal_Spacing/M4: 1223 in .../routing/violations.txt: VDD and _04589_ at 231.180 17.796 um, ...
            fail rules/Short/M4: 1977 in .../routing/violations.txt: _04588_ and inst:u_feature.g_buffer[1].u_memory.u_macro at 230.827 17.820 um, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for greip_slice: run once with --record, and commit it
    SIGNOFF FAIL greip_slice (not signed off): 25 passed; failed: routing, slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Items
     - Figures and notes
   * - lock, design, structure, size
     - pass
     - 2, 14, 6, 2
     - 16,672 logic cells of the 52,000 planned
   * - bench, coverage, mutants, gatesim
     - pass
     - 13, 3, 2, 20
     - lines 100 %, branches 99.0 %, mutants 93.3 % (control 85 %)
   * - equiv, rtl
     - pass
     - 6, 6
     - compared with ``scan_en`` and ``test_mode`` low, scan outputs left out
   * - crossings
     - pass
     - 2
     - no crossing
   * - placement, macros, grid
     - pass
     - 4, 15, 7
     - die 276.156 x 66.96 um, 22,112 placed cells
   * - routing
     - fail
     - 5 of 10
     - 3,552 markers on M4, no open and no short in the trace
   * - power, ir
     - pass
     - 3, 2
     - 67.2 mW (59.2 mW in the memories), drop 0.31 %
   * - drc, lvs
     - pass
     - 3, 7
     - memories as black boxes; the deck ran on 40 of 196 windows
   * - corners, parasitics, clocks, electrical
     - pass
     - 11, 3, 10, 13
     - latency 252 ps at SS, skew 26 ps
   * - slack
     - fail
     - 32 of 36
     - setup -243.5 ps at SS, hold -4.2 ps at FF
   * - sdc, constrained, exceptions
     - pass
     - 20, 19, 3
     - 20,058 timed endpoints
   * - record
     - error
     - 0 of 1
     - no row for the slice yet
   * - frozen, antenna, rebuilt, levels, goals, faults
     - n/a
     -
     - nothing listed, or no antenna rules in the kit

Routing against the kit's memory views
--------------------------------------

Every routing marker lies on M4 at a memory's pin edge: 1,917 at the south
row (y = 17.8 um), 1,179 at the north row (y = 49.2 um) and 456 at the
holding memories (y = 57.5 um). They are the pin wires and vias that the
router placed in the 0.096 um that the run-time views clear of obstruction
and the 0.144 um that they clear of supply stripes. In the kit's views that
metal is obstruction and ``VDD`` or ``VSS``.

.. list-table::
   :header-rows: 1

   * - Rule on M4
     - Against the memory obstruction
     - Against the memory supply stripes
   * - Short
     - 1,977
     - 0
   * - Metal_Spacing
     - 32
     - 1,191
   * - Corner_Spacing
     - 0
     - 299
   * - Lef58SpacingEndOfLine
     - 0
     - 49
   * - Lef58EolKeepOut
     - 4
     - 0

This is the open memory view decision, and sign-off shows it as expected.
The macros check passes with no difference from the LEF that the layout was
made with, which it takes to be the kit's, so the mismatch shows in routing
alone. The failure goes away only if the memories are built to the run-time
views (and the configuration names them) or the floorplan no longer turns
the memories (the taller strip of the floorplan plan).

Scan inputs in the functional mode
----------------------------------

The five worst setup misses at SS run from ``scan_in`` to the ``SI`` pin of
each chain's first flip-flop (-243.5, -224.6, -201.8, -167.7 and
-112.6 ps). The other twelve of the 17 miss by 12.6 ps in all, and the
flow's own timing of the functional mode at SS shows only the five. The
functional mode holds ``scan_en`` low, but the timer still checks ``SI``
against the 660 ps input budget in one cycle. The flow closes the slice in
the ``flow`` mode, where the scan inputs have ten cycles for setup, so hold
repair padded them without a setup bound::

    0.6600    0.9334 v input external delay
    0.0375    0.9747 v scan_buffer_scan_in_1_/Y (HB1xp67_ASAP7_75t_R)
    0.0830    1.0577 v hold2510/Y (HB3xp67_ASAP7_75t_R)
    ...  (six more delay cells)
    0.0001    1.4307 v u_lanes.weight_word[85]$_DFF_P_/SI (SDFHx2_ASAP7_75t_R)
             -0.2435   slack (VIOLATED)

The same path holds at FF with 50.8 ps to spare in the flow's timing, so
removing delay cells buys about 130 ps at SS, not the 243 ps missing. At
-90 ps the path needs about 126 ps at FF, which is 290 to 330 ps at SS in
buffers or delay cells, and the 660 ps budget leaves 254 ps. The Test section of the port budgets
assumes that a flip-flop checks its scan input only while ``scan_en`` is
high, which is not how sign-off times it. The scan input budget of the functional mode, and the
``flow`` mode's ten cycles for ``scan_in``, need to be settled together.

Scan outputs at FF
------------------

``scan_out[0]`` (-4.2 ps) and ``scan_out[4]`` (-2.4 ps) miss hold at FF in
both modes, and the other three pass by 0.5 to 5.7 ps. The cause is the
window described in the record of the slice to GDS. The 660 ps output budget
leaves 270 to 285 ps at SS, and the delay that -90 ps needs at FF costs 2.3
to 2.6 times as much at SS. Sign-off reads these paths 10 to 14 ps better than the
flow's report, in which all five miss by 6.8 to 15.9 ps. The two pick
different reference registers for the port budgets at FF
(``u_psum.read_older[87]`` in sign-off, 126.7 ps, against
``u_lanes.weight_word[64]`` in the flow's report, 147.0 ps). The flow's
report reads the constraints before it propagates the clocks and loads the
parasitics, so its reference is not chosen on the clock arrivals that it
then times with. In sign-off's timing the scan outputs keep at least 57.9 ps
of setup at SS (the worst output at SS is ``feat_rd_data[14]``), so a few ps
of padding fit.

What to fix first
-----------------

1. Settle the memory view, because it decides whether routing can pass at
   all, and then route and sign off on the same LEF.
2. Settle the scan input budget in the functional mode and make the flow
   mode time ``scan_in`` the same way. The slice then has to be run again,
   and 17 endpoints and 243 ps are at stake.
3. Pad ``scan_out[0]`` and ``scan_out[4]`` by about 5 ps at FF after
   routing, or end those chains on a flip-flop with a light load, and check
   their setup at SS. The flow's report should read the constraints once the
   clocks are propagated, so that its port figures come nearer sign-off's.
4. Add the slice's row to ``runs/signoff.csv`` with a ``--record`` run once
   the rest passes.

Not checked
-----------

The deck ran on 40 of the die's 196 windows, chosen by seed. The memories
have no layout, so DRC and LVS take them as their LEF pins, and ASAP7 has no
LVS deck (the GDS's metal was traced to the cells' pins). Memory paths are
timed on typical views with a doubled derate, and memory power is the
configured figure. No ``--record`` run was made.

Slice to GDS with the new port budgets
======================================

The slice was run again from synthesis after the pixel input budget fell to
350 ps and the ``rst_n`` budget to 300 ps, with the minimum budgets by
corner (the flow repairs at -90 ps). It went through the clock tree, repair
at both corners, global and detailed routing, filler cells, the final report
and the GDS. The layout still reads the run-time memory views with 0.1 um of
M4 clearance at the pin edge (see the R90 memory trial).

::

    make -f flow/flow.mk slice-route     # from synthesis, 1 min 49 s on 8 threads
    make -f flow/flow.mk slice-final     # filler cells, final report, GDS, picture, 42 s
    make -f flow/flow.mk slice-views     # abstract and timing views from 6_final, 20 s

Synthesis gave 16,686 cells with 4,587 flip-flops. The core is 273.996 um
wide at 52 % (it was 273.834 um), so the die and the abstract are now
276.156 x 66.96 um, and the top's floorplan follows that width.

Results
-------

Each corner is reported in a run of its own on extracted parasitics, with
that corner's own minimum port budget (-115 ps at SS, -90 ps at FF). The
earlier column is the 24-lane run of the slice route record, with the old
budgets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old budgets, detailed route
     - New budgets, ``6_final``
   * - setup WNS / TNS SS (ps)
     - +7.3 / 0
     - +1.2 / 0
   * - setup WNS FF (ps)
     - +177.7
     - +174.1
   * - hold WNS / TNS SS (ps)
     - -11.2 / -21
     - +40.5 / 0
   * - hold WNS / TNS FF (ps)
     - -37.1 / -2,756
     - -15.9 / -57.0
   * - ends that miss hold at FF
     - 194 behind ``rst_n``, 11 pixel inputs
     - 5 (``scan_out[4:0]``)
   * - register clock latency SS / FF (ps)
     - 253 to 278 / 138 to 157
     - 258 to 286 / 139 to 157
   * - register skew SS / FF (ps)
     - 25 / 19
     - 28 / 18
   * - cells (no taps or fill)
     - n/a
     - 22,112
   * - hold buffers
     - 3,254
     - 3,693
   * - hold buffer area (um2, share of cells)
     - 248.6 (7.1 %)
     - 274.4 (7.8 %)
   * - global route overflow (tracks)
     - 175 over derated capacity, 0 over tracks
     - 164 over derated capacity, 0 over tracks
   * - utilization
     - 54.5 %
     - 54.6 %
   * - router violations
     - 0
     - 0

The repair stages read the same way: after the clock tree the FF hold WNS was
-13.4 ps (TNS -24.2), after global routing -13.6 ps (TNS -39.8), with 2,729
and then 3,693 hold buffers.

The shorter budgets did what they were meant to do. ``rst_n`` and the pixel
inputs now have the setup window at SS to take the delay cells that FF hold
needs, and every register and port path but the scan outputs meets hold at
both corners.

Scan outputs
------------

The five misses left are the scan chain outputs, each the last flip-flop's
``QN`` through the port buffer, against the 660 ps output budget and the
-90 ps minimum at FF::

    scan_out[4]  FF hold  -15.9   SS setup +31.0
    scan_out[0]  FF hold  -15.5   SS setup +43.3
    scan_out[1]  FF hold  -10.2   SS setup +38.3
    scan_out[2]  FF hold   -8.7   SS setup +39.1
    scan_out[3]  FF hold   -6.8   SS setup +24.2

At SS the launching register is clocked about 50 ps after the reference
register's early clock, half of it from the 5 % derates on the two whole
latencies, which share no clock path. That leaves 270 to 285 ps at SS for
clock-to-output and delay, against the 110 to 116 ps that FF hold asks for.
Delay cells and buffers are 2.3 to 2.6 times slower at SS late than at FF
early, so a path that holds at FF takes 250 to 300 ps at SS, and the window
only just holds it. At global route the estimate gave these paths 1 to
27 ps of setup slack, so hold repair left them as they were. The chain end of
``scan_out[4]`` also drives three functional loads (8.6 fF), which makes its
clock-to-output 137.5 ps at SS. Sign-off reads these paths 10 to 14 ps better
than the flow's report (see the slice sign-off record), and there only
``scan_out[0]`` and ``scan_out[4]`` miss.

Finish
------

Filler cells are placed after detailed routing, ``FILLER`` and ``FILLERxp5``
in both thresholds (242,057 of them). The platform's list also has decap
cells, whose M1 shapes, placed after routing, can break spacing to the
router's M1, so the flow gives the filler step its own list. ASAP7 has no
metal fill rules in the platform, so the fill step copies the routed
database. The final report writes ``6_final.odb``, ``.def``, ``.v``, ``.sdc``
and ``.spef``, and KLayout merges the GDS from the DEF and the cells' GDS.
The memories have no GDS in the kit and stay empty cells, by
``GDS_ALLOW_EMPTY = fake.*``::

    [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
    [WARNING] LEF Cell 'fakeram_256x64' ignored. Matches GDS_ALLOW_EMPTY.
    [WARNING] LEF Cell 'fakeram_256x128' ignored. Matches GDS_ALLOW_EMPTY.

The files are in ``build/flow/slice/results/asap7/greip_slice/base/``
(``6_final.odb``, ``6_final.def``, ``6_final.gds``), the names that the
slice's sign-off configuration gives for ``def`` and ``gds``. The
configuration names no ``odb``, because sign-off reads the layout from the
DEF. The abstract and the three timing views now come from ``6_final``
(``SLICE_VIEW_STAGE``), and the routed picture is
``build/flow/slice/reports/asap7/greip_slice/base/greip_slice_routed.png``.

The final report's drop analysis notes that seven memory supply pins on
each net have metal that no wire or via reaches. The worst is a holding
memory's pin, with 84 % of its metal unreached, probably because the straps
are cut in front of that memory's pin edge. Sign-off's grid and drop checks
passed.

Not checked
-----------

Hold at the typical corner was not reported by the flow (sign-off timed it).
The equivalence proof of the flow was not run on this placement; sign-off's
own proof passed. No decap is in the slice. The scan outputs are not closed.

Slice through placement
=======================

The first run of the slice on its own RTL, through the floorplan, the scan
swap, global placement, the chain stitch, repair and detailed placement. It
fixed the slice's size and checked the floorplan rules on a placed layout.

Sizing
------

The die is sized so that standard cells, taps and memories fill 52 % of the
core at the floorplan, with the core 64.8 um (240 rows) high.

.. list-table::
   :header-rows: 1

   * - Part, as placed at the floorplan
     - Area (um2)
   * - standard cells, the scan flip-flops among them
     - 2,386
   * - taps and end caps
     - 52
   * - memories (seven, by their LEF outlines)
     - 6,180
   * - total
     - 8,618

Synthesis then gave 13,614 standard cells (2,111 um2) with 3,698 flip-flops,
and the scan flip-flops add 270 um2. 8,618 um2 / 0.52 / 64.8 um gives a core 255.75 um wide, rounded up
to 255.96 um (4,740 sites). With 1.08 um margins for the supply ring the die
is 258.12 x 66.96 um. The width follows the RTL, which grew from 3,429 to
3,698 flip-flops while the floorplan was drawn, and the floorplan check fails
once utilization leaves 51 to 53 %.

Results
-------

Timing is at the slow corner with the constraints' 5 % derates and 30 ps of
setup uncertainty, on ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - utilization at the floorplan
     - 52.0 %
   * - utilization after placement
     - 52.6 %
   * - setup WNS / TNS
     - +33.2 ps / 0 ps
   * - hold WNS (before the clock tree)
     - -102.4 ps
   * - global placement overflow
     - 0.099
   * - placed cells (taps aside)
     - 14,903
   * - SLVT share
     - 0 %
   * - scan chains
     - 932, 933, 933, 933 flip-flops
   * - placed netlist against the RTL, scan_en held low
     - equivalent
   * - run time on 8 threads
     - 60 s, and 7 s for the equivalence

These figures are from the RTL of 3,731 flip-flops, which came in after the
sizing; the utilization at the floorplan stayed at 52.0 %. The worst setup
path runs from ``u_lanes.sum_group[0]`` to ``u_psum.completed[119]``, with
thresholds LVT and RVT only, so no SLVT was needed. Hold is not repaired
before the clock tree, and its figure reflects the 115 ps minimum port
budgets. The floorplan check passed with no failure on the floorplan and the
placed DEF, and the constraints' early sign-off run (taps, constraints,
exceptions) passed on the placed DEF.

A first clock tree run on the same database took the post-tree hook as
planned: setup WNS went from +6.9 to +27.7 ps, and hold repair stopped at its
buffer limit (3,392 buffers, 3.6 % of area) with hold WNS -138.6 ps, the worst
on ``u_ingest.arrival_data[79]`` behind the pixel inputs. The delay cells that
the platform bars (``*xp*``) were not freed for it.

Notes
-----

The flow's report and the check read the layout as DEF. The scan_en tree came
out of repair with 201 nets and at most 44 loads on one. Routing was not run:
with the kit's memory views the router finds no pin access on the turned
memories (see the R90 memory trial). No sign-off run was made.

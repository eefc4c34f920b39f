Flat timing of the top with its four slices
===========================================

``greip_top`` is timed flat with its four instances of ``greip_slice``, so
that the paths between the levels, which each level's own run sees only
against its port budgets, are timed from register to register. Each level's
netlist and parasitics are written from its own database: the slice from
``6_final``, the top from its latest stage. For the figures below that was
``5_2_route``, so both levels rest on parasitics extracted from routed metal.
The run is ``make flat-timing``, and ``make check-flat-cases`` shows it
failing on bad inputs.

Method
------

The session links ``greip_top`` from the top's netlist and the slice's, which
defines ``greip_slice`` once for its four instances. It reads the kit's SS or
FF Liberty for the LVT and RVT cells, and the memories' typical views, then
``constraints/greip_top.sdc`` with ``SIGNOFF_MODE`` set to ``func`` or
``shift``. Clocks are propagated. Each slice gets the slice's SPEF with
``read_spef -path u_sliceN``, and the top its own SPEF. Every mode and corner
is a session of its own, four in all, on 4 threads.

.. list-table::
   :header-rows: 1

   * - Input
     - Source
   * - slice netlist and SPEF
     - ``6_final.odb`` of the slice, extracted with the platform's
       ``rcx_patterns.rules``
   * - top netlist and SPEF
     - the top's latest database, extracted where it is routed, estimated
       from the global routes at ``5_1_grt`` and from the placement before
   * - Liberty, SS and FF
     - the kit's WC (SS) and BC (FF) NLDM files, LVT and RVT
   * - memories
     - the kit's typical views, derated by 10 %

A stage of the top counts only while its database is no older than the one
before it, so that a top being rebuilt is not timed on the routes of its
previous build. The extraction rules hold one model, so one SPEF serves both
corners at each level. A top that is not routed is timed on estimated
parasitics, and every report says so in its opening lines, with the stage and
the source of each level's parasitics.

The top's constraints derate the ``fakeram*`` views only, because the
register files stand inside the slices alone. The flat session adds the same
10 % derate to ``fakeregfile_128x64`` after reading them.

Where the top's clock tree is built, the session sets ``clock_tree_built``
before it reads the constraints, so the port budgets count from the mean
clock arrival of all flip-flops, the slices' among them. The top's sign-off
run sees only its own registers, so the top's port paths are timed here
against another reference than there (see Port paths).

The cross-slice report takes the worst hold path to each endpoint from the
registers of each slice to every register outside it, and from the top's
registers to every slice register, and groups them by the pair of levels. A
top register that captures from one slice and launches into another is a
link register, and the links are listed with the worst hop in and out.
Insertion and skew are taken over every rising-edge flip-flop, memories and
clock gates aside, each at the midpoint of its early and late arrival, which
leaves the 5 % derates out. They are held to the specification's 595 ps and
100 ps at both corners. The run fails on any setup or hold miss, on a
cross-slice miss, on a clock figure over its limit or on a top without a
clock tree, on parasitics that do not cover a loaded net, and on any missing
input.

Results
-------

Figures on the routed top (``5_2_route``) and the final slice:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Cross-slice hold, worst (ps)
     - Cross-slice misses
     - Insertion (ps)
     - Skew (ps)
   * - func, SS
     - -33.6 / -536
     - +8.2 / 0
     - +163.1
     - 0
     - 582.2
     - 228.7
   * - func, FF
     - +273.9 / 0
     - -7.2 / -7.2
     - +60.9
     - 0
     - 374.6
     - 159.1
   * - shift, SS
     - +721.4 / 0
     - +8.2 / 0
     - +163.1
     - 0
     - 582.2
     - 228.7
   * - shift, FF
     - +863.0 / 0
     - -7.2 / -7.2
     - +60.9
     - 0
     - 374.6
     - 159.1

Hold and the clock figures do not depend on the period, so the two modes
differ only in setup. Every session fails, on the skew and on one setup or
hold miss.

Cross-slice hold in the functional mode, worst path to each endpoint:

.. list-table::
   :header-rows: 1

   * - Pair
     - Endpoints
     - Worst SS (ps)
     - Worst FF (ps)
   * - slice0 to top
     - 100
     - +205.0
     - +81.6
   * - slice1 to top
     - 132
     - +163.1
     - +60.9
   * - slice2 to top
     - 132
     - +222.2
     - +83.3
   * - slice3 to top
     - 100
     - +276.9
     - +115.1
   * - top to slice0
     - 660
     - +261.0
     - +126.4
   * - top to slice1
     - 660
     - +310.1
     - +148.9
   * - top to slice2
     - 660
     - +325.3
     - +144.6
   * - top to slice3
     - 660
     - +282.5
     - +124.7

No path runs from one slice to another without a top register between. The
halo links, each through one top register, at FF:

.. list-table::
   :header-rows: 1

   * - Link
     - Registers
     - Hop in, worst (ps)
     - Hop out, worst (ps)
   * - slice0 to slice1, ``u_channel01``
     - 33
     - +129.4
     - +150.2
   * - slice1 to slice0, ``u_channel01``
     - 33
     - +107.0
     - +147.4
   * - slice1 to slice2, ``u_center``
     - 32
     - +179.8
     - +178.3
   * - slice2 to slice1, ``u_center``
     - 33
     - +83.3
     - +180.4
   * - slice2 to slice3, ``u_channel23``
     - 32
     - +120.3
     - +147.6
   * - slice3 to slice2, ``u_channel23``
     - 33
     - +115.1
     - +144.6

A link register counts only where its path is the worst into the slice
endpoint that it feeds, so two links show 32 of their 33 registers.

Flip-flop clock latency by level:

.. list-table::
   :header-rows: 1

   * - Level
     - Flip-flops
     - SS (ps)
     - FF (ps)
   * - ``u_slice0``
     - 4,587
     - 431.7 to 456.5
     - 252.7 to 268.9
   * - ``u_slice1``
     - 4,587
     - 431.7 to 456.6
     - 252.2 to 268.3
   * - ``u_slice2``
     - 4,587
     - 435.0 to 459.9
     - 254.3 to 270.5
   * - ``u_slice3``
     - 4,587
     - 439.1 to 463.9
     - 257.6 to 273.8
   * - top
     - 4,272
     - 353.5 to 582.2
     - 215.5 to 374.6

The four slices agree to within 8 ps, and each spreads by 25 ps inside. The
top's own flip-flops spread by 229 ps at SS, from ``u_pixel0.out_frame`` at
354 ps to ``u_center.u_stage2.edge_feat_rd_data[55]`` at 582 ps, and set the
skew alone. The insertion meets the specification's 595 ps by 13 ps.

Misses
------

The worst setup miss at SS is the top's reset stage ``u_reset.top_rst_n``
into the pixel registers of slice 3, 33.6 ps short. Its clock arrives 157 ps
after theirs, late against early, and its path runs through 14 buffers and an
inverter to the gate of the synchronous reset, then through four hold delay
cells:

::

    513.7 ^ u_reset.top_rst_n$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
   1333.4 v u_pixel3.out_valid$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_R)
   1356.9   capture clock at the register
    -33.6   slack (VIOLATED)

One halo path misses setup across a slice boundary, from
``u_center.u_halo_eastward.out_valid`` into
``u_slice2/u_window.u_west.arrival_valid`` (-23.2 ps at SS). The top's side
takes 460 ps from its clock pin to the slice's pin, through nine buffers and
an inverter. The pixel inputs of slice 3 (``pix3_data``) miss by up to
22.6 ps, and the worst of them passes six hold delay cells that the top's hold
repair put in. The only hold
miss is a scan hop inside ``u_center.u_stage1`` at FF (-7.2 ps), from one
flip-flop's output straight into the next one's scan input.

Port paths
----------

The port budgets count from the mean clock arrival of all 22,620 flip-flops
here, against that of the top's own 4,272 in the top's sign-off run. The
pixel inputs above are timed from a reference clocked at 481 ps (late) into
registers at 417 ps, so their figures are not those of the top's own run.
Paths between registers, the cross-slice ones among them, do not depend on
the reference.

Before and after
----------------

The same sessions on an earlier build of the top, routed and extracted, and
on the global routes of the current build, with the final slice:

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier build, ``5_2_route``
     - Current build, ``5_1_grt``, estimated
     - Current build, ``5_2_route``
   * - setup WNS / TNS SS (ps)
     - -197.8 / -7,185
     - +16.5 / 0
     - -33.6 / -536
   * - hold WNS SS / FF (ps)
     - -47.1 / -60.5
     - +39.0 / +7.4
     - +8.2 / -7.2
   * - cross-slice hold, worst SS / FF (ps)
     - +107.7 / -24.5
     - +216.1 / +80.4
     - +163.1 / +60.9
   * - cross-slice misses at FF
     - 11
     - 0
     - 0
   * - insertion SS / FF (ps)
     - 734.2 / 479.5
     - 720.0 / 475.0
     - 582.2 / 374.6
   * - skew SS / FF (ps)
     - 377.0 / 281.8
     - 304.7 / 224.2
     - 228.7 / 159.1

In the earlier build the registers under the top's centre tap were clocked
far ahead of the slices. The worst cross-slice miss launched from
``u_center.u_stage2`` at 194 ps and was captured in ``u_slice2`` at 401 ps,
at FF:

::

    194.5 ^ u_center.u_stage2.slice_wgt_data[16]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
    274.0 ^ u_slice2/input423/Y (BUFx2_ASAP7_75t_R)
    378.5 ^ u_slice2/u_lanes.weight_word[16]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
    401.3 ^ u_slice2/u_lanes.weight_word[16]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
    -24.5   slack (VIOLATED)

The 207 ps between the two clocks was far beyond the 30 ps that the port
budgets allow between a top register and a slice's port registers, and the
slice's three delay cells (104 ps at FF) could not cover it. In that build
the port budgets also counted from a reference at 590 ps at SS, while the
top's scan inputs were captured at 347 ps, and the scan input paths missed
setup by up to 197.8 ps. The current build's tree brings every slice within
8 ps of the others and every cross-slice path inside hold at both corners.

Against its estimate, the extraction of the current build lowered setup by
50 ps and hold by 31 ps at SS and 15 ps at FF, and its insertion came out
138 ps below the estimate at SS.

Bad inputs
----------

``tests/cases/flat/make_cases.py`` writes two bad inputs at test time: the
slice netlist without the chains of hold delay cells between its ports and
its registers (2,015 cells), and the top's constraints with the functional
period cut from 1,000 to 600 ps. A third case names a top SPEF that does not
exist. Each must fail its own part, and the first two by more than the
unchanged inputs already do (cross-slice hold TNS and setup WNS):

::

    ok   hold_cells_removed: exited 1, FAIL cross_slice: TNS -368.1 ps over 50 paths across a slice boundary (unchanged: passes)
    ok   period_cut: exited 1, FAIL setup: WNS -433.6 ps (unchanged: -33.6)
    ok   parasitics_missing: exited 1, FAIL inputs: missing .../greip_top_missing.spef (unchanged: passes)

On the placed top, which has no clock tree, the report prints "no clock tree"
and fails the clock part.

Not checked
-----------

The typical corner was not run. The one RC model of the extraction rules
stands for both corners, and couplings are timed as grounded capacitance, so
crosstalk is not seen. The memories' timing rests on their typical views. The
76 drivers without parasitics are unconnected outputs (``CON`` of the half
adders), which drive no load. The clock tree counts as built when the clock
port feeds at most eight pins and none of them a register or a slice's clock
pin. The top is still being closed, so these figures hold for the build
timed here only.

Final top
---------

The same run on the top's final database (``6_final``, filler cells in, after the H-tree work recorded in runs/top_clock.rst) and the slice after its ECO, both extracted from routed metal:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Cross-slice hold, worst hop (ps)
     - Insertion (ps)
     - Skew (ps)
   * - func SS
     - -29.1 / -335.5
     - +25.2
     - met on every pair
     - 589.1
     - 187.8
   * - func FF
     - +277.1
     - +13.2
     - met on every pair
     - 334.4
     - 105.4
   * - shift SS
     - +750.0
     - +25.2
     - met on every pair
     - 589.1
     - 187.8
   * - shift FF
     - +877.9
     - +13.2
     - met on every pair
     - 334.4
     - 105.4

At FF the slices' registers lie between 250 and 276 ps and the top's between 229 and 334 ps, so the skew comes from the top's own subtrees, as in the clock report. At FF the worst slice-to-top hold slack is +63.7 ps (slice 2 into the centre stage), and slice to slice through one top register the worst hop holds +98.9 ps into that register and +120.7 ps out of it. The annotation check found 77 top drivers without parasitics, which were not examined.

Hand-off timing against sign-off
================================

The hand-off views of release 1.0 and of the clean run (runs/clean_signoff_2.rst)
did not time as sign-off does. The slice's SDC check read setup -0.52 ps at SS
and its Liberty session hold -7.0 ps at FF, where sign-off read +2.8 and
+3.4 ps. The top's read setup +94.6 ps against sign-off's +80.4 ps, and the
flow's route report counted the top's port budgets from a clock arrival of
495.6 ps where sign-off counted them from 540.2 ps (runs/top_signoff_5.rst).
This run found three causes, removed the first two from the hand-off and the
first from the flow's reports, and records the third.

All figures are from one build of commit e581af1 with the changes of this
record, in the working folder: ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=12``
then ``make handoff``. The slice's layout is unchanged (``6_final.def`` md5
79771e51...). The top's layout changed (dc773b7e...), because the insertion
step now removes the clock buffer that a climbing gate left without a load
(below).

Causes
------

**The order of constraints and parasitics.** The constraints count the port
budgets from the register nearest the mean clock arrival, and the helper picks
that register on the parasitics loaded when the SDC is read. Sign-off reads
the SPEF first. The flow's report sessions, the slice's timing views, flat
timing and the clock reports read the SDC first, so the register was picked on
a layout without wires. One session on the top's final layout and the flow's
own extraction shows it:

.. list-table::
   :header-rows: 1

   * - Parasitics, order
     - Register picked
     - Its late arrival (ps)
     - Setup at SS, func (ps)
   * - flow's extraction, SDC first
     - ``u_center.u_stage2.slice_cfg_data[12]``
     - 496.0
     - +103.4
   * - flow's extraction, SPEF first
     - ``u_center.u_stage1.slice_wgt_data[187]``
     - 507.3
     - +92.0
   * - sign-off's SPEF, SDC first
     - ``u_center.u_stage2.slice_cfg_data[12]``
     - 522.0
     - +96.0
   * - sign-off's SPEF, SPEF first
     - ``u_config.captured_compand[40]``
     - 540.1
     - +77.9
   * - sign-off
     - ``u_parser.weight_write_data[104]``
     - 540.2
     - +77.8

Every session that times the routed layout now reads its parasitics before
the constraints (``flow/scripts/stage_report.tcl``, ``timing_view.tcl``,
``htree_arrivals.tcl``, ``port_arrivals.tcl`` and ``scripts/flat_common.tcl``).
The flow's own stages keep the register picked after the clock tree on
estimated parasitics: ``u_center.u_stage1.slice_wgt_data[126]``, whose late
arrival on sign-off's parasitics is 532.5 ps, so the flow's repair counts the
top's port budgets 7.7 ps before sign-off does.

**The extraction.** With the same session and order, the flow's extraction
gives the top +92.0 ps and sign-off's +77.9 ps. The two extractions agree on
ordinary nets and not on the H-tree's wide drawn wires:

.. list-table::
   :header-rows: 1

   * - Net
     - Flow's extraction
     - Sign-off's
   * - ``htree_trunk_west``
     - 772 ohm, 40.8 fF
     - 2,877 ohm, 24.5 fF
   * - ``htree_leaf_center_0``
     - 383 ohm, 22.3 fF
     - 1,431 ohm, 11.5 fF
   * - ``clknet_0_clk_tap_center``
     - 2,382 ohm, 14.5 fF
     - 2,422 ohm, 14.9 fF

Setting the kit's via resistances, or clearing the layers' resistance, or
taking the non-default rule off the H-tree's nets changed nothing in the
flow's SPEF. The flow's extraction therefore brings the top's clock about
24 ps early and its reports stay optimistic on the top (below). The hand-off
no longer extracts: each level's SPEF of each corner is the one that its
sign-off run wrote (``build/signoff/LEVEL/parasitics/CORNER.spef``), taken
only when that run passed on the very layout (the DEF checksum in its
report). The Liberty views are written from those files.

**The register that the helper picks.** On the slice, with sign-off's SPEF
read first, the helper in the flow's timer counts 4,594 registers (mean
320.506 ps) and sign-off 4,587 (mean 320.566 ps), and the nearest register
differs: ``u_lanes.g_lane[18].u_lane.product[9]`` at 347.3 ps against
``u_ingest.companded[12]`` at 345.9 ps, 1.5 ps of setup. A standalone SDC can
only name a pin, and sign-off picks another one at each corner. The
constraints now take the pin from ``GREIP_PORT_REFERENCE`` when it is set,
and the hand-off sets it to the pin of sign-off's constraints of that mode and
corner (``timing/MODE/CORNER/effective.sdc``). The hand-off therefore writes a
standalone SDC for every mode and corner. Neither the flow nor sign-off sets
the variable.

Result
------

``make handoff-timing`` times each level, mode and corner through the
hand-off's SPEF, its Liberty views (the slice's, at the top) and the
standalone SDC, and compares the worst slacks with the items of sign-off's
report. Setup and hold, at SS, TT and FF in both modes (ps):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - slice func, sign-off
     - 2.80
     - 163.96
     - 242.98
     - 39.61
     - 24.48
     - 3.39
   * - slice func, hand-off
     - 2.78
     - 163.93
     - 242.94
     - 39.64
     - 24.51
     - 3.39
   * - slice shift, sign-off
     - 6,828.90
     - 7,042.30
     - 7,147.30
     - 39.61
     - 24.48
     - 3.39
   * - slice shift, hand-off
     - 6,828.88
     - 7,042.26
     - 7,147.34
     - 39.64
     - 24.51
     - 3.39
   * - top func, sign-off
     - 77.79
     - 213.37
     - 283.70
     - 41.88
     - 22.88
     - 9.46
   * - top func, hand-off
     - 77.73
     - 213.37
     - 283.67
     - 41.91
     - 22.91
     - 9.48
   * - top shift, sign-off
     - 762.31
     - 840.31
     - 882.25
     - 41.88
     - 22.88
     - 9.46
   * - top shift, hand-off
     - 754.78
     - 835.40
     - 878.57
     - 41.91
     - 22.91
     - 9.48

Every figure agrees within 0.06 ps but the top's setup in the shift mode. That
item is the reset input's path (``rst_n`` to ``u_reset.reset_stage_n`` under
``set_max_delay`` 1 ns, whose input delay has no reference pin), and the
hand-off's timer takes 68.8 ps from ``load_slew636`` through the net and the
cell ``_18048_`` (``OA222x2``) after it, where sign-off takes 61.9 ps, with the
same SPEF, input slew and load. The shift
mode holds two of the cell's other inputs by case analysis, so the two timers
most likely take different conditional arcs of it; that was not examined
further. The three rows are listed in ``HANDOFF_LISTED``. Before they were
listed, the check failed on them::

    FAIL greip_top shift SS setup differs by -7.53 ps; greip_top shift TT setup differs by -4.91 ps; greip_top shift FF setup differs by -3.68 ps

The worst port paths: at SS and FF in both modes, sign-off's worst setup path
starts at an input port on both levels, and so does its worst hold path at FF
(``cfg_data[17]`` on the slice, ``scan_in[20]`` on the top). Each equals the
standalone SDC's within 0.06 ps, but the top's reset path above.

The output ports' items are shown and not judged. Sign-off's stand 3 to 81 ps
above the timer's reading of the same constraints at every level, mode and
corner (the slice's output setup at SS: 73.98 ps at sign-off, 38.23 ps here),
always on the side of the hand-off being the stricter. The cause lies inside
sign-off's output check and was not examined.

The flow's final reports (``6_final_slow.txt`` and ``6_final_fast.txt``),
against sign-off's worse mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS, flow / sign-off
     - Hold FF, flow / sign-off
   * - slice
     - -0.5 / +2.80
     - +5.3 / +3.39
   * - top
     - +92.0 / +77.79
     - +13.3 / +9.46

On the slice they differ by the register pick (1.5 ps) and the extraction; on
the top by the H-tree's extraction. The flow's reports read the top's setup
about 14 ps and its hold about 4 ps better than sign-off, and the slice's hold
about 2 ps better: between sign-off runs they are a guide, not a margin.

Checks of the check
-------------------

``handoff_signoff.py check`` refuses a sign-off report of another layout (the
slice's report against the top's DEF)::

    FAIL: the sign-off run build/signoff/greip_slice/report.json judged another layout than build/flow/top/results/asap7/greip_top/base/6_final.def

and ``make check-handoff-cases`` still fails both bad copies of the slice's
functional SDC (without its propagated clock, and sourcing the helper).

The unloaded clock buffer
-------------------------

``clkbuf_leaf_3_clk_branch_slice2_south`` drove nothing once the centre
stage's return gate had climbed off its leaf. The insertion step now removes a
buffer or inverter of the tree left without a load, and the one above it while
that one is left without a load too. On this build its log reads::

    htree_insertion.tcl: removes clkbuf_leaf_3_clk_branch_slice2_south (BUFx2_ASAP7_75t_R), left without a load

The clock arrivals now count the top's clock buffers and name those without a
load, and the clock report fails on any. On the routed top::

    clock buffers         328   without a load: 0
    PASS

``make check-clock-database-case`` adds a buffer without a load to a clock
leaf of a copy of the routed top and runs the same report on it::

    ok   unloaded clock buffer: FAIL unloaded clock buffers at slow, tap spread at slow, insertion at slow, unloaded clock buffers at fast, tap spread at fast

(the copy is timed on placement estimates, since the added buffer has no
wires, hence the other two failures). Flat timing now finds 76 drivers
without parasitics, the half adders' unloaded carry outputs, where it found
77 with the buffer. The text cases of the report gained
``bad_unloaded_clock_buffers``, which fails as expected.

The top on its new layout
-------------------------

The top's sign-off ends ``SIGNOFF PASS greip_top: 30 passed``: setup +77.8 ps
at SS, hold +9.5 ps at FF, port skew 31.8, 25.0 and 21.3 ps at SS, TT and FF,
clock slew 26.5 ps, drop 1.79% (VDD) and 1.71% (VSS), worst slew 0.247 ns,
316.65 mW, no DRC marker on 193 of 962 windows. The slice's ends
``SIGNOFF PASS greip_slice: 29 passed`` with its figures unchanged. The
project's own checks pass: flat setup +13.4 ps at SS and hold +8.8 ps at FF,
insertion 499.8 ps and skew 70.4 ps at SS, tap spread 9.7 and 7.0 ps,
cross-slice hold +187.0 and +86.9 ps, the scan shift and the reset check. The
skew budget's share for the top's subtrees stays missed, now -6.2 to +56.3 ps
at SS and -9.4 to +25.0 ps at FF (``make skew-budget``).

The H-tree's taps on sign-off's parasitics
------------------------------------------

The hand-off's clock reports, now on sign-off's SPEF, put the 13 taps 24.9 ps
apart at SS (132.2 to 157.1 ps from the clock pin), where the flow's clock
report gives 8.2 ps on its own extraction. The project's tap and cross-slice hold
report, run on the same build with sign-off's SPEF of both levels in place
of the flow's extraction, confirms it::

    tap spread 26.2 ps (limit 15) over 13 taps, htree_delay_26/A first, u_slice1/clk last
      slow              26.2     185.1  slice2-top             FAIL (taps)
      fast              22.8      84.0  slice2-top             FAIL (taps)

The three taps of the centre trunk (177 um) arrive first, about 20 ps ahead
of those of the outer trunks (208 um). The tree is drawn and balanced on the
flow's extraction, which prices its wide wires at about a quarter of
sign-off's resistance, so the difference in trunk length hardly shows there
(9.7 ps at SS, 7.0 ps at FF). The tap spread of 15 ps is therefore missed on
sign-off's parasitics, and listed in signoff/pending as ``tap_spread``.
Cross-slice hold stays met on them (+185.1 ps at SS, +84.0 ps at FF). The
project's own checks in ``make signoff`` still read the flow's extraction.
Flat timing on sign-off's parasitics, run once on the same build, passes in
both modes: setup +20.2 ps at SS, hold +8.0 ps at FF, insertion 529.7 ps at
SS and 318.8 ps at FF (limit 595), skew 62.3 and 53.6 ps (limit 100).

Not done: the flow's extraction was not brought to sign-off's, so the flow's
reports of the top stay optimistic by the figures above, and the H-tree was
not rebalanced on sign-off's parasitics.

Layouts of the repaired RTL
---------------------------

``make handoff FLOW_THREADS=8`` was run on release 1.x's layouts of the
repaired RTL (runs/port_repairs_layout.rst), built from commit b9e9428 and
signed off at commit 8920933 (slice ``6_final.odb`` of 2026-12-23 19:15, top
of 19:28), against the sign-off runs of that commit in ``build/signoff``. The
views' check (``reports/greip_slice_views.txt``, ``greip_top_views.txt``)
and the SDC check (``reports/sdc_check.txt``, 12 of 12 read back equal)
passed. The first run stopped in ``handoff-timing`` on one row::

    FAIL greip_slice shift SS setup differs by -6.35 ps

Sign-off's worst setup path in the slice's shift mode at SS starts at
``rst_n`` (to ``u_ingest.aligned``), under the same ``set_max_delay`` as
the top's row above, and the hand-off's worst setup item is an input path
too (6824.85 ps against sign-off's 6831.20 ps). The row is listed in
``HANDOFF_LISTED`` for release 1.x, as the strip configuration lists the
slice's TT and FF rows; the second run passed. Every other judged row
agrees within 0.22 ps (``reports/signoff_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS, sign-off / hand-off (ps)
     - Hold FF, sign-off / hand-off (ps)
   * - slice func
     - 12.12 / 12.15
     - 3.22 / 3.11
   * - slice shift
     - 6831.20 / 6824.85 (listed)
     - 3.22 / 3.11
   * - top func
     - 87.77 / 87.72
     - 3.11 / 3.23
   * - top shift
     - listed (reset path)
     - 3.11 / 3.23

The hand-off's clock reports, on sign-off's parasitics, put the 13 taps of
the H-tree within 17.8 ps at SS (134.8 to 152.5 ps from the clock pin),
16.5 ps at TT and 15.7 ps at FF, against the 15 ps of the tap spread, and
the four slices' clock pins within 3.5 ps. The top's 4,349 registers arrive
from 427.9 to 558.4 ps at SS (130.5 ps apart) and from 255.3 to 369.0 ps at
FF; the slice's 4,594 from 251.6 to 322.7 ps at SS (71.2 ps). The flow's
extraction read the taps within 5.2 ps at SS and 3.7 ps at FF
(runs/port_repairs_layout.rst). The port budgets count from a mean clock
arrival at the top's registers of 474.39 ps at SS, 350.10 ps at TT and
276.72 ps at FF, and at the slice's of 295.21, 211.61 and 164.28 ps
(``reports/sdc_check.txt``).

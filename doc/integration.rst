Greip-CNN integration notes
===========================

Greip-CNN is delivered as one hardened top, ``greip_top``, with its four slices (``greip_slice``, instances ``u_slice0`` to ``u_slice3``) placed inside it. Chip integration sees only the top's pins, its supplies and the hand-off views listed below. The ports and their protocols are in the Greip-CNN interface document, and the derivation of the port budgets in the Greip-CNN port budgets document.

The layouts that these notes describe are release 1.x's, built from the RTL of commit b9e9428. The slice is the layout of the repaired RTL (runs/port_repairs_layout.rst). The top was laid out again from its clock tree stage on at commit 7b91091, with no spacing rule on the clock trees below the H-tree's taps (runs/clock_rule_layouts.rst). Sign-off figures come from the slice's sign-off run at commit 804e037 and the top's at commit e8ba212 (``build/signoff/LEVEL/report.json``), recorded in runs/clock_rule_layouts.rst (Release 1.x) and runs/signoff.csv. Figures marked *hand-off build* come from ``make handoff`` at commit 6aa3474 on the routed databases that ``build/handoff/manifest.txt`` lists with their dates, the slice's ``6_final.odb`` of 2026-12-23 19:15 and the top's of 2026-12-24 08:51, and each names the report in ``build/handoff`` that holds it. That build is recorded in the same section of runs/clock_rule_layouts.rst. Flat figures come from the project's checks on the same layouts, written to ``build/flat``. The few figures that were not measured again on these layouts name the layout that they come from.

Both levels are signed off: each sign-off ends SIGNOFF PASS. Three of the project's goals stay open and are listed in ``signoff/pending``: the die's aspect, the spread of the H-tree's taps on sign-off's parasitics, and the skew budget's share for the top's clock subtrees.

Placement on the logic die
--------------------------

The block is placed between the column ADC bank to the north and the ISP to the south. Its outline and pins are those of the array's abstract, ``lef/greip_top.lef``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Source
   * - Outline of ``greip_top``
     - 732.452 x 124.740 um
     - hand-off build, reports/greip_top_pins.txt
   * - Outline of ``greip_slice``
     - 151.470 x 121.230 um
     - hand-off build, reports/greip_slice_pins.txt
   * - Slice origins (x), all at y = 1.728 um, R0
     - 6.048, 167.184, 413.856 and 574.992 um
     - top's 6_final.def
   * - Signal pins
     - 555 on M5, on the north and south edges
     - hand-off build, reports/greip_top_pins.txt

Every pixel bus stands on the north edge above the slice that it feeds, so the ADC bank's outputs for columns 0 to 511 go to ``pix0_*`` and so on. The clock, ``rst_n`` and the sequencer pins are at the north centre, the ISP link at the south centre, and the scan pins along the south edge under the chains that they serve.

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 30

   * - Pins
     - Edge
     - Layer
     - x (um)
   * - ``pix0_*``
     - north
     - M5
     - 8.124 to 23.484
   * - ``pix1_*``
     - north
     - M5
     - 169.260 to 184.620
   * - ``seq_data``, ``seq_valid``, ``seq_first``, ``seq_last``, ``seq_ready``
     - north
     - M5
     - 336.252 to 396.252
   * - ``rst_n``
     - north
     - M5
     - 365.436
   * - ``clk``
     - north
     - M5
     - 367.068
   * - ``pix2_*``
     - north
     - M5
     - 415.932 to 431.292
   * - ``pix3_*``
     - north
     - M5
     - 577.068 to 592.428
   * - ``isp_data``, ``isp_valid``, ``isp_ready``, ``isp_first``, ``isp_last``, ``isp_error``
     - south
     - M5
     - 333.132 to 399.372
   * - ``scan_en``, ``test_mode``
     - south
     - M5
     - 367.260 and 367.740
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - 22.716 to 710.700

Supplies
--------

VDD and VSS come in from the stack's power micro-bumps on M9. The block's grid is an M8 and M9 mesh over the whole strip and carries no power on M6 or M7. The M9 straps are 1.6 um wide at a 40 um pitch, VDD and VSS alternating every 20 um, 19 of VDD and 18 of VSS (top's 6_final.def). The abstract carries them as 228 VDD and 234 VSS pin shapes on M9 (hand-off build, reports/greip_top_pins.txt). The slice's supply pins in its abstract are pads on its M5 straps, one under each of the top's M8 straps of the same net, and short pieces where a strap reaches the slice's edge; the top's grid lands its via stacks on them. The M8 straps come in pairs at a 9.828 um pitch, and the top draws one more over the rows beside each slice, VDD to the south and VSS to the north.

The static drop limit of 3% per rail is shared as 2% for the top and 1% for a slice, because the drops of the two levels add. Sign-off measures each level with ideal supplies at its own supply pins, the slice at its M5 straps and the top at its M9 straps. The top's analysis feeds each slice's 67.39 mW (the slice's sign-off power at TT) through its pads. For the slice as the top feeds it, sign-off's own drop check runs on a copy of the routed slice whose only supply pins are the pads under the top's M8 straps (``make slice-pads-ir``, commit ffb497f).

.. list-table::
   :header-rows: 1
   :widths: 14 8 18 8 30 22

   * - Level
     - Rail
     - Drop
     - Limit
     - Worst point
     - Source
   * - ``greip_slice``
     - VDD
     - 0.53% (3.72 mV)
     - 1%
     - ``clkbuf_5_11__f_clk``
     - sign-off, report.json
   * - ``greip_slice``
     - VSS
     - 0.38% (2.68 mV)
     - 1%
     - ``g_hold[0].u_memory.u_macro``
     - same
   * - ``greip_slice`` fed at its pads
     - VDD
     - 0.72% (5.03 mV)
     - 1%
     - ``g_hold[0].u_memory.u_macro``
     - ``make slice-pads-ir``, runs/clock_rule_layouts.rst
   * - ``greip_slice`` fed at its pads
     - VSS
     - 0.81% (5.66 mV)
     - 1%
     - ``g_hold[1].u_memory.u_macro``
     - same
   * - ``greip_top``
     - VDD
     - 1.79% (12.6 mV)
     - 2%
     - ``u_weight_store.g_bank[2].u_memory.u_macro``
     - sign-off, report.json
   * - ``greip_top``
     - VSS
     - 1.82% (12.8 mV)
     - 2%
     - ``u_center.u_stage1.slice_wgt_data[36]``, in the south margin rows
     - same
   * - Top and pad-fed slice
     - VDD
     - 2.51%
     - 3%
     - those above
     - sum of the rows above
   * - Top and pad-fed slice
     - VSS
     - 2.63%
     - 3%
     - those above
     - same

Both levels meet their shares, and their sum with the slice fed at its pads meets the 3% of each rail. The project's own drop analysis (``make slice-ir``) reads the same pad-fed copy at 1.31% (VDD) and 1.16% (VSS), well above sign-off, and is not used against the limits. The top's margin rows above and below the slices are fed from an M8 strap over each margin.

Clock
-----

``clk`` enters on the north edge at x = 367.068 um and drives the block's own H-tree. The chip's clock tree ends at that pin, and the views carry no source latency. The tree is one-dimensional. Three root buffers at the north centre drive a trunk each, west and east to a node in the outer channels and one folded inside the top region. Each trunk ends in three leaf buffers, and each of the nine leaves ends at a slice's clock pin with a tap of the top beside it, or at a tap of the top alone. The top's registers have trees of their own below its taps. The taps in the table below are the loads at the ends of the leaves, the four slices' clock pins and the first buffer of each of the top's nine taps.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Source
   * - Arrival at the 13 taps, from the clock pin
     - 132.0 to 152.1
     - 108.1 to 126.6
     - 93.1 to 110.5
     - hand-off build, reports/greip_top_CORNER_clock.txt
   * - Spread of the tap arrivals (limit 15, listed miss)
     - 20.1
     - 18.5
     - 17.4
     - same
   * - Spread of the tap arrivals, flat on the flow's extraction (limit 15)
     - 7.2
     - not run
     - 5.5
     - flat timing, tap_hold.txt
   * - Slice's own latency, its clock pin to its registers
     - 251.6 to 322.7
     - 185.9 to 233.2
     - 149.0 to 184.9
     - hand-off build, reports/greip_slice_CORNER_clock.txt
   * - Top's own registers, from the clock pin
     - 425.3 to 507.7
     - 318.6 to 394.1
     - 253.6 to 324.9
     - hand-off build, reports/greip_top_CORNER_clock.txt
   * - Mean arrival at the top's 501 port registers, sign-off
     - 473.8
     - 349.3
     - 275.9
     - sign-off, report.json
   * - Insertion, clock pin to any register, flat (limit 595)
     - 477.2
     - not run
     - 279.2
     - flat timing, summary.txt
   * - Skew over all 22,692 registers, flat (limit 100)
     - 71.2
     - not run
     - 55.3
     - flat timing, summary.txt

Flat timing drives ``clk`` through the constraints' ``BUFx2_ASAP7_75t_R``, which the hand-off sessions leave out, and reads the taps at 154.0 to 161.2 ps at SS and 85.1 to 90.6 ps at FF (flat timing, tap_hold.txt). At both corners ``u_slice1/clk`` is the latest tap. The top's sign-off passes its clock checks with a register skew of 68.2 ps, the port registers within 27.2 ps of their mean at SS, 23.3 ps at TT and 21.0 ps at FF (limit 50), and a clock slew of 26.3 ps at the registers at TT (sign-off, report.json).

The hand-off's clock figures above are on sign-off's parasitics, and the flat ones on the flow's extraction, which prices the H-tree's wide wires at about a quarter of sign-off's resistance (measured on release 1.1's tree, runs/handoff_timing.rst). On sign-off's parasitics the three taps of the centre trunk (``htree_delay_22``, ``htree_delay_26`` and ``htree_delay_31``) arrive first, 132.0 to 133.0 ps at SS, and those of the outer trunks at 144.6 to 152.1 ps, the last being ``u_slice1/clk`` and ``htree_delay_13``. The taps therefore spread over 20.1 ps at SS and 17.4 ps at FF against 15 ps, a miss listed in ``signoff/pending`` as ``tap_spread``. The four slices' clock pins arrive within 3.0 ps of each other at SS (hand-off build, reports/greip_top_CORNER_clock.txt). On the flow's extraction the top's clock report after routing (``5_2_route_clock_report.txt``) puts the taps within 5.7 ps at SS and 4.1 ps at FF. Flat timing was not run on sign-off's parasitics for these layouts.

The skew over all registers meets its 100 ps at both corners. At SS it runs from 406.0 ps at ``u_slice0/u_window.activation[10]`` to 477.2 ps at ``u_edge_west.return_data[5]`` in flat timing. The top's clock report after routing reads 61.8 ps at SS and 55.5 ps at FF, with an insertion of 516.3 ps at SS, and passes.

The subtrees below the top's taps are not matched to the slice's insertion. The top's registers lie +1.1 to +54.8 ps from the slice's mean insertion at SS and -8.7 to +42.2 ps at FF, against a limit of 20 ps, a miss listed in ``signoff/pending`` as ``skew_budget`` (``make skew-budget``, skew_budget.txt). The worst at SS is ``u_edge_west.return_data[5]`` below the tap ``htree_delay_26``, and at FF ``u_center.u_stage2.edge_feat_rd_data[5]``, one of the 64 return registers of the centre stage for slice 2. On the same extraction the tap spread (7.2 ps at SS, 5.5 ps at FF) and the slice's own skew (46.1 and 28.5 ps, limit 60) meet their limits. The minimum budgets that follow from the offsets are derived in the Greip-CNN port budgets document (Measured skew and minimum budgets) on an earlier layout, and were not recomputed for these layouts. Flat timing finds every crossing between the levels met for hold, by at least 71.4 ps at FF (slice 2 to ``u_center.u_stage2.edge_feat_rd_data[63]``) and 188.1 ps at SS (flat timing, tap_hold.txt).

The H-tree is built by the scripts in ``build/handoff/htree``, copies of ``flow/scripts/htree_*.tcl``. The top's clock tree stage sources ``htree_build.tcl`` from its pre-tree hook and ``htree_insertion.tcl``, ``htree_draw.tcl`` and ``htree_parasitics.tcl`` from its post-tree hook. Global routing prices the drawn tree with ``htree_parasitics.tcl`` again, and after detailed routing ``htree_restore.tcl`` turns the drawn tree into ordinary wires. ``htree_wires.tcl`` holds the procedures that drawing and restoring share, and ``htree_arrivals.tcl`` writes the flow's tap report. The scripts run as hooks of the flow and read the parameters below from its environment, and the hooks that source them (``top_pre_cts.tcl``, ``top_post_cts.tcl``) are not part of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Parameter
     - Value
     - Use
   * - ``HTREE_ROOT_CELL``
     - ``BUFx24_ASAP7_75t_R``
     - the three root buffers at the north centre
   * - ``HTREE_LEAF_CELL``
     - ``BUFx16f_ASAP7_75t_R``
     - the three leaf buffers at the end of each trunk
   * - ``HTREE_TAP_CELL``
     - ``BUFx12_ASAP7_75t_R``
     - the tap buffer at the end of each leaf, and since commit 825d12d the branch buffers of slices 0 and 2, whose taps serve both margins of the slice
   * - ``HTREE_TRIM_CELLS``
     - seven buffers, ``BUFx4f`` to ``BUFx24``
     - since commit 825d12d, the sizes that the last delay stage ahead of each tap or branch may take
   * - ``HTREE_WIDTH``
     - 0.16 um
     - wire width of the tree's non-default rule on M6 and M7, at double spacing
   * - ``HTREE_CENTER_FOLD``
     - 0.85
     - length of the centre's folded trunk against the outer trunks
   * - ``HTREE_SUBTREE_NDR``
     - ``none``
     - spacing rule of the clock trees below the taps, none because the margins beside the slices have no track for a ruled wire. Empty in the strip configuration, where the tree builder picks the rule.
   * - ``CROSSED_BLOCK``
     - ``greip_slice``
     - the cell whose four instances take leaves
   * - ``SLICE_LATENCY_REPORT``
     - the slice's final report at SS
     - the slice's register latency that the top's subtrees are matched to

Reset
-----

The block has one asynchronous input, ``rst_n``. It is asserted asynchronously and released through a two-flop synchronizer inside the block. The plan's section Reset gives the whole behaviour, and the array's ports behave as below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Behaviour at the ports
   * - ``rst_n`` low
     - Must stay low for at least two cycles. The array is in reset from the third clock edge after the fall at the latest. ``seq_ready`` and ``isp_valid`` are low and pixel beats are ignored.
   * - ``rst_n`` first sampled high at edge k
     - Transfers are taken from edge k+4. A pixel beat in the cycle that ends at edge k+4 is taken, and ``seq_ready`` is first high after that edge.
   * - Contents
     - The weight store and the memories are not cleared. Weights written before a reset stay usable. A row cut on the ISP link by the reset is not completed.
   * - ``test_mode`` high
     - The synchronizer is bypassed, and ``rst_n`` drives the reset pipeline directly.

``rst_n`` has no port budget. Its paths are bounded to 1,000 ps from the pin without clock latency, and they have no hold or removal check. The sequencer is not reset with the array and may keep streaming through a reset.

The four-state reset check (``make reset-x``) simulates the RTL of these layouts with the memory and clock gate models, and passes. All 21 control outputs are known in each of 1,000 cycles after 8 cycles of reset (runs/port_repairs_layout.rst, ``build/verify/reset_x/simulation.log``).

Port budgets
------------

The array's budgets are the specification's. A budget is counted from the mean clock arrival at the top's own registers, which the hand-off SDC fixes as the clock arrival at one register's clock pin (``-reference_pin``). At SS that mean is 473.68 ps after the edge at ``clk`` in the hand-off's session (hand-off build, reports/sdc_check.txt) and 473.8 ps at sign-off (sign-off, report.json), and the SDC of each corner names the register that sign-off took. The chip's timer counts from the SDC's reference pin. An input budget is the time after that edge by which the data must reach the pin, and an output budget is the time that the outside needs after the pin. Every minimum delay is 0, every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 50 10 20 20

   * - Ports
     - Dir
     - func (ps)
     - shift (ps)
   * - ``pixN_*``
     - in
     - 400
     - 2,000
   * - ``seq_valid``, ``seq_first``, ``seq_last``, ``seq_data``
     - in
     - 500
     - 2,000
   * - ``seq_ready``
     - out
     - 500
     - 2,000
   * - ``isp_ready``
     - in
     - 450
     - 2,000
   * - ``isp_valid``, ``isp_first``, ``isp_last``, ``isp_error``, ``isp_data``
     - out
     - 450
     - 2,000
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 500
     - 2,000
   * - ``scan_out``
     - out
     - 500
     - 2,000

With these budgets the top meets setup and hold at SS, TT and FF in both modes at sign-off. The worst setup slack is 91.8 ps at SS in the functional mode (``seq_data[14]`` to ``u_parser.in_word[14]``), and the worst hold slack 1.6 ps at FF in both modes (``pix1_data[29]`` to ``u_pixel1.out_data[29]``), with each slice timed on its Liberty view (sign-off, report.json). The hand-off's views and standalone SDC give the same two slacks (SDC, below).

Test
----

``scan_en`` and ``test_mode`` must be low in functional operation. They are not registered. In test, ``test_mode`` high bypasses the reset synchronizer and holds every memory idle, and scan shift runs at 10 ns with ``scan_en`` high. The block has 25 scan chains, five under each slice and five in the top, from ``scan_in[k]`` to ``scan_out[k]``. Bits [5s+4:5s] serve slice s and bits [24:20] the top. Every flip-flop of a chain inverts, because the kit's scan flip-flop has only an inverted output, so a chain of odd length comes out inverted.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chains
     - Serve
     - Flip-flops
     - At ``scan_out``
   * - 5s, 5s+1 and 5s+3
     - slice s
     - 917
     - inverted
   * - 5s+2 and 5s+4
     - slice s
     - 918
     - true
   * - 20, 21 and 23
     - top
     - 868
     - true
   * - 22 and 24
     - top
     - 869
     - inverted

``make scan-shift`` traces every chain on the placed netlists of the present slice and top and shifts it in simulation. It passes through all 25 chains and 22,690 flip-flops (runs/clock_rule_layouts.rst, section Release 1.x; chain lengths from ``build/verify/scan_top/simulation.log``).

The constraints have two modes for the chip's use, ``func`` (``scan_en`` and ``test_mode`` held at 0 by case analysis, 1,000 ps period) and ``shift`` (both held at 1, 10,000 ps period).

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` (or the folder that ``HANDOFF`` names) from the routed databases of both levels, ``6_final.odb`` of each. It starts no layout stage. It stops with a FAIL line when a database or its GDS is missing, when another stage's database is newer than the final one (the level is being rebuilt), or when the top's GDS is older than the slice's. Each part can be rebuilt alone with the target in the last column. Corners are named as in the flow: ``slow`` (SS), ``typical`` (TT) and ``fast`` (FF).

.. list-table::
   :header-rows: 1
   :widths: 18 27 25 18 12

   * - View
     - Files
     - Use
     - Made from
     - Target
   * - GDS
     - ``gds/greip_top.gds``, ``gds/greip_slice.gds``
     - tape-out; the top with its four slices merged, the slice alone
     - each level's 6_final.gds
     - ``handoff-gds``
   * - LEF
     - ``lef/greip_top.lef``, ``lef/greip_slice.lef``
     - the array's abstract for the chip, the slice's for the top
     - 6_final.odb, every used layer closed over the block
     - ``handoff-lef``
   * - Liberty
     - ``lib/greip_top_CORNER.lib``, ``lib/greip_slice_CORNER.lib``
     - chip timing at SS, TT and FF
     - 6_final.odb and the SPEF below, one session a corner
     - ``handoff-slice-views``, ``handoff-top-views``
   * - SPEF
     - ``spef/greip_top_CORNER.spef``, ``spef/greip_slice_CORNER.spef``
     - parasitics for the netlists
     - the level's sign-off run, which extracted it at that corner
     - ``handoff-parasitics``
   * - Netlist
     - ``netlist/greip_top.v``, ``netlist/greip_slice.v``
     - the top with the slices as cells, the slice
     - 6_final.odb, without filler and tap cells
     - same
   * - Flat netlist
     - ``netlist/greip_top_flat.v``
     - the whole array in one module
     - the two netlists above
     - ``handoff-netlists``
   * - SDC
     - ``sdc/greip_top_MODE_CORNER.sdc``, ``sdc/greip_slice_MODE_CORNER.sdc``
     - constraints of each level in ``func`` and ``shift`` at each corner
     - the project's constraints read at that corner and written out
     - ``handoff-sdc``
   * - H-tree scripts
     - ``htree/htree_*.tcl``
     - the clock tree as the flow builds it
     - ``flow/scripts``
     - ``handoff-htree``

``build/handoff/manifest.txt`` gives the commit, the databases' dates and a checksum of each view. The logs of every session are in ``build/handoff/logs``.

Liberty
~~~~~~~

Each Liberty view is written in a session that loads one corner only, because with several corners loaded the fast view takes the slow corner's clock-to-output. The session reads the level's routed database and that corner's SPEF, then the constraints, and writes the model. The constraints are the flow's mode (``scan_en`` and ``test_mode`` free, ten cycles for setup from the test inputs) without driving cells, because the model writer adds the driving cell's delay to every arc. The slice's session reads ``constraints/greip_slice_views.sdc``. The top's reads a run-time copy of ``constraints/greip_top.sdc`` with its ``set_driving_cell`` lines removed, and times each slice on the slice's Liberty view of the same corner, as sign-off times the top. The model writer leaves out path exceptions given with ``-through`` or ``-to``, and reports it in the logs.

``handoff-top-views`` then compares each level's three views corner against corner (``scripts/check_views.py``): the views must hold the same clock-to-output, setup and hold arcs, and each clock-to-output arc of the fast view must lie at least 5% below the typical view's, and the typical view's 5% below the slow view's. A fast view written with the slow corner loaded carries the slow clock-to-output and fails. The flow's own views of the slice, which the top's layout and sign-off read, get the same check from ``make views-check``, which ``make signoff`` runs with the project's other checks. ``make views-check-cases`` shows it failing on three bad fast views in tests/cases/views (the slow corner's delays, a lost clock-to-output arc, a file cut off) and on a missing file. On these layouts the hand-off's check compares 274 clock-to-output, 804 setup and 804 hold arcs of the slice and 316, 792 and 790 of the top, and passes, with the fast clock-to-output 0.472 to 0.524 times the slow one in the slice and 0.502 to 0.556 in the top (hand-off build, reports/greip_slice_views.txt, greip_top_views.txt). ``make views-check`` passes on the flow's slice views of the same layout (runs/port_repairs_layout.rst).

The memories have a typical view only, which every corner reads with a 10% derate. Every arc of a Liberty view that passes a memory is therefore an estimate, at SS and FF most of all, and so is every slack in this document that involves a memory path.

SPEF
~~~~

Each level's SPEF of each corner is the file that the level's sign-off run extracted for that corner (``build/signoff/LEVEL/parasitics``). ``make handoff`` takes them only from a run that ended SIGNOFF PASS on the same layout, by the DEF checksum in the run's report, so ``make signoff`` must come first. The flow's own extraction is not used, because it prices the H-tree's wide wires at about a quarter of sign-off's resistance (Clock, above). The kit's extraction rules hold one process corner, so the three SPEF files of a level carry the same parasitics.

SDC
~~~

Each SDC is written by the timing tool after it has read the level's SPEF of one corner and then the project's constraints (``constraints/greip_slice.sdc`` or ``constraints/greip_top.sdc``), with the mode that sign-off names in ``SIGNOFF_MODE`` and the clock tree taken as built. Every port budget is resolved to a number with a reference pin, the clock is propagated, and nothing is sourced. The reference pin is the register from which sign-off counted the port budgets at that mode and corner, taken from sign-off's constraints as read (``timing/MODE/CORNER/effective.sdc``) and given to the constraints in ``GREIP_PORT_REFERENCE``. Sign-off picks another register at each corner, so there is one file for each mode and corner. The slice's minimum delays are those of sign-off, -90 ps.

The check reads each written file into a fresh session of its level at its corner, with nothing else defined, and compares the worst slacks with those of the project's constraints. ``handoff-sdc`` fails when a file sources anything or leaves a value to the machine, or when a slack differs by more than 1 ps. ``make check-handoff-cases`` shows it failing on two bad copies of the slice's functional SDC, one without its propagated clock and one that sources the sign-off helper.

``handoff-timing`` then compares the worst setup and hold slacks through the hand-off's SPEF, Liberty views and written SDC with the items of sign-off's report, at every level, mode and corner, and fails on a difference over 1 ps that is not listed. Every one agrees within 0.22 ps, input port paths included, but four rows of setup in the shift mode, the top's at SS, TT and FF and the slice's at SS. In each of them sign-off's worst path starts at the reset input under ``set_max_delay``, and the hand-off's timer reads the worst setup 3.5 to 7.2 ps lower than sign-off. Those four rows are listed. The output ports' slacks are shown and not judged, because sign-off's items stand 3 to 74 ps above the timer's reading of the same constraints, from a cause inside sign-off's output check. The causes are given in runs/handoff_timing.rst, and the build's figures are in ``reports/signoff_timing.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level and mode
     - Setup at SS, sign-off / hand-off (ps)
     - Hold at FF, sign-off / hand-off (ps)
     - Reference register at SS
   * - ``greip_slice`` func
     - 12.12 / 12.15
     - 3.22 / 3.11
     - ``u_psum.lanes_sum[164]``
   * - ``greip_slice`` shift
     - 6,831.20 / 6,824.85 (listed)
     - 3.22 / 3.11
     - ``u_psum.lanes_sum[164]``
   * - ``greip_top`` func
     - 91.81 / 91.81
     - 1.57 / 1.57
     - ``u_parser.weight_write_data[70]``
   * - ``greip_top`` shift
     - 707.93 / 700.69 (listed)
     - 1.57 / 1.57
     - ``u_parser.weight_write_data[70]``

The flow's final reports read the top's setup at SS 10.3 ps and its hold at FF 12.9 ps better than sign-off, and the slice's setup at SS 1.7 ps and its hold at FF 0.2 ps worse (hand-off build, reports/signoff_timing.txt). They guide the work between sign-off runs, and sign-off decides.

The Liberty sessions time the flow's mode (``scan_en`` and ``test_mode`` free) without driving cells, which no sign-off mode does, so their own slack lines in the logs are not sign-off's figures.

In flat timing of the whole array both modes meet setup at SS and hold at FF. The worst setup slack is +27.8 ps at SS in the functional mode, and the worst hold slack +10.3 ps at FF in both modes (flat timing, summary.txt).

Not checked
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - Sign-off
     - Both levels are signed off with SIGNOFF PASS, the slice at commit 804e037 with 28 checks passed and the top at commit e8ba212 with 29, lock included (sign-off, report.json, runs/signoff.csv).
   * - Slew
     - No pin of either level exceeds the 0.32 ns limit. The top's worst is 0.266 ns and the slice's 0.312 ns, both at SS (sign-off, report.json). The top's crossing repeaters are sized by their whole routed span (runs/top_margins.rst).
   * - DRC
     - Sign-off's DRC runs on a sample of windows chosen by seed. The slice's 42 of 208 windows and the top's 193 of 962 have no marker beyond the rules that stock blocks break (sign-off, report.json). The rest of the die was not checked.
   * - Memory timing
     - The memories have a typical Liberty view only, read at every corner with a 10% derate. Every figure and Liberty arc through a memory is an estimate.
   * - Memory layout
     - The memories have no layout in the kit and are empty cells in both GDS files. ASAP7 has no LVS deck, so sign-off's LVS traces the metal and vias to the cells' pins and extracts no device. Both levels pass it.
   * - IR drop
     - Met by sign-off's drop check. The top drops 1.79% (VDD) and 1.82% (VSS) against 2%, and the slice 0.72% (VDD) and 0.81% (VSS) against 1% when fed only at its pads. The two levels add to 2.51% and 2.63% against 3% (Supplies).
   * - Spread of the H-tree's taps
     - Missed on sign-off's parasitics at SS, TT and FF (20.1, 18.5 and 17.4 ps against 15 ps), and listed in ``signoff/pending`` as ``tap_spread`` (Clock). The crossings were not timed flat on sign-off's parasitics.
   * - Clock subtrees of the top
     - Missed, and listed in ``signoff/pending`` as ``skew_budget``. The top's registers lie up to +54.8 ps from the slice's mean insertion at SS and +42.2 ps at FF, against 20 ps (``make skew-budget``, runs/clock_rule_layouts.rst). The port budgets document's sum was not recomputed for these layouts. Flat timing's hold margins cover every crossing (+188.1 ps at SS, +71.4 ps at FF). The top's port skew meets its 50 ps (27.2 ps at SS).
   * - Scan shift and reset
     - The shift is simulated on the placed netlists without cell delays (Test), so its timing rests on the shift mode's sign-off at 10 ns, and the clock tree and the hold cells added after placement are not in those netlists. The present top's netlist is proved equal to its synthesised netlist by sign-off's equivalence check. The reset check simulates the RTL, not the layouts.
   * - Flat timing at TT
     - Not run. Flat timing covers SS and FF. Its sessions report 76 drivers without parasitics, all unloaded carry outputs of half adders (flat timing, summary.txt).

Register skew and the strip top's slew
======================================

The layouts of the repaired RTL missed the skew over all registers at SS in
both memory configurations, and the strip top missed the slew limit at one
ECO repeater and the mutation score. Both levels of both configurations
were laid out again with the flow changes below and signed off again, with
``FLOW_THREADS=8`` throughout.

Register skew
-------------

Release 1.x's latest registers were the 64 return registers of the centre
stage for slice 2 (``u_center.u_stage2.edge_feat_rd_data``). They stand in
the south margin below slice 2, 115 um end to end, under one return gate.
The tree builder served them by a root buffer at the gate and seven leaf
buffers, and gave the root net its default spacing rule. The margin is four
rows tall and carries a strap stack every 4.6 um, so no horizontal track
there takes a ruled wire, and the router took the root net up over slice 2
on M6 and M7 and back down (297 um). On the routed extraction the leaves
west of the gate came 70 ps after the one beside it::

    clkbuf_leaf_0__05200_    8 registers  557.4 to 558.0 ps  x 437.5 to 450.8 um
    clkbuf_leaf_3__05200_    7 registers  486.8 to 488.0 ps  x 483.5 to 503.5 um
    clkbuf_leaf_6__05200_   10 registers  526.3 to 527.4 ps  x 543.0 to 551.8 um

Global routing already shows the detour (141 ps across the branch on its
parasitics), so trials of the clock tree stage were judged there. With
``-apply_ndr none`` the branch's registers lay within 11.2 ps; a distance of
30 um between tree buffers also bound the branch to 11.3 ps but moved the
other registers 40 ps earlier. The trees below the H-tree's taps now take
no spacing rule (``htree_build.tcl``, commit 5b68dbd). The H-tree's own nets
keep theirs.

The strip top kept the builder's rule. Its layout built without the rule
had the clock balance step add 4,347 hold cells instead of 2,934 and end
at -6.2 ps of setup instead of +10.4 ps, and the ECO's second routing
stopped with 22 violations, most over slice 2::

    Violations left: 15 Short on M7, 4 Short on M6, 2 Lef58EolKeepOut on M6, 1 Cut Spacing on V6.
    [ERROR RCX-0577] 36 faults of the layout; no parasitics are kept.

Its gated branches spread at most 21.4 ps (``u_edge_east``'s return gate),
and its skew over all registers comes from the means of the heads, which
its clock balance step sets. The rule is therefore a setting of each
configuration, ``HTREE_SUBTREE_NDR`` (commit 7b91091): ``none`` in release
1.x, empty in the strip configuration, where the option is not given. The
release 1.x top built with the setting gives the same ``6_final.def`` as
the first build with the rule removed (sha256 fb17c300...).

Release 1.x
-----------

Only the top was laid out again, from its clock tree stage on (10 minutes).
The slice's stages are unchanged, and its sign-off was run again on the same
GDS. The project's own checks on the new top (``make top-clock-report
check-clock-database-case flat-timing skew-budget tap-hold-report``) pass
but for the skew budget's share for the top's subtrees, a listed miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (layout of 8920933)
     - Now
   * - Register skew at SS, FF (clock report)
     - 108.5, 97.0 ps
     - 61.8, 55.5 ps
   * - Register skew at SS, FF (flat timing)
     - 116.0, 94.4 ps
     - 71.2, 55.3 ps
   * - Insertion at SS (clock report, flat)
     - 561.2, 522.0 ps
     - 516.3, 477.2 ps
   * - Top subtrees against the slice's mean, SS and FF (skew budget)
     - +98.0, +81.3 ps
     - +54.8, +42.2 ps
   * - Tap spread at SS, FF (clock report)
     - 5.2, 3.7 ps
     - 5.7, 4.1 ps
   * - Flat setup at SS, hold at FF
     - +27.8, +10.7 ps
     - +27.8, +10.3 ps
   * - Worst cross-slice hold at FF
     - +89.4 ps
     - +71.4 ps (slice 2 to ``u_center.u_stage2``)
   * - Hold buffers, share of the top's cell area
     - 6.95 %
     - 6.50 %

The latest register at SS is now ``u_edge_west.return_data[5]`` (477.2 ps
flat) and the earliest ``u_slice0/u_window.activation[10]`` (406.0 ps). The
top's latest registers against the slice's mean are ``u_edge_west``'s return
registers at SS (+54.8 ps) and the centre stage's for slice 2 at FF (+42.2
ps), which keeps the skew budget's share a listed miss, now within the
+56.3 ps of release 1.1's layouts. The scan shift, reset and views checks
were run again on these layouts and pass.

The slice fed only at the pads under the top's M8 straps was measured by
sign-off's own drop check on a copy of its routed layout
(``make slice-pads-ir``, commit ffb497f)::

    drop/VDD 0.71929 % (at most 1), 5.03 mV at g_hold[0].u_memory.u_macro (24.592, 69.408)
    drop/VSS 0.808 % (at most 1), 5.66 mV at g_hold[1].u_memory.u_macro (24.592, 103.104)

The project's own analysis of the same copy (``make slice-ir``) reads
1.31 % (VDD) and 1.16 % (VSS) at the same memory and fails its 1 %; it reads
release 1.x's slice about 1.8 times higher than sign-off, whose figure
stands.

Release 1.x's sign-offs (slice at commit 804e037, top at e8ba212, both
``-j 4``/``-j 6 --record``)::

    SIGNOFF PASS greip_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greip_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's setup is +91.8 ps at SS and its hold +1.6 ps at FF (pixel input
``pix1_data[29]``), port skew 27.2 ps at SS against 50, clock skew 68.2 ps
(114.2 ps before), worst slew 0.266 ns, drop 1.79 % (VDD) and 1.82 % (VSS)
against 2 %, and no DRC marker on 193 of 962 windows. With the slice fed at
its pads the two levels add to 2.51 % (VDD) and 2.63 % (VSS) against 3 %.
``make handoff`` at commit 6aa3474 passes its views check, SDC check and
comparison with sign-off, every row within 0.22 ps but the listed shift-mode
setup rows (the reset path under ``set_max_delay``, up to -7.24 ps). On
sign-off's parasitics the taps spread 20.1 ps at SS, 18.5 ps at TT and 17.4
ps at FF (17.8, 16.5 and 15.7 ps before), the centre trunk's taps first at
132.0 ps and ``u_slice1/clk`` last at 152.1 ps; the tap spread stays a
listed miss.

Strip configuration
-------------------

With the rule kept, the strip top rebuilt from its clock tree stage gave the
same clock balance and first ECO reports as the layout of 21311b9, byte for
byte. The slew miss of that layout was the input of an ECO repeater on a
crossing wire routed 236 um between repeaters 90 um apart, fed by a BUFx8
crossing repeater::

    fail slew/func/SS: 1 pins over; worst eco_repeater_11725293/A 0.412 ns (at most 0.32)

The ECO's last step (``top_eco_slew.tcl``, commit e8ba212) now steps up a
repeater whose load is over the cells' own 320 ps on the ECO's extraction,
keeping a size only if it puts no new pin over the ECO's tightened 280 ps,
and reroutes the repeater's two nets. On this layout it took one repeater::

    resized repeater_2846 BUFx8_ASAP7_75t_L to BUFx24_ASAP7_75t_L for eco_repeater_11725293/A
    rerouted_nets 2

A first version that stepped up every repeater over 280 ps rerouted 16 nets
and, through the router's moves of neighbouring wires, put ten other pins
over 280 ps; after three rounds one read 373 ps. It was tried on a copy of
the ECO's input and not kept. The slice was not laid out again: its stages
are unchanged, and its sign-off ran on the same GDS as before (layout of
commit 9d07cda, ``6_final.def`` sha256 a2bb185d...).

The strip top's mutation score was raised by a new part of the testbench
(runs/strip_mutants.rst). Both sign-offs were run at commit e8ba212 with
``--record``::

    SIGNOFF OPEN greip_strip_slice (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN greip_strip_top (not signed off): 26 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
      PASS  electrical   13 of 13 items passed
              slew/func/SS: 0 pins over; worst repeater_2884/A 0.3122 ns (at most 0.32)
      PASS  mutants      2 of 2 items passed
              all: 86.667 % (at least 85), 26 of 30 caught
      OPEN  levels       build/signoff/greip_strip_slice/report.json says OPEN

Both end as release 2.0 did: open only on the power and IR tool rows and,
at the top, on levels, which follows the slice's OPEN.

.. list-table::
   :header-rows: 1

   * - Figure (strip top)
     - Layout of 21311b9
     - Now
   * - Slew at SS (sign-off)
     - 1 pin over, 0.412 ns
     - none over, worst 0.312 ns
   * - Mutants, all (sign-off)
     - 25 of 30, 83.3 %
     - 26 of 30, 86.7 %
   * - Setup at SS, hold at FF (sign-off)
     - +25.5, +7.0 ps
     - +25.6, +5.4 ps
   * - Port skew at SS (sign-off)
     - 
     - 42.3 ps
   * - Register skew at SS, FF (clock report)
     - 104.0, 76.1 ps
     - 104.7, 76.4 ps
   * - Register skew at SS, FF (flat timing)
     - 110.5, 71.9 ps
     - 111.1, 71.9 ps
   * - Flat setup at SS, hold at FF
     - +24.7, +14.1 ps
     - +24.7, +14.1 ps

The project's own checks on the strip top (``make top-clock-report
flat-timing tap-hold-report check-clock-database-case skew-budget
CONFIG=strip``) pass but for the skew over all registers at SS (104.7 ps in
the clock report, 111.1 ps flat, within release 2.0's 115.6 ps) and the
skew budget (top subtrees up to +100.6 ps at SS against 20). The taps lie
within 8.1 ps at SS and 6.1 ps at FF on the flow's extraction. The project's
own drop analysis of the strip slice fed at its pads (``make slice-ir
CONFIG=strip``) reads 0.53 % (VDD) and 0.61 % (VSS).

``make handoff CONFIG=strip`` built the strip configuration's views
(manifest at commit 6cda528 with this record and the strip top's picture
uncommitted). Its views check, SDC check and comparison with sign-off pass:
every judged row within 0.37 ps, the shift-mode setup rows listed. On
sign-off's parasitics the strip top's taps spread 27.6 ps at SS, 26.1 ps at
TT and 25.0 ps at FF. Note that the standalone SDC times the strip slice's
outputs at -8.45 ps of setup at SS against its output budgets, where
sign-off reads +26.6 ps; the comparison does not judge output rows.

The cause was read afterwards, at commit 13439da, in a timing session on
the strip slice's routed database with the hand-off's SS SPEF and its
standalone SDC (``report_checks -to [all_outputs]``); the layout was not
changed. The five worst outputs, ``feat_rd_data[23]``, ``[19]``, ``[5]``,
``ctl_row_ready`` and ``feat_rd_data[31]``, read -8.45 to -3.67 ps. Each
path ends in the chain of delay cells that hold repair put at the port for
the output hold at FF (+43.0 ps there, +211.7 ps at SS), and the chain's
last cell, an HB1xp67 or HB2xp67, drives the port's 8.4 fF load::

    rebuffer7911/Y (HB1xp67_ASAP7_75t_R)  8.43 fF  slew 197.25 ps  delay 106.98 ps
    feat_rd_data[23] (out)   arrival 735.63 ps, required 727.19 ps, slack -8.45 ps

The output budget is the slice's own constraint; the crossing it stands
for is met at the top (the strip top's setup +25.6 ps at SS in sign-off,
+24.7 ps in flat timing). The miss is listed and the layout keeps it.

Not done
--------

- The strip configuration's register skew at SS stays over 100 ps; its
  cause is the spread of the heads' means after the clock balance step, not
  a gated branch, and no change was made to it.
- The skew budget's 20 ps for the top's subtrees stays missed in both
  configurations.
- The ECO scripts of the earlier layouts all run as stages of these builds;
  none stands outside the build.

Strip configuration on the repaired RTL
=======================================

The strip configuration's first two layouts of the repaired RTL
(runs/port_repairs_layout.rst) missed sign-off at both levels: the slice's
hold at FF on its feature read inputs, and the top's setup at its pixel
inputs, its port skew and its slew limit. Three changes to the flow of the
strip configuration, none to the RTL, bring the slice to sign-off and
bring the top's slack, clock and port skew to sign-off; the top still misses the slew limit on one ECO repeater and the mutation score (below). All builds ran with ``FLOW_THREADS=8``::

    make slice-final slice-views top-final CONFIG=strip

Slice: hold at the input ports
------------------------------

The slice's ECO stage (slice_eco.tcl) repairs hold with both corners in
one session. The constraints count the port budgets from the register
nearest the mean clock arrival, and with both corners loaded the helper
takes the register nearest the mean at both together. Sign-off takes the
one nearest the fast corner's own mean, about 10 ps earlier at FF, so the
ECO read the ``feat_rd_addr`` and ``feat_rd_sel`` inputs' hold about 12 ps
better than sign-off. Raising its margin to 12 ps did not reach them.

A new stage of the strip slice (``5_4_port_hold``, eco_port_hold.tcl) runs
after the ECO in three sessions: the slow corner alone writes the setup
slack through each input port, the fast corner alone writes the register
that its port budgets count from, and a session with both corners and the
budgets counted from that register resizes the buffers and delay cells
that a failing port alone feeds. The same inputs have under 45 ps of setup
at SS, and a delay cell one size larger costs three to seven times at SS
what it gains at FF, so each port takes the smallest step, or a pair of
steps (one cell up, another down), that reaches 6 ps of hold within its
setup room. Against sign-off the project's extraction reads these inputs'
hold at FF 2.3 to 3.1 ps higher and their setup at SS 4.5 to 6.9 ps lower.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold at FF, sign-off
     - Setup at SS, sign-off
   * - ECO margin 8 ps (first layout)
     - -3.4 ps, ``feat_rd_addr[1]``, 10 endpoints
     - met
   * - ECO margin 12 ps (second layout)
     - -3.8 ps, 11 endpoints
     - met
   * - port stage, single steps
     - -0.27 ps, ``feat_rd_sel`` alone
     - met
   * - port stage, step pairs and four rounds
     - +2.2 ps
     - +6.3 ps (``feat_rd_sel``)

On the last layout the stage resized six cells::

    feat_rd_sel hold 0.2 to 4.3 ps, setup at the slow corner 17.8 to 1.4 ps: input193 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_R; hold5282 HB3xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_R; hold5281 HB3xp67_ASAP7_75t_R to HB2xp67_ASAP7_75t_R; ...

Its sign-off (``signoff run signoff/greip_strip_slice.toml -j 6``) ends::

    SIGNOFF OPEN greip_strip_slice (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

Power and IR stay open on the locked limits' memories, as in release 2.0
(signoff/pending). Port skew 38.6 ps, register skew 49.3 ps, mutants
96.7 % (control 80 %), DRC clean on its sampled windows.

Top: the pixel stages' clock
----------------------------

Each pixel stage's 80 data registers hang below one clock gate, whose
root and leaf buffers put them about 130 ps after the gate's clock pin at
SS. On the first layout they came 60 to 115 ps after the other port
registers, and the pixel inputs' hold at FF then took up to seven delay
cells, which the crowded north margin placed up to 40 um from their
registers, so that they missed setup at SS. The clock balance step
(top_clock_balance.tcl) now moves each pixel gate's clock pin up its own
path of the tree to the net whose arrival brings its registers' mean
nearest the other port registers' mean (``CLOCK_BALANCE_GATES``).

On the third layout, with that change alone, the top's sign-off passed
slack at every corner and mode but missed two checks::

    fail port_skew/func/SS/clk: 0.050656 ns (at most 0.05), u_pixel0.out_first$_SDFF_PP0_/CLK at 0.6029, mean 0.5522; 3 of 501 port registers over
    fail slew/func/SS: 3 pins over; worst htree_node_east_2/A 0.389 ns (at most 0.32), htree_node_east_1/A 0.3888 ns (at most 0.32)

The port registers over the limit were the three free registers of the
pixel stages (``out_frame``, ``out_first``, ``out_valid``). On the fourth
layout ``CLOCK_LIFT_REGISTERS`` lifted them one level of the tree. On slice
2 they were the only loads of the north branch buffer, which the lift then
removed with its net (commit 0432219). That layout passed slack and the
slew limit at sign-off but missed the port skew the other way::

    fail port_skew/func/SS/clk: 0.063419 ns (at most 0.05), u_pixel1.out_valid$_SDFF_PP0_/CLK at 0.4832, mean 0.5466; 3 of 501 port registers over

Slice 1's free registers had not been late, and the lift took them 63 ps
before the mean. On the fifth layout they are balanced as the gates are
(``CLOCK_BALANCE_REGISTERS``), each moved up its path only where that
brings it nearer the mean. The step measures them after the heads' stages
have been added, on new stage nets that carry no wire yet, and read the
free registers 7 to 34 ps before the mean, so none moved.

The slew misses were the three node buffers of the H-tree's east trunk.
The trunk had left its drawn tracks in the ECO's detailed routing, 362.1
um drawn, 368.6 um after the first round and 371.5 um after the second:
the router reroutes neighbouring nets as it mends its own. Every step of
the ECO stage now holds the trunks as drawn special wires through its
detailed routing (eco_held_trunks.tcl), taken from the global-route
database where they are still special (htree_drawn.tcl), and turns them
back into ordinary wires after it.

Top: the last layout
--------------------

The fifth layout (commit 21311b9, top ``6_final.def`` sha256 58bd4d8a...)
took the port stage too: with the pixel gates balanced and the trunks
held, the fourth layout's sign-off had passed every slack item but hold at
FF on one pixel input (-1.9 ps, ``pix0_data[41]``), which the ECO's
two-corner sessions read at +8 ps or more. Sign-off counts the top's
budgets from another register than the project's extraction picks, so
the top's margin is 14 ps (commit c16d1fa). Its sign-off
(``signoff run signoff/greip_strip_top.toml -j 12``)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst eco_repeater_11725293/A 0.412 ns (at most 0.32)
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
    OPEN  power, ir    the locked limits' memories, as before
    PASS  drc          3 of 3 items passed (210 of the die's 1048 windows)
    FAIL  levels       greip_slice: no run of its own has judged this GDS
    FAIL  record       cell_area_um2 3857.1, synth_cells 11398, wire_length_um 8.2893e+05 against release 2.0's figures
    SIGNOFF FAIL greip_strip_top (not signed off): 24 passed; failed: mutants, electrical, levels, record; open: power, ir

Setup is +25.5 ps at SS and hold +7.0 ps at FF. ``levels`` fails because
the slice's GDS was written again (by the rebuilds described below, with
the same ``6_final.def``) after the slice's own sign-off, which was not run
again on it; ``record`` fails because runs/signoff.csv still holds release
2.0's figures, and no run with ``--record`` was made.

The slew miss is the input of a repeater that the ECO put in a crossing
wire routed over its split length; the ECO's own extraction, with its
limit tightened to 0.28 ns, left it and three others over (its last step
reads four pins over). The mutation score is the bench's on the strip
configuration's RTL: 25 of 30 drawn mutants caught, against 85 %. Neither
was repaired: no layout was built after this one.

The project's own checks on this layout (``make slice-check top-check
top-clock-report check-clock-database-case scan-shift reset-x flat-timing
tap-hold-report views-check CONFIG=strip FLOW_THREADS=8``) pass but for the
skew over all registers at SS, 104.0 ps in the top's clock report and
110.5 ps in flat timing against 100 (76.1 and 71.9 ps at FF; 115.6 ps flat
in release 2.0). Flat timing meets setup (+24.7 ps at SS) and hold
(+14.1 ps at FF) in both modes, the H-tree's taps lie within 8.1 ps at SS
and 6.2 ps at FF on the flow's extraction (16.2 ps at SS in release 2.0),
cross-slice hold is met on every pair (+94.7 ps at FF), the scan shift
passes through all 25 chains and 22,712 flip-flops, and the reset and
views checks pass. Hold buffers are 8.99 % of the top's cell area and
9.62 % of the slice's.

Note: a first run of these checks was started with ``FLOW_THREADS=4``.
Every stage's hash includes the thread count, so it began to rebuild both
levels while the top's sign-off read them; it was stopped, and the levels
were rebuilt with 8 threads, the slice byte for byte equal (``6_final.def``
sha256 a2bb185d...) and the top's fourth layout equal too. Its sign-off
was run again from the start.

Not done: the hand-off views of the strip configuration were not built on
these layouts, the slew miss and the mutation score were not repaired, and
the clock balance step measures the pixel registers after the heads'
stages are added, on nets that carry no wire yet, which is why it left the
free registers unmoved.

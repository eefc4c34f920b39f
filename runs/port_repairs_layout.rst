Layouts of the repaired RTL
===========================

The port repairs (commits 52eebe4, 7575e76, b9e9428 and 65a56f0) change the
parser, the collector, the broadcast unit and the slice's control, window
and halo queues, so both levels of both memory configurations were laid out
again from the RTL of b9e9428, with the flow unchanged but for the strip
slice's ECO hold margin (below). Every stage ran from an empty build folder
with ``FLOW_THREADS=8``::

    make slice-final slice-views top-final
    make slice-final slice-views top-final CONFIG=strip

Release 1.x took 16 minutes for both levels, the strip configuration 50.
The ECO scripts of both configurations run as stages of these builds; no
script or patch of an earlier layout is left unused.

Release 1.x
-----------

Both sign-offs pass every check but ``record``, whose figures moved with
the new netlists (the slice's wire length by 3.9 %, the top's synthesized
cells by 3.6 %), and the top's ``levels``, which follows the slice's
verdict. At commit 8920933 the runs with ``--record`` renew the figures::

    signoff run signoff/greip_slice.toml -j 5 --record --out build/signoff/greip_slice
    SIGNOFF PASS greip_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff run signoff/greip_top.toml -j 10 --record --out build/signoff/greip_top
    SIGNOFF PASS greip_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, before (d3f7ce7)
     - Slice, now
     - Top, before (9fe71a9)
     - Top, now
   * - Setup at SS, hold at FF (sign-off)
     - +2.8 ps, +3.4 ps
     - +12.1 ps, +3.2 ps
     - +77.8 ps, +9.5 ps
     - +87.8 ps, +3.1 ps
   * - Port skew at SS (sign-off)
     - 
     - 23.2 ps
     - 31.8 ps
     - 23.0 ps
   * - Static IR drop (sign-off)
     - 0.38 %
     - 0.53 %
     - 1.79 %
     - 1.85 %
   * - DRC markers on the sampled windows
     - 0
     - 0
     - 0 of 193
     - 0 of 193
   * - Synthesized cells
     - 
     - 16,851
     - 10,840
     - 11,234

The project's own checks (``make slice-check top-check top-clock-report
check-clock-database-case scan-shift reset-x flat-timing tap-hold-report
views-check``) pass but for the skew over all registers at SS: 108.5 ps in
the top's clock report and 116.0 ps in flat timing, against 100 (70.4 ps
before). At FF it stays inside (97.0 and 94.4 ps). Flat timing meets setup
(+27.8 ps at SS) and hold (+10.7 ps at FF), the tap spread is 5.2 ps at SS
and cross-slice hold is met on every pair (+89.4 ps at FF).

The late registers are the 64 return registers of the centre stage for
slice 2 (``u_center.u_stage2.edge_feat_rd_data``), below the stage's return
gate. They lie along the south margin over 115 um, and the tree builder
hangs them on one buffer after the gate that drives seven leaf buffers over
a net routed 297 um long, so the farthest leaf's clock comes 112 ps after
that buffer's. The insertion step matched the gate's mean latency to the
free registers' at the tree stage's estimate (13.9 ps after them), not its
spread on the routed layout::

    latest 522.0 ps at u_center.u_stage2.edge_feat_rd_data[5]$_DFF_P_/CLK
    insertion 522.0 ps (limit 595), skew 116.0 ps (limit 100) over 22692 registers

The skew budget's share for the top's subtrees (``make skew-budget``) rises
to +98.0 ps at SS and +81.3 ps at FF on the same registers (+56.3 and +25.0
ps before). Not done: the gated branch was not rebuilt, since no setting of
the tree builder was found that splits it without a new layout of its own.

Strip configuration
-------------------

The first build of the strip configuration misses sign-off at both levels.
The slice misses hold at FF on its ``feat_rd_addr`` inputs by 3.4 ps::

    fail hold/func/FF: -0.003436 ns (at least 0), feat_rd_addr[1] to u_feature.memory_address[1][1]$_DFF_P_/D; 10 of 10515 endpoints miss

Its other checks pass, with power and IR open on the locked limits' memories
as in release 2.0. The top's sign-off, stopped before its DRC check by the
second build below, had failed setup at SS on a pixel input (-36.6 ps,
``pix2_data[64]`` through seven hold cells to ``u_pixel2.out_data[64]``),
the slew limit on three crossing repeaters (0.3455 ns at worst), the port
skew (114.1 ps against 50, ``u_pixel0.out_data`` 114 ps after the port
registers' mean) and one gate-level run, on a check of the bench that
cannot hold where the scan chains shift the link's registers (taken out
since, runs/port_repairs_bench.rst). Its clock balance step had ended at
-60.5 ps of setup on the flow's extraction after adding 4,140 cells for
hold. The project's own checks fail at SS on the tap spread (19.2 ps),
the insertion (622.5 ps against 595), the register skew (158.9 ps) and flat
setup (-26.1 ps).

The ECO's own extraction had read the slice's miss 11.6 ps better than
sign-off, so the ECO hold margin was raised from 8 to 12 ps (commit
2b8e971) and both levels were built again. The slice then missed by
3.8 ps on 11 endpoints, the same inputs, and the top's clock balance step
ended at +2.8 ps of setup, but its ECO stage stopped::

    Violations left: 32 Short on M7, 5 Short on M6, 2 Cut Spacing on V6, 2 Lef58EolKeepOut on M6, 1 Lef58SpacingEndOfLine on M6.
    [ERROR RCX-0577] 68 faults of the layout; no parasitics are kept.

The margin went back to 8 ps (commit 8920933). The strip configuration's
later layouts, with the input-port hold stage, the pixel stages' clock
balance and the trunks held through the ECO, are recorded in
runs/strip_port_repairs.rst.

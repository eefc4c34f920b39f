Slice ECO for the slew limit
============================

The second whole sign-off of ``greip_slice`` passed slack but failed
``electrical`` at SS on two pins, both outputs of hold delay cells::

    fail slew/func/SS: 2 pins over; worst hold5328/Y 0.3396 ns (at most 0.32), hold5288/Y 0.3379 ns (at most 0.32)

The flow now has an ECO stage on the routed database, ``5_3_eco``, between
detailed routing and the final database. It was run on the same routed slice
that sign-off judged, and ``6_final`` with its GDS now comes from it::

    make -f flow/flow.mk slice-final     # ECO, fill, final report, GDS and picture, under a minute on 8 threads
    signoff run signoff/greip_slice.toml --only electrical,slack,routing,placement -j 8 --out build/eco/check

Cause
-----

Hold repair put ``hold5328`` and ``hold5288`` (``HB1xp67_ASAP7_75t_R``) in
front of the read address pins ``raddr_in[5]`` and ``raddr_in[3]`` of both
holding memories. Each delay cell drives the two 5 fF pins, 37 um apart,
14.8 fF in all, and its weak output reaches 339 ps at SS. Each is fed by a
buffer of its own (``hold2310`` and ``hold2308``, ``BUFx2_ASAP7_75t_L``)
that drives nothing but the delay cell, 0.5 fF. No stage after the repair at
global routing checks the slew limit, and the flow's reports do not list it.

The delay is needed. With sign-off's parasitics, the path through
``hold5328`` holds at FF by 36.6 ps at the nearer memory, and the hold
repair margin is 15 ps.

Fix
---

The delay cell and the buffer trade places. The buffer's drive moves to the
loaded net and the delay to the light one, so hold stays as it was and no
cell is added. The choice was made by resizing in a timing session on
sign-off's parasitics of the routed database, before any rerouting. The
figures are for ``hold5328`` and its nearer memory.

.. list-table::
   :header-rows: 1

   * - Driver
     - Feeding buffer
     - Slew at SS (ps)
     - Hold at FF (ps)
     - Setup at SS (ps)
   * - ``HB1xp67`` (as routed)
     - ``BUFx2`` (LVT)
     - 339.4
     - 36.6
     - 573.7
   * - ``BUFx2``
     - ``BUFx2`` (LVT)
     - 118.8
     - 5.9
     - 670.7
   * - ``BUFx2``
     - ``HB2xp67``
     - 118.9
     - 19.4
     - 636.3
   * - ``BUFx2``
     - ``HB3xp67``
     - 118.9
     - 27.5
     - 617.9
   * - ``BUFx2``
     - ``HB4xp67``
     - 119.0
     - 35.9
     - 589.9
   * - ``BUFx3``
     - ``HB4xp67``
     - 82.5
     - 30.3
     - 602.1

Resizing the driver alone would give up 31 ps of the hold it was put in
for. ``BUFx2`` with ``HB4xp67`` ahead of it keeps hold within 1 ps, and
setup has over 550 ps to spare at these pins.

The stage
---------

``flow/scripts/slice_eco.tcl`` runs in one session with both corners and
times them on its own extraction, with the platform's RC rules. It finds the
pins over the slew or load limit, and applies the trade to each delay cell
among them that a buffer of its own feeds. Any other violation stops the
stage with an error, as does a hold slack at the changed loads below the
smaller of its old value and ``HOLD_SLACK_MARGIN``. The edits are made
inside an incremental global route. Every other placed cell is locked
around ``detailed_placement``, the wires of the changed cells' nets are
destroyed, and the router completes them. The stage then places the filler
cells, because the ORFS fill step reads ``5_2_route.odb`` by name. The final
rule copies ``5_3_eco.odb`` to ``5_route.odb`` and runs the ORFS finish and
GDS steps unchanged. The stage writes its figures to ``5_3_eco.txt`` in the
slice's reports::

    before_driver hold5328 HB1xp67_ASAP7_75t_R slew 358.6 hold 40.1 setup 543.2
    resized hold5328 HB1xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R
    resized hold2310 BUFx2_ASAP7_75t_L to HB4xp67_ASAP7_75t_R
    rerouted_nets 6
    after_limit_violations 0
    after_driver hold5328 BUFx2_ASAP7_75t_R slew 135.6 hold 45.3 setup 550.9

Before the ECO the flow's extraction read the two slews 13 to 19 ps higher
than sign-off's. The stage takes about 9 s. Run a second time after a change
to the script's names, it gave a ``6_final.def`` equal byte for byte to the
one that sign-off checked.

Results
-------

Slews and the slacks at the changed pins are from timing sessions on
sign-off's parasitics before and after the ECO. Hold at the changed pins is
the worse of the two memories' ends. The design-wide slacks are sign-off's,
in the functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - slew at ``hold5328/Y`` SS (ps)
     - 339.4
     - 124.7
   * - slew at ``hold5288/Y`` SS (ps)
     - 337.8
     - 121.4
   * - hold at FF behind ``hold5328`` / ``hold5288`` (ps)
     - 36.6 / 36.4
     - 40.6 / 34.6
   * - setup at SS behind ``hold5328`` / ``hold5288`` (ps)
     - 552.2 / 553.2
     - 559.4 / 571.3
   * - worst slew at SS, sign-off (ps)
     - 339.6 (``hold5328/Y``)
     - 256.3 (``hold3005/Y``)
   * - sign-off setup WNS SS / TT / FF (ps)
     - +11.2 / +171.9 / +253.2
     - +11.2 / +171.9 / +253.2
   * - sign-off hold WNS SS / TT / FF (ps)
     - +40.5 / +25.4 / +3.7
     - +40.5 / +25.4 / +3.7
   * - flow report setup WNS SS / hold WNS FF (ps)
     - +1.7 / +9.5
     - +1.7 / +9.5
   * - cell area, flow report (um2)
     - 3,531.1
     - 3,531.2
   * - router violations
     - 0
     - 0 (3 after the first pass)
   * - sign-off ``electrical``
     - fail, 2 pins
     - pass, 13 of 13
   * - sign-off ``slack``, ``placement``
     - pass
     - pass
   * - sign-off ``routing`` markers
     - 3,563
     - 3,563

The four cells moved 0.8 um at most. Besides the six nets of the changed
cells, the router moved the wires of three neighbouring nets, and no other
wire changed. The routing markers are the same list before and after, all
on M4 at the memory pin edges. They are the open memory view decision
described in the record of the first slice sign-off, and the ECO leaves it
open.

Not checked
-----------

Only ``electrical``, ``slack``, ``routing`` and ``placement`` were run on the
new layout, so DRC, LVS, equivalence and the other checks have not seen the
ECO, although it only resizes four buffers and delay cells. The abstract
and the timing views for the top were not written again from the new
``6_final``. The ``drc_violations`` line of the ``6_final`` reports still
comes from the detailed routing log, and the ECO's own route count is in
the ``5_3_eco`` log. The stage's rule covers only delay cells with a feeding
buffer of their own, and the ECO does not check the typical corner, which
sign-off's slack check covers.

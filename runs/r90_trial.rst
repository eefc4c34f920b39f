R90 memory trial
================

The slice floorplan turns the tall memories by 90 degrees so that the 84 um
``fakeram_256x128`` fits a strip about 66 um high. As drawn, all signal pins of
the kit's memories are 0.024 um squares on M4 along the left edge, and the
obstructions cover the whole macro on M1 to M4. Turned R90 the pins face south,
and turned R270 they face north. This trial asked whether the router reaches
those pins on M1 to M5 alone.

Set-up
------

One ``fakeram_256x128`` was placed R90 against the north side of a 100 x 40 um
block, with a register on every address, control, write-data and read-data pin
(282 flip-flops, 632 cells from synthesis at the slow corner). Sixteen data
inputs and their load enable have pins on the north edge, so their wires must
cross the memory to reach the registers below it. The grid is the one planned
for the slice: M1 and M2 rails, M5 straps 0.12 um wide at a 4.608 um pitch with
VDD and VSS 1.152 um apart, supply pins on M5, and M4 to M5 vias onto the
memory's supply stripes. The memory was snapped so that its pins lie on M4
and M5 tracks and its supply stripes under the straps. Routing was limited to
M2 to M5, at the slow corner, on 8 threads. The trial netlist and scripts were
kept in the build area and are not part of the design.

Results
-------

Each variant ran through detailed routing, or stopped where noted.

.. list-table::
   :header-rows: 1

   * - Variant
     - Orientation
     - Memory view
     - Access points
     - Memory pins without access
     - Router violations
   * - kit view
     - R90 (pins south)
     - kit LEF
     - 3,070
     - 267 of 267
     - not reached
   * - kit view, south row
     - R270 (pins north)
     - kit LEF
     - 2,912
     - 267 of 267
     - not reached
   * - control
     - R0 (pins west)
     - kit LEF
     - 3,413
     - 0
     - 0
   * - M4 obstruction pulled back 0.096 um
     - R90
     - run-time copy
     - 3,337
     - 67 of 267
     - not reached
   * - obstruction and supply stripes pulled back
     - R90
     - run-time copy
     - 3,775
     - 0
     - 0
   * - obstruction and supply stripes pulled back
     - R270
     - run-time copy
     - 3,446
     - 0
     - 0

With the kit's view, global routing stopped at pin access::

    #access points         = 3070
    #stdCellPinNoAp        = 267
    [ERROR DRT-0073] No access point for u_mem/rd_out[0] (fakeram_256x128).

Stock OpenROAD's detailed router, run on the same placed DEF, stopped with the
same DRT-0073 on the same pin, so the result does not depend on the router
build.

Diagnosis
---------

A pin of the R90 memory can be left in two ways. A via up to M5 needs M4
enclosure beyond the 0.024 um pin square, and that enclosure lands in the M4
obstruction, which covers the pins themselves. A wire on M4 leaving southward
runs against the preferred direction of M4, and the router generates no such
access. In R0 the same pins are left westward along M4, which is why the
control routes clean.

Pulling the M4 obstruction back by 0.096 um from the pin edge (a run-time copy
of the LEF) gave 200 of the 267 pins an access point. The 67 that remained are
every fourth pin, each of which sits 0.024 um from the end of one of the
memory's M4 supply stripes, so the via enclosure breaks end-of-line spacing
there. With the supply stripes also starting 0.144 um from the pin edge, all
pins were reached and detailed routing finished with no violations, in both
R90 and R270.

M5 over the memory
------------------

In the routed R90 run with the pulled-back view, 17 signal nets (the north data
pins) cross the full 16.72 um height of the memory on M5, and the M5 straps run
across it and connect to its supply stripes. M5 therefore crosses the memory
as the plan assumes: its obstructions stop at M4. The same holds in the R270
run.

Decision needed
---------------

The R90 and R270 floorplan does not route with the kit's memory views. The
strip height was left at its plan value. The two ways forward are a memory view
with about 0.1 um of clearance on M4 along the pin edge (obstruction and supply
stripes), which must then be the view that the memory is built and signed off
with, or the taller strip of the floorplan plan, which misses the aspect
target.

Not checked
-----------

Timing, hold and IR drop were not judged in the trial, and no sign-off run was
made on it. The pulled-back view exists only as a run-time copy; whether the
memory can honour it was not checked, and nothing in the design uses it yet.
The holding memory ``fakeregfile_128x64`` has a pin pitch of 0.144 um, half that
of the ``fakeram_256x*`` memories, so a 0.12 um strap cannot pass between its
pins, and it was not part of this trial.

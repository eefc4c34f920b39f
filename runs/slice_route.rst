Slice through detailed routing
==============================

The slice was taken from placement through the clock tree, setup and hold
repair at both corners, global routing and detailed routing, first on the RTL
at 16 lanes and then on the merged RTL at 24 lanes with five scan chains. The
runs are ``make -f flow/flow.mk slice-route``, whose stages keep their
databases (``2_floorplan`` to ``5_2_route``) in the build area, and whose
reports give each stage at SS and FF in a session of its own.

Hold repair and the delay cells
-------------------------------

The first clock tree trial stopped hold repair at its buffer limit (3,392
buffers) with -138.6 ps left on the pixel inputs, because the platform's bar
on ``*xp*`` also bars the hold delay cells ``HB1xp67`` to ``HB4xp67``. The
flow now writes the don't-use list out cell by cell from the cell LEFs of the
thresholds in use: every ``x1p`` and ``xp`` cell stays barred, and the stages
that repair hold (clock tree and global route) get the list without the four
delay cells. The other stages keep them barred, because with them free,
port buffering and slew repair took ``HB1xp67`` for plain buffers, on the
pixel inputs of the slice and on the long wires of the top.

Clock tree
----------

The memories' clock pins are taken off the clock net before the tree is
built, so that the tree builder does not balance them as a macro tree of
their own. After the tree each memory gets a leaf of its own, a copy of the
driver one level above the register leaf nearest to it, so that it is clocked
about one stage ahead of the registers. That eases the 50 ps hold of the
memory inputs and the setup of the 218 ps read. Hung on the register leaves
instead, the 25 fF pins made those registers up to 55 ps late, the pixel
input registers among them; from the level above, the hold buffers in front of
the memories fell from 568 to 227. Clock wires are estimated on M5.

::

    pre_cts.tcl: 9 memory clock pins taken off the clock nets
    [INFO CTS-0901]  Latency 263.4 - 276.0 ps, skew 12.6 ps, largest slew at a register 45.1 ps, wire 8274 um
    post_cts.tcl: 7 memories clocked from leaves of their own

Routing
-------

With the kit's views the router finds no access to the pins of the turned
memories (see the R90 memory trial). The layout reads run-time copies of the
three memory LEFs in which the M4 obstruction starts 0.096 um and the M4
supply stripes 0.144 um from the pin edge, written by
``flow/scripts/memory_view.py``. With them pin access finds every pin and
detailed routing ends with no violation. The sign-off of the slice must read
the same views, and the memories must honour that clearance; neither is
settled.

Results
-------

Timing is from extracted parasitics after detailed routing. The 24-lane run
was repaired with the flow's minimum port budget of -90 ps and is reported
with each corner's own (-115 ps at SS, -90 ps at FF), as sign-off reads it;
the 16-lane run had -115 ps throughout. Hold buffers are the cells that hold
repair inserted, against the cell area of the slice (standard cells and taps).

.. list-table::
   :header-rows: 1

   * - Figure
     - First trial
     - 16 lanes
     - 24 lanes, five chains
   * - stage reached
     - clock tree
     - detailed route
     - detailed route
   * - core width (um)
     - 255.96
     - 255.96
     - 273.83
   * - setup WNS SS (ps)
     - +27.7
     - -12.4
     - +7.3
   * - setup WNS FF (ps)
     - n/a
     - +164.0
     - +177.7
   * - hold WNS / TNS SS (ps)
     - -138.6
     - -12.1 / -76
     - -11.2 / -21
   * - hold WNS / TNS FF (ps)
     - n/a
     - -67.2 / -16,697
     - -37.1 / -2,756
   * - register clock latency SS (ps)
     - n/a
     - 234 to 261
     - 253 to 278
   * - register clock latency FF (ps)
     - n/a
     - 127 to 150
     - 138 to 157
   * - register skew SS / FF (ps)
     - n/a
     - 27 / 23
     - 25 / 19
   * - hold buffers
     - 3,392
     - 2,869
     - 3,254
   * - hold buffer area (um2, share of cells)
     - 3.6 % of area
     - 219.5 (7.8 %)
     - 248.6 (7.1 %)
   * - global route overflow (tracks)
     - n/a
     - 58 over derated capacity, 0 over tracks
     - 175 over derated capacity, 0 over tracks
   * - utilization after routing
     - n/a
     - 54.2 %
     - 54.5 %
   * - router violations
     - n/a
     - 0
     - 0

The latency is the late arrival at the register clock pins from the slice's
clock pin, and the skew the spread of those arrivals. The 24-lane RTL has
16,821 cells with 4,587 flip-flops, in five chains of 917 or 918.

Port windows
------------

Every hold miss that remains is on a slice port path, and those paths sit at
0 ps of setup slack at SS: hold repair stops where more delay would break
setup. The 16-lane run shows the squeeze on ``wgt_data[20]``, whose register
is clocked 29 ps after the reference pin at FF and 50 ps before it at SS, once
the 5 % derates act on the whole latency (the reference pin of a port budget
shares no clock path credit with the register):

::

    SS setup: input delay 500, pin path 379 (four delay cells), slack +23.2
    FF hold:  input delay -115, pin path 130 (same cells),        slack -13.3

The delay cells are 2.6 to 3.0 times slower at SS late than at FF early, so a
window of 403 ps at SS cannot hold the 159 ps that FF needs. With the minimum
budgets by corner that the constraints now carry, the FF misses left after
routing are 194 endpoints behind ``rst_n``, which reaches every reset register
through a buffer tree that takes most of its 500 ps budget at SS, and 11 pixel
inputs. The pixel inputs are registered in the top right above the slice
pins, so their 560 ps budget holds about 200 ps that the top does not use.

Flow time and stage stamps
--------------------------

``make -f flow/flow.mk slice-place slice-equivalence`` from an empty build
folder took 65 s on 8 threads (synthesis, floorplan, placement, reports,
floorplan check, picture and the equivalence proof, which passed). Each stage
keeps a stamp with the hash of the scripts, settings and files that it reads.
A second call redid nothing (6 s), nor did touching ``scan_stitch.tcl`` and
``config.mk``; changing ``PLACE_DENSITY`` redid placement alone.

Not checked
-----------

No sign-off run was made on the routed slice, and the flow stops before
filling and the final report, so ``6_final`` does not exist. Hold at the
typical corner, IR drop and the scan shift were not run. The global-route
stage's repair adds about 740 hold buffers while hold improves by a few ps,
because most of them go to the port paths above.

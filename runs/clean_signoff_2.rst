Whole sign-off from a clean checkout
====================================

A fresh clone of commit 260708f (the layouts of commit d3f7ce7 for the
slice and 825d12d for the top, with the records of the sixth top sign-off),
in a folder of its own under /var/cache with no build folder, ran::

    make signoff FLOW_THREADS=8 SIGNOFF_CORES=12

at low priority, on a machine that had none of the earlier build folders.
It took 29 minutes (14:10 to 14:39 by the log's dates): synthesis and
layout of both levels, the slice's timing views, the slice's whole sign-off,
the top's, then the project's own checks (scan shift, four-state reset, flat
timing at SS and FF in both modes, the tap and cross-slice hold report).
``make`` ended with status 0.

Layouts
-------

Both final layouts equal byte for byte those that the sign-off records
judged: the top's ``6_final.def`` has md5 1b1fc7f5... (runs/top_signoff_5.rst)
and the slice's 79771e51... (runs/slice_signoff_8.rst).

Sign-off
--------

::

    SIGNOFF PASS greip_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS greip_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passes at both levels against runs/signoff.csv. The lock
check has nothing to compare in a folder outside the project's own and is
not applicable there; the frozen, antenna, rebuilt and faults checks are
not applicable as in every earlier run (runs/top_signoff_5.rst).

Every figure equals the sixth top sign-off's and the slice's eighth:

- slice: setup +2.8 ps at SS, hold +3.4 ps at FF, drop 0.31% (VDD) and
  0.38% (VSS), 67.36 mW, no DRC marker on 42 of 208 windows;
- top: setup +80.4 ps at SS (``seq_data[16]`` to ``u_parser.in_word[16]``),
  hold +9.9 ps at FF, port skew 43.0 ps at SS, 33.3 ps at TT and 27.6 ps
  at FF (limit 50), register skew 78.1 ps, clock slew 31.5 ps, drop 1.79%
  (VDD) and 1.78% (VSS), worst slew 0.259 ns (limit 0.32), 316.64 mW, no
  DRC marker on 193 of 962 windows.

The project's own checks
------------------------

From the same ``make signoff``::

    scan shift: passed, 25 chains, 22618 flip-flops
    reset x: passed, 21 control outputs known in each of 1000 cycles after 8 cycles of reset
    func slow:  setup WNS 13.4 ps, hold WNS 40.3 ps; insertion 504.7 ps (limit 595), skew 75.3 ps (limit 100) over 22620 registers
    func fast:  setup WNS 300.7 ps, hold WNS 12.7 ps; insertion 296.2 ps, skew 58.3 ps
    shift slow: setup WNS 753.5 ps, hold WNS 40.3 ps
    shift fast: setup WNS 875.7 ps, hold WNS 12.7 ps
    tap spread 9.6 ps (limit 15) over 13 taps at slow, 6.9 ps at fast
    worst cross-slice hold 188.6 ps at slow (slice1-top), 86.7 ps at fast (slice2-top)
    RESULT PASS

The flat sessions report 77 drivers without parasitics, the same 76
unloaded half-adder carry outputs and one unloaded clock buffer as in
runs/top_signoff_5.rst.

After the run, in the same build folder and at commit a59feeb (which adds
the views check and changes no flow file, so that no stage ran again):

- ``make views-check``: 274 clock-to-output, 804 setup and 804 hold arcs of
  the slice's three timing views compared, the fast clock-to-output 0.473 to
  0.576 times the slow one; PASS. ``make views-check-cases`` fails on each
  of its four bad inputs, as it must.
- ``make skew-budget`` (``FLAT_THREADS=4``): RESULT FAIL, as listed in
  signoff/pending: the top's subtrees stand -5.6 to +58.4 ps at SS and
  -8.9 to +46.4 ps at FF from the slice's mean insertion (limit 20); taps
  9.6 and 6.9 ps, the slice's own skew 44.7 and 31.2 ps.
- ``make handoff`` (``HANDOFF_THREADS=4``): every view rebuilt on these
  layouts; the views check passes on both levels' hand-off views (the top's
  316 clock-to-output arcs, fast 0.488 to 0.536 of slow) and every written
  SDC gives the same slacks as the project's constraints. The figures are
  in the Greip-CNN integration notes.

Not done in this run
--------------------

- The release sign-off (``--release``), which allows nothing open, was not
  run: the skew budget and the aspect are open project goals.
- The lock check did not apply, as above. Both sign-offs were then run
  again from the project's own folder on the same build folder, at commit
  a59feeb, where the lock and record checks apply::

      SIGNOFF PASS greip_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS greip_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI
--

``.ci/run`` in another fresh clone of commit 260708f, with an empty home
folder, ``FLOW_THREADS=4`` and ``SIGNOFF_CORES=4``, passed all seven of its
steps in about ten minutes (lint, bench, place, placed, equivalence, early,
floorplan). Its eighth step, ``make views-check-cases``, came with commit
a59feeb. In a fresh clone of commit 6684ae5, with an empty home folder and
8 threads, ``.ci/run`` passed all eight steps (``8 passed, 0 failed``).

Floorplan check
---------------

At commit 260708f ``make signoff`` did not run the floorplan checks; they
ran only with the placement targets and CI. They now belong to its own
checks (``slice-check`` and ``top-check``, commit after 6684ae5). Run from
the project's folder on the same build, which that folder's path makes the
flow redo from synthesis (the slice again to GDS, byte for byte equal,
md5 79771e51..., and the top through placement), both pass: the slice's,
and the top's with utilization 51.4% of the top region, die 91,252 um2,
channels 9.666 um, five memories upright, 557 pins on their edges, five
chains of 854 flip-flops, and the aspect (5.9:1) listed as pending.

Release 1.1 run
===============

A clean clone of commit 28943de beside the project's locked set, with an
empty build folder, ran::

    make signoff FLOW_THREADS=8 SIGNOFF_CORES=12
    make handoff HANDOFF_THREADS=4

from 21:15 to 21:47 (30 minutes for the first, one for the second), both with
status 0. Both final layouts equal byte for byte those of the build in
runs/handoff_timing.rst, from which the README's figures come: the slice's
``6_final.def`` has md5 79771e51..., the top's dc773b7e....

The verdicts of ``make signoff``, with the lock check applied::

    SIGNOFF PASS greip_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS greip_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release sign-off, ``signoff run --release`` on each level of the same
build (6 and 8 threads side by side), with its own output folders::

    SIGNOFF PASS greip_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS greip_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at SS, hold at FF
     - +2.8 ps, +3.4 ps
     - +77.8 ps, +9.5 ps
   * - Port skew at SS, TT, FF (limit 50 ps)
     - 16.9, 12.9, 13.3 ps
     - 31.8, 25.0, 21.3 ps
   * - Static IR drop, VDD and VSS
     - 0.31%, 0.38%
     - 1.79%, 1.71%
   * - DRC markers judged (windows)
     - 0 (42 of 208)
     - 0 (193 of 962)
   * - Worst slew at SS (limit 0.32 ns)
     - 0.312 ns
     - 0.247 ns
   * - Power at TT
     - 67.36 mW
     - 316.65 mW
   * - Die
     - 18,363 um2
     - 91,252 um2

The project's own checks in the same ``make signoff`` pass: the floorplan
checks of both levels, the top's clock report (328 clock buffers, none
without a load; tap spread 8.2 and 5.6 ps at SS and FF on the flow's extraction) and its
failure on the copy with an added buffer, the scan shift through all 25
chains (22,618 flip-flops), the four-state reset check, flat timing in both
modes (setup +13.4 ps at SS, hold +8.8 ps at FF, insertion 499.8 ps, skew
70.4 ps at SS), the tap and cross-slice hold report (9.7 and 7.0 ps, +187.0
and +86.9 ps) and the timing views' check.

``make handoff`` passes. Both sign-off runs were found to match their
layouts, every written SDC reads back within 0.01 ps, and the comparison with
sign-off ends ``PASS`` with the three listed rows of the top's reset path in
the shift mode (-7.53, -4.91 and -3.68 ps) and every other setup and hold
slack within 0.06 ps, as in runs/handoff_timing.rst.

CI (``.ci/run``) passed all eight steps on the same commit in a fresh clone
with an empty home folder (``8 passed, 0 failed``).

Listed and not checked
----------------------

The aspect (5.9:1 against about 18:1), the skew budget's share for the top's
subtrees (up to 56.3 ps at SS against 20) and the H-tree's tap spread on
sign-off's parasitics (26.2 ps at SS against 15) stay listed in
signoff/pending. Sign-off's DRC covers the sampled windows only, and every
figure through a memory rests on its typical-only view.

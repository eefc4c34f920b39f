Flat timing and the scan and reset checks on the final top
==========================================================

``make flat-timing``, ``make scan-shift`` and ``make reset-x`` on the
layouts of commit 1a69239: the slice's ``6_final`` and the top's
``6_final``, both extracted from routed metal. The method is that of
runs/flat_timing.rst. The layouts were built by ``make slice-final
top-final`` in a build folder of their own on 8 threads; the top's whole
sign-off (runs/top_signoff_2.rst) read the same files.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Cross-slice hold, worst (ps)
     - Cross-slice misses
     - Insertion (ps)
     - Skew (ps)
   * - func, SS
     - -6.6 / -6.6
     - +28.4 / 0
     - +218.8
     - 0
     - 507.8
     - 118.5
   * - func, FF
     - +276.2 / 0
     - -10.9 / -54.7
     - +77.5
     - 0
     - 293.4
     - 65.7
   * - shift, SS
     - +809.2 / 0
     - +28.4 / 0
     - +218.8
     - 0
     - 507.8
     - 118.5
   * - shift, FF
     - +905.1 / 0
     - -10.9 / -54.7
     - +77.5
     - 0
     - 293.4
     - 65.7

Against the first routed top (runs/flat_timing.rst): setup at SS -6.6 ps
(was -33.6), skew 118.5 ps at SS (was 228.7) and 65.7 ps at FF (was 159.1,
now within 100), insertion 507.8 ps at SS (was 582.2). Every session still
fails: at SS on the skew and on one setup path, at FF on hold.

- The setup miss is the reset stage of slice 0,
  ``u_channel01.u_stage.slice_rst_n``, fed from ``u_reset`` in the top
  region through a chain of repair buffers about 300 um long.
- The hold misses at FF are five endpoints, the parser's input words
  ``u_parser.in_word[19]``, ``[23]``, ``[30]`` and ``[31]`` (-10.9 ps
  worst) and one scan hop into ``u_center.u_stage1`` (-8.2 ps). The
  sequencer's inputs are timed here against the mean clock arrival of all
  flip-flops, the slices' among them; the top's own sign-off, which meets
  hold at FF, times them against its own registers.
- The earliest register is ``u_border_west.in_data[5]`` at 389.3 ps and
  the latest ``u_collector.port_write_data[62]`` at 507.8 ps at SS.

Cross-slice hold is met on every pair at both corners. Worst at FF:
slice 1 to the top +77.5 ps, the top to slice 2 +120.4 ps; every halo link
holds by at least +80.9 ps on its hop in and +145.4 ps on its hop out.

Scan shift and four-state reset
-------------------------------

::

    scan shift: passed, 25 chains, 22618 flip-flops
    reset x: passed, 21 control outputs known in each of 1000 cycles after 8 cycles of reset

Every chain shifts through the placed netlists of both levels: five chains
of 917 or 918 flip-flops in each slice and five of 854 in the top.

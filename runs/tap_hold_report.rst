H-tree taps and cross-slice hold in one report
==============================================

``make tap-hold-report`` times the flat array once at SS and once at FF, each time on the netlists of both levels with the parasitics extracted from their routed metal, and writes both corners into one report (``tap_hold.txt`` in the flat build folder) that ends with one verdict line. ``scripts/tap_hold_report.py`` runs the corners and writes the report. ``scripts/tap_hold.tcl`` times one corner, and reads the design and finds the cross-slice hold paths with the same code as ``scripts/flat_timing.tcl`` (``scripts/flat_common.tcl``). The functional mode is timed.

For each corner the report gives:

- the late arrival of the rising clock edge at every tap of the H-tree (the four slices' clock pins and the first stage ahead of each of the top's nine tap buffers) and their spread against the 15 ps limit;
- the worst hold slack, with its endpoint, from each slice to the top's registers and from the top to each slice;
- for each pair of neighbouring slices in both directions, the worst hold slack of the hop into the linking top register and of the hop out of it.

A missed limit fails the report. So does a missing input or SPEF, a loaded net without parasitics, a level timed on estimated parasitics, a leaf or slice clock pin without its tap, a group or pair without a path, and a corner whose run ends without a verdict. ``make signoff`` now runs ``tap-hold-report`` in place of ``top-clock-report``. ``make flat-timing`` still covers setup, hold, insertion and skew in both modes. ``make top-clock-report`` and both case targets are unchanged.

Figures on the last routed layouts
----------------------------------

The last routed layouts of both levels (``6_final`` of the slice and of the top), extracted afresh by ``make flat-extract``, with ``FLAT_THREADS=4``. Both corners took 15 s. The taps agree with runs/top_clock_2.rst to within 0.1 ps, and the hold figures equal those of runs/flat_timing_2.rst.

.. list-table::
   :header-rows: 1

   * - Corner
     - First tap (ps)
     - Last tap (ps)
     - Tap spread (ps)
     - Worst group (ps)
     - Worst pair (ps)
   * - SS
     - 193.5, slice 0
     - 229.2, centre
     - 35.7
     - +218.8, slice 1 to top
     - +220.6, slice 2 to slice 1
   * - FF
     - 115.4, slice 0
     - 147.1, centre west
     - 31.7
     - +77.5, slice 1 to top
     - +80.9, slice 2 to slice 1

The slices' taps lie within 8 ps of each other at both corners. The channel taps come 8 to 16 ps after slice 0's and the centre's three taps 30 to 36 ps after it, which is the open spread of runs/top_clock_2.rst. Cross-slice hold is met on every group and pair. From the report::

    H-tree taps at slow, late arrival of the rising edge
      leaf                   pin                    feeds                           ps after first
      htree_leaf_west_0      htree_delay_1/A        htree_tap_slice0             193.5       0.0
      htree_leaf_west_0      u_slice0/clk           u_slice0                     193.6       0.0
      ...
      htree_leaf_east_1      u_slice3/clk           u_slice3                     201.4       7.9
      htree_leaf_west_2      htree_delay_6/A        htree_tap_channel01          201.8       8.3
      htree_leaf_east_2      htree_delay_28/A       htree_tap_channel23          209.5      15.9
      htree_leaf_center_2    htree_delay_18/A       htree_tap_center_east        228.5      35.0
      htree_leaf_center_0    htree_delay_10/A       htree_tap_center_west        228.6      35.1
      htree_leaf_center_1    htree_delay_14/A       htree_tap_center             229.2      35.7
    tap spread 35.7 ps (limit 15) over 13 taps, htree_delay_1/A first, htree_delay_14/A last
    FAIL taps: spread 35.7 ps

    slice to slice through one top register, worst hop into the register and out of it
      pair                   registers    in ps   out ps   worst ps  top units    worst endpoint
      slice0-slice1                 33    117.7    145.4      117.7  u_channel01  u_channel01.u_halo_eastward.out_data[30]$_DFF_P_/D
      slice1-slice0                 33    107.6    159.7      107.6  u_channel01  u_channel01.u_halo_westward.out_data[2]$_DFF_P_/D
      slice1-slice2                 32    161.2    169.3      161.2  u_center     u_center.u_halo_eastward.out_data[30]$_DFF_P_/D
      slice2-slice1                 33     80.9    178.1       80.9  u_center     u_center.u_halo_westward.out_data[3]$_DFF_P_/D
      slice2-slice3                 33    111.2    154.8      111.2  u_channel23  u_channel23.u_halo_eastward.out_data[7]$_DFF_P_/D
      slice3-slice2                 33     86.4    166.8       86.4  u_channel23  u_channel23.u_halo_westward.out_data[15]$_DFF_P_/D

    summary
      corner   tap spread ps   hold ps  worst group            verdict
      slow              35.7     218.8  slice1-top             FAIL (taps)
      fast              31.7      77.5  slice1-top             FAIL (taps)

    RESULT FAIL (taps at slow, taps at fast)

Bad inputs
----------

``make check-tap-hold-cases`` writes three bad inputs, runs the whole report on each, and passes only when each fails on its own part. On these layouts it passed:

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Report
   * - hold_cells_removed
     - The slice netlist without the 1,659 hold delay cells of its port paths (tests/cases/flat/make_cases.py)
     - FAIL hold: at FF slice 2 to top -19.2 ps against +77.5 ps unchanged, seven groups and four pairs failing
   * - tap_cut
     - The top netlist with channel 0-1's tap (``htree_delay_6/A``) moved off ``htree_leaf_west_2`` onto an undriven wire (tests/cases/tap_hold/make_cases.py)
     - FAIL taps: htree_leaf_west_2 has no tap of the top, and no path links slices 0 and 1
   * - parasitics_missing
     - The top's SPEF named as a file that does not exist
     - FAIL inputs at both corners

Removing the delay cells also leaves 1,540 drivers with only part of their parasitics, so that case fails on parasitics as well, as it does in ``make check-flat-cases``. By hand, a top labelled as estimated parasitics failed on parasitics, and a timing tool that exits at once failed both corners as runs without a verdict.

After the move of the shared code, ``make flat-timing`` gave reports identical to those of the previous script on the same layouts in both modes at both corners, and ``make check-flat-cases`` and ``make check-clock-cases`` still pass.

Not checked
-----------

- The shift mode is not timed here. Its cross-slice hold equalled the functional mode's in runs/flat_timing_2.rst.
- The nine leaf names are set in flat.mk (``FLAT_TAP_LEAVES``) from the H-tree's build script. A tree built under other names fails as missing taps.
- ``make signoff`` was not run, because it builds the layouts. ``make -n`` showed that neither new target starts a layout stage.

Four-state reset simulation
===========================

The first run of ``make reset-x``. The top's RTL, with the slice RTL in its
four instances and the project's memory and clock gate models, runs in the
simulator in four states from an unknown start. ``rst_n`` is low for 8 cycles
of a 1 ns clock and then high, and every other input stays low (``isp_ready``,
``scan_en`` and ``test_mode`` among them). From the falling edge at which
``rst_n`` rises, 21 control outputs are read at every falling edge for 1,000
cycles, and none may be unknown.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs read
   * - top, at its pins
     - ``seq_ready``, ``isp_valid``, ``isp_first``, ``isp_last``, ``isp_error``
   * - each of the four slices, inside the top
     - ``halo_w_out_valid``, ``halo_e_out_valid``, ``ctl_row_ready``, ``ctl_error``

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Run time
   * - commit 1828400
     - passed, all 21 outputs known in every cycle
     - 0.2 s
   * - the same with the parser's ``seq_ready`` reset taken out (``tests/cases/reset_x/seq_ready.patch``)
     - failed, as it must
     - 0.2 s

``make reset-x-cases`` applies each patch to a copy of the RTL in the build
folder and fails if the check passes on it::

    reset x: MISS seq_ready unknown in 1000 of 1000 cycles, first in cycle 0 after rst_n rose

Limits of the check
-------------------

A reset taken out of a slice output register is not found. In a trial with
the reset of ``ctl_error`` taken out, the check passed. The slices' ``rst_n``
comes from the top's reset pipeline, whose registers are unknown for the
first two clock edges, and an ``if`` on an unknown condition takes its
``else`` branch in RTL simulation. The register then loads ``line_error``,
which is known and low while no line arrives. All four slice outputs are
loaded from other registers in every cycle in the same way. The check
finds a missing reset where the unknown value outlasts those first edges, as
in a register that feeds back on itself like ``seq_ready``. A gate-level four-state run would not make that choice.

With ``isp_ready`` low the collector sends nothing, which keeps ``isp_valid``,
``isp_first``, ``isp_last`` and ``isp_error`` low whatever its queue holds, so
an unknown in the collector's queue state would not show either. Test mode,
traffic of any kind and the data outputs were not part of the run.

Strip configuration: banked memories, first step
================================================

The strip configuration builds each 256-deep memory from 128-deep banks so
that the core can fall to the height of the strip outline. This step covers
the RTL only: the banked wrappers, the move of the test-mode checks into the
wrappers, the configuration switch and the function checks. Nothing of the
strip configuration has been synthesized or laid out.

.. list-table::
   :header-rows: 1

   * - Logical memory
     - Release 1.x
     - Strip
   * - Partial sums, 256x128 (three a slice)
     - ``fakeram_256x128``
     - four ``fakeram7_128x64``, two deep by two wide
   * - Feature rows, 256x64 (one a slice, two in the collector)
     - ``fakeram_256x64``
     - two ``fakeram7_128x64``, two deep
   * - Holding and weight memories
     - unchanged
     - unchanged

The bank of a read is the address bit registered with the read, and only the
selected bank is enabled. The bank cell is named in ``rtl/strip/greip_mem_bank.sv``
only, since the choice between ``fakeram7_128x64`` and ``fakeregfile_128x64``
banks waits for the crossing count of the floorplan.

Release netlists
----------------

The test-mode checks that ``greip_psum`` and ``greip_feature`` made on
``u_memory.u_macro`` now stand in the wrappers, one for each bank in the
strip ones. Both levels' synthesized netlists were built before and after
the change and compared: ``greip_slice.v`` md5 37d823f7... and
``greip_top.v`` 6996c187..., equal to each other and to those of release
1.1. The mutant case ``slice_psum_test_mode`` now stops on the moved check.

Function checks
---------------

``signoff run signoff/greip_strip_slice.toml --only lock,design,bench,mutants,coverage``
and the same for the top, with the locked bench unchanged::

    SIGNOFF PARTIAL greip_strip_slice (not signed off): 5 passed
    SIGNOFF PARTIAL greip_strip_top (not signed off): 5 passed

Both report 3,178 row cycles and no dropped line, as release 1.x does. The
release configurations pass lock, design and bench after the move. The
strip top's mutant draw left two survivors in the banked wrappers, a bank
enable stuck at 1 (``rtl/strip/greip_mem_psum.sv``, line 36, and
``rtl/strip/greip_mem_bank.sv``, line 10): the stuck bank only reads, and
the registered select never takes its output outside test mode. Each has a
case of its own in ``make strip-memory-cases``, which the equivalence bench
fails: a bank left enabled reads again at idle cycles and changes read data
that the release wrapper holds (mismatch at cycle 774 in both).

Equivalence
-----------

``make strip-memory-bench`` runs the banked wrappers beside renamed copies of
the release wrappers and compares the read data on every cycle that returns
it: every address written and read back in both directions, every order of
two requests within and across the banks, read data held through idle and
test-mode cycles, and 40,000 random cycles with test mode high one cycle in
eight::

    strip memory: 41188 cycles, 25924 read words compared, reads 9089/9155 and writes 5344/5486 in banks 0/1, 8753 bank changes between reads, 3927 test_mode requests
    STRIP MEMORY PASS

``make strip-memory-cases`` fails on each of six bad copies: the select taken
from the unregistered address (mismatch at cycle 774), an inverted select
(cycle 258), a second bank of each wrapper enabled in test mode, which its
assertion stops, and the two surviving mutants above.

Synthesis
---------

``make CONFIG=strip slice-synth`` synthesizes the slice with the banked
wrappers into ``build/strip``. Against release 1.x's slice (synthesis
reports, ideal clocks, before any repair):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.x
     - Strip
   * - Cells
     - 16,686
     - 17,312
   * - Registers
     - 4,587
     - 4,592 (a bank select in each of five wrappers)
   * - Area (um2)
     - 8,719.8
     - 8,768.3
   * - Memories
     - 7
     - 18 (16 ``fakeram7_128x64``, 2 ``fakeregfile_128x64``)
   * - Worst slack at synthesis (ps)
     - -168.0
     - -141.7

The layout's first stage then stops on the first bank, whose LEF master it
does not find, because the slice's flow settings name release 1.x's memories
(``flow/slice/config.mk``).

Not done: the slice's flow settings and floorplan for the strip memories, the
top's synthesis, the layout of the strip configuration, the floorplan and
crossing count, the supply and clock planning, and the specification's
memory table for this configuration.

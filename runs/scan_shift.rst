Scan shift simulation
=====================

The first run of ``make scan-shift`` on the placed slice and on the placed top,
whose four slice instances take the slice's own placed netlist. The check
traces every chain in the DEF from ``scan_in`` through repeaters to
``scan_out``, counting flip-flops and inversions, and writes the layout out as
a structural netlist. The simulator then shifts it with the kit's cell models,
the project's clock gate and memory models, and no timing. ``scan_en``,
``test_mode`` and ``rst_n`` are high and every other input is low, with a
10 ns clock.

Each chain takes 1,024 zeros, a single one, 1,024 zeros and then 1100 repeated
for 1,088 cycles. A chain passes when the one comes out exactly its traced
length of cycles later, the flushed output has the traced polarity, and every
later output bit equals the input bit of that many cycles before. The lengths
measured from the single one must also add up to the scan flip-flops of the
netlist, so that a chain that skips flip-flops is found even where the trace
agrees with the simulation.

Results
-------

The RTL is at commit 1828400. The slice's DEF was written again from its
placed database, because the DEF in the flow's results was older than the
database and than the slice views that the top was placed on. Every chain
ends at the ``scan_out`` of its own index.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Scan flip-flops
     - Chain lengths
     - Result
     - Run time
   * - slice
     - 5
     - 4,587
     - 917, 917, 918, 917, 918
     - passed
     - 2.0 s
   * - top with four slices
     - 25
     - 22,618
     - 0 to 19 as the slice's five in each slice, 20 to 24 each 854
     - passed
     - 7.1 s

Every flip-flop is an ``SDFH`` whose ``QN`` feeds the next ``SI``, so a chain
of odd length comes out inverted. The repeaters on the chains are all
non-inverting. From the simulation log of the top::

    scan shift: chain 19: 918 flip-flops, true, 2219 bits compared
    scan shift: chain 20: 854 flip-flops, true, 2283 bits compared
    scan shift: passed, 25 chains, 22618 flip-flops

Faulty layouts
--------------

``make scan-shift-cases`` writes four faulty copies of the placed slice with
``tests/cases/scan/make_cases.py`` and runs the check on each. Each must fail,
and each did.

.. list-table::
   :header-rows: 1

   * - Case
     - Change to the slice
     - Trace
     - Simulation
   * - ``swapped_si``
     - the 101st and 201st flip-flops of chain 0 read each other's scan input
     - 100 scan flip-flops on no chain
     - chain 0 is 817 long, the chains hold 4,487 of 4,587 flip-flops
   * - ``crossed_chains``
     - chains 0 and 1 exchange their tails at the 301st flip-flop
     - chain 0 ends at ``scan_out[1]``
     - chains 0 and 1 have no traced length to match
   * - ``cut_chain``
     - the scan input of chain 1's 151st flip-flop is left open
     - chain 1 stops, 767 flip-flops on no chain
     - no single one comes out of chain 1
   * - ``open_enable``
     - the ``SE`` pin of chain 1's 251st flip-flop is left open
     - passed
     - 2,189 of 2,220 bits wrong on chain 1 from cycle 917

The last case is one that only the simulation finds. The four cases took
9.3 s together.

Not checked
-----------

Capture with ``scan_en`` low, the reset synchronizer's two flip-flops (which
stay out of the chains) and the shift's timing were not simulated. The clock
gates were run only with their test enable high. The check reads placed DEFs.
A single trial on the routed slice, with its clock tree and hold buffers,
passed with the same chain lengths, but the routed top was not tried.

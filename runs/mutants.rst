Surviving mutants of the top's draw
===================================

The sign-off mutant check of ``greip_top`` left five survivors, numbered 2,
13, 28, 95 and 104. All five belong to the top's draw. The slice's own
draw numbers its mutants separately, and its survivors are listed at the
end. Each sign-off run used four threads and an output folder of its own::

    signoff run signoff/greip_top.toml --only mutants -j 4 --out /var/cache/greip/h_mut/top
    signoff run signoff/greip_slice.toml --only mutants -j 4 --out /var/cache/greip/h_mut/slice

None of the five changes an output of the top. Four change only what the
slice does between uses of a result: a gated clock that ticks while its
stage holds nothing, or a memory read whose data nobody takes. The fifth
writes a parser queue entry that is not yet in use. The bench sees the
top's pins alone, so no stimulus can catch them there.

Cause and fix
-------------

Mutants 2 and 95 keep the lane clock running between passes. The extra
edges load the lanes' pipeline and accumulators with words that are not
valid, but the first word of a pass has step 0 and clears the accumulator,
and the partial-sum unit takes the accumulators only at the end of a group.
Mutant 28 clocks the requantizer's pack register in every cycle. A quad's
eight loads are still the last eight before its feature buffer write, and
``feature_done`` is unchanged because ``round_last`` stays low while no
channel is in the round stage. Only the buffer's write data pins move while
no write is made. Mutant 104 reads holding memory 1 in every cycle at the
window's read address. The window's fetch registers load only in the cycle
after a read that it asked for, from the memory that it asked, so the
extra reads are never used.

These rules were not written down. The specification now gives them under
Window, Lanes and Requantize, ReLU and pack, and the interface document
lists them in a table of its own (section Gated clocks and memory reads).
Assertions in the slice's RTL check each rule in every bench run, in the
style of the existing ones:

- ``greip_lanes``: at every edge of the lane clock, a word is in the weight
  port register or in one of the three stages behind it;
- ``greip_requant``: at every edge of the pack clock, the round stage holds
  a channel;
- ``greip_slice``: a holding memory's read data change only in the cycle
  after the window's read request for that memory.

Mutant 13 raises bit 1 of the queue index where the push compares it with
entry 2. A word pushed into an empty queue then lands in entry 2 as well as
in entry 0. An entry becomes valid only by a push at its own index or by a
shift from a valid entry, so the extra copy never becomes valid. The
register write data and marker type, which the parser drives from entry 0
in every cycle, can differ while the queue is empty, but the top reads them
only with ``reg_write_valid`` and ``marker_valid``. No rule is needed. A miter of
the parser and its mutated copy (``scripts/mutant_proof``) starts both from
zeros with ``rst_n`` low in the first cycle, and asserts that every output
agrees, the register write and marker type under their valids. The
equivalence checker of the flow, given the same pair in its reset mode,
gave no answer in its 300 s budget, because it found no relation between
the two copies' queue entries, so the proof runs in SymbiYosys.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Module
     - Change
     - Caught or shown equal
     - Run
   * - 2
     - ``greip_lanes`` (``u_slice2``)
     - ``stage_valid`` inverted in the lane clock's enable
     - lane clock assertion, ``greip_lanes.sv:128``
     - ``make mutant-cases``, case ``lane_clock_stage``
   * - 95
     - ``greip_lanes`` (``u_slice1``)
     - ``word_valid`` stuck at 1 in the lane clock's enable
     - lane clock assertion, ``greip_lanes.sv:128``
     - ``make mutant-cases``, case ``lane_clock_word``
   * - 28
     - ``greip_requant`` (``u_slice2``)
     - ``round_valid`` stuck at 1 (pack clock and ``feature_done``)
     - pack clock assertion, ``greip_requant.sv:140``
     - ``make mutant-cases``, case ``pack_clock``
   * - 104
     - ``greip_mem_hold`` (``u_slice0``, memory 1)
     - ``read`` stuck at 1 in the read enable
     - read data assertion, ``greip_slice.sv:203``
     - ``make mutant-cases``, case ``hold_read``
   * - 13
     - ``greip_parser``
     - bit 1 of the queue index stuck at 1 for entry 2
     - equivalent, proved by PDR in 8 s
     - ``make mutant-proof``

Each case in ``tests/cases/mutants`` applies one mutant to a copy of the RTL,
on every slice where the sign-off draw has it in one, and runs the bench's
workload in the simulator, which must stop on the assertion. Each did, and
the same four copies stopped on the same assertions in Verilator. The RTL
without a mutant passes all ten bench runs in both simulators. The proof's
own bad case, ``tests/cases/mutant_proof/parser_queue_head.patch``, raises
the same bit for entry 0 instead, so that a word pushed into an empty queue
is lost::

    ok   parser_queue_head, failed as it must:
           ... failed assertion parser_queue_miter._witness_.check_492 at parser_queue_miter.sv:104.7-104.51 step 4

Synthesis ignores the new checks as it does the old ones. The slice's
netlist from ``tools/synth.tcl`` is the same file, byte for byte, before and
after the change (16,686 cells, 4,587 registers), and the only new
messages are two start-value warnings for the new ``reset_seen`` registers,
as for the three that were there.

The mutant counts are those of the whole runs before the change and of the
runs after it, with the same draw. The bench and coverage figures are from
``signoff run ... --only bench,coverage -j 4`` after the change.

.. list-table::
   :header-rows: 1

   * - Sign-off check
     - Before
     - After
   * - mutants, top, all
     - 27 of 30, 90%
     - 27 of 30, 90%
   * - mutants, top, control
     - 18 of 20, 90%
     - 18 of 20, 90%
   * - mutants, slice, all
     - 28 of 30, 93.3%
     - 28 of 30, 93.3%
   * - mutants, slice, control
     - 17 of 20, 85%
     - 17 of 20, 85%
   * - bench, both levels
     -
     - 10 of 10 runs pass in each
   * - coverage, top, lines and branches
     -
     - 99.8%, 99.0% (480 of 485)
   * - coverage, slice, lines and branches
     -
     - 100%, 99.1% (209 of 211)

The new checks add no branch. The two gated-clock checks test their
condition inside the assertion, because an ``if`` in a block clocked by a
gated clock has an arm that no run reaches, which a first version showed
as a new uncovered branch in ``greip_requant``.

Open items
----------

The mutant check's counts do not change. It reads the RTL without
assertions, and the bench may not reach inside the design, so mutants 2, 28,
95 and 104 are still counted as survivors, and so is 13, which its own proof
leaves undecided on the whole top. Each of them is now caught by an
assertion or proved equal, and each is of a kind that the check's rules
replace or set aside when its analysis decides in time: a clock enable whose
extra loads nothing uses, reads that no output uses, memory pins while idle,
and a mutant that changes no output. That 2, 28, 95 and 104 change no
output at the top's pins rests on the argument above. No formal proof of
them was run.

The slice's own draw leaves five survivors of its own, untouched here:

- 1 and 13: a partial-sum or holding memory enabled in ``test_mode``. The
  bench holds ``test_mode`` low.
- 91 and 99: the word position counter reset to step 2, or group bit 1
  cleared while ``word_valid`` is low. Either shows only when ``wgt_valid``
  comes without ``wgt_first`` after reset, or drops inside a pass, which the
  top never drives.
- 95: the upper half of ``halo_e_out_data`` loads in every cycle instead of
  at the last beat of a row's second line. It differs only while
  ``halo_e_out_valid`` is low, and the top's halo register passes it on
  without a valid.

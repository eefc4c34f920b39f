Bench runs for the port repairs
===============================

The testbench covers four faults of ``greip_top`` with two new runs. Each run has two parts with a reset between them, and ``+part=NAME`` runs one part alone. Every part fails on the RTL of d0f731f and passes on the repaired RTL of the parser, collector, KEEP write and clock assertion commits.

.. list-table::
   :header-rows: 1

   * - Run
     - Part
     - Fault
   * - ``+test=port_waits``
     - ``seq_ready``
     - ``seq_ready`` stays high while the parser waits for a capture or for the weight store.
   * - ``+test=port_waits``
     - ``status_queue``
     - Status beats are lost while the collector's queue is full.
   * - ``+test=carry_and_scan``
     - ``frame_carry``
     - A complete row that one slice lacks at the frame end is paired with the next frame's rows.
   * - ``+test=carry_and_scan``
     - ``scan_shift``
     - The lane and pack clock assertions fail in scan shift.

Checks
------

``seq_ready`` sends three frame starts back to back. The third waits for the second frame's leading pass, which cannot begin before the first frame's leading pass has ended. ``seq_ready`` must therefore be low from the fourth cycle after the third start's transfer (three words may follow a waiting word) up to ``PASS_CYCLES`` cycles after the first start's transfer. Up to two high cycles are accepted in the first 200 cycles, where the second start is captured. Two rows follow once ``seq_ready`` has been high for 8 cycles, and the model must find them in the third frame. The part then writes one weight word of set 3 inside a leading pass. ``seq_ready`` must be low from the fourth cycle after the packet's last word to the earliest end of the pass and high again within 300 cycles after it, and the next frame runs on set 3.

``status_queue`` holds ``isp_ready`` low over six frames without rows (20,112 cycles) and then expects six status beats numbered 1 to 6. After a reset it holds the link over three frames of 4, 3 and 2 rows and releases it 8,000 cycles after the last input row (65,396 cycles in all). The first frame's four rows fill the queue and lose their windows, so they must carry ``isp_error``, and every row of the other two frames is dropped whole. Each status beat is checked field by field. The first frame reports 4 rows and 9 overruns (4 flagged, 5 dropped), the other two report 0 rows and 0 overruns, and a clean frame follows.

``frame_carry`` ends a frame while slice 2 has only 10 beats of line 3, 21 cycles after the last beat. The first frame must report one row and one line error, and the two frames after it must be computed from their own lines.

``scan_shift`` resets the array in ``test_mode`` for 3 cycles. The synchronizer is bypassed, so ``seq_ready`` must rise in the third cycle after the release instead of the fifth. ``scan_en`` is then high for 400 cycles with random ``scan_in``, and ``isp_valid`` must stay low. After a functional reset, a frame of three rows runs on a weight set written before the test-mode reset, since ``test_mode`` must leave the weight store alone.

The model now discards at the frame end the complete rows that not every slice has, where it reported a problem before. A line still open at the frame end counts as a dropped half row when its last beat came at least 16 cycles before, and is still a bench error otherwise. For ``status_queue`` the test tells the model which rows are dropped and in which status beat they count. For ``seq_ready`` it tells the model that the third start's rejection counts in the second frame's beat, because the array decodes that start only at its capture, after the first frame's status beat.

Results
-------

Each column comes from one run of::

    signoff run signoff/greip_top.toml --only design,bench -j 4 --out build/bench_N

The d0f731f column was run in a copy of the working tree whose ``rtl/`` was taken from d0f731f. A part alone was run by ``build/bench_N/bench/obj/bench +verilator+seed+1 +test=NAME +part=PART +period_ns=1``. The design check counts 12 runs of at most 12, and ``WATCHDOG_CYCLES`` stays at 300,000.

.. list-table::
   :header-rows: 1

   * - Run
     - d0f731f
     - Repaired RTL
     - Cycles, repaired
   * - ``+test=workload``
     - pass
     - pass
     - 60,435
   * - ``+test=reset``
     - pass
     - pass
     - 45,491
   * - ``+test=frame_edges``
     - pass
     - pass
     - 56,200
   * - ``+test=packet_order``
     - pass
     - pass
     - 130,954
   * - ``+test=realign``
     - pass
     - pass
     - 19,808
   * - ``+test=backpressure``
     - pass
     - pass
     - 45,483
   * - ``+test=errors``
     - pass
     - pass
     - 59,746
   * - ``+test=random +seed=1``
     - pass
     - pass
     - 51,648
   * - ``+test=random +seed=2``
     - pass
     - pass
     - 40,059
   * - ``+test=random +seed=3``
     - pass
     - pass
     - 40,478
   * - ``+test=port_waits``
     - fail in ``seq_ready``
     - pass
     - 147,010
   * - ``+test=carry_and_scan``
     - fail in ``frame_carry``
     - pass
     - 56,236

The parts alone on d0f731f::

    +test=port_waits +part=seq_ready
    BENCH FAIL: seq_ready high in 3060 of the 3067 cycles from 233 to 3299 while the frame starts wait for their capture, first at 234 (cycle 3300, test port_waits, part seq_ready)

    +test=port_waits +part=status_queue
    BENCH FAIL: no status beat for frame 5 (cycle 60252, test port_waits, part status_queue)

    +test=carry_and_scan +part=frame_carry
    BENCH FAIL: frame 2 row 0 word 0 (slice 0 quad 0, beat 0 at cycle 19809): got ff600300006e00ff, expected ff82126b001e00ff; wrong words by slice 256 256 2 256 (cycle 20831, test carry_and_scan, part frame_carry)

    +test=carry_and_scan +part=scan_shift
    [225000] %Error: greip_requant.sv:140: Assertion failed in greip_tb.dut.u_slice0.u_requant: 'assert' failed.

With ``+verilator+error+limit+12`` the scan part shows ``greip_requant.sv:140`` and ``greip_lanes.sv:128`` failing in all four slices at edge 225, the first with ``scan_en`` high. On the repaired RTL each part alone passes as well.

The first case of ``seq_ready`` and of ``status_queue`` hides the second on d0f731f. A copy of the bench that skips the first case fails the weight write with ``seq_ready high in 2563 of the 2563 cycles from 757 to 3319 while a weight word waits for the store``. The three-frame stall passes the first frame's status beat (4 rows, 9 overruns) and then fails with ``no status beat for frame 2``. Without the ``seq_ready`` check, the rows sent after the three frame starts reach the second frame in the array, and the model stops at ``feature row 0 of frame 2 where its status beat belongs``. The same copy passes all three cases on the repaired RTL.

The first run on the repaired RTL failed twice, both times in the bench. The weight-write check expected ``seq_ready`` low three cycles after the last word, one cycle earlier than the interface allows. The repaired parser raises its wait one cycle after the packet's last word, since the pending write is registered, and ``seq_ready`` falls in the fourth cycle. The second and third frames of ``frame_carry`` came so close together that the third frame's first two lines met both holding memories taken and were dropped in every slice, which the second frame's status beat reported as 8 line errors. Both checks were corrected as described above.

Not checked
-----------

``seq_ready`` is checked only up to the earliest possible end of each wait, about 100 cycles short of the third start's capture and about 20 cycles short of the weight write. The exact cycle of the weight write is not observed, but the next frame's features depend on the written word. ``status_queue`` depends on timing margins. Every dropped row must be readable before the link is released (about 1,750 cycles of margin), and the third start of ``seq_ready`` must be captured after the first frame's status beat (about 70 cycles). A repair that moves either event would fail the part rather than pass it wrongly. The scan shift has no chains in the RTL, so the part shows only that no assertion fires and that the array works afterwards.

Rows left over at a frame close
-------------------------------

``frame_carry`` closes three more frames on complete rows that the KEEP write must sort out, and each of them is followed by a frame of two rows with a new border value. The frames of the part now wait for the status beat of the frame before, as the two clean frames of the first case did. In the second case slice 2 again lacks line 3, but the frame ends about 1,470 cycles after row 0's pass, so no row is in use at the KEEP write and the halo queues beside each leftover row must drop their entry. In the third case both rows arrive in 64-cycle lines during the leading pass and the frame ends 4,500 cycles after its start, inside row 0's pass. Row 1 is then pending in every slice and must be kept, although ``oldest`` still names the memory in use. In the fourth case slice 1 stops line 3 after 10 beats, and the frame settles about 2,570 cycles before the leading pass ends. Slices 0, 2 and 3 then hold two complete rows at a KEEP write with n = 1 and must free row 1, so that the next frame's row 0 is its own. The state at each KEEP write was read in a scratch build with a probe bound to the slice controller and the halo queues, since the bench sees only the pins.

.. list-table::
   :header-rows: 1

   * - Case
     - KEEP write
     - Survivor caught
     - Failure on the mutant
   * - frame end in row 0's pass (frame 1)
     - n = 0, row 0 in use, row 1 complete in slices 0, 1 and 3
     - none
     -
   * - frame end after row 0's pass (frame 4)
     - n = 0, no row in use, row 1 complete in slices 0, 1 and 3
     - 11, ``greip_halo_queue.sv:36``
     - frame 5 row 0, one wrong word at quad 0 of slices 0, 1 and 2
   * - two fast rows, frame end in row 0's pass (frame 6)
     - n = 1, row 0 in use, row 1 complete in every slice
     - 3, ``greip_slice_ctrl.sv:164``
     - frame 6 row 0, every word wrong
   * - two fast rows, short line 3 in slice 1 (frame 8)
     - n = 1, no row in use, rows 0 and 1 complete in slices 0, 2 and 3, row 0 in slice 1
     - 102, ``greip_slice_ctrl.sv:164``
     - frame 9 row 0, every word wrong

``+test=carry_and_scan`` now takes 132,110 cycles (56,236 before), of which ``frame_carry`` alone takes 113,505 and ``scan_shift`` alone 18,604. Every run of both designs passes. The mutant check of ``greip_slice`` catches 28 of 30 mutants over all modules (26 on the bench of 3eaea44) and 16 of 20 in control logic (15), with the same draw. Survivors 1, 13, 91, 95, 98 and 103 remain. Each of survivors 3, 11 and 102 fails the run in the frame given above, both in the check and with the change applied by hand to a copy of ``rtl/``. The mutant check of ``greip_top`` is unchanged at 27 of 30 and 18 of 20, with survivors 2, 14, 28, 95 and 104, none of which lies in the KEEP logic.

Survivor 103 (the read-ahead restart of ``greip_window.sv:99`` forced on) was not caught. Forced on, the restart also hits an idle read-ahead, which it leaves idle, and at most holds off the start of a read-ahead by one cycle, after which beat 0 is read again. No run shows a difference, but no proof was made. The new cases rely on margins of about 1,470 cycles to the end of row 0's pass in the second case, 1,440 and 1,630 cycles to the start and end of that pass in the third, and 2,570 cycles to the end of the leading pass in the fourth. A change of the pass schedule that moves these events would make a case test the KEEP write in another state without failing.

Scan shift on the netlists
--------------------------

Sign-off's gate-level runs of ``+test=carry_and_scan`` on the final netlists
failed twice in ``scan_shift``, where the RTL had passed. In a netlist the
scan chains shift the ISP link's registers, so the part's check that
``isp_valid`` stays low while shifting fails on the strip top
(``BENCH FAIL: isp_valid not low in scan shift``). The check was taken out,
and the bench no longer reads the link while ``scan_en`` is high. The chains
also drive the slices' weight and configuration ports with any values, so
the slice's protocol assertions fired on release 1.x's top
(``greip_slice_ctrl.sv:222``); they now hold while ``test_mode`` is low
(commit 4de398c), and the bench lowers ``scan_en`` together
with a reset that ends after ``test_mode`` has fallen. The gate-level runs
of release 1.x's top then pass (24 of 24, ``signoff run
signoff/greip_top.toml --only design,bench,gatesim``).

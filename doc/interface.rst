Greip-CNN interface
===================

This document gives what is seen at the ports and registers of both levels, ``greip_top`` and ``greip_slice``. Every functional port is registered next to its pin, so the cycle counts below are counted at the pins. All ports are synchronous to ``clk`` except ``rst_n`` at the top, which is asserted asynchronously and released through a synchronizer. Cycle *t* means the clock period that ends with rising edge *t+1*; a signal "in cycle *t*" is the value that the receiver samples at edge *t+1*.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.000 ns in functional mode, 10.0 ns in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low. Asserted asynchronously, released through a two-stage synchronizer. Must be low for at least two cycles. In ``test_mode`` the synchronizer is bypassed.
   * - ``pixN_valid``
     - in
     - 1
     - Beat valid on the pixel bus of slice N (N = 0 to 3). The bus has no ready.
   * - ``pixN_first``
     - in
     - 1
     - First beat of a line.
   * - ``pixN_frame``
     - in
     - 1
     - First beat of line 0 of a frame. Only valid together with ``pixN_first``.
   * - ``pixN_data``
     - in
     - 80
     - Eight 10-bit pixels. Pixel *j* of beat *b* is in bits [10j+9:10j] and is column 8b+j of slice N (west to east).
   * - ``seq_valid``
     - in
     - 1
     - Sequencer word valid.
   * - ``seq_ready``
     - out
     - 1
     - The array takes the word. A word is transferred in every cycle in which ``seq_valid`` and ``seq_ready`` are both high.
   * - ``seq_data``
     - in
     - 32
     - Sequencer packet word.
   * - ``seq_first``
     - in
     - 1
     - First word (header) of a packet.
   * - ``seq_last``
     - in
     - 1
     - Last word of a packet.
   * - ``isp_valid``
     - out
     - 1
     - A beat is on the ISP link. Every beat with ``isp_valid`` high is taken (ready latency of two cycles, see below).
   * - ``isp_ready``
     - in
     - 1
     - The ISP can take a beat two cycles later.
   * - ``isp_data``
     - out
     - 128
     - Two feature words, or a status word.
   * - ``isp_first``
     - out
     - 1
     - First beat of a feature row.
   * - ``isp_last``
     - out
     - 1
     - Last beat of a feature row.
   * - ``isp_error``
     - out
     - 1
     - With ``isp_last``: words of this row were lost to an overrun and sent as zero.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Not registered. Low in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Not registered. Bypasses the reset synchronizer. Low in functional mode.
   * - ``scan_in``
     - in
     - 25
     - Scan chain inputs. Bits [5s+4:5s] feed the chains of slice s, bits [24:20] the top's chains.
   * - ``scan_out``
     - out
     - 25
     - Scan chain outputs, in the same order.

Slice ports
-----------

The slice ports are driven and read by the top only. Each slice gets the same signals at the same cycle, so the slices run in lockstep.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - Leaf of the top's clock tree.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset pipeline. Not registered in the slice.
   * - ``pix_valid``, ``pix_first``, ``pix_frame``, ``pix_data``
     - in
     - 1, 1, 1, 80
     - The slice's pixel bus, as at the top.
   * - ``halo_w_out_valid``, ``halo_w_out_data``
     - out
     - 1, 32
     - Quad 0 of the row just completed, to the western neighbour.
   * - ``halo_e_out_valid``, ``halo_e_out_data``
     - out
     - 1, 32
     - Quad 255 of the row just completed, to the eastern neighbour.
   * - ``halo_w_in_valid``, ``halo_w_in_data``
     - in
     - 1, 32
     - Quad 255 of the western neighbour's row (column -1), or the border quad at slice 0.
   * - ``halo_e_in_valid``, ``halo_e_in_data``
     - in
     - 1, 32
     - Quad 0 of the eastern neighbour's row (column 256), or the border quad at slice 3.
   * - ``wgt_valid``
     - in
     - 1
     - Weight word valid. High for 3,072 consecutive cycles in each pass and low between passes.
   * - ``wgt_first``
     - in
     - 1
     - First weight word of a pass. High with no other word, and never without ``wgt_valid``.
   * - ``wgt_data``
     - in
     - 192
     - One weight for each lane.
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 8, 32
     - Register write into the slice.
   * - ``feat_rd_en``
     - in
     - 1
     - Feature read request.
   * - ``feat_rd_sel``
     - in
     - 1
     - Feature buffer to read (0 or 1).
   * - ``feat_rd_addr``
     - in
     - 8
     - Feature word address (quad column 0 to 255).
   * - ``feat_rd_data``
     - out
     - 64
     - Feature word, exactly 3 cycles after the ``feat_rd_en`` cycle. Holds its value when no read is made.
   * - ``ctl_row_ready``
     - out
     - 1
     - One-cycle pulse when a quad row is complete in a holding memory.
   * - ``ctl_error``
     - out
     - 1
     - One-cycle pulse for each line error (see Line errors).
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - As at the top. Not registered.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - The slice's five scan chains.

The slice's outputs other than ``scan_out`` come from registers. Its inputs other than ``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in`` go straight into registers.

Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Format
   * - Pixel
     - 10 bits, unsigned.
   * - Quad
     - 32 bits. Channel *c* in bits [8c+7:8c]. Channel 0 is the pixel at the even line and even column, 1 even line and odd column, 2 odd line and even column, 3 odd line and odd column. Quad column *q* of a slice holds slice columns 2q and 2q+1.
   * - Weight word
     - 192 bits. Lane *l* (0 to 23) takes the signed 8-bit weight in bits [8l+7:8l].
   * - Feature word
     - 64 bits. Output channel *k* (0 to 7) in bits [8k+7:8k], unsigned.
   * - ISP beat
     - Feature words 2i (bits [63:0]) and 2i+1 (bits [127:64]) of the row's word stream, where the stream is slice 0 words 0 to 255, then slices 1, 2 and 3.
   * - Status beat
     - Sent after the last row of each frame with ``isp_first`` and ``isp_last`` both high and ``isp_error`` low. See Status beat.

Sequencer packets
-----------------

A packet is a header word with ``seq_first`` high, followed by the data words that its type calls for. ``seq_last`` is high on the packet's last word. Bits of a header not listed must be zero; they are not checked.

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - Packet
     - Header [31:28]
     - Header fields
     - Data words
   * - Frame start
     - 1
     - none
     - none
   * - Frame end
     - 2
     - none
     - none
   * - Register write
     - 3
     - [7:0] register address
     - one: the value
   * - Weight write
     - 4
     - [10:8] kernel set, [3:0] word (0 to 11)
     - six: bits [31:0], [63:32], [95:64], [127:96], [159:128], [191:160] of the weight word

A packet is rejected, and counted as a packet error, when its type is unknown, its ``seq_last`` is not on the word that its type calls for, a data word carries ``seq_first``, a weight write names set 7 or a word above 11, or a register write names an address that is not in the register map or writes 7 to ``KSET``. A rejected packet has no effect. After a rejected packet, words are discarded up to and including the next word with ``seq_last``, except that a word with ``seq_first`` always starts a new packet.

After reset the parser discards words until one arrives with ``seq_first`` high, and decodes that word as a header. A word without ``seq_first`` where a header is expected is discarded and not counted. Header bits outside the listed fields are ignored, and ``KSET`` is judged on bits [2:0]. A weight write that still waits for the store when reset falls is lost. The sequencer is not reset with the array, so a packet cut by the reset is lost, while a complete packet sent after the reset takes effect.

``seq_ready`` is low during reset and in the first cycle after it. It drops while the parser waits, which happens in three cases: a weight word is waiting for an idle cycle of the weight store, a frame start waits because the previous frame start has not yet begun its first pass, and a frame start or frame end waits for register writes to the slices. Those are the writes of the previous marker or of a pass that is starting, and the ``KEEP`` write of a frame that has just closed. A word that waits has been transferred; what waits is its effect, and the words behind it take effect only after it. ``seq_ready`` is registered and follows the parser's decode, so up to three words can be transferred behind the waiting word before it falls; they are held, not acted on. ``seq_ready`` rises again once the waiting word has taken effect.

Top registers
-------------

Register writes land in the staged set. A frame start copies the staged set into the captured set of the new frame, and the captured set becomes active at the new frame's first pass. A write after a frame start changes only later frames.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 60

   * - Address
     - Name
     - Reset
     - Fields
   * - 0x00
     - ``KSET``
     - 0
     - [2:0] kernel set used by the frame (0 to 6).
   * - 0x04
     - ``BORDER``
     - 0
     - [31:0] border quad, used for the rows above and below the frame and the columns beyond slices 0 and 3.
   * - 0x08 to 0x0B
     - ``COMPAND0`` to ``COMPAND3``
     - see below
     - Companding segment *s*: [7:0] base, [10:8] shift.
   * - 0x10 to 0x17
     - ``RQ0`` to ``RQ7``
     - 0x0001
     - Requantization of output channel *k*: [7:0] scale (unsigned), [12:8] shift.

The companding reset values are base 0, 128, 192, 224 and shift 0, 1, 3, 4, which maps 0 to 1023 onto 0 to 255 without saturating.

Slice registers
---------------

The top writes these through ``cfg_*``; they are not reachable from the sequencer.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 60

   * - Address
     - Name
     - Reset
     - Fields
   * - 0x00
     - ``PASS``
     - 0
     - [0] border input row, [1] write features. Sampled at ``wgt_first``.
   * - 0x01
     - ``FRAME``
     - 0
     - [0] frame open. Lines are accepted only while it is 1.
   * - 0x02
     - ``KEEP``
     - none
     - [1:0] complete rows that still get a pass. The slice frees its younger complete rows beyond this number, and each halo queue drops its entries beyond it and the row in use. Written once a closed frame has settled.
   * - 0x04
     - ``BORDER``
     - 0
     - As at the top.
   * - 0x08 to 0x0B
     - ``COMPAND0`` to ``COMPAND3``
     - as at the top
     - As at the top.
   * - 0x10 to 0x17
     - ``RQ0`` to ``RQ7``
     - 0x0001
     - As at the top.

Writes to other addresses are ignored. ``BORDER`` and ``RQ*`` are written only while no pass is running in the slice, that is, not between a ``wgt_first`` and 64 cycles after the pass's last weight word.

ISP link
--------

The link runs with a ready latency of two cycles: the array raises ``isp_valid`` in cycle *t* only if ``isp_ready`` was high in cycle *t-2*, and the ISP takes every beat with ``isp_valid`` high. The array sends at most one beat every cycle. Each row is 512 beats, the first with ``isp_first`` and the last with ``isp_last``.

The collector holds 256 beats. While the ISP holds ``isp_ready`` low, the collector fills and then the rows wait in the slices' feature buffers. A row must have been read from a slice before the second pass after the one that computed it starts writing features. The ISP can therefore stall for up to about 6,200 cycles at the 5,000-cycle row period without loss (derived in the plan, section Collector). When the limit is passed, the unread words of the row are sent as zero, the row's last beat carries ``isp_error``, and the row is counted as an overrun. The collector queues at most four rows, the row being sent among them until its last beat is sent. A fifth row, which takes a stall of about three row periods, is dropped whole and counted as an overrun. Status beats take no place in that queue and are never dropped.

Status beat
-----------

After the last feature row of a frame, the collector sends one status beat with ``isp_first`` and ``isp_last`` high. A frame with no row pass also gets one, and so does a frame whose rows were all dropped. The beats come in frame order, each after its frame's rows that were kept and before the next frame's rows. The counters hold the events since the previous status beat and saturate at 0xFFFF; the frame number wraps. Rows and overruns are counted when the row's last beat is sent, and a row dropped whole is counted when it is dropped, in the next status beat sent. Line errors are counted when the pulse reaches the top, packets when they are decoded. An event in the cycle of the status beat counts towards the next one.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [15:0]
     - Frame number, counted from 1 after reset.
   * - [31:16]
     - Feature rows sent in this frame.
   * - [47:32]
     - Overrun rows.
   * - [63:48]
     - Line errors, all slices together.
   * - [79:64]
     - Weight writes discarded because their set was in use.
   * - [95:80]
     - Rejected packets.
   * - [127:96]
     - Zero.

Line errors
-----------

A slice pulses ``ctl_error`` once for each of these events:

- a line starts (``pix_first``) while both holding memories are taken, so the line is dropped;
- a line ends with fewer than 64 beats (a new ``pix_first`` arrives early), so it is dropped;
- the first line of a row gets more than 64 beats, so it is dropped;
- the second line of a row gets more than 64 beats; the row is complete at the 64th beat and is kept, and the further beats are ignored;
- the frame is closed while a quad row is partly received, a line still arriving included, so that row is dropped (one error, also where the close cuts the row's second line).

A dropped line leaves no trace: the line parity does not advance, so the next accepted line takes its place in the row. The error is counted once for each line.

Beats without ``pix_first`` outside an accepted line, lines while ``FRAME`` is 0, and lines of an open frame before its ``pix_frame`` are ignored without an error, because the sensor sends lines in the blanking too. Opening the frame (``FRAME`` from 0 to 1) clears the alignment, so every frame starts at its own ``pix_frame``.

A line whose ``pix_first`` comes up to 4 cycles after the frame end's transfer at the pins is still taken, and is dropped at the close with one line error in each slice. A line from the fifth cycle on is ignored. Where the frame end waits, it counts as transferred in the third cycle before ``seq_ready`` rises again.

Where slices drop different lines, one slice can hold a complete row that another lacks. Until the frame closes, the row passes then pair each slice's oldest complete row, so that slice's rows stay one behind the others. When the closed frame has settled, every slice discards the complete rows that not every slice has, with their halo quads and without a further error, so the next frame starts from its own lines.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Weight write and broadcast read of the weight store
     - The store has one port. A write waits for a cycle in which no pass reads, with ``seq_ready`` low meanwhile. The broadcast is never delayed.
   * - Weight write to a set in use
     - Discarded and counted, judged when the packet's last word is decoded, without holding the stream. A set is in use from the frame start that captured it until the end of that frame's last pass. An open frame's set is in use at least until its frame end. Before the first frame start after reset no set is in use.
   * - Register write during a frame
     - Lands in the staged set and takes effect at the next frame's first pass. Frame N keeps the values written before its frame start.
   * - Holding-memory write (ingest) and window read
     - Never on the same memory: ingest writes the free holding memory, the window reads the one of the current pass.
   * - Partial-sum read and write
     - One read and one write per quad in different cycles of the quad's 12. The read of quad *x* always comes after the write of quad *x* in the previous pass.
   * - Feature write and collector read
     - The features of a pass are written to one buffer, chosen by the count of feature passes since reset (buffer 0 when the count is even). A read of the other buffer is always exact. A read of the buffer being written returns the old or the new word; the order is free, and the top never makes such a read.
   * - Two frame starts without a first pass between
     - The second is transferred, but its capture waits until the first frame's first pass has started. The words behind it wait too: up to three words transferred before ``seq_ready`` falls are held until the capture.
   * - Frame start while a frame is open
     - A frame is open from its frame start to its frame end. The open frame is ended as by a frame end, and the packet is counted as a rejected packet but still starts the new frame.
   * - Frame end while no frame is open
     - Rejected and counted.

Gated clocks and memory reads
-----------------------------

Between passes no word is in a slice's lanes or requantizer, and their clocks stand still. A holding memory is read only when the window fetches from it, and no memory is enabled in ``test_mode``. The halo output registers load only with their own beats, and the word position counter only with a word. None of this shows at the ports under their valids, so assertions in the slice's RTL check each rule, in every testbench run and, for ``test_mode``, in a run of the slice alone in test mode. In scan shift, with ``scan_en`` high, the clock gates' test enable opens every gated clock, so the rules for the lanes and the pack register hold while ``scan_en`` is low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Clocked, read, written or loaded only
   * - Lanes
     - While a word is in the weight port register or in one of the three stages behind it.
   * - Pack register of the requantizer
     - In the eight cycles in which a quad's channels leave the round stage. It holds between quads.
   * - Holding memory
     - For a fetch of the window. The read data change only in the cycle after that read.
   * - Every memory of the slice
     - While ``test_mode`` is low.
   * - Halo output registers
     - Each half of a quad in the cycle after its beat is written: beat 0 for ``halo_w_out_data`` and beat 63 for ``halo_e_out_data``, bits [15:0] from the row's first line and [31:16] from its second.
   * - Word position counter
     - With each word in the weight port register. It stands at word 0 after reset and between passes.

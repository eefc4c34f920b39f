Greip-CNN specification
=======================

Greip-CNN is the convolution array on the logic die of a stacked 2048x1536 global-shutter sensor. It takes the column ADC bank's pixels, compands each 10-bit pixel to 8 bits, groups each 2x2 pixel quad into four 8-bit channels, and applies a 3x3 convolution over quads with 4 input and 8 output channels. The requantized feature rows go to the ISP over a 128-bit link. The array is four identical slices of 512 columns, hardened once and placed four times (``u_slice0`` to ``u_slice3``, west to east), and a top level that holds the sequencer interface, the configuration, the weight store, the collector, the halo links and the clock H-tree. One clock, ``clk``, runs everything at 1.00 GHz in ASAP7.

The ports, registers, packet formats and the outcome of requests that meet on one resource are in the Greip-CNN interface document. This document gives the function, the timing of a frame, the sizes and their derivation, and the floorplan, clock, power and test structure.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Line period at 400 kHz and 1.00 GHz
     - 2,500 cycles
   * - Quad row (two lines)
     - 5,000 cycles
   * - Pixels per slice per line
     - 512, as 64 beats of 8 pixels
   * - Quads per slice per quad row
     - 256
   * - MACs per output quad (3 x 3 x 4 x 8)
     - 288
   * - Lanes per slice (LANES)
     - 24
   * - Cycles per quad (288 / LANES)
     - 12
   * - Pass, one quad row of compute (256 x 12)
     - 3,072 cycles, 1,928 cycles short of the row period
   * - Frame
     - 768 quad rows, 3.84 ms; at 250 fps 64 lines of blanking remain
   * - Output per slice per quad row
     - 256 feature words of 64 bits
   * - ISP link load
     - 512 beats of 128 bits per 5,000 cycles

LANES must be 8 x k with k dividing 12, so 16 and 24 are the only values in the accepted range of 16 to 24. The first synthesis, at 16, counted far fewer cells than planned (section Cell count), so LANES is 24. The weight word is then 192 bits, each group of four cycles finishes one kernel row, and the weight store takes a third memory.

Computation
-----------

Let Q[r][x][c] be the quad image after companding: quad row *r* (0 to R-1), global quad column *x* (0 to 1023, slice *s* holds 256s to 256s+255) and channel *c* (0 to 3). Outside the frame (rows -1 and R, columns -1 and 1024) Q takes the border quad B[c] of the frame. The output of channel *k* (0 to 7) at row *o* and column *x* is

.. math::

   A[o][x][k] = \sum_{ky=0}^{2} \sum_{kx=0}^{2} \sum_{c=0}^{3} W[k][ky][kx][c] \cdot Q[o+ky-1][x+kx-1][c]

with signed 8-bit weights W and unsigned 8-bit activations Q. The sum has 36 terms of at most 255 x 128 in magnitude, so it never leaves the 24-bit accumulator (1,175,040 against 2^23). The feature is

.. math::

   F[o][x][k] = \min(255, \max(0, (A \cdot scale_k + rnd) \gg shift_k)), \quad rnd = 2^{shift_k-1} \text{ for } shift_k > 0, \text{ else } 0

where the product and the shift are signed (arithmetic shift, 32 bits) and the clamp below 0 is the ReLU.

Companding
~~~~~~~~~~

A 10-bit pixel *p* falls in segment 0 below 128, segment 1 below 256, segment 2 below 512 and segment 3 above. With the segment's knee K (0, 128, 256, 512), base and shift from ``COMPANDs``, the 8-bit value is min(255, base + ((p - K) >> shift)).

Lane mapping
~~~~~~~~~~~~

A pass takes one input row *r* and adds its contributions to output rows r-1, r and r+1. For each quad the 12 weight words are issued in three groups of four, words 4g to 4g+3 forming group *g*. Group 0 serves output row r-1 with kernel row ky = 2, group 1 output row r with ky = 1, and group 2 output row r+1 with ky = 0. Lane *l* = 8p + k serves output channel *k* and kernel column kx = p (p = 0 to 2). At step *t* (0 to 3) of a group it multiplies the weight in bits [8l+7:8l] of the word with Q[r][x+p-1][t]. So word j = 4g + t of kernel set S holds W[k][2-g][p][t] in lane 8p + k. The three lanes of channel *k* are added at the end of the group, which gives the contribution of one kernel row.

The weight store holds word j of set S at address 12S + j, so the seven sets take 84 of its 128 words.

Partial sums
~~~~~~~~~~~~

Each quad column keeps two pending output rows of eight 24-bit sums, 384 bits, in the three 256x128 memories at address *x*. The older pending row is in bits [191:0] (channel k at [24k+23:24k]) and the newer in [383:192]; memory *m* holds bits [128m+127:128m]. In the pass of input row *r* the older pending row is output row r-1 and the newer is output row r. For each quad the slice reads the 384 bits, adds group 0 to the older row, which completes output row r-1, adds group 1 to the newer row, and writes back the newer row as the older and group 2 as the newer. The completed row r-1 is requantized and written to the feature buffer when the pass writes features.

Passes and frame edges
----------------------

A frame of R quad rows (1 to 768, from its frame start to its frame end) is computed in R + 2 passes, each of 256 quads:

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 44

   * - Pass
     - Input row
     - ``PASS`` bits
     - Effect
   * - Leading border pass
     - border, row -1
     - border, no features
     - Completes output row -2 (discarded), leaves output row 0 holding the border row's contribution. It is the frame's first pass, at which the captured settings become active.
   * - First row pass
     - row 0
     - no features
     - Completes output row -1 (discarded).
   * - Row passes 1 to R-1
     - row r
     - features
     - Complete output row r-1.
   * - Trailing border pass
     - border, row R
     - border, features
     - Completes output row R-1. It runs in the vertical blanking.

Every output row therefore gets its contribution from the border rows above and below by the same datapath as from pixel rows, and the discarded rows need no special case in the partial-sum memories, whose contents after reset are unknown. In a border pass the window takes the ``BORDER`` quad for every column, including -1 and 256. In a row pass it takes the holding memory of the oldest complete row, with columns -1 and 256 from the halo registers of that row.

The top sequences the passes:

1. A frame start, once decoded, copies the staged registers into the captured set and protects the captured kernel set. The top writes the captured ``COMPAND*`` into every slice and then sets their ``FRAME`` bit, so the slices accept the frame's lines. The first beat of line 0 must come at least 66 cycles after the frame start's transfer at the pins.
2. The leading border pass starts when the frame start has been decoded, no pass runs, and the previous frame's trailing pass ended at least 64 cycles earlier. The top writes the captured ``BORDER`` and ``RQ*`` into every slice, makes the captured set active, writes ``PASS`` and starts the broadcast.
3. A row pass starts when every slice has reported a complete row (``ctl_row_ready``) that no pass has taken, no pass runs, and the last of those reports arrived at the top at least 8 cycles earlier, so the halo quads of that row are in place.
4. A frame end, once decoded, clears the slices' ``FRAME`` bit. The slices then drop a half-received row, so no further row can become complete. Once the frame has settled, 32 cycles after the ``FRAME`` write, the top writes ``KEEP`` with the number of complete rows that every slice holds, and each slice frees the rest. That write waits until a pass that has just started has taken its row in the slices, and no pass or marker starts before it. After the rows already complete have had their passes, the trailing border pass starts. It is skipped for a frame with no row pass. The frame end's transfer at the pins must come at least 16 cycles after the last beat of the frame's last line.

   Where a marker waits, with ``seq_ready`` low, both limits count from the third cycle before ``seq_ready`` rises again, which is when a marker that did not wait would have been transferred.
5. A pass starts with its ``PASS`` write, at the earliest two cycles after the last weight word of the previous pass, so passes can run nearly back to back.

The active kernel set stays protected until the frame's trailing pass has issued its last weight word. A frame's captured set is protected from its frame start, so a weight write that follows the frame start in the stream never changes the frame, whether or not its first pass has begun.

Timeline of a quad row
~~~~~~~~~~~~~~~~~~~~~~

At the line rate a quad row completes every 5,000 cycles. The row pass starts about 20 cycles after the last beat of the row (slice register, ``ctl_row_ready``, two top registers and the 8-cycle halo wait), runs 3,072 cycles and leaves about 1,900 idle cycles, in which weight writes are made. Pixel lines may arrive as 64 beats on consecutive cycles or spread over the line period.

Two holding memories per slice are enough at this rate: one is read by the running pass while the next row fills the other. A line is dropped only when it starts while one memory holds a complete row that waits for its pass and the other is read by the running pass, which needs the passes to fall more than one row period behind.

At a frame's edge the last row's pass, the trailing border pass and the next frame's leading border pass run back to back, and the two border passes take no row. In a stream of frames of at least four quad rows at the line rate (64-beat lines every 2,500 cycles), no line is dropped when the first beat of a frame's line 0 comes at least 2,397 cycles after the last beat of the frame before. With less, the first line of the next frame's row 2 finds both memories taken. The figure holds only where the last row's pass starts as its row completes. At the least blanking a frame's row 0 pass starts about 4,300 cycles after its row completes, and a pass takes 3,074 cycles from its start to the next pass's start, so each row period recovers about 1,900 cycles and the passes catch up at the fourth row. An unbroken line rate gives 2,437 cycles at a frame's edge, so such frames need no blank line there, with 40 cycles to spare.

A frame of R quad rows takes R + 2 passes, and the leading pass starts about 80 cycles after the trailing one ends. For R below four that is more than the frame's 5,000R cycles of lines, so the passes fall further behind at every frame edge until a line is dropped. A stream of frames of one, two or three quad rows at the line rate needs about 6,700, 4,800 or 2,900 cycles from the last beat of a frame to the first beat of the next.

Slice units
-----------

Ingest
~~~~~~

The pixel bus is registered at the top's pins and again at the slice's edge. A line is accepted at its ``pix_first`` beat when ``FRAME`` is 1, the slice is aligned and a holding memory is free. ``pix_frame`` aligns the slice: it clears the line parity, so the line is the first of a quad row, and drops a half-received row. It aligns the slice also when its line is dropped because no holding memory is free, and the frame's next line then becomes the first line of its row 0. After reset, and whenever ``FRAME`` goes from 0 to 1, the slice is not aligned and ignores lines until ``pix_frame``. Each beat's eight pixels are companded and written as one 64-bit word (pixel j in bits [8j+7:8j]) at address {line parity, beat} of the filling holding memory, so a line of 64 back-to-back beats is written in 64 cycles. When the second line of a row has all 64 beats the row is complete: the slice pulses ``ctl_row_ready`` and, in the same cycle, sends quad 0 on ``halo_w_out_*`` and quad 255 on ``halo_e_out_*``. Those quads are taken from the companded beats 0 and 63 of both lines as they are written, not read back. Each half of a halo quad (bits [15:0] from the first line, [31:16] from the second) loads only in the cycle after its beat is written and holds otherwise, so the halo outputs change only while a row is written.

Window
~~~~~~

The window reads the row's holding memory ahead of the lanes. Beat *b* of both lines gives quads 4b to 4b+3, so two reads serve four quads. It keeps quads x-1, x and x+1 of the running quad and feeds each third of the lanes one channel of its quad per cycle. Columns -1 and 256 come from the halo entries of that row. Each side keeps a two-entry queue of halo quads, filled by ``halo_*_in_valid`` in row order and emptied when a row pass ends. A ``KEEP`` write drops the youngest entries, those beyond the kept rows and the row in use. A holding memory is read only for a fetch of the window (the beat 0 read ahead for the next pass, and two reads for every four quads), so its read data change only in the cycle after such a read.

Lanes
~~~~~

Twenty-four lanes each multiply an 8-bit activation by a signed 8-bit weight. The product is registered, and the 24-bit accumulate completes in one cycle. The accumulator clears at the start of each group of four. The lane clock runs only while a word is in the weight port register or in one of the three stages behind it, so the lanes stand still between passes.

Partial-sum read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One read and one write per quad, in different cycles of its 12, on the three memories together. The write of quad x and the read of quad x+1 never fall in the same cycle.

Requantize, ReLU and pack
~~~~~~~~~~~~~~~~~~~~~~~~~

Each completed sum is multiplied by its channel's scale, rounded, shifted, clamped to 0 to 255 and packed into the feature word. The stage is pipelined over as many cycles as the clock needs; a quad's word is written to the feature buffer within its 12 cycles. The pack register loads only in the eight cycles in which a quad's channels leave the round stage, and holds between quads.

Feature buffer
~~~~~~~~~~~~~~

Two 256x64 memories. A pass that writes features writes one of them, alternating from buffer 0 after reset. The top reads either through ``feat_rd_*``; the data come out 3 cycles after the request at the slice's pins. The last word of a pass is written no later than 64 cycles after the pass's last weight word.

Control
~~~~~~~

Tracks the two holding memories (free, filling, complete, in use), the halo queues, the pass flags sampled at ``wgt_first`` and the line errors of the interface document. A row pass takes the oldest complete row and frees it at its end. A ``KEEP`` write frees the complete rows beyond the number it gives, the younger first, and a row that the window has read ahead from a freed memory is fetched again from the next candidate.

The word position counter gives the group, step and quad of the word in the weight port register and advances with every word. A pass is 3,072 words in consecutive cycles, the first with ``wgt_first``, so the counter stands at word 0 after reset and between passes, and a word carries ``wgt_first`` when, and only when, the counter stands at word 0.

Top units
---------

Packet parser
~~~~~~~~~~~~~

Registers the sequencer stream, decodes the packets of the interface document, checks their length and fields, and drives ``seq_ready``, which falls while a weight word waits for the store or a marker waits for the broadcast unit. It writes the staged registers, queues weight words for the store and passes frame markers to the broadcast unit. A register write takes effect in the staged set in the cycle after its data word.

Configuration
~~~~~~~~~~~~~

Staged, captured and active copies of ``KSET``, ``BORDER``, ``COMPAND*`` and ``RQ*``. Only the staged copy is written by packets.

Weight store
~~~~~~~~~~~~

Three ``fakeram7_128x64`` read together as one 192-bit word. During a pass the broadcast unit reads word 12S + j in every cycle, where S is the active set. A weight word from the parser is written in the first cycle in which no pass reads, unless its set is protected.

Broadcast
~~~~~~~~~

Sequences the passes as above, writes the slices' registers and drives ``wgt_*``. Weight words reach the slices' input registers 5 cycles after the store address register: the address register, the memory, the store's output register, a register at the top's edge, and a register in the far channel for slices 0 and 3 or a matching register in the top for slices 1 and 2. ``cfg_*`` and ``feat_rd_*`` pass through the same stages, so all four slices see every signal in the same cycle.

Halo links
~~~~~~~~~~

Each of the six slice-to-slice links has one top register: in channel 0-1 for the pair 0 and 1, in channel 2-3 for the pair 2 and 3, and in the top's centre for slices 1 and 2. A quad leaves the slice's output register, passes the top register and enters the neighbour's input register: three registers, two cycles from slice output to slice input, the same for all three pairs. At the array ends the top answers each ``halo_w_out_valid`` of slice 0 with the captured border quad on its ``halo_w_in_*``, and each ``halo_e_out_valid`` of slice 3 on its ``halo_e_in_*``, through the same register count.

Collector
~~~~~~~~~

When a pass that writes features ends, its row waits in every slice's feature buffer. The collector reads the rows in order, slice 0 words 0 to 255 first, through its FIFO of two ``fakeram_256x64`` (256 beats of 128 bits), and sends them on the ISP link. A row's words may be read from 64 cycles after its pass's last weight word until the top starts the second feature pass after it, which writes the same buffer. At the row period the passes start 5,000 cycles apart, so the window is 2 x 5,000 - 3,072 - 64, about 6,860 cycles. The FIFO takes the first two slices' 512 words while the ISP stalls, and draining and reading the other 512 words takes about 600 cycles, so the ISP can hold ``isp_ready`` low for about 6,200 cycles after a row becomes readable without loss. Words still unread when the window closes are written into the FIFO as zero, the row's last beat carries ``isp_error`` and the overrun is counted. The next row is read as usual. Status beats take no entry of the row queue. Each queued row carries its frame's number, and the collector sends the status beats of all earlier frames ahead of it, so a frame whose rows were dropped still gets its beat, in order. After the last row of a frame the collector sends the status beat.

Reset and test control
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is synchronized by two flops with an asynchronous clear, behind a wrapper, and bypassed in ``test_mode``. A pipeline of equal depth carries the synchronous reset to each slice's ``rst_n`` and to the top's own logic, so every register of the array leaves reset on the same cycle. ``scan_en`` and ``test_mode`` are not registered; they go to the slices and the clock gates by buffer trees.

Reset
-----

There is one clock domain and one reset, and it resets the whole array: the staged, captured and active settings, the kernel set protection, the frame state, the slices' holding, halo and feature state, the collector and every counter. The weight store, the holding, partial-sum, feature and collector memories are not cleared. The array is in reset from the third clock edge after ``rst_n`` falls at the latest. No port takes a transfer while the logic behind it is in reset: ``seq_ready`` and ``isp_valid`` are low, and pixel beats are ignored. After reset the parser waits for a word with ``seq_first`` and the slices wait for ``pix_frame``. If ``rst_n`` is first sampled high at clock edge k, the array takes transfers from edge k+4 on: a pixel beat in the cycle that ends at edge k+4 is taken, and ``seq_ready`` is first high after that edge. Weights written before the reset stay in the store and can be used by the next frame. Words sent on the ISP link before the reset were complete beats; a row cut by the reset is not completed.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome
   * - Short, long or dropped line, partly received row at frame close
     - Dropped, ``ctl_error`` pulse, counted in the status beat as a line error.
   * - Row complete in some slices only when the frame closes
     - Discarded once the frame has settled, not counted again.
   * - Rejected packet
     - No effect, counted.
   * - Weight write to a set in use
     - Discarded, counted.
   * - ISP stall beyond the collector's window
     - Unread words sent as zero, ``isp_error`` on the row's last beat, counted.

A line error is local to one slice. If the slices drop different lines, one slice can hold a complete row that the others lack. The top starts a row pass only when every slice has one, so until the frame closes that slice's rows stay one behind the others. When the closed frame has settled, the ``KEEP`` write frees such rows with their halo quads, and the next frame starts from its own lines. The status beat counts the line errors, which is how the ISP learns of it.

Cell count
----------

The cells were counted after synthesis at the slow corner with LVT and RVT cells, registers kept as written, clock gates instantiated and scan flops not yet swapped in. Memories count as one cell each.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - LANES
     - Slice cells
     - Slice registers
     - Top cells, slices aside
     - Array cells
   * - 16
     - 13,639
     - 3,731
     - 9,788
     - 64,344
   * - 24
     - 16,629
     - 4,382
     - 10,880
     - 77,396
   * - plan
     - 26,000
     -
     - 13,000
     - 117,000

At 16 lanes the array came to 55% of the plan, so LANES was set to 24, the value nearest the plan. The array then has 66% of the planned cells. The rest of the plan's estimate is not reached by any accepted LANES, and no logic was added to reach it. The lanes are only a third of a slice: the partial-sum read-modify-write (about 2,750 cells), ingest (about 1,500), requantize (about 1,300) and the window (about 1,150) do not grow with LANES. At 24 lanes the weight store takes a third ``fakeram7_128x64``, so the array holds 33 memories instead of the 32 of the plan.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 10 36

   * - Use
     - Macro
     - Size (um, as drawn)
     - Count
     - Wrapper
   * - Holding
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2 per slice
     - ``greip_mem_hold``
   * - Partial sums
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 3 per slice
     - ``greip_mem_psum``
   * - Feature rows
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2 per slice
     - ``greip_mem_feat``
   * - Weights
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 3 in the top
     - ``greip_mem_wgt``
   * - Collector
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2 in the top
     - ``greip_mem_feat``

The kit gives these memories a typical timing view only (access 218 ps, setup and hold 50 ps), so every figure that depends on them is an estimate and carries a 10% derate.

Floorplan
---------

The die is a strip between the column ADC bank (north) and the ISP (south). West to east it holds slice 0, slice 1, the top region, slice 2 and slice 3, with 10 um channels between neighbours and a narrow end margin beyond slices 0 and 3 for the border sources. Utilization is standard cells, taps and macros over the region's area, 52% at the floorplan in each slice and in the top region.

Slice
~~~~~

All four slices are placed R0 from one abstract, so one set of port budgets and one SDC hold in every placement.

Every memory stands upright in the kit's own views, R0 with its pins west or MY with its pins east. The kit's memories carry their signal pins as M4 squares on the west edge as drawn, under an M4 obstruction over the whole macro, so a turned memory has no legal pin access. The 84 um partial-sum memory therefore sets the slice's height.

The slice is a comb over a band. The memories stand in a row of columns along the north edge of the core, flush with it, and each pin edge faces a logic column (a tooth). A logic band below the memory row spans the whole width and joins the teeth. West to east the row holds:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Column
     - Orientation
     - Faces
   * - West tooth
     - 
     - ingest and the window, under the pixel pins
   * - Two holding memories, stacked
     - R0
     - the west tooth
   * - Partial-sum memory 0
     - MY
     - the middle tooth
   * - Middle tooth
     - 
     - lanes and the read-modify-write of the older row
   * - Partial-sum memory 1
     - R0
     - the middle tooth
   * - Partial-sum memory 2
     - MY
     - the east tooth
   * - East tooth
     - 
     - read-modify-write of the newer row and requantize
   * - Two feature memories, stacked
     - R0
     - the east tooth, above the feature pins

Two memory backs stand 1 um apart, a pin edge keeps 2 um from the logic in front of it, and the row keeps 1 um from the band. The free width is shared among the teeth 28:36:36, and each memory is moved by a few sites where needed so that no M5 strap covers its pin column.

Only M2 and M4 run east-west in the slice, and both are blocked over the memories, so every wire between two teeth runs in the band. The band's height is sized from a count of the wires that cross each memory column, taken from the placed slice: every net with pins on both sides of a column counts. The band's horizontal tracks are 1 / 0.036 um on M2 and 1 / 0.048 um on M4, of which global routing leaves about 73% to signals. A band of 16 um, with about 550 usable tracks, left global routing 15,000 tracks over capacity where 467 nets crossed partial-sum memory 1; 24 um, with about 810 tracks against 436 crossings, still left 3,200 (0.6% of the die above 100%) at the corners of the middle tooth. The band is therefore 34 um high.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Memory column
     - Crossing nets (16 um band)
     - Crossing nets (24 um band)
     - Crossing nets (34 um band)
   * - Holding memories
     - 286
     - 224
     - 138
   * - Partial-sum memory 0
     - 206
     - 137
     - 95
   * - Partial-sum memory 1
     - 467
     - 436
     - 344
   * - Partial-sum memory 2
     - 414
     - 401
     - 321
   * - Feature memories
     - 80
     - 0
     - 6

With 34 um the crossing nets take at most 29% of the band's usable tracks (about 1,200), which leaves the rest to the band's own logic. The core is 84 um of memory, 1 um of keep-out and the band, 441 rows or 119.07 um, and its width of 149.31 um follows from 52% utilization. The die is 151.47 x 121.23 um, 18,363 um2 against the goal of 19,000 um2. The teeth are 17.3, 22.3 and 22.3 um wide.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - North
     - ``clk`` at the middle; ``pix_*`` in column order, west to east.
   * - West and east
     - ``halo_w_*`` and ``halo_e_*``, at equal heights on both edges.
   * - South
     - ``wgt_*``, ``cfg_*``, ``feat_rd_*``, ``rst_n``, ``ctl_*``, ``scan_*`` and ``test_mode``.

The pixel pins stand over the west tooth, the clock pin at the middle of the north edge, where its wire crosses partial-sum memory 1 on M5 into the band, and the halo pins in the band. The slice routes on M1 to M5 and brings its supplies out on M5.

Top
~~~

The top region is 74.8 um wide and holds the packet parser and the clock root at the north centre, and the collector and ISP link at the south. Its five memories stand upright in two stacks either side of the region's middle, pins facing it: the collector's two at the south edge and the weight store's three above them. The die is 732.45 x 124.74 um (91,366 um2 against the goal of 92,000), an aspect of 5.9:1 that misses the requirements' 18:1, because the upright 84 um memory and the logic band set the slice's height while utilization stays at 52%. Its cells also stand in the four channels (pipeline registers and H-tree buffers), in the end margins (border sources) and in narrow margins north and south of the slices, where the top's wires reach the slice pins. The top routes M1 to M7; the H-tree and the wires over the slices use M6 and M7; M8 and M9 carry only power.

Clock
-----

The H-tree is one-dimensional, because the strip is far too flat for a two-dimensional one. The root is at the north centre. The trunk runs west and east on M6 with a non-default rule to level-one nodes in channels 0-1 and 2-3, and each node drives two equal leaves to the clock pins of its two slices. Buffers stand only in the top region and the channels. The top's own taps are matched to the slice taps by structure and not by delay cells, because buffer delay roughly halves from SS to FF while wire delay does not: the centre tap passes the same buffer stages and the same length of the same wire, folded in the top, and each channel tap has a stub equal to a leaf. The tree's script draws the trunks, leaves and matched stubs as fixed wires of equal length per level on M6 and M7 at 0.16 um, folds included, once its buffers stand; they are held as special wires while the router runs, so that it neither folds nor reuses them, and become ordinary routed wires afterwards. Before each repair the tree is priced from its drawn geometry as net loads and assigned wire delays. The top's subtrees are built below its taps, and their insertion is matched to the slice's internal insertion at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - H-tree tap arrivals
     - within 15 ps of each other
   * - Insertion, clock pin to any register, flat
     - at most 595 ps
   * - Skew over all registers, flat
     - at most 100 ps

Power
-----

The top's grid is an M8 and M9 mesh over the whole strip, with via stacks down to the slices' M5 straps and to the top's own grid. M6 and M7 carry no power straps, so the H-tree and the cross-slice wires keep their tracks. The M8 straps are 1.6 um wide, in pairs at a 9.828 um pitch with each VSS strap 5.0 um above its VDD strap, so that every strap stands at least 1 um from its neighbours, as the deck requires of wide M8, and none ends on a memory's edge. The pattern is set from the slices: the first VDD strap lies over the rows of the south margin and the last VSS strap over those of the north margin, each 0.05 um clear of the slice, and both margin straps are drawn over the slices only. A stack from M5 onto M8 has at most seven rows and two columns of cuts 0.08 um apart, because the deck allows upright M6 shapes 0.64 um tall at most, V6 cuts 45 nm apart at least, and no M7 piece whose width is an even multiple of its least width (three columns gave 0.192 um).

The slice's supply pins in its abstract are pads, one on each of its M5 straps under each of the top's M8 straps of the same net, and a short piece where a strap reaches the slice's edge. The top's grid lands its stacks on the pads. The drop analysis feeds a block's current through the centres of its pin shapes, so with one shape a strap the slice's current entered 5 um of M5 away from the nearest stack, and the slices themselves read 3.7% (VSS). The slice's own sign-off measures its drop from its whole M5 straps.

The rows in the margins north and south of a slice draw their current through their rails. In each margin, every slice strap of the net whose M8 strap lies over the margin is continued or drawn across the margin, joined to each rail of its net and stacked onto that M8 strap. In the south margin the VSS straps rise instead by an M7 piece 0.16 um wide and about 4.7 um long to the first VSS strap, over the slice's edge. Slice straps that reach the slice's edge are continued across the margin with a stack onto every rail of their net, and each margin carries an M4 strap of each net on one of its rails, joined to the rail every 0.576 um; the north strap stops 12 um short of each slice's clock pin, where the H-tree's tap rises through M4. Over the top's memories the M5 straps are four times as dense as elsewhere (1.152 um apart, VDD and VSS alternating) and rise to the M8 straps, because a memory's current otherwise ran up to 5 um along one 0.12 um strap to the nearest M8 crossing. The feed points are the stack's power micro-bumps on M9, VDD along one row and VSS along another at a 40 um pitch, which the first IR run confirms or tightens. Each 256x128 memory draws 6 mW and every other memory 4 mW. The static IR limit of 3% per rail is shared as 2% for the top and 1% for a slice, because the drops of the two levels add. The top's IR run loads each slice's supply pins with the slice's whole power, memories and cells together.

Test
----

Full scan: five chains in each slice and five in the top, 25 in all, each under 1,000 flip-flops. The plan had four chains a level, which served at LANES = 16 (3,731 flip-flops in a slice and 3,754 in the top). At LANES = 24 a slice has about 4,600 flip-flops and the top about 4,300, so four chains would exceed 1,000 flip-flops each, and each level takes a fifth chain. Flops are swapped to scan flops after the floorplan and stitched by location after global placement. Scan flops have no asynchronous reset, so all logic uses a synchronous reset and only the reset synchronizer has an asynchronous clear; its two flops stay out of the chains. Clock gates are instantiated behind a wrapper around the ASAP7 integrated clock gate, with the test enable on ``scan_en``. The memory wrappers hold every enable of their memory low while ``test_mode`` is high, so scan shift and capture neither read nor write an array.

Strip configuration
-------------------

The strip configuration builds every 256-deep memory from 128-deep banks so that the slice's core can fall to the height that the requirements' outline of about 18:1 allows (``make CONFIG=strip``). Release 1.x keeps the requirements' memories. Both are built from the same sources. The banked wrappers keep the release wrappers' ports, latency and test-mode gating, and the bank of a read is the registered address bit.

The outline is derived from the core outward. The slice's core area stays that of release 1.x at 52% utilization (17,778 um2), so a core height gives its width. The slice's die adds 2.16 um in each dimension. The top's die is the slice's die plus 3.51 um of the top's rows north and south of the slices, and its width is four slice dies, four channels of 9.67 um, the top region (9,218 um2 at 52%, as tall as the die) and 13.1 um of end margins. The first row reproduces release 1.x's die.

.. list-table::
   :header-rows: 1

   * - Core
     - Core height (um, rows)
     - Slice core width (um)
     - Slice die (um, um2)
     - Top region width (um)
     - Top die (um, um2)
     - Aspect
   * - release 1.x
     - 119.07 (441)
     - 149.3
     - 151.5 x 121.23, 18,362
     - 74.8
     - 732.5 x 124.74, 91,366
     - 5.9:1
   * - strip
     - 60.21 (223)
     - 295.3
     - 297.4 x 62.37, 18,550
     - 139.9
     - 1,381.4 x 65.88, 91,007
     - 21.0:1
   * - strip
     - 65.07 (241)
     - 273.2
     - 275.4 x 67.23, 18,513
     - 130.3
     - 1,283.6 x 70.74, 90,801
     - 18.1:1
   * - strip
     - 70.20 (260)
     - 253.2
     - 255.4 x 72.36, 18,481
     - 121.5
     - 1,194.9 x 75.87, 90,658
     - 15.7:1
   * - strip
     - 75.06 (278)
     - 236.9
     - 239.0 x 77.22, 18,456
     - 114.2
     - 1,122.0 x 80.73, 90,579
     - 13.9:1

.. list-table::
   :header-rows: 1

   * - Memory set of a slice
     - Memory row with keep-outs (um)
     - Core width (um)
     - Row to stack (um)
     - Band under a bank (um)
     - Band under a holding memory (um)
     - Band where two banks stack (um)
   * - A: 16 x ``fakeram7_128x64`` and 2 holding memories
     - 302.2
     - 273.2
     - 29.0
     - 42.5
     - 30.5
     - 19.9
   * - B: 16 x ``fakeregfile_128x64`` and 2 holding memories
     - 168.5
     - 273.2
     - 0.0
     - 30.5
     - 30.5
     - no stack

A core of 65 um (241 rows) gives a slice die of 275.4 x 67.23 um and a top die of 1,283.6 x 70.74 um, 18.1:1, within the die area goals of 19,000 and 92,000 um2. Every um of core height moves the aspect by about 0.5. The core must hold the tallest memory at each x, its 1 um keep-out and the logic band that the crossing wires need there (34 um in release 1.x's comb).

The memories stand in rows along the north and south edges. Set A's, north and south together, are 29 um longer than the core is wide, so over at least 29 um of x a north and a south bank stand at the same x, where the band falls to 19.9 um. Set B's fit with no two at one x, and leave a band of 30.5 um under every memory. The choice between them is made from the count of crossing wires at every x against the band's tracks there, before the first layout trial. The tables are written by ``scripts/strip_outline.py`` (``make strip-outline``), which fails when a die breaks its area goal or a channel its width.

Memory set and crossing count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strip configuration uses set A: 16 ``fakeram7_128x64`` banks and the two holding memories (``fakeregfile_128x64``). The choice follows the count of the signal nets that cross each vertical line of the placed slice against the M2 and M4 tracks of the band there (``make crossings CONFIG=strip``, ``scripts/strip_crossings.py``). A line may carry at most 0.52 nets per track, the share that release 1.x's placement reaches at its worst line (860 nets on 1,656 tracks), a layout that routed.

The lanes and their partial sums make the busiest stretch, 80 to 190 um from the west edge, where 455 to 957 nets cross. Under one bank of set A the band is 42.5 um and holds 2,064 tracks, so the busiest line there carries 0.46 of them. Under a bank of set B the band is 30.5 um with 1,481 tracks, and the twelve partial-sum banks would stand over that stretch, where the same crossing nets would fill up to 0.65 of the tracks. Set B also gives each bank two clock pins, which doubles the memories' clock power of the views, and its smaller area narrows the slice, so that a 65 um core gives only about 16.3:1. Set A's banks stack north and south only at the east end, from 196 um on, where 66 to 504 nets cross the 19.8 um band (964 tracks). One line there, at 199.6 um, carries 0.523 of them, over the limit; the layout routes with no marker.

West to east, the slice's memory columns are: the two holding memories with the ingest tooth between them, partial-sum memories 0 and 1 as eight single banks in the north row, in back-to-back pairs whose pin edges face a tooth, then partial-sum memory 2 and the two feature buffers as four columns of a north and a south bank. A tooth between two pin edges has no rows, so it carries only the pins' wires down to the band. The holding memories' tooth is twice as wide as the others, since each of them has 200 pins on its edge against a bank's 138.

The count of the placed slice at every stretch of equal band (written by ``make crossings CONFIG=strip``, commit e4edfb9):

.. list-table::
   :header-rows: 1

   * - X (um)
     - Band (um)
     - M2 and M4 tracks
     - Most crossing nets
     - Most nets per track
   * - 1.1 to 9.1
     - 30.5
     - 1,481
     - 153
     - 0.10
   * - 9.6 to 20.1
     - 65.1
     - 3,163
     - 470
     - 0.15
   * - 20.6 to 28.1
     - 30.5
     - 1,481
     - 336
     - 0.23
   * - 28.6 to 29.1
     - 65.1
     - 3,163
     - 319
     - 0.10
   * - 29.6 to 46.1
     - 42.5
     - 2,064
     - 310
     - 0.15
   * - 46.6 to 53.6
     - 65.1
     - 3,163
     - 277
     - 0.09
   * - 54.1 to 70.1
     - 42.5
     - 2,064
     - 494
     - 0.24
   * - 70.6 to 71.1
     - 65.1
     - 3,163
     - 496
     - 0.16
   * - 71.6 to 88.1
     - 42.5
     - 2,064
     - 723
     - 0.35
   * - 88.6 to 95.1
     - 65.1
     - 3,163
     - 717
     - 0.23
   * - 95.6 to 112.1
     - 42.5
     - 2,064
     - 810
     - 0.39
   * - 112.6 to 113.1
     - 65.1
     - 3,163
     - 769
     - 0.24
   * - 113.6 to 129.6
     - 42.5
     - 2,064
     - 808
     - 0.39
   * - 130.1 to 137.1
     - 65.1
     - 3,163
     - 876
     - 0.28
   * - 137.6 to 153.6
     - 42.5
     - 2,064
     - 957
     - 0.46
   * - 154.1 to 155.1
     - 65.1
     - 3,163
     - 847
     - 0.27
   * - 155.6 to 171.6
     - 42.5
     - 2,064
     - 883
     - 0.43
   * - 172.1 to 179.1
     - 65.1
     - 3,163
     - 803
     - 0.25
   * - 179.6 to 195.6
     - 42.5
     - 2,064
     - 553
     - 0.27
   * - 196.1 to 196.6
     - 65.1
     - 3,163
     - 455
     - 0.14
   * - 197.1 to 213.6
     - 19.8
     - 964
     - 504
     - 0.52
   * - 214.1 to 220.6
     - 65.1
     - 3,163
     - 416
     - 0.13
   * - 221.1 to 237.6
     - 19.8
     - 964
     - 79
     - 0.08
   * - 238.1 to 238.6
     - 65.1
     - 3,163
     - 79
     - 0.02
   * - 239.1 to 255.1
     - 19.8
     - 964
     - 147
     - 0.15
   * - 255.6 to 262.6
     - 65.1
     - 3,163
     - 304
     - 0.10
   * - 263.1 to 279.6
     - 19.8
     - 964
     - 159
     - 0.16
   * - 280.1 to 280.1
     - 65.1
     - 3,163
     - 66
     - 0.02

Pins, grid and clock of the strip configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's south pins stand in a window of 120 um at its middle (``SOUTH_PIN_SPAN``), the feature pins 0.4 um apart at the east end by the feature buffers. Spread along the whole 279 um edge, the top's wires to them ran up to 281 um over the slice with a repeater in the margin at each third, and the margins could not be routed.

Eighteen memories draw about twice the release slice's current, and the slice is fed only at its pads in the top. Over every bank the core grid draws three more M5 straps of each net between its pairs, one strap of each net every 1.152 um on average, running on over the band below the bank, where they meet the rails. The top's M8 straps stand over the slices at a pitch of 5.514 um, VSS halfway between two VDD straps, about half release 1.x's 9.828 um. Their stacks down to the slices' M5 pads have three rows of cuts, since seven rows took 22 % of M6's tracks over the slices, where about 700 wires cross in 70.7 um. The project's own drop analysis of the routed slice (``make slice-ir CONFIG=strip``, typical corner, memories at 4 mW each with their views' clock power, logic at an input activity of 0.2) gives 0.40 % (VDD) and 0.42 % (VSS) fed over the whole supply pins and 0.53 % and 0.61 % fed at the pads, against 1 %; it reads release 1.1's slice about 1.6 times higher than sign-off does. With the release's M8 pitch the pads would feed the strip slice at 3.34 % (VDD), and at 8.11 um at 1.75 % (VSS).

The H-tree keeps its topology, and its three trunks are drawn equally long (``HTREE_CENTER_FOLD`` 1.0), 357 to 359 um, with leaves of 145 um. Priced as sign-off prices the tree's wires (``make htree-price CONFIG=strip``: the tree's extraction at the clock-tree stage with 3.73 times the resistance and 0.56 times the capacitance, the ratios of sign-off's extraction to the flow's on release 1.1's top), the taps spread 14.3 ps at SS and 12.5 ps at FF, the insertion is 629.1 ps at SS against 595 ps, and the top's registers spread 98.2 ps at SS. The release's fold of 0.85 left the centre's taps 20 ps early on those parasitics.

RTL freeze
----------

The RTL is frozen at commit b9e9428, the last change to its logic. Assertions changed since leave the synthesized netlist unchanged. A later change to the RTL needs a reason from a timing, layout or sign-off report, a review finding or a failing test, and its commit message states that reason.

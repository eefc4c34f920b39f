Greip-CNN integration notes
===========================

Greip-CNN is delivered as one hardened top, ``greip_top``, with its four slices placed inside it. Chip integration sees only the top's pins, its supplies and its hand-off views. The ports and their protocols are in the Greip-CNN interface document.

Placement on the logic die
--------------------------

The block is a strip about 1,187 um wide and 70 um high, placed between the column ADC bank to the north and the ISP to the south. The pixel pins stand on the north edge straight above the slice that they feed, in ADC column order from west to east, so the ADC bank's outputs for columns 0 to 511 go to ``pix0_*`` and so on. The clock, ``rst_n`` and the sequencer pins are at the north centre, the ISP link at the south centre, and each slice's scan pins on the south edge under that slice.

Supplies
--------

VDD and VSS come in from the stack's power micro-bumps on M9. The block's grid is an M8 and M9 mesh over the whole strip; it carries no power on M6 or M7. The bump rows and pitch are given in the specification, section Power, and the static drop limit of 3% per rail is shared as 2% for the top and 1% for a slice.

Clock and reset
---------------

``clk`` enters at the north centre and drives the block's own H-tree; the chip's clock tree ends at that pin. The block has no other clock and no asynchronous input but ``rst_n``, which may be asserted at any time and is released through the block's synchronizer. ``rst_n`` must be low for at least two cycles.

Sequencer
---------

The sequencer is not reset with the array and may keep streaming through a reset. It must set ``seq_first`` on each packet's header and ``seq_last`` on each packet's last word. A frame start must be decoded at least 64 cycles before the first beat of the frame's line 0 reaches the block, and a frame end at least 16 cycles after the last beat of its last line.

ISP link
--------

The link has a ready latency of two cycles, so the ISP must take up to two beats after it lowers ``isp_ready``. Every beat with ``isp_valid`` high is transferred. The block keeps its rows without loss while the ISP stalls for up to the limit that the specification derives (section Collector); beyond it a row is flagged with ``isp_error``.

Test
----

``scan_en`` and ``test_mode`` must be low in functional operation. In test, ``test_mode`` high bypasses the reset synchronizer and holds every memory idle. The block has 25 scan chains, five under each slice and five in the top, from ``scan_in[k]`` to ``scan_out[k]``; chains invert, because the kit's scan flip-flop has only an inverted output.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``: the GDS, the LEF abstract, Liberty at the slow, typical and fast corners, the netlist, the SPEF at each corner and the SDC of each mode. The memories have a typical timing view only, so every timing figure that involves them is an estimate with a 10% derate.

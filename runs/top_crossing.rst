Top placement with the wires over the slices
============================================

The top's pipeline stages stand in the channels, at the edges of the top
region and in the end margins, and many of their wires pass over a whole
slice: the weight broadcast and configuration from the top's edge registers
to the far channels, the feature returns back, the border source at the ends
of the strip, and every south pin of a slice that lies far from the register
that feeds it (all four slices share one pin placement). In the first top
placement these paths missed by about 2 ns before repair: the estimate priced
the wires at the average layer (32 ohm/um), and repair cut them into chains of
small buffers that the legalizer could only put in the few rows beside the
slices. This run makes the estimate and the router agree on M6 and M7 for
those wires, and gives them repeaters only where cells may stand. It is the
24-lane RTL with five scan chains, on the routed slice's abstract and its
timing views at SS.

Changes
-------

- After global placement a query finds every net whose pins lie so far apart
  that its wire runs over slices for 40 um or more (``crossing_nets.tcl``).
  A gate that feeds one such far register alone, as a bit of a return mux,
  first moves to that register.
- Each far load of such a net with four loads or fewer gets its own chain: a
  repeater at the driver and one in each gap between slices on the way,
  sized by the length that its wire runs over the slices (``BUFx4f`` under
  120 um, ``BUFx8`` under 200, ``BUFx12f`` under 250, ``BUFx16f`` above).
  The repeaters and their wires are kept from repair. Nets of wider fanout
  (``scan_en``, ``test_mode``, reset) are left to the repair of buffer trees.
- The wires over the slices get the layer range M6 to M7, which the estimates
  and the global router both follow (``tools/net_layers.tcl``).
- Inverters and buffers between a fenced register and a slice pin join the
  register's fence; before, the polarity inverter after a scan flip-flop's QN
  was placed up to 190 um away. Pixel registers move to their port before
  legalization.
- A scan hop longer than 50 um gets its own buffer, so that no functional net
  carries a long scan wire.
- The end margins beyond slices 0 and 3 are 5 um wide and fence the border
  sources; before, the die left them no room.
- The core is 257 rows high, so that four rows stay beside each slice above
  and below: tap insertion dropped the rows of margins three rows high, which
  left the scan port buffers under the slices nowhere to stand.
- Timing repair after placement reads the stage's don't-use list.

Results
-------

Setup at SS with ideal clocks, after placement and timing repair, and after
global routing of the placed top with parasitics from the global routes
(``make -f flow/flow.mk top-place top-route-estimate``).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS / TNS (ps)
     - Routed estimate WNS / TNS (ps)
     - Worst path
   * - first placement, 16 lanes, no slice views, before repair
     - -2,068 / -34,381
     - not run
     - ``u_channel23`` to ``u_edge_east`` over slice 2
   * - 24 lanes, slice views, M6 and M7 for nets with pins on both sides of a slice
     - -321 / -16,345
     - not run
     - ``u_channel23`` to a far pin of slice 3
   * - nets over a slice for 40 um or more, pixel registers at their ports, scan hops buffered
     - -60.5 / -216
     - not run
     - ``u_border_east`` to ``u_slice3/halo_e_in_data``, no end margin
   * - end margins, delay cells barred outside hold repair
     - -860 / -228,056
     - not run
     - ``u_channel01`` to ``u_slice0/wgt_data``, through an inverter 190 um away
   * - pin inverters in the fences, repeaters at the drivers of point nets
     - +128 / 0
     - -188 / -4,085
     - ``u_config.captured_border`` to both border sources
   * - repeaters in the gaps and kept from resizing, gates moved to far registers
     - +177 / 0
     - +115 / 0
     - ``u_reset.top_rst_n`` to ``u_pixel0.out_frame``

In the final run 2,024 nets pass over the slices, 2,059 far loads are driven
through 2,653 repeaters, and 72 gates moved. The guides of the nets over the
slices lie on M6 (466 mm) and M7 (222 mm), with 2 to 5 mm on each lower
layer where the wires reach their pins. Global routing left 1,191 tracks of
overflow against the derated capacity, on edges that all still have free
tracks. The top region is at 52.1 % at the floorplan, the die 1,285.1 um wide
and 70.47 um high, and the floorplan check passes.

::

    crossing_nets.tcl: 72 gates moved to the far register that they feed
    crossing_nets.tcl: 2024 nets pass over a greip_slice for 40 um or more
    crossing_buffers.tcl: 2059 far loads over the slices driven through 2653 repeaters

The collector's select (``u_collector.tag_slice`` to ``u_edge_*.return_data``)
no longer appears among the worst paths with the RTL of this run. On the
next top RTL (parser and broadcast changes) the same flow gave +170 / 0 ps
placed and +40 / 0 ps at global route. The worst path there runs from
``u_config.captured_border`` at the top's centre to the east border source,
about 640 um, through a repeater at the driver and one in channel 2-3.

Not checked
-----------

The clock tree of the top, hold, and detailed routing were not run. The
repeaters are sized by length alone and kept from repair, so their slew at
the far end was judged only through the timing above, and the routed estimate
is the router's, not an extraction. The placement runs vary with small
changes: earlier settings gave -60 to -860 ps on one netlist, and the final
settings left 115 ps and 40 ps at global route on two netlists.

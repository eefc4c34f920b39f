Greip-CNN port budgets
======================

The slice ``greip_slice`` is hardened once and placed four times, all R0, so one set of port budgets must hold at every placement. Every functional slice port is registered inside the slice next to its pin, and its far end is a register of the top (in a channel or at the top's centre) or, for pixels and scan, a port of the top with no register between. The budgets below are the slice's own constraints (``constraints/greip_slice.sdc``). The top must meet them from outside, and flat timing across both levels checks that it does.

A budget is a port delay in ps, counted from the mean clock arrival at the level's port registers (``at_mean_arrival clk`` of the sign-off helper). An input delay is the time that the outside takes before the data reach the pin. An output delay is the time that the outside needs after the pin. The rest of the 1,000 ps period belongs to the level.

Clock terms
-----------

The paths of slices 1 and 2 to the registers at the top's centre, the centre halo pair among them, have their last common clock point at the H-tree root, so the whole insertion on both sides is unshared. The paths of slices 0 and 3 to their channel registers share the trunk up to the level-one node. One set of budgets serves all four placements, so the root-common case sets it. The terms below give how far apart the two clocks of such a path can be at SS, where they are largest.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Term
     - SS (ps)
     - Origin
   * - On-chip variation, 5% of 595 ps on each side
     - 60
     - insertion limit of the specification
   * - Spread of the H-tree taps
     - 15
     - tap limit of the specification
   * - Skew between a top register and a slice register below their taps
     - 30
     - assumed here, a requirement on the clock tree
   * - Clock offset for setup
     - 105
     - sum of the three above
   * - Hold uncertainty
     - 10
     - specification
   * - Clock offset for hold
     - 115
     - offset for setup plus hold uncertainty

The 30 ps skew is a requirement on the clock tree. The subtrees below the top's taps must be built to the slice's internal insertion at both SS and FF, and every top register that launches into or captures from a slice port must be clocked within 30 ps of the slice's port registers at both corners. Without that match a top register at 500 ps insertion launching into a slice register at 595 ps needs about 160 ps of hold, which these budgets do not cover. At FF the insertion and its variation are smaller, so SS sets the figures.

The path figures below come from the kit's SS Liberty (RVT) and the platform's wire RC. A register takes 84 ps from clock to output and needs 33 ps of setup. A wire on M4 and M5 with a repeater every 150 um takes about 0.6 ps per um, so a hop along a whole slice (265 um) takes about 230 ps with its first buffer. A hold delay cell (``HB4xp67``) takes 58 ps at FF and about 120 ps at SS.

Minimum delays
--------------

Every slice input and output has a minimum delay of -115 ps at the slow corner in both modes, the clock offset for hold. An input may therefore change 115 ps before the slice's own clock edge, and an output must hold for 115 ps after it, so the hold delay cells of every slice port path are placed inside the slice, at inputs and outputs alike. The top places none on these paths, and only its own hops between channel registers are repaired in the top.

The offset follows the clock insertion. The slice's own insertion at FF is 0.55 of that at SS (127 to 150 ps against 234 to 261 ps in the first routed slice), so the insertion limit of 595 ps at SS corresponds to about 330 ps at FF. At FF the variation term is 0.05 x (330 + 330) = 33 ps, and with the 15 ps tap spread, the 30 ps skew below the taps and the 10 ps hold uncertainty the offset is 88 ps. The minimum delay is therefore -90 ps at the fast corner and -100 ps at the typical one, where the insertion is about 0.7 of that at SS. The constraints take the corner from sign-off's corner role; the flow, which repairs hold at FF, uses the fast corner's figure. A path that holds -90 ps at FF holds -115 ps at SS with room to spare, because its delay cells are about 2.7 times slower there.

A single figure of -115 ps at every corner could not be met: in the first routed slice the hold delay that -115 ps needs at FF took the whole setup window of the port paths at SS, and hold repair stopped with 45 to 73 ps of hold still missing on those paths.

An input needs about 130 ps between pin and register at FF (two or three delay cells, about 290 ps at SS). An output needs about 85 ps after its register's clock-to-output at FF (about 190 ps at SS). For the slice's 331 functional inputs and 132 outputs this is about 1,000 delay cells, about 100 um2, which is 3 to 4% of the slice's planned cell area against the 10% limit for hold buffers. The estimate assumes that hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``). With ``BUFx2_ASAP7_75t_R`` alone (14 ps at FF) the same delay takes about nine cells at each input and about 260 um2, close to the limit. The slice's own run applies its 10 ps hold uncertainty and its internal variation once more. That overlap is kept as margin, because flat timing reads hold inside a block a few ps worse than the block's own run.

Measured skew and minimum budgets
---------------------------------

The skew over all registers is split into three terms, each with its own limit at SS and FF: the spread of the H-tree taps, the slice's own register skew below its clock pin, and the offset of every top register below its tap from the slice's mean insertion below its pin. ``make skew-budget`` measures them on the final layouts and fails when one misses its limit (runs/skew_budget.rst). The slice's own figures come from the slice timed alone on its views' constraints, so its clock port is undriven as in its abstract. The offsets come from the flat array. Latencies are taken midway between early and late arrival, so the derates drop out.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 14 22

   * - Term
     - Limit (ps)
     - SS (ps)
     - FF (ps)
     - Report
   * - Spread of the H-tree taps
     - 15
     - 8.7
     - 6.0
     - ``tap_hold.txt``
   * - Slice's own register skew below its clock pin
     - 60
     - 44.7
     - 31.2
     - ``skew_budget_slice_{slow,fast}.txt``
   * - Offset of the top's registers from the slice's mean
     - 20
     - +5.7 to +73.9
     - -8.2 to +34.9
     - ``skew_budget_flat_{slow,fast}.txt``

The slice's mean insertion below its pin is 290.4 ps at SS and 164.5 ps at FF alone, and 302.6 ps and 169.0 ps in the flat array, where the H-tree's slower edge reaches the pin. The slice's stage report (``6_final_slow.txt``, ``6_final_fast.txt``) gives a skew of 48.1 and 32.4 ps, because it takes late arrivals with the 5% derate and the clock port's driving cell.

The top's offsets miss their limit at both corners. Every top subtree is later than the slice at SS, and the means of the nine subtrees lie 6 to 42 ps after the slice's mean. The latest register is ``u_pixel3.out_data[56]`` below channel 2-3's tap (+73.9 ps at SS), and at FF ``u_center.u_stage2.edge_feat_rd_data[6]`` below slice 2's tap (+34.9 ps).

Port registers
~~~~~~~~~~~~~~

A port register is a slice register whose D is reached from an input, or whose Q reaches an output, with no other register between. Their latency below the clock pin, from the slice alone, counted from the slice's mean:

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Registers
     - Count
     - SS (ps)
     - FF (ps)
     - Latest at SS
   * - Inputs, ``rst_n`` and ``scan_in`` included
     - 662
     - -17.6 to +4.1
     - -13.0 to +1.9
     - ``cfg_data``
   * - Outputs, ``scan_out`` included
     - 137
     - -16.3 to +18.5
     - -8.8 to +18.2
     - ``scan_out``
   * - All
     - 793
     - -17.6 to +18.5
     - -13.0 to +18.2
     -
   * - All but the scan ports
     - 788
     - -17.6 to +4.1
     - -13.0 to +1.9
     -

The functional port registers lie within 22 ps at SS and 15 ps at FF, all at or before the mean. The late end of the outputs is the five chain ends (``scan_out``), which are ordinary flip-flops inside the slice.

Minimum budgets from the measured skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A crossing needs a hold offset of 1.05 x C - 0.95 x L + 10 ps, where C is the insertion of the capturing register from the root and L that of the launching register, as in Clock terms. A register's insertion is its tap's arrival (140.1 to 148.1 ps at SS, 78.3 to 83.8 ps at FF, midway) plus the slice's mean in the flat array plus its own offset. For an input the top launches from its earliest register and the slice captures in its latest input register. For an output the slice launches from its earliest output register and the top captures in its latest register. The minimum delay of the constraints must cover that offset.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 14 16

   * - Side, corner
     - C (ps)
     - L (ps)
     - Needed (ps)
     - SDC (ps)
     - Sign-off settings (ps)
     - Verdict
   * - inputs, SS
     - 454.8
     - 448.4
     - 61.6
     - -115
     - -90
     - holds
   * - outputs, SS
     - 524.6
     - 426.4
     - 155.8
     - -115
     - -90
     - short by 40.8
   * - inputs, FF
     - 254.7
     - 239.1
     - 50.3
     - -90
     - -90
     - holds
   * - outputs, FF
     - 287.7
     - 238.5
     - 85.5
     - -90
     - -90
     - holds by 4.5

The input budgets hold at both corners, and the output budget holds at FF. The output budget at SS does not: the top's registers that capture slice outputs may be clocked up to 74 ps after the slice's mean, against the 20 ps that the budget assumes. With the top's offsets within 20 ps the same sum gives 99.2 ps at SS, which -115 ps covers. The sign-off settings (``signoff/greip_slice.toml``) give every port -90 ps, the fast corner's figure, which at SS is 65.8 ps short on outputs by the same sum.

Flat timing shows no crossing short of hold on these layouts. The worst cross-slice hold slack is +80.5 ps at FF (slice 0 to ``u_channel01.u_stage.edge_feat_rd_data[62]``) and +176.5 ps at SS (slice 2 to the top), and every path from the top into a slice holds by at least +157.8 ps (``tap_hold.txt``). The sum leaves out the delay from a slice's output pin to the top's register, and the slice's output delay cells, which hold repair sizes at FF, are about 2.7 times slower at SS. These margins, and not the budget, cover the top's late subtrees at SS. The remedy is the top's clock tree, whose subtrees must come within 20 ps of the slice's mean, and not a wider budget.

The figures above are those of the release layouts. On the layouts of the top's supply rework (runs/skew_budget.rst, last section) the taps spread 9.3 and 6.7 ps and the top's offsets are +3.2 to +78.2 ps at SS and -10.5 to +50.5 ps at FF. With the release's tap arrivals the same sum then leaves the output side about 45 ps short at SS and 12 ps short at FF, while flat timing holds every crossing by at least +175.3 ps at SS and +78.9 ps at FF.

On the layouts of the top's port-register rework (commit 825d12d, runs/skew_budget.rst, last section) the taps spread 9.6 and 6.9 ps and the top's offsets are -5.6 to +58.4 ps at SS and -8.9 to +46.4 ps at FF. With the release's tap arrivals the output side then needs 139.5 ps at SS (C = 509.1 ps, L = 426.4 ps) and 97.6 ps at FF (C = 299.2 ps, L = 238.5 ps), about 25 ps and 8 ps beyond the constraints' -115 and -90 ps; the input side needs 72.3 ps at SS and 51.0 ps at FF and holds. Flat timing holds every crossing by at least +188.6 ps at SS and +86.7 ps at FF.

Maximum delays
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 38 8 10 10 8

   * - Group
     - Ports
     - Dir
     - func (ps)
     - shift (ps)
     - min at SS (ps)
   * - pixels
     - ``pix_valid``, ``pix_first``, ``pix_frame``, ``pix_data``
     - in
     - 350
     - 2,500
     - -115
   * - halo
     - ``halo_w_in_*``, ``halo_e_in_*``
     - in
     - 350
     - 2,500
     - -115
   * - halo
     - ``halo_w_out_*``, ``halo_e_out_*``
     - out
     - 350
     - 2,500
     - -115
   * - weights
     - ``wgt_valid``, ``wgt_first``, ``wgt_data``
     - in
     - 500
     - 2,500
     - -115
   * - configuration
     - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 500
     - 2,500
     - -115
   * - features
     - ``feat_rd_en``, ``feat_rd_sel``, ``feat_rd_addr``
     - in
     - 500
     - 2,500
     - -115
   * - features
     - ``feat_rd_data``
     - out
     - 500
     - 2,500
     - -115
   * - control
     - ``rst_n``
     - in
     - 300
     - 2,500
     - -115
   * - control
     - ``ctl_row_ready``, ``ctl_error``
     - out
     - 500
     - 2,500
     - -115
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 660
     - 2,500
     - -115
   * - test
     - ``scan_out``
     - out
     - 660
     - 2,500
     - -115

The slice's side of an input path needs about 355 ps at SS (290 ps of pin path with its delay cells, 33 ps setup and 30 ps uncertainty), so no input budget may exceed about 640 ps. The slice's side of an output path needs about 275 ps (clock-to-output and delay cells). Every budget below leaves that, except the 660 ps of the test inputs, which are never timed for setup at the 1,000 ps period.

Pixels
~~~~~~

The top registers each pixel bus at its pins, and those registers are fenced into the rows straight above the slice's pixel pins. A pixel input therefore takes the register's clock-to-output, a few um of wire and the clock offset outside the slice: 84 + 20 + 105 = 209 ps. The budget is 350 ps, which leaves the top about 140 ps and the slice 650 ps, enough to pad the pixel inputs for hold at FF. The first budget of 560 ps counted the top's own pin budget as if no top register stood between, and left 11 pixel inputs short of hold at FF.

Halo links
~~~~~~~~~~

The halo pins sit on the west and east edges at equal heights, and the top register of each link stands in the 10 um channel or, for the pair of slices 1 and 2, at the top's centre, at most about 60 um from either slice (about 65 ps with one buffer). An input takes 84 + 65 + 105 = 254 ps outside. An output takes 65 + 33 + 30 + 105 = 233 ps outside (wire, setup, uncertainty and clock offset). A budget of 350 ps leaves about 100 ps to the top in both directions and 650 ps to the slice.

South edge
~~~~~~~~~~

Weights, configuration, feature reads and ``rst_n`` come from the top's last pipeline register, in the far channel for slices 0 and 3 and at the top's edge for slices 1 and 2. Because all four slices share one pin placement and these registers stand at the east end of slices 0 and 1 and the west end of slices 2 and 3, a pin can lie a whole slice width (265 um) from its register. An input then takes 84 + 230 + 105 = 419 ps outside and an output 230 + 33 + 30 + 105 = 398 ps. A budget of 500 ps leaves about 80 ps to the top for inputs and 100 ps for outputs, and 500 ps to the slice.

``rst_n`` is a synchronous input from the top's reset pipeline. It is not registered in the slice and fans out to every register that has a reset, about 1,000 of them, so its buffer tree must hold the minimum budget at FF and still meet setup at SS. The top's last reset stage of each slice therefore stands in the margin straight below the slice's ``rst_n`` pin, which takes an input 84 + 20 + 105 = 209 ps outside. The budget is 300 ps, which leaves 700 ps to the slice's tree. With 500 ps, as for the other south inputs, the first routed slice left 194 reset endpoints short of hold at FF, with no setup slack at SS to pad them.

Test
~~~~

``scan_in`` and ``scan_out`` go straight to the top's ports below the slice, and ``scan_en`` and ``test_mode`` come from buffer trees fed by the top's ports. In the functional mode the top's ports have 500 ps, so the slice allows 500 + 50 + 105 = 655 ps, rounded up to 660 ps. In the functional mode ``scan_en`` is held at 0, but the timer still checks the scan input of every scan flip-flop, so the first whole sign-off of the slice found the paths from ``scan_in`` to the first flip-flop of each chain 243 ps short of setup at SS. Those paths carry no function with ``scan_en`` at 0: the equivalence proof with ``scan_en`` held at 0 shows that no functional output depends on ``scan_in``, and ``scan_out`` is a chain end. The functional mode therefore drops setup on the paths from ``scan_in`` and to ``scan_out`` and keeps their hold checks; the shift mode times them at 10 ns. In the ``flow`` mode (see Modes) the test inputs get ten cycles.

Scan shift
~~~~~~~~~~

The shift mode runs the clock at 10,000 ps. Every port gets 2,500 ps in and out, which covers the top's own 2,000 ps with the same 155 ps of port buffer and clock offset as in the functional mode, and leaves each side several ns. The minimum delays stay at -115 ps, because the clock tree is the same.

Drive and load
--------------

Every slice input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 5 fF, as at the top. The top is expected to place a repeater within about 25 um of each slice pin, and 25 um of wire at 0.18 fF per um plus a buffer input is about 5 fF.

The slice's timing views are written from ``constraints/greip_slice_views.sdc``, which reads the slice's constraints without the driving cells. The view writer would otherwise add the clock port's driver to every arc, and the top would read hold from the slice about 25 ps better than flat timing does. The views are written with both test inputs free, so that the view has arcs at every pin for both modes, and in one session for each corner (SS, TT and FF). ``make views-check`` confirms that the corners did not mix: every clock-to-output arc of the fast view lies below the typical view's and that below the slow view's (doc/integration.rst, section Liberty).

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 48

   * - Mode
     - Period (ps)
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 1,000
     - 0
     - 0
     - sign-off, functional budgets
   * - ``shift``
     - 10,000
     - 1
     - 1
     - sign-off, shift budgets
   * - ``flow``
     - 1,000
     - free
     - free
     - synthesis, layout and timing views, functional budgets

The sign-off command names the mode in ``SIGNOFF_MODE``, and without it the constraints take the ``flow`` mode. In that mode shift paths are timed and repaired for hold along with the functional ones, and paths from ``scan_en``, ``test_mode`` and ``scan_in`` get ten cycles for setup, because these inputs only change while the clock runs at the shift period.

Top budgets
-----------

The top's budgets are the specification's and count from the mean clock arrival at the top's own port registers. Every input is driven by ``BUFx2_ASAP7_75t_R``, every output carries 5 fF, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 50 10 20 20

   * - Ports
     - Dir
     - func (ps)
     - shift (ps)
   * - ``pixN_*``
     - in
     - 400
     - 2,000
   * - ``seq_valid``, ``seq_first``, ``seq_last``, ``seq_data``
     - in
     - 500
     - 2,000
   * - ``seq_ready``
     - out
     - 500
     - 2,000
   * - ``isp_ready``
     - in
     - 450
     - 2,000
   * - ``isp_valid``, ``isp_first``, ``isp_last``, ``isp_error``, ``isp_data``
     - out
     - 450
     - 2,000
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 500
     - 2,000
   * - ``scan_out``
     - out
     - 500
     - 2,000

``rst_n`` has no budget. It is asserted asynchronously and reaches only the reset synchronizer and its bypass for test mode. Its paths are bounded to 1,000 ps from the port without clock latency (the specification's longest bound), and they have no hold or removal check, because the synchronizer resolves the release.

export DESIGN_NAME = greip_top
export DESIGN_NICKNAME = greip_top
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export VERILOG_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/greip_top.sdc
export GREIP_SDC = $(SDC_FILE)

# libraries; the slices are hardened blocks, read as their abstract
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export MEMORIES = fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) $(SLICE_ABSTRACT)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/greip_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/greip_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/greip_slice_typical.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan: slice 0, slice 1, top region, slice 2, slice 3 with 8 um channels
# The core is 258 rows high, so that four rows remain on either side of a
# slice, as in release 1.x: the tap insertion drops margins of three rows or
# fewer.
include $(TOP_SIZE)
export END_MARGIN = $(TOP_END_MARGIN)
export CHANNEL_WIDTH = $(TOP_CHANNEL)
export DIE_AREA = 0 0 $(TOP_DIE_WIDTH) 70.74
export CORE_AREA = 0.864 0.54 $(TOP_CORE_RIGHT) 70.2
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.0
export PDN_TCL = $(PROJECT_ROOT)/flow/strip/top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/top/pdn_done.tcl

# placement; nets that cross a slice run on M6 and M7, over the slices
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/post_global_place.tcl
export GREIP_SCAN_CHAINS = 20 21 22 23 24
export CROSSED_BLOCK = greip_slice
export CROSSING_LAYERS = M6-M7
export CROSSING_MIN_LENGTH = 40
# A slice 281 um wide takes one repeater of a crossing net, in its middle,
# rather than two, and the repeaters of a margin spread over 80 um: with
# two a slice within 16 um, 4,445 repeaters crowded the margins' M7 (7,111
# tracks of overflow at global route, at the thirds of slices 1 and 2).
export CROSSING_MAX_SPAN = 150
export CROSSING_STAGGER = 40
export GPL_TIMING_DRIVEN = 0
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/repair_dont_use.tcl

# clock tree: the H-tree from the clock port to the slices and to the top's
# own taps, trees below those taps, then repair
export HOLD_SLACK_MARGIN = 15

# ECO on the routed top: sign-off read 72 crossing repeaters' inputs over
# the slew limit, 5 setup misses and 18 hold misses at the pixel inputs.
# A split length of 250 um left three crossing wires of 257 to 273 um, each
# rerouted longer after its driver was upsized, at 0.33 to 0.38 ns of slew.
export ECO_SPLIT_LENGTH = 200
export ECO_SETUP_REPAIR = 1
export ECO_HOLD_MARGIN = 8
# Hold at the input ports again a corner at a time, as at the strip slice
# (eco_port_hold.tcl, eco_top_ports.tcl). Sign-off counts the pixel
# inputs' budgets from another register than the project's extraction
# picks, and read one 9 ps below this session's worst (-1.9 ps on
# pix0_data[41] against +7.6 ps), so the margin is wider than the slice's.
export ECO_PORT_HOLD_MARGIN = 14
export ECO_PORT_SETUP_MARGIN = 0
# The routed clock is balanced ahead of the ECO (top_clock_balance.tcl).
# Two registers that drive wires across much of the strip take their
# clock one level of the tree earlier: the reset's, and the east edge's
# return select (return_outer, 0.93 ns to its return registers at SS).
# Hold is repaired there on the tree as sign-off prices it: with a margin of
# 20 ps in the ECO on the flow's own extraction of the tree, sign-off read
# the pixel inputs' hold 27 ps lower (-8.2 ps); with 20 ps on the priced
# tree, one path between the west edge and the centre 19 ps lower (-1.6 ps).
export CLOCK_LIFT_REGISTERS = u_reset.top_rst_n* u_edge_east.return_outer*
# The pixel stages' clock gates take their clock from the net up their
# path that brings their registers nearest the other port registers'
# mean: on the first routed top of the repaired RTL they came 60 to 115 ps
# after it, and the pixel inputs took up to seven hold cells and missed
# setup. So do the three free registers of each pixel stage, which then
# stood up to 54 ps after that mean at sign-off; lifted one level
# instead, those of slice 1 came 63 ps before it.
export CLOCK_BALANCE_GATES = u_pixel*.u_data_gate.u_cell
export CLOCK_BALANCE_REGISTERS = u_pixel*.out_frame* u_pixel*.out_first* u_pixel*.out_valid*
export CLOCK_BALANCE_HOLD_MARGIN = 22
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_post_cts.tcl
export HTREE_ROOT_CELL = BUFx24_ASAP7_75t_R
export HTREE_LEAF_CELL = BUFx16f_ASAP7_75t_R
export HTREE_TAP_CELL = BUFx12_ASAP7_75t_R
# sizes that the top delay stage of each tap may take, to trim its latency
export HTREE_TRIM_CELLS = BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export HTREE_WIDTH = 0.16
# Priced as sign-off prices the tree's wires (make htree-price), the
# centre's taps came 20 ps before the others with the release's fold of
# 0.85, and 5 ps after them with none; on the routed top with none they
# came 17.3 ps after them on the flow's extraction and 18.5 ps on
# sign-off's, so the centre's trunk is drawn a tenth shorter.
export HTREE_CENTER_FOLD = 0.9
# The trees below the taps keep the rule that the tree builder picks. No
# gated branch here spreads over 22 ps, and without the rule the clock
# balance step needed 4,347 hold cells instead of 2,934 and the ECO's
# second routing ended with 22 violations, most over slice 2.
export HTREE_SUBTREE_NDR =

# routing: M6 and M7 over the slices, M8 and M9 for the supply only; the
# drawn H-tree is priced before the global-route repairs and held as
# special wires until detailed routing is done
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/htree_parasitics.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/htree_restore.tcl

export SKIP_REPORT_METRICS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/top_final_rc.tcl

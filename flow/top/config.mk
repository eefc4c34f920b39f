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
export MEMORIES = fakeram7_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) $(SLICE_ABSTRACT)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/greip_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/greip_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/greip_slice_typical.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan: slice 0, slice 1, top region, slice 2, slice 3 with 10 um channels
# Rows run up to the slices' north and south edges, where the pixel registers
# and the scan port buffers sit. The core is 458 rows high, so that four rows
# remain on either side of a slice: the tap insertion drops margins of three
# rows or fewer.
include $(TOP_SIZE)
export END_MARGIN = $(TOP_END_MARGIN)
export CHANNEL_WIDTH = $(TOP_CHANNEL)
export DIE_AREA = 0 0 $(TOP_DIE_WIDTH) 124.74
export CORE_AREA = 0.864 0.54 $(TOP_CORE_RIGHT) 124.2
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.0
export PDN_TCL = $(PROJECT_ROOT)/flow/top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/top/pdn_done.tcl

# placement; nets that cross a slice run on M6 and M7, over the slices
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/post_global_place.tcl
export GREIP_SCAN_CHAINS = 20 21 22 23 24
export CROSSED_BLOCK = greip_slice
export CROSSING_LAYERS = M6-M7
export CROSSING_MIN_LENGTH = 40
export CROSSING_MAX_SPAN = 140
export CROSSING_STAGGER = 8
export GPL_TIMING_DRIVEN = 0
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/repair_dont_use.tcl

# clock tree: the H-tree from the clock port to the slices and to the top's
# own taps, trees below those taps, then repair
export HOLD_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_post_cts.tcl
export HTREE_ROOT_CELL = BUFx24_ASAP7_75t_R
export HTREE_LEAF_CELL = BUFx16f_ASAP7_75t_R
export HTREE_TAP_CELL = BUFx12_ASAP7_75t_R
# sizes that the top delay stage of each tap may take, to trim its latency
export HTREE_TRIM_CELLS = BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export HTREE_WIDTH = 0.16
export HTREE_CENTER_FOLD = 0.85
# The trees below the taps take no spacing rule. A margin beside a slice is
# four rows tall and its strap stacks leave no track for a ruled wire, so
# the ruled root of the centre stage's return gate for slice 2 was routed
# over the slice: 297 um for registers 115 um apart, 74 ps between leaves.
export HTREE_SUBTREE_NDR = none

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

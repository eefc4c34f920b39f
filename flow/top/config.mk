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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan: slice 0, slice 1, top region, slice 2, slice 3 with 10 um channels
# rows run up to the slices' north and south edges, where the pixel registers sit
export DIE_AREA = 0 0 1186.704 70.2
export CORE_AREA = 0.864 0.54 1185.84 69.66
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.0
export PDN_TCL = $(PROJECT_ROOT)/flow/top/pdn.tcl

# placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/post_global_place.tcl
export GREIP_SCAN_CHAINS = 16 17 18 19

# clock tree and repair
export HOLD_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl

# routing: M6 and M7 over the slices, M8 and M9 for the supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SKIP_REPORT_METRICS = 1

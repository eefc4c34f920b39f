export DESIGN_NAME = greip_slice
export DESIGN_NICKNAME = greip_slice
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export VERILOG_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/greip_slice.sdc
export GREIP_SDC = $(SDC_FILE)

# libraries
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export MEMORIES = fakeregfile_128x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan: 65.07 um core (241 rows), its width from the synthesized area
# keep-outs: 2 um in front of the memory pins (west or east), 1 um between backs
include $(SLICE_SIZE)
export DIE_AREA = 0 0 $(SLICE_DIE_WIDTH) 67.23
export CORE_AREA = 1.08 1.08 $(SLICE_CORE_RIGHT) 66.15
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/strip/slice/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
# The rows between memory columns are cut, so that the gaps carry only the
# memory pins' wires down to the band: with cells in them, 518 nets had to
# leave one 8.5 um gap downward, over its 335 vertical tracks.
export MACRO_ROWS_HALO_X = 5.0
export MACRO_ROWS_HALO_Y = 1.0
# Spread along the whole south edge, the top's wires to the pins ran up to
# 281 um over the slice, with a repeater in the margin at each third, and
# 2,377 repeaters filled the south margins past what the router could reach
# (70,236 markers).
export SOUTH_PIN_SPAN = 120
export PDN_TCL = $(PROJECT_ROOT)/flow/strip/slice/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export GREIP_SCAN_CHAINS = 0 1 2 3 4

# clock tree and repair; memory clock pins join the register tree after it
# Clusters of sinks stay narrower than a memory column with its keep-outs,
# because a cluster on both sides of one is wired round through the band.
export CTS_CLUSTER_DIAMETER = 15
export HOLD_SLACK_MARGIN = 15
export ECO_HOLD_MARGIN = 8
# Hold at the input ports is repaired again as sign-off times it, a corner
# at a time (eco_port_hold.tcl): the two-corner ECO above read the feature
# read inputs' hold about 12 ps better than sign-off. On the project's
# extraction these inputs' hold at FF reads 2.3 to 3.1 ps above sign-off
# and their setup at SS 4.5 to 6.9 ps below it, and they have less than
# 45 ps of setup at SS.
export ECO_PORT_HOLD_MARGIN = 6
export ECO_PORT_SETUP_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

export SKIP_REPORT_METRICS = 1

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
include $(PROJECT_ROOT)/tools/tools.mk

# CONFIG=strip builds the 256-deep memories from 128-deep banks, in a build
# folder of its own; empty is release 1.x
CONFIG ?=
FLOW_BUILD := $(PROJECT_ROOT)/build$(if $(CONFIG),/$(CONFIG))/flow

# each level's sign-off configuration and locked limits
SIGNOFF_SLICE := greip$(if $(CONFIG),_$(CONFIG))_slice
SIGNOFF_TOP := greip$(if $(CONFIG),_$(CONFIG))_top
FLOW_THREADS ?= 8
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBERTY := $(ASAP7)/lib/NLDM

# synthesis at the slow corner, with the thresholds that the layout uses
FLOW_VT := LVT RVT
SLOW_LIBERTY := $(foreach vt,$(FLOW_VT),\
  $(ASAP7_LIBERTY)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBERTY)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SYNTH_WIRE_RC := $(ASAP7)/setRC.tcl
SYNTH_TIE_HIGH := TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW := TIELOx1_ASAP7_75t_L L

# DFFHQx4 has no scan twin. Synthesis uses no scan flip-flop or clock gate
# of its own; the layout may resize both once the scan swap has put them in.
# The platform's own list is repeated because a setting on make's command
# line replaces it.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The layout keeps the platform's bar on the x1p and xp sizes. The stages
# that repair hold (clock tree, global route) free the hold delay cells
# (HB1xp67 to HB4xp67) that the bar catches; the others keep them barred,
# because port buffering and slew repair would take them for plain buffers.
# Both lists are written out cell by cell from the cell LEFs in use.
FLOW_CELL_LEFS := $(foreach vt,$(FLOW_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
FLOW_CELLS := $(shell awk '$$1 == "MACRO" { print $$2 }' $(FLOW_CELL_LEFS))
HOLD_DELAY_CELLS := $(filter HB%,$(FLOW_CELLS))
PLATFORM_BARRED := $(foreach cell,$(FLOW_CELLS),$(if $(findstring xp,$(cell))$(findstring x1p,$(cell)),$(cell)))
FLOW_DONT_USE := $(PLATFORM_BARRED) DFFHQx4*
HOLD_DONT_USE := $(filter-out $(HOLD_DELAY_CELLS),$(PLATFORM_BARRED)) DFFHQx4*

# $(call layout_image,DEF,PNG,LEFS): a picture drawn by OpenROAD, which reads the DEF
define layout_image
	IMAGE_DEF=$(1) IMAGE_PNG=$(2) IMAGE_LEFS='$(3)' IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(FLOW_DIR)/scripts/layout_image.tcl > $(2:.png=.log) 2>&1
endef

# $(call check_floorplan,CONFIG,LEVEL,LEFS,FLOORPLAN DEF,PLACED DEF)
define check_floorplan
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(1) --limits $(PROJECT_ROOT)/signoff/$(2).limits.toml \
	  --pending $(PROJECT_ROOT)/signoff/pending --lef $(3) --floorplan $(4) $(if $(5),--placed $(5)) --channel $(TOP_CHANNEL)
endef

RTL_COMMON := $(PROJECT_ROOT)/rtl/common/greip_pkg.sv $(filter-out %/greip_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
ifeq ($(CONFIG),strip)
RTL_COMMON := $(filter-out %/greip_mem_psum.sv %/greip_mem_feat.sv,$(RTL_COMMON)) $(wildcard $(PROJECT_ROOT)/rtl/strip/*.sv)
else ifneq ($(CONFIG),)
$(error CONFIG is empty or strip, not $(CONFIG))
endif

# A stage runs again when the hash of the scripts, files and settings that
# it reads changes, not when a file's date does. Each stage keeps its hash in
# a stamp file that is rewritten only when the hash differs.
STAGE_HASH := python3 $(FLOW_DIR)/scripts/stage_hash.py
.PHONY: FORCE
FORCE:

# $(call def_file,ODB,DEF): the layout as DEF, for the checks and the pictures
define def_file
	ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(2:.def=_def.log) 2>&1
endef

# slice
SLICE_WORK := $(FLOW_BUILD)/slice
SLICE_LAYOUT := $(FLOW_DIR)$(if $(CONFIG),/$(CONFIG))/slice
SLICE_CONFIG := $(SLICE_LAYOUT)/config.mk
SLICE_ROWS := $(if $(CONFIG),241,441)

# The top's M8 straps stand over the slice's pads: twelve pairs from the
# south margin to the north one, VSS between two VDD straps. The strip's
# slice is about half as tall and draws about twice the current, so the
# pitch is about half.
M8_STRAPS := M8_PAIRS=12 $(if $(CONFIG),M8_PITCH=5.514 M8_VSS_OFFSET=2.757,M8_PITCH=9.828 M8_VSS_OFFSET=5.0)
SLICE_NETLIST := $(SLICE_WORK)/synth/greip_slice.v
SLICE_SIZE := $(SLICE_WORK)/size.mk
SLICE_STAMPS := $(SLICE_WORK)/stamps
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/greip_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/greip_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/greip_slice/base
SLICE_RTL := $(RTL_COMMON) $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)
SLICE_SDC := $(PROJECT_ROOT)/constraints/greip_slice.sdc
SLICE_MEMORIES := $(if $(CONFIG),fakeram7_128x64,fakeram_256x128 fakeram_256x64) fakeregfile_128x64
SLICE_MEMORY_LIBERTY := $(foreach memory,$(SLICE_MEMORIES),$(ASAP7_LIBERTY)/$(memory).lib)

SLICE_MEMORY_LEFS := $(foreach memory,$(SLICE_MEMORIES),$(ASAP7)/lef/$(memory).lef)

SLICE_IMAGE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) \
  $(foreach memory,$(SLICE_MEMORIES),$(ASAP7)/lef/$(memory).lef)

# $(call orfs_slice,DONT USE): the ORFS makefile on the slice
orfs_slice = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) PROJECT_ROOT=$(PROJECT_ROOT) \
  SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SIZE=$(SLICE_SIZE) \
  WORK_HOME=$(SLICE_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(1)'
ORFS_SLICE = $(call orfs_slice,$(FLOW_DONT_USE))

# settings of the slice's config.mk by the stage that first reads them
SLICE_LIBRARY_SETTINGS := DESIGN_NAME PLATFORM SYNTH_NETLIST_FILES SDC_FILE GREIP_SDC ASAP7_USE_VT CORNER CORNERS \
  MEMORIES ADDITIONAL_LEFS ADDITIONAL_LIBS SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES
SLICE_FLOORPLAN_SETTINGS := DIE_AREA CORE_AREA FOOTPRINT_TCL POST_FLOORPLAN_TCL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y $(if $(CONFIG),SOUTH_PIN_SPAN) \
  PDN_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SLICE_PLACE_SETTINGS := PLACE_DENSITY POST_GLOBAL_PLACE_TCL GREIP_SCAN_CHAINS
SLICE_CTS_SETTINGS := HOLD_SLACK_MARGIN SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL CTS_CLUSTER_DIAMETER
SLICE_ROUTE_SETTINGS := HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SLICE_ECO_SETTINGS := HOLD_SLACK_MARGIN $(if $(CONFIG),ECO_HOLD_MARGIN)
SLICE_FINAL_SETTINGS := GDS_ALLOW_EMPTY
SLICE_STAGE_INPUTS := --config $(SLICE_CONFIG) --values 'dont_use=$(FLOW_DONT_USE)' 'threads=$(FLOW_THREADS)'
SLICE_HOLD_INPUTS := --config $(SLICE_CONFIG) --values 'dont_use=$(HOLD_DONT_USE)' 'threads=$(FLOW_THREADS)'
SLICE_COMMON_FILES := $(SLICE_SDC) $(SLICE_MEMORY_LEFS)

# synthesis
$(SLICE_STAMPS)/synthesis: FORCE
	@$(STAGE_HASH) $@ --files $(SLICE_RTL) $(SLICE_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk \
	  --values 'dont_use=$(SYNTH_DONT_USE)' 'liberty=$(SLOW_LIBERTY) $(SLICE_MEMORY_LIBERTY)'

$(SLICE_NETLIST): $(SLICE_STAMPS)/synthesis
	$(call synthesize,greip_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLOW_LIBERTY) $(SLICE_MEMORY_LIBERTY),$(SYNTH_DONT_USE),$@,$(FLOW_THREADS))

# The core is 441 rows high (the 84 um memory row, its 1 um keep-out and a
# 34 um logic band), or 241 in the strip configuration, and its width
# follows the synthesized area so that cells, taps and memories fill 52 %
# of it. The file is rewritten only when
# the width changes.
$(SLICE_SIZE): $(SLICE_NETLIST) $(FLOW_DIR)/scripts/core_width.py FORCE
	python3 $(FLOW_DIR)/scripts/core_width.py --netlist $(SLICE_NETLIST) \
	  --lef $(FLOW_CELL_LEFS) $(foreach memory,$(SLICE_MEMORIES),$(ASAP7)/lef/$(memory).lef) \
	  --utilization 0.52 --rows $(SLICE_ROWS) --margin 1.08 --tap TAPCELL_ASAP7_75t_L --prefix SLICE --output $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE_STAMPS)/netlist: $(SLICE_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(SLICE_COMMON_FILES) $(SLICE_STAGE_INPUTS) --settings $(SLICE_LIBRARY_SETTINGS)

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST) $(SLICE_SIZE) $(SLICE_MEMORY_LEFS) $(SLICE_STAMPS)/netlist
	$(ORFS_SLICE) synth

# floorplan, grid and scan swap
$(SLICE_STAMPS)/floorplan: $(SLICE_COMMON_FILES) $(SLICE_SIZE) FORCE
	@$(STAGE_HASH) $@ --files $(SLICE_COMMON_FILES) $(SLICE_SIZE) $(sort $(wildcard $(FLOW_DIR)/slice/*.tcl $(SLICE_LAYOUT)/*.tcl)) \
	  $(FLOW_DIR)/scripts/straps.tcl $(FLOW_DIR)/scripts/scan_swap.tcl \
	  $(SLICE_STAGE_INPUTS) --settings $(SLICE_LIBRARY_SETTINGS) $(SLICE_FLOORPLAN_SETTINGS)

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_SIZE) $(SLICE_STAMPS)/floorplan
	$(ORFS_SLICE) do-floorplan

# placement and scan stitch
$(SLICE_STAMPS)/place: $(SLICE_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(SLICE_COMMON_FILES) $(FLOW_DIR)/scripts/scan_stitch.tcl \
	  $(SLICE_STAGE_INPUTS) --settings $(SLICE_LIBRARY_SETTINGS) $(SLICE_PLACE_SETTINGS)

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place
	$(ORFS_SLICE) do-place

# clock tree, then setup and hold repair at both corners
$(SLICE_STAMPS)/cts: $(SLICE_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(SLICE_COMMON_FILES) $(FLOW_DIR)/scripts/pre_cts.tcl $(FLOW_DIR)/scripts/post_cts.tcl \
	  $(SLICE_HOLD_INPUTS) --settings $(SLICE_LIBRARY_SETTINGS) $(SLICE_CTS_SETTINGS)

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts
	$(call orfs_slice,$(HOLD_DONT_USE)) do-cts

# global route, with repair on its parasitics
$(SLICE_STAMPS)/grt: $(SLICE_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(SLICE_COMMON_FILES) $(SLICE_HOLD_INPUTS) --settings $(SLICE_LIBRARY_SETTINGS) $(SLICE_ROUTE_SETTINGS)

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/grt
	$(call orfs_slice,$(HOLD_DONT_USE)) do-5_1_grt

# detailed route
$(SLICE_STAMPS)/route: $(SLICE_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(SLICE_COMMON_FILES) $(SLICE_STAGE_INPUTS) --settings $(SLICE_LIBRARY_SETTINGS) $(SLICE_ROUTE_SETTINGS)

$(SLICE_RESULTS)/5_2_route.odb: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_STAMPS)/route
	$(ORFS_SLICE) do-5_2_route

# ECO on the routed slice for the electrical limits, timed on its own
# extraction at both corners. A hold delay cell over the slew limit trades
# places with the buffer that feeds it, and only those cells are legalized
# and their nets routed again. The stage places the filler cells too,
# because the ORFS fill step reads 5_2_route.odb by name. The fill is
# filler cells alone: the platform's list adds decap cells, whose M1 shapes,
# placed after detailed routing, can break spacing to the router's M1.
SLICE_FILL_CELLS := $(foreach vt,$(patsubst %VT,%,$(FLOW_VT)),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

$(SLICE_STAMPS)/eco: $(SLICE_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(SLICE_COMMON_FILES) $(FLOW_DIR)/scripts/slice_eco.tcl $(SLICE_STAGE_INPUTS) \
	  'fill_cells=$(SLICE_FILL_CELLS)' --settings $(SLICE_LIBRARY_SETTINGS) $(SLICE_ECO_SETTINGS)

$(SLICE_RESULTS)/5_3_eco.odb: $(SLICE_RESULTS)/5_2_route.odb $(SLICE_STAMPS)/eco
	$(ORFS_SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/slice_eco.tcl RUN_LOG_NAME_STEM=5_3_eco \
	  ECO_REPORT=$(SLICE_REPORTS)/5_3_eco.txt FILL_CELLS='$(SLICE_FILL_CELLS)' > /dev/null

# The strip configuration's slice then repairs hold at its input ports as
# sign-off times them, a corner at a time (eco_port_hold.tcl): the slow
# corner's session writes the setup slack through each input, the fast
# corner's the register that the port budgets count from there, and a
# session with both, its budgets counted from that register, resizes the
# cells next to the ports that need it.
SLICE_ROUTED := $(SLICE_RESULTS)/$(if $(CONFIG),5_4_port_hold,5_3_eco).odb

$(SLICE_STAMPS)/port_hold: $(SLICE_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(SLICE_COMMON_FILES) $(FLOW_DIR)/scripts/eco_port_hold.tcl $(SLICE_STAGE_INPUTS) \
	  'fill_cells=$(SLICE_FILL_CELLS)' --settings $(SLICE_LIBRARY_SETTINGS) ECO_PORT_HOLD_MARGIN ECO_PORT_SETUP_MARGIN

$(SLICE_RESULTS)/5_4_port_hold.odb: $(SLICE_RESULTS)/5_3_eco.odb $(SLICE_STAMPS)/port_hold
	$(ORFS_SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_port_hold.tcl RUN_LOG_NAME_STEM=5_4_port_setup \
	  CORNERS=slow ECO_PORT_MODE=slow ECO_INPUT=$< ECO_PORT_SLACK=$(SLICE_REPORTS)/5_4_port_setup.txt > /dev/null
	$(ORFS_SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_port_hold.tcl RUN_LOG_NAME_STEM=5_4_port_reference \
	  CORNERS=fast ECO_PORT_MODE=fast ECO_INPUT=$< ECO_PORT_REFERENCE=$(SLICE_REPORTS)/5_4_port_reference.txt > /dev/null
	$(ORFS_SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_port_hold.tcl RUN_LOG_NAME_STEM=5_4_port_hold \
	  ECO_PORT_MODE=repair ECO_INPUT=$< ECO_PORT_SLACK=$(SLICE_REPORTS)/5_4_port_setup.txt \
	  ECO_PORT_REFERENCE=$(SLICE_REPORTS)/5_4_port_reference.txt \
	  ECO_REPORT=$(SLICE_REPORTS)/5_4_port_hold.txt ECO_OUTPUT=$@ FILL_CELLS='$(SLICE_FILL_CELLS)' > /dev/null

# The final database and its GDS. The memories have no GDS in the kit and
# stay empty cells there.
$(SLICE_STAMPS)/final: $(SLICE_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(SLICE_COMMON_FILES) $(SLICE_STAGE_INPUTS) --settings $(SLICE_LIBRARY_SETTINGS) $(SLICE_FINAL_SETTINGS)

$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.def &: $(SLICE_ROUTED) $(SLICE_STAMPS)/final
	cp $(SLICE_ROUTED) $(SLICE_RESULTS)/5_route.odb
	$(ORFS_SLICE) do-5_route.sdc do-finish

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.def
	$(ORFS_SLICE) do-gds

$(SLICE_RESULTS)/%.def: $(SLICE_RESULTS)/%.odb
	$(call def_file,$<,$@)

# One report a corner: timing, clock, hold buffers, utilization, overflow.
# Each corner's report reads the constraints as sign-off does at that
# corner, with the corner's own minimum port budgets.
define slice_report
$(SLICE_REPORTS)/%_$(1).txt: $(SLICE_RESULTS)/%.odb $(FLOW_DIR)/scripts/stage_report.tcl
	$(ORFS_SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/stage_report.tcl RUN_LOG_NAME_STEM=$$*_report_$(1) \
	  CORNERS=$(1) SIGNOFF_ROLE=$(1) REPORT_STAGE=$$* REPORT_SUMMARY=$$@ \
	  REPORT_PATHS=$(SLICE_REPORTS)/$$*_paths_$(1).txt REPORT_CHECKS=$(SLICE_REPORTS)/$$*_checks_$(1).txt > /dev/null
endef
$(foreach corner,slow fast,$(eval $(call slice_report,$(corner))))

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-final slice-check slice-image \
  slice-route-image slice-equivalence check-floorplan-cases
slice-synth: $(SLICE_RESULTS)/1_synth.odb

slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb

slice-place: $(SLICE_RESULTS)/3_place.odb $(SLICE_REPORTS)/3_place_slow.txt slice-check slice-image

slice-cts: $(SLICE_RESULTS)/4_cts.odb $(SLICE_REPORTS)/4_cts_slow.txt $(SLICE_REPORTS)/4_cts_fast.txt

slice-grt: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_REPORTS)/5_1_grt_slow.txt $(SLICE_REPORTS)/5_1_grt_fast.txt

slice-route: $(SLICE_RESULTS)/5_2_route.odb $(SLICE_REPORTS)/5_2_route_slow.txt $(SLICE_REPORTS)/5_2_route_fast.txt

slice-eco: $(SLICE_RESULTS)/5_3_eco.odb

slice-final: $(SLICE_RESULTS)/6_final.gds $(SLICE_REPORTS)/6_final_slow.txt $(SLICE_REPORTS)/6_final_fast.txt slice-route-image

slice-image: $(SLICE_RESULTS)/3_place.def
	$(call layout_image,$<,$(SLICE_REPORTS)/greip_slice_placed.png,$(SLICE_IMAGE_LEFS))

slice-route-image: $(SLICE_RESULTS)/6_final.def
	$(call layout_image,$<,$(SLICE_REPORTS)/greip_slice_routed.png,$(SLICE_IMAGE_LEFS))

slice-check: $(SLICE_RESULTS)/2_floorplan.def $(SLICE_RESULTS)/3_place.def
	$(call check_floorplan,$(SLICE_CONFIG) $(SLICE_SIZE),$(SIGNOFF_SLICE),$(SLICE_IMAGE_LEFS),$(SLICE_RESULTS)/2_floorplan.def,$(SLICE_RESULTS)/3_place.def)

# the placed, stitched netlist against the RTL
SLICE_EQUIVALENCE := $(shell realpath -m $(FLOW_BUILD)/slice/equivalence)
slice-equivalence: $(SLICE_RESULTS)/3_place.odb
	ODB_FILE=$(SLICE_RESULTS)/3_place.odb NETLIST_FILE=$(SLICE_RESULTS)/3_place.v LEFT_OUT_PORTS='scan_out*' \
	  $(PNR_EXE) -exit $(FLOW_DIR)/scripts/write_netlist.tcl > $(SLICE_LOGS)/3_write_netlist.log 2>&1
	$(call prove_netlist,greip_slice,$(SLICE_RTL),$(ASAP7_LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(SLICE_MEMORY_LIBERTY),$(SLICE_RESULTS)/3_place.v,$(SLICE_NETLIST:.v=_stages),$(SLOW_LIBERTY) $(SLICE_MEMORY_LIBERTY),$(SLICE_EQUIVALENCE),scan_out)

# Timing views for the top, each corner in a session of its own, from the
# constraints without driving cells. The abstract and the views come from
# the final slice unless SLICE_VIEW_STAGE names an earlier stage.
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEWS := $(SLICE_WORK)/views
SLICE_ABSTRACT := $(SLICE_VIEWS)/greip_slice.lef
SLICE_VIEW_LIBERTY := $(foreach corner,slow typical fast,$(SLICE_VIEWS)/greip_slice_$(corner).lib)

$(SLICE_ABSTRACT): $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/scripts/m8_straps.tcl
	mkdir -p $(@D)
	ODB_FILE=$< ABSTRACT_LEF=$@ $(M8_STRAPS) $(PNR_EXE) -exit $(FLOW_DIR)/scripts/abstract.tcl > $(@:.lef=.log) 2>&1

$(SLICE_VIEWS)/greip_slice_%.lib: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb $(FLOW_DIR)/scripts/timing_view.tcl \
  $(PROJECT_ROOT)/constraints/greip_slice_views.sdc $(SLICE_SDC) $(SLICE_STAMPS)/netlist
	mkdir -p $(@D)
	$(ORFS_SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/timing_view.tcl RUN_LOG_NAME_STEM=view_$* CORNERS=$* \
	  VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_SDC=$(PROJECT_ROOT)/constraints/greip_slice_views.sdc VIEW_LIBERTY=$@ > /dev/null

.PHONY: slice-views
slice-views: $(SLICE_ABSTRACT) $(SLICE_VIEW_LIBERTY)

# Static drop of the routed slice at the typical corner, fed over its whole
# supply pins or only at the pads under the top's M8 straps, as the top
# feeds it. The memories carry the 4 mW of the specification on top of
# their views' clock power, and the logic a stated input activity.
IR_DROP = $(PNR_EXE) -exit $(PROJECT_ROOT)/scripts/ir_drop.tcl
SLICE_MACRO_MW := $(if $(CONFIG),fakeram7_128x64 4.0 fakeregfile_128x64 4.0,fakeram_256x128 6.0 fakeram_256x64 4.0 fakeregfile_128x64 4.0)
SLICE_IR_LIMIT := 1.0
define slice_ir
$(SLICE_REPORTS)/6_final_ir_$(1).txt: $(SLICE_RESULTS)/6_final.odb $(PROJECT_ROOT)/scripts/ir_drop.tcl $(FLOW_DIR)/scripts/m8_straps.tcl
	mkdir -p $$(@D)
	FLOW_HOME=$(FLOW_HOME) IR_ODB=$$< IR_SPEF=$(SLICE_RESULTS)/6_final.spef IR_SDC=$(SLICE_SDC) \
	  IR_MACRO_LIBS='$(SLICE_MEMORY_LIBERTY)' IR_MACRO_MW='$(SLICE_MACRO_MW)' IR_FEED=$(1) IR_LIMIT_PCT=$$(or $$(IR_LIMIT),$(SLICE_IR_LIMIT)) \
	  IR_REPORT=$$@ $(M8_STRAPS) $(IR_DROP) > $$(@:.txt=.log) 2>&1 || (tail -3 $$(@:.txt=.log); rm -f $$@; false)
endef
$(foreach feed,pins pads,$(eval $(call slice_ir,$(feed))))

.PHONY: slice-ir slice-ir-case
slice-ir: $(foreach feed,pins pads,$(SLICE_REPORTS)/6_final_ir_$(feed).txt)
	@cat $^

# Sign-off's own drop check on the slice as the top feeds it: a copy of the
# routed slice whose supply pins are cut down to the pads under the top's M8
# straps, judged by a copy of the slice's sign-off configuration
SLICE_PADS_WORK := $(SLICE_WORK)/pads
.PHONY: slice-pads-ir
slice-pads-ir: $(SLICE_RESULTS)/6_final.odb
	rm -rf $(SLICE_PADS_WORK) && mkdir -p $(SLICE_PADS_WORK)
	ODB_FILE=$< DEF_FILE=$(SLICE_PADS_WORK)/6_final_pads.def $(M8_STRAPS) \
	  $(PNR_EXE) -exit $(FLOW_DIR)/scripts/pad_fed_def.tcl > $(SLICE_PADS_WORK)/pads.log 2>&1 || (tail -3 $(SLICE_PADS_WORK)/pads.log; false)
	sed 's#^def = .*#def = "$(SLICE_PADS_WORK)/6_final_pads.def"#' $(PROJECT_ROOT)/signoff/$(SIGNOFF_SLICE).toml > $(SLICE_PADS_WORK)/$(SIGNOFF_SLICE).toml
	$(SIGNOFF) run $(SLICE_PADS_WORK)/$(SIGNOFF_SLICE).toml --only ir -j 2 --out $(SLICE_PADS_WORK)/signoff

# the same analysis against a limit of 0.1 % must fail
slice-ir-case: $(SLICE_RESULTS)/6_final.odb
	@if $(MAKE) --no-print-directory IR_LIMIT=0.1 SLICE_REPORTS=$(SLICE_WORK)/cases/ir $(SLICE_WORK)/cases/ir/6_final_ir_pads.txt > /dev/null 2>&1; then \
	  echo "FAIL the drop analysis passed a limit of 0.1 %"; exit 1; fi; \
	grep -q '^FAIL drop' $(SLICE_WORK)/cases/ir/6_final_ir_pads.log || { echo "FAIL the drop analysis did not run"; exit 1; }; \
	echo "ok   drop over 0.1 %, failed as it must: $$(grep -h '^FAIL' $(SLICE_WORK)/cases/ir/6_final_ir_pads.log)"

# Each case names its outcome in its config: it passes, fails on one check
# alone, or reports one check's miss as listed. A top case brings its own
# slice abstract, and a case may bring its own pending list.
FLOORPLAN_CASES := $(PROJECT_ROOT)/tests/cases/floorplan
FLOORPLAN_CASE_LEFS := $(SLICE_IMAGE_LEFS) $(ASAP7)/lef/fakeram7_128x64.lef
check-floorplan-cases:
	@mkdir -p $(FLOW_BUILD)
	@for case in $(FLOORPLAN_CASES)/*.def; do \
	  name=$$(basename $$case .def); \
	  config=$(FLOORPLAN_CASES)/$$name.mk; \
	  level=$$(sed -n 's/^export DESIGN_NAME = //p' $$config); \
	  expect=$$(sed -n 's/^# expect: //p' $$config); \
	  lefs="$(FLOORPLAN_CASE_LEFS)"; \
	  if [ -f $(FLOORPLAN_CASES)/$$name.lef ]; then lefs="$$lefs $(FLOORPLAN_CASES)/$$name.lef"; fi; \
	  pending=$(FLOORPLAN_CASES)/$$name.pending; \
	  if [ ! -f $$pending ]; then pending=/dev/null; fi; \
	  log=$(FLOW_BUILD)/floorplan_case_$$name.log; \
	  python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --config $$config \
	    --limits $(PROJECT_ROOT)/signoff/$$level.limits.toml --pending $$pending --lef $$lefs \
	    --floorplan $$case --placed $$case > $$log 2>&1; \
	  status=$$?; \
	  check=$${expect#* }; \
	  case "$$expect" in \
	    pass) test $$status -eq 0 ;; \
	    listed\ *) test $$status -eq 0 && grep -q "^list $$check:" $$log ;; \
	    fail\ *) test $$status -eq 1 && grep -q "^FAIL $$check:" $$log && ! grep '^FAIL' $$log | grep -qv "^FAIL $$check:" ;; \
	    *) false ;; \
	  esac || { echo "FAIL $$name: expected '$$expect', the check exited $$status"; grep '^FAIL\|^list\|Error' $$log; exit 1; }; \
	  echo "ok   $$name: $$(grep -m1 '^FAIL\|^list' $$log || echo passed)"; \
	done

# top
TOP_WORK := $(FLOW_BUILD)/top
TOP_LAYOUT := $(FLOW_DIR)$(if $(CONFIG),/$(CONFIG))/top
TOP_CONFIG := $(TOP_LAYOUT)/config.mk
TOP_NETLIST := $(TOP_WORK)/synth/greip_top.v
TOP_SIZE := $(TOP_WORK)/size.mk
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results/asap7/greip_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/greip_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/greip_top/base
TOP_RTL := $(RTL_COMMON) $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv) $(PROJECT_ROOT)/rtl/slice/greip_slice.sv
TOP_SDC := $(PROJECT_ROOT)/constraints/greip_top.sdc
TOP_MEMORIES := fakeram7_128x64 $(if $(CONFIG),,fakeram_256x64)
TOP_END_MARGIN := 5.0
TOP_CHANNEL := $(if $(CONFIG),8.0,10.0)
TOP_ROWS := $(if $(CONFIG),258,458)
TOP_MEMORY_LIBERTY := $(foreach memory,$(TOP_MEMORIES),$(ASAP7_LIBERTY)/$(memory).lib)

TOP_IMAGE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) \
  $(foreach memory,$(TOP_MEMORIES),$(ASAP7)/lef/$(memory).lef) $(SLICE_ABSTRACT)

# The top's subtrees are matched to the slice's own register latency, which
# its report at the slow corner gives for the stage that the views come from.
SLICE_LATENCY_REPORT := $(SLICE_REPORTS)/$(SLICE_VIEW_STAGE)_slow.txt

# $(call orfs_top,DONT USE): the ORFS makefile on the top
orfs_top = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) PROJECT_ROOT=$(PROJECT_ROOT) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SIZE=$(TOP_SIZE) TOP_END_MARGIN=$(TOP_END_MARGIN) TOP_CHANNEL=$(TOP_CHANNEL) SLICE_ABSTRACT=$(SLICE_ABSTRACT) SLICE_VIEWS=$(SLICE_VIEWS) \
  NET_LAYERS_HOOK=$(PNR_NET_LAYERS_HOOK) SLICE_LATENCY_REPORT=$(SLICE_LATENCY_REPORT) $(M8_STRAPS) \
  WORK_HOME=$(TOP_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(1)'
ORFS_TOP = $(call orfs_top,$(FLOW_DONT_USE))

TOP_LIBRARY_SETTINGS := DESIGN_NAME PLATFORM SYNTH_NETLIST_FILES SDC_FILE GREIP_SDC ASAP7_USE_VT CORNER CORNERS \
  MEMORIES ADDITIONAL_LEFS ADDITIONAL_LIBS SLOW_LIB_FILES FAST_LIB_FILES
TOP_FLOORPLAN_SETTINGS := DIE_AREA CORE_AREA END_MARGIN CHANNEL_WIDTH FOOTPRINT_TCL POST_FLOORPLAN_TCL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
  PDN_TCL POST_PDN_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
TOP_PLACE_SETTINGS := PLACE_DENSITY POST_GLOBAL_PLACE_TCL GREIP_SCAN_CHAINS CROSSED_BLOCK CROSSING_LAYERS CROSSING_MIN_LENGTH CROSSING_MAX_SPAN CROSSING_STAGGER \
  GPL_TIMING_DRIVEN PRE_REPAIR_TIMING_POST_PLACE_TCL
TOP_CTS_SETTINGS := HOLD_SLACK_MARGIN SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL \
  HTREE_ROOT_CELL HTREE_LEAF_CELL HTREE_TAP_CELL HTREE_TRIM_CELLS HTREE_WIDTH HTREE_CENTER_FOLD HTREE_SUBTREE_NDR
TOP_GRT_SETTINGS := HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER PRE_GLOBAL_ROUTE_TCL
TOP_ROUTE_SETTINGS := HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER POST_DETAIL_ROUTE_TCL
TOP_STAGE_INPUTS := --config $(TOP_CONFIG) --values 'dont_use=$(FLOW_DONT_USE)' 'threads=$(FLOW_THREADS)'
TOP_HOLD_INPUTS := --config $(TOP_CONFIG) --values 'dont_use=$(HOLD_DONT_USE)' 'threads=$(FLOW_THREADS)'
TOP_COMMON_FILES := $(TOP_SDC) $(SLICE_ABSTRACT) $(SLICE_VIEW_LIBERTY)

# synthesis, the slices left as black boxes
$(TOP_STAMPS)/synthesis: FORCE
	@$(STAGE_HASH) $@ --files $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk \
	  --values 'dont_use=$(SYNTH_DONT_USE)' 'liberty=$(SLOW_LIBERTY) $(TOP_MEMORY_LIBERTY)'

$(TOP_NETLIST): $(TOP_STAMPS)/synthesis
	$(call synthesize,greip_top,$(TOP_RTL),$(TOP_SDC),$(SLOW_LIBERTY) $(TOP_MEMORY_LIBERTY),$(SYNTH_DONT_USE),$@,$(FLOW_THREADS),greip_slice)

# The die holds four slices with a channel (10 um, 8 um in the strip
# configuration) after each of the western two and before each of the
# eastern two, a 5 um end margin at each end for the border sources, and
# the top region between them, whose width follows
# the top's synthesized area at 52 %. Its taps count with those of the
# channels, the end margins and the rows that the memories cut, seven row
# pieces a row in all.
$(TOP_SIZE): $(TOP_NETLIST) $(SLICE_ABSTRACT) $(FLOW_DIR)/scripts/core_width.py FORCE
	python3 $(FLOW_DIR)/scripts/core_width.py --netlist $(TOP_NETLIST) \
	  --lef $(FLOW_CELL_LEFS) $(foreach memory,$(TOP_MEMORIES),$(ASAP7)/lef/$(memory).lef) \
	  --utilization 0.52 --rows $(TOP_ROWS) --margin 0.864 --tap TAPCELL_ASAP7_75t_L --segments 7 --prefix TOP \
	  --fixed-width $$(awk '$$1 == "SIZE" { print 4 * $$2 + 4 * $(TOP_CHANNEL) + 2 * $(TOP_END_MARGIN); exit }' $(SLICE_ABSTRACT)) --output $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_STAMPS)/netlist: $(TOP_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(TOP_COMMON_FILES) $(TOP_STAGE_INPUTS) --settings $(TOP_LIBRARY_SETTINGS)

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_SIZE) $(SLICE_ABSTRACT) $(SLICE_VIEW_LIBERTY) $(TOP_STAMPS)/netlist
	$(ORFS_TOP) synth

# floorplan, grid and scan swap
$(TOP_STAMPS)/floorplan: $(TOP_COMMON_FILES) $(TOP_SIZE) FORCE
	@$(STAGE_HASH) $@ --files $(TOP_COMMON_FILES) $(TOP_SIZE) $(sort $(wildcard $(FLOW_DIR)/top/*.tcl $(TOP_LAYOUT)/*.tcl)) \
	  $(FLOW_DIR)/scripts/straps.tcl $(FLOW_DIR)/scripts/m8_straps.tcl $(FLOW_DIR)/scripts/scan_swap.tcl \
	  $(TOP_STAGE_INPUTS) --settings $(TOP_LIBRARY_SETTINGS) $(TOP_FLOORPLAN_SETTINGS)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_SIZE) $(TOP_STAMPS)/floorplan
	$(ORFS_TOP) do-floorplan

# placement, port buffers into their fences, scan stitch, the layers of
# the nets over the slices, and timing repair on the placement
$(TOP_STAMPS)/place: $(TOP_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(TOP_COMMON_FILES) $(FLOW_DIR)/scripts/post_global_place.tcl $(FLOW_DIR)/scripts/port_buffers.tcl $(FLOW_DIR)/scripts/top_pin_stages.tcl \
	  $(FLOW_DIR)/scripts/scan_stitch.tcl $(FLOW_DIR)/scripts/crossing_nets.tcl $(FLOW_DIR)/scripts/crossing_buffers.tcl $(FLOW_DIR)/scripts/repair_dont_use.tcl $(PNR_NET_LAYERS_HOOK) \
	  $(TOP_STAGE_INPUTS) --settings $(TOP_LIBRARY_SETTINGS) $(TOP_PLACE_SETTINGS)

# The placed top is the one after timing repair, which the ORFS makefile
# leaves in a step of its own; later stages read 3_place.
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place
	$(ORFS_TOP) do-place do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $@

# global route of the placed top, ideal clocks, timed on its parasitics
$(TOP_REPORTS)/3_place_routed_slow.txt: $(TOP_RESULTS)/3_place.odb $(FLOW_DIR)/scripts/route_estimate.tcl
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/route_estimate.tcl RUN_LOG_NAME_STEM=3_place_routed_slow \
	  CORNERS=slow REPORT_SUMMARY=$@ REPORT_PATHS=$(TOP_REPORTS)/3_place_routed_paths_slow.txt > /dev/null

# H-tree, trees below the top's taps, the H-tree drawn as special wires and
# priced from its extraction, then setup and hold repair at both corners
$(TOP_STAMPS)/cts: $(TOP_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(TOP_COMMON_FILES) $(SLICE_LATENCY_REPORT) \
	  $(foreach script,pre_cts post_cts top_pre_cts top_post_cts htree_build htree_insertion htree_draw htree_wires htree_parasitics repeater_sizes,$(FLOW_DIR)/scripts/$(script).tcl) \
	  $(TOP_HOLD_INPUTS) --settings $(TOP_LIBRARY_SETTINGS) $(TOP_CTS_SETTINGS)

# The drawn tree's net loads price it for the repairs alone. The timer puts
# a net load before extraction, so they are kept out of the constraints
# that the routed stages and the final report read.
HTREE_LOADS := '/^set_load .*htree_\(trunk\|leaf\)_/d'

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts
	$(call orfs_top,$(HOLD_DONT_USE)) do-cts
	sed -i $(HTREE_LOADS) $(TOP_RESULTS)/4_cts.sdc

# global route around the drawn H-tree, with repair on its parasitics
$(TOP_STAMPS)/grt: $(TOP_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(TOP_COMMON_FILES) $(FLOW_DIR)/scripts/htree_parasitics.tcl $(TOP_HOLD_INPUTS) \
	  --settings $(TOP_LIBRARY_SETTINGS) $(TOP_GRT_SETTINGS)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt
	$(call orfs_top,$(HOLD_DONT_USE)) do-5_1_grt
	sed -i $(HTREE_LOADS) $(TOP_RESULTS)/5_1_grt.sdc

# detailed route, M1 to M7, then the drawn H-tree as ordinary wires
$(TOP_STAMPS)/route: $(TOP_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(TOP_COMMON_FILES) $(FLOW_DIR)/scripts/htree_restore.tcl $(FLOW_DIR)/scripts/htree_wires.tcl \
	  $(TOP_STAGE_INPUTS) --settings $(TOP_LIBRARY_SETTINGS) $(TOP_ROUTE_SETTINGS)

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route
	$(ORFS_TOP) do-5_2_route

# Filler cells, the final database and its GDS, with the slice's GDS merged
# into its four instances
TOP_FILL_CELLS := $(SLICE_FILL_CELLS)
TOP_FINAL_SETTINGS := GDS_ALLOW_EMPTY PRE_FINAL_REPORT_TCL

$(TOP_STAMPS)/final: $(TOP_COMMON_FILES) $(FLOW_DIR)/scripts/top_final_rc.tcl FORCE
	@$(STAGE_HASH) $@ --files $(TOP_COMMON_FILES) $(FLOW_DIR)/scripts/top_final_rc.tcl $(SLICE_RESULTS)/6_final.gds $(TOP_STAGE_INPUTS) \
	  'fill_cells=$(TOP_FILL_CELLS)' --settings $(TOP_LIBRARY_SETTINGS) $(TOP_FINAL_SETTINGS)

# The strip configuration's top has an ECO stage on the routed layout, by
# the slice's ECO script: a repeater in the margin for each crossing wire
# routed longer than ECO_SPLIT_LENGTH, setup repair and delay cells for
# hold; it places the filler cells too. Ahead of it the routed clock is
# balanced (top_clock_balance.tcl): each head of the H-tree gains or loses
# delay stages as its registers' mean latency on the routed extraction
# asks, and the result, in a folder of its own, is what the ECO script
# reads as the routed layout. The ECO script then runs twice, the second
# time on the first's layout without its filler cells: one round left
# sign-off three crossing wires over the slew limit. A last step resizes
# the buffers that the script puts after hold delay cells
# (top_eco_slew.tcl).
# The ECO session reads the constraints with a tighter slew limit
# (TOP_ECO_MAX_TRANSITION, ps), since sign-off read crossing wires' slew up
# to 34 ps above the ECO's own extraction. Every step of the stage holds the
# H-tree's trunks as drawn through its detailed routing
# (eco_held_trunks.tcl), from the global-route database where they are
# still special wires (htree_drawn.tcl).
TOP_ECO_SETTINGS := HOLD_SLACK_MARGIN ECO_HOLD_MARGIN ECO_SPLIT_LENGTH ECO_SETUP_REPAIR CLOCK_LIFT_REGISTERS CLOCK_BALANCE_GATES CLOCK_BALANCE_REGISTERS CLOCK_BALANCE_HOLD_MARGIN \
  HTREE_TAP_CELL
TOP_ECO_MAX_TRANSITION := 280
TOP_BALANCE := $(TOP_RESULTS)/balance
$(TOP_STAMPS)/eco: $(TOP_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(TOP_COMMON_FILES) $(FLOW_DIR)/scripts/top_clock_balance.tcl $(FLOW_DIR)/scripts/slice_eco.tcl \
	  $(FLOW_DIR)/scripts/remove_fillers.tcl $(FLOW_DIR)/scripts/top_eco_slew.tcl \
	  $(FLOW_DIR)/scripts/htree_drawn.tcl $(FLOW_DIR)/scripts/eco_held_trunks.tcl $(FLOW_DIR)/scripts/htree_wires.tcl \
	  $(SLICE_LATENCY_REPORT) $(TOP_STAGE_INPUTS) 'max_transition=$(TOP_ECO_MAX_TRANSITION)' \
	  'fill_cells=$(TOP_FILL_CELLS)' --settings $(TOP_LIBRARY_SETTINGS) $(TOP_ECO_SETTINGS)

$(TOP_RESULTS)/5_3_eco.odb: $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/4_cts_htree_signoff.spef $(TOP_STAMPS)/eco
	mkdir -p $(TOP_BALANCE)
	HTREE_DRAWN_INPUT=$(TOP_RESULTS)/5_1_grt.odb HTREE_DRAWN=$(TOP_BALANCE)/htree_drawn.tcl \
	  $(PNR_EXE) -exit $(FLOW_DIR)/scripts/htree_drawn.tcl > $(TOP_LOGS)/5_3_htree_drawn.log 2>&1
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_held_trunks.tcl ECO_SCRIPT=$(FLOW_DIR)/scripts/top_clock_balance.tcl \
	  HTREE_DRAWN=$(TOP_BALANCE)/htree_drawn.tcl RUN_LOG_NAME_STEM=5_3_balance HTREE_PRICED_SPEF=$(TOP_RESULTS)/4_cts_htree_signoff.spef \
	  CLOCK_BALANCE_REPORT=$(TOP_REPORTS)/5_3_balance.txt BALANCE_RESULTS=$(TOP_BALANCE) > /dev/null
	{ cat $(TOP_SDC); echo 'set_max_transition $(TOP_ECO_MAX_TRANSITION) [current_design]'; } > $(TOP_BALANCE)/eco.sdc
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_held_trunks.tcl ECO_SCRIPT=$(FLOW_DIR)/scripts/slice_eco.tcl \
	  HTREE_DRAWN=$(TOP_BALANCE)/htree_drawn.tcl RUN_LOG_NAME_STEM=5_3_eco RESULTS_DIR=$(TOP_BALANCE) \
	  GREIP_SDC=$(TOP_BALANCE)/eco.sdc ECO_REPORT=$(TOP_REPORTS)/5_3_eco.txt FILL_CELLS='$(TOP_FILL_CELLS)' > /dev/null
	mkdir -p $(TOP_BALANCE)/second
	ECO_INPUT=$(TOP_BALANCE)/5_3_eco.odb ECO_OUTPUT=$(TOP_BALANCE)/second/5_2_route.odb \
	  $(PNR_EXE) -exit $(FLOW_DIR)/scripts/remove_fillers.tcl > $(TOP_LOGS)/5_3_eco_fillers.log 2>&1
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_held_trunks.tcl ECO_SCRIPT=$(FLOW_DIR)/scripts/slice_eco.tcl \
	  HTREE_DRAWN=$(TOP_BALANCE)/htree_drawn.tcl RUN_LOG_NAME_STEM=5_3_eco_2 RESULTS_DIR=$(TOP_BALANCE)/second \
	  GREIP_SDC=$(TOP_BALANCE)/eco.sdc ECO_REPORT=$(TOP_REPORTS)/5_3_eco_2.txt FILL_CELLS='$(TOP_FILL_CELLS)' > /dev/null
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_held_trunks.tcl ECO_SCRIPT=$(FLOW_DIR)/scripts/top_eco_slew.tcl \
	  HTREE_DRAWN=$(TOP_BALANCE)/htree_drawn.tcl RUN_LOG_NAME_STEM=5_3_eco_slew \
	  ECO_INPUT=$(TOP_BALANCE)/second/5_3_eco.odb ECO_OUTPUT=$(TOP_RESULTS)/5_3_eco.odb ECO_SPEF=$(TOP_RESULTS)/5_3_eco.spef \
	  GREIP_SDC=$(TOP_BALANCE)/eco.sdc ECO_REPORT=$(TOP_REPORTS)/5_3_eco_slew.txt FILL_CELLS='$(TOP_FILL_CELLS)' > /dev/null

# Hold at the strip top's input ports is then repaired as at the strip
# slice, a corner at a time (eco_port_hold.tcl), with the drawn tree priced
# and its trunks held (eco_top_ports.tcl): the ECO's two-corner sessions
# read a pixel input's hold about 10 ps above sign-off (-1.9 ps).
$(TOP_STAMPS)/port_hold: $(TOP_COMMON_FILES) FORCE
	@$(STAGE_HASH) $@ --files $(TOP_COMMON_FILES) $(FLOW_DIR)/scripts/eco_port_hold.tcl $(FLOW_DIR)/scripts/eco_top_ports.tcl \
	  $(FLOW_DIR)/scripts/eco_held_trunks.tcl $(FLOW_DIR)/scripts/htree_wires.tcl $(TOP_STAGE_INPUTS) \
	  'fill_cells=$(TOP_FILL_CELLS)' --settings $(TOP_LIBRARY_SETTINGS) ECO_PORT_HOLD_MARGIN ECO_PORT_SETUP_MARGIN

TOP_PORT_HOLD = RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_top_ports.tcl HTREE_DRAWN=$(TOP_BALANCE)/htree_drawn.tcl \
  HTREE_PRICED_SPEF=$(TOP_RESULTS)/4_cts_htree_signoff.spef ECO_INPUT=$(TOP_RESULTS)/5_3_eco.odb \
  ECO_PORT_SLACK=$(TOP_REPORTS)/5_4_port_setup.txt ECO_PORT_REFERENCE=$(TOP_REPORTS)/5_4_port_reference.txt
$(TOP_RESULTS)/5_4_port_hold.odb: $(TOP_RESULTS)/5_3_eco.odb $(TOP_STAMPS)/port_hold
	$(ORFS_TOP) run $(TOP_PORT_HOLD) RUN_LOG_NAME_STEM=5_4_port_setup CORNERS=slow ECO_PORT_MODE=slow > /dev/null
	$(ORFS_TOP) run $(TOP_PORT_HOLD) RUN_LOG_NAME_STEM=5_4_port_reference CORNERS=fast ECO_PORT_MODE=fast > /dev/null
	$(ORFS_TOP) run $(TOP_PORT_HOLD) RUN_LOG_NAME_STEM=5_4_port_hold ECO_PORT_MODE=repair \
	  ECO_REPORT=$(TOP_REPORTS)/5_4_port_hold.txt ECO_OUTPUT=$@ FILL_CELLS='$(TOP_FILL_CELLS)' > /dev/null

ifeq ($(CONFIG),strip)
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def &: $(TOP_RESULTS)/5_4_port_hold.odb $(TOP_STAMPS)/final
	cp $(TOP_RESULTS)/5_4_port_hold.odb $(TOP_RESULTS)/5_route.odb
	$(ORFS_TOP) do-5_route.sdc do-finish
else
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def &: $(TOP_RESULTS)/5_2_route.odb $(TOP_STAMPS)/final
	$(ORFS_TOP) FILL_CELLS='$(TOP_FILL_CELLS)' do-5_3_fillcell do-5_route do-5_route.sdc do-finish
endif

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.gds
	$(ORFS_TOP) ADDITIONAL_GDS=$(SLICE_RESULTS)/6_final.gds do-gds

.PHONY: top-final
top-final: $(TOP_RESULTS)/6_final.gds $(TOP_REPORTS)/6_final_slow.txt $(TOP_REPORTS)/6_final_fast.txt

$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	$(call def_file,$<,$@)

# Clock arrivals at the H-tree's taps and the top's registers, one corner a
# session, and the report that adds the slice's own latency to its taps
# The strip configuration's top is judged after its ECO stage, which
# balances the routed clock.
TOP_CLOCK_STAGE ?= $(if $(CONFIG),6_final,5_2_route)
define top_clock_arrivals
$(TOP_REPORTS)/%_clock_$(1).txt: $(TOP_RESULTS)/%.odb $(FLOW_DIR)/scripts/htree_arrivals.tcl
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/htree_arrivals.tcl RUN_LOG_NAME_STEM=$$*_clock_$(1) \
	  CORNERS=$(1) REPORT_STAGE=$$* CLOCK_ARRIVALS=$$@ > /dev/null
endef
$(foreach corner,slow fast,$(eval $(call top_clock_arrivals,$(corner))))

CLOCK_REPORT = python3 $(PROJECT_ROOT)/scripts/clock_report.py

# The drawn tree priced as sign-off prices its wires, before the first
# route: sign-off's extraction of release 1.1's top gave the tree's wide
# M6 and M7 wires 3.73 times the flow's resistance and 0.56 times its
# capacitance (htree_trunk_west 2,877 against 772 ohm, 24.5 against
# 40.8 fF; htree_leaf_center_0 1,431 against 383 ohm, 11.5 against
# 22.3 fF), so the tree's extraction at the clock-tree stage is scaled by
# those factors and the taps and registers timed on it at both corners.
HTREE_SIGNOFF_SCALE := --resistance 3.73 --capacitance 0.56
$(TOP_RESULTS)/4_cts_htree_signoff.spef: $(TOP_RESULTS)/4_cts.odb $(PROJECT_ROOT)/scripts/scale_spef.py
	python3 $(PROJECT_ROOT)/scripts/scale_spef.py $(TOP_RESULTS)/4_cts_htree.spef $@ $(HTREE_SIGNOFF_SCALE)

define top_priced_arrivals
$(TOP_REPORTS)/4_cts_priced_$(1).txt: $(TOP_RESULTS)/4_cts_htree_signoff.spef $(FLOW_DIR)/scripts/htree_arrivals.tcl
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/htree_arrivals.tcl RUN_LOG_NAME_STEM=4_cts_priced_$(1) \
	  CORNERS=$(1) REPORT_STAGE=4_cts HTREE_SPEF=$$< CLOCK_ARRIVALS=$$@ > /dev/null
endef
$(foreach corner,slow fast,$(eval $(call top_priced_arrivals,$(corner))))

.PHONY: htree-price
htree-price: $(foreach corner,slow fast,$(TOP_REPORTS)/4_cts_priced_$(corner).txt)
	$(CLOCK_REPORT) --arrivals $^ --slice $(foreach corner,slow fast,$(SLICE_REPORTS)/$(SLICE_VIEW_STAGE)_$(corner).txt) \
	  > $(TOP_REPORTS)/4_cts_priced_report.txt; \
	  status=$$?; cat $(TOP_REPORTS)/4_cts_priced_report.txt; exit $$status

# Clock arrivals at the registers next to the top's ports, one corner a
# session, to judge the trees between sign-off runs
define top_port_arrivals
$(TOP_REPORTS)/%_ports_$(1).txt: $(TOP_RESULTS)/%.odb $(FLOW_DIR)/scripts/port_arrivals.tcl
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/port_arrivals.tcl RUN_LOG_NAME_STEM=$$*_ports_$(1) \
	  CORNERS=$(1) REPORT_STAGE=$$* PORT_ARRIVALS=$$@ > /dev/null
endef
$(foreach corner,slow fast,$(eval $(call top_port_arrivals,$(corner))))

# the registers that drive slice pins: how far each stands from its pin, and on which side of the slice
$(TOP_REPORTS)/%_pin_registers.txt: $(TOP_RESULTS)/%.odb $(FLOW_DIR)/scripts/top_pin_registers.tcl
	ODB_FILE=$< PIN_REGISTERS=$@ $(PNR_EXE) -exit $(FLOW_DIR)/scripts/top_pin_registers.tcl > $(@:.txt=.log) 2>&1

define top_report
$(TOP_REPORTS)/%_$(1).txt: $(TOP_RESULTS)/%.odb $(FLOW_DIR)/scripts/stage_report.tcl
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/stage_report.tcl RUN_LOG_NAME_STEM=$$*_report_$(1) \
	  CORNERS=$(1) REPORT_STAGE=$$* REPORT_SUMMARY=$$@ \
	  REPORT_PATHS=$(TOP_REPORTS)/$$*_paths_$(1).txt REPORT_CHECKS=$(TOP_REPORTS)/$$*_checks_$(1).txt > /dev/null
endef
$(foreach corner,slow fast,$(eval $(call top_report,$(corner))))

.PHONY: top-synth top-floorplan top-place top-route-estimate top-image top-check top-cts top-grt top-route \
  top-clock-report check-clock-cases
top-synth: $(TOP_RESULTS)/1_synth.odb

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

top-place: $(TOP_RESULTS)/3_place.odb $(TOP_REPORTS)/3_place_slow.txt top-check top-image

top-route-estimate: $(TOP_REPORTS)/3_place_routed_slow.txt

top-image: $(TOP_RESULTS)/3_place.def
	$(call layout_image,$<,$(TOP_REPORTS)/greip_top_placed.png,$(TOP_IMAGE_LEFS))

top-check: $(TOP_RESULTS)/2_floorplan.def $(TOP_RESULTS)/3_place.def
	$(call check_floorplan,$(TOP_CONFIG) $(TOP_SIZE),$(SIGNOFF_TOP),$(TOP_IMAGE_LEFS),$(TOP_RESULTS)/2_floorplan.def,$(TOP_RESULTS)/3_place.def)

top-cts: $(TOP_RESULTS)/4_cts.odb $(TOP_REPORTS)/4_cts_slow.txt $(TOP_REPORTS)/4_cts_fast.txt

top-grt: $(TOP_RESULTS)/5_1_grt.odb $(TOP_REPORTS)/5_1_grt_slow.txt $(TOP_REPORTS)/5_1_grt_fast.txt

top-route: $(TOP_RESULTS)/5_2_route.odb $(TOP_REPORTS)/5_2_route_slow.txt $(TOP_REPORTS)/5_2_route_fast.txt top-clock-report \
  $(TOP_REPORTS)/5_2_route_pin_registers.txt $(foreach corner,slow fast,$(TOP_REPORTS)/5_2_route_ports_$(corner).txt)

# fails when a figure breaks its limit, after writing the report
top-clock-report: $(foreach corner,slow fast,$(TOP_REPORTS)/$(TOP_CLOCK_STAGE)_clock_$(corner).txt)
	$(CLOCK_REPORT) --arrivals $^ --slice $(foreach corner,slow fast,$(SLICE_REPORTS)/$(SLICE_VIEW_STAGE)_$(corner).txt) \
	  > $(TOP_REPORTS)/$(TOP_CLOCK_STAGE)_clock_report.txt; \
	  status=$$?; cat $(TOP_REPORTS)/$(TOP_CLOCK_STAGE)_clock_report.txt; exit $$status

# the clock report passes the good case, and fails each bad one on the check in its name
CLOCK_CASES := $(PROJECT_ROOT)/tests/cases/clock

# and fails a copy of the routed top that keeps a clock buffer without a load;
# the copy is timed on placement estimates, since the added buffer has no
# wires, with the drawn tree's extraction of the clock-tree stage
CLOCK_CASE_INPUT ?= $(TOP_RESULTS)/5_2_route.odb
CLOCK_CASE_WORK := $(TOP_WORK)/cases/clock
.PHONY: check-clock-database-case
check-clock-database-case:
	@test -f $(CLOCK_CASE_INPUT) || (echo "FAIL: no $(CLOCK_CASE_INPUT); build the top first"; false)
	@rm -rf $(CLOCK_CASE_WORK) && mkdir -p $(CLOCK_CASE_WORK)
	CASE_INPUT=$(CLOCK_CASE_INPUT) CASE_OUTPUT=$(CLOCK_CASE_WORK)/case_unloaded.odb \
	  $(PNR_EXE) -exit $(CLOCK_CASES)/unloaded_buffer.tcl > $(CLOCK_CASE_WORK)/unloaded_buffer.log 2>&1 \
	  || (tail -5 $(CLOCK_CASE_WORK)/unloaded_buffer.log; false)
	$(foreach corner,slow fast,$(ORFS_TOP) run RESULTS_DIR=$(CLOCK_CASE_WORK) RUN_SCRIPT=$(FLOW_DIR)/scripts/htree_arrivals.tcl \
	  RUN_LOG_NAME_STEM=case_clock_$(corner) CORNERS=$(corner) REPORT_STAGE=case_unloaded HTREE_SPEF=$(TOP_RESULTS)/4_cts_htree.spef \
	  CLOCK_ARRIVALS=$(CLOCK_CASE_WORK)/clock_$(corner).txt > /dev/null;)
	@verdict=$$($(CLOCK_REPORT) --arrivals $(foreach corner,slow fast,$(CLOCK_CASE_WORK)/clock_$(corner).txt) \
	  --slice $(foreach corner,slow fast,$(SLICE_REPORTS)/$(SLICE_VIEW_STAGE)_$(corner).txt) | tail -1); \
	case "$$verdict" in \
	  FAIL*"unloaded clock buffers at slow"*) echo "ok   unloaded clock buffer: $$verdict" ;; \
	  *) echo "FAIL unloaded clock buffer: the clock report gave '$$verdict'"; exit 1 ;; \
	esac
check-clock-cases:
	@for case in $(CLOCK_CASES)/*_arrivals_slow.txt; do \
	  name=$$(basename $$case _arrivals_slow.txt); \
	  verdict=$$($(CLOCK_REPORT) --arrivals $$case $(CLOCK_CASES)/$${name}_arrivals_fast.txt \
	    --slice $(CLOCK_CASES)/slice_slow.txt $(CLOCK_CASES)/slice_fast.txt | tail -1); \
	  case $$name in \
	    good) want="PASS" ;; \
	    *) want="FAIL $$(echo $${name#bad_} | tr _ ' ') at slow" ;; \
	  esac; \
	  if [ "$$verdict" != "$$want" ]; then echo "FAIL $$name: $$verdict"; exit 1; fi; \
	  echo "ok   $$name: $$verdict"; \
	done

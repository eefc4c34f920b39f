FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
include $(PROJECT_ROOT)/tools/tools.mk

FLOW_BUILD := $(PROJECT_ROOT)/build/flow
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
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# $(call layout_image,DEF,PNG,LEFS): a picture drawn by OpenROAD, which reads the DEF
define layout_image
	IMAGE_DEF=$(1) IMAGE_PNG=$(2) IMAGE_LEFS='$(3)' IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(FLOW_DIR)/scripts/layout_image.tcl > $(2:.png=.log) 2>&1
endef

# $(call check_floorplan,CONFIG,LEVEL,LEFS,FLOORPLAN DEF,PLACED DEF)
define check_floorplan
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(1) --limits $(PROJECT_ROOT)/signoff/$(2).limits.toml \
	  --lef $(3) --floorplan $(4) $(if $(5),--placed $(5))
endef

RTL_COMMON := $(PROJECT_ROOT)/rtl/common/greip_pkg.sv $(filter-out %/greip_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))

# slice
SLICE_WORK := $(FLOW_BUILD)/slice
SLICE_NETLIST := $(SLICE_WORK)/synth/greip_slice.v
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/greip_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/greip_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/greip_slice/base
SLICE_RTL := $(RTL_COMMON) $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)
SLICE_SDC := $(PROJECT_ROOT)/constraints/greip_slice.sdc
SLICE_MEMORY_LIBERTY := $(foreach memory,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(ASAP7_LIBERTY)/$(memory).lib)

SLICE_IMAGE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLOW_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(foreach memory,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(ASAP7)/lef/$(memory).lef)

ORFS_SLICE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/slice/config.mk PROJECT_ROOT=$(PROJECT_ROOT) \
  SLICE_NETLIST=$(SLICE_NETLIST) WORK_HOME=$(SLICE_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_SLICE_STAGE = $(ORFS_SLICE) -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,greip_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLOW_LIBERTY) $(SLICE_MEMORY_LIBERTY),$(SYNTH_DONT_USE),$@,$(FLOW_THREADS))

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST)
	$(ORFS_SLICE) synth

.PHONY: slice-synth slice-floorplan slice-place slice-report slice-image slice-check slice-equivalence check-floorplan-cases
slice-synth: $(SLICE_RESULTS)/1_synth.odb

slice-floorplan: slice-synth
	$(ORFS_SLICE_STAGE) floorplan

slice-place: slice-synth
	$(ORFS_SLICE_STAGE) place
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk slice-report slice-image slice-check

# timing at the slow corner, utilization, overflow, and the placed DEF
slice-report:
	$(ORFS_SLICE_STAGE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_report \
	  CORNERS=slow REPORT_STAGE=3_place REPORT_SUMMARY=$(SLICE_REPORTS)/3_place_summary.txt \
	  REPORT_PATHS=$(SLICE_REPORTS)/3_place_paths.txt REPORT_CHECKS=$(SLICE_REPORTS)/3_place_checks.txt

slice-image:
	$(call layout_image,$(SLICE_RESULTS)/3_place.def,$(SLICE_REPORTS)/greip_slice_placed.png,$(SLICE_IMAGE_LEFS))

slice-check:
	ODB_FILE=$(SLICE_RESULTS)/2_floorplan.odb DEF_FILE=$(SLICE_RESULTS)/2_floorplan.def \
	  $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(SLICE_LOGS)/2_write_def.log 2>&1
	$(call check_floorplan,$(FLOW_DIR)/slice/config.mk,greip_slice,$(SLICE_IMAGE_LEFS),$(SLICE_RESULTS)/2_floorplan.def,$(SLICE_RESULTS)/3_place.def)

# the placed, stitched netlist against the RTL
SLICE_EQUIVALENCE := $(shell realpath -m $(FLOW_BUILD)/slice/equivalence)
slice-equivalence:
	ODB_FILE=$(SLICE_RESULTS)/3_place.odb NETLIST_FILE=$(SLICE_RESULTS)/3_place.v LEFT_OUT_PORTS='scan_out*' \
	  $(PNR_EXE) -exit $(FLOW_DIR)/scripts/write_netlist.tcl > $(SLICE_LOGS)/3_write_netlist.log 2>&1
	$(call prove_netlist,greip_slice,$(SLICE_RTL),$(ASAP7_LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(SLICE_MEMORY_LIBERTY),$(SLICE_RESULTS)/3_place.v,$(SLICE_NETLIST:.v=_stages),$(SLOW_LIBERTY) $(SLICE_MEMORY_LIBERTY),$(SLICE_EQUIVALENCE),scan_out)

# the floorplan check passes the good case and fails each bad one
FLOORPLAN_CASES := $(PROJECT_ROOT)/tests/cases/floorplan
check-floorplan-cases:
	@mkdir -p $(FLOW_BUILD)
	@for case in $(FLOORPLAN_CASES)/*.def; do \
	  name=$$(basename $$case .def); \
	  python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(FLOORPLAN_CASES)/$$name.mk \
	    --limits $(PROJECT_ROOT)/signoff/greip_slice.limits.toml --lef $(SLICE_IMAGE_LEFS) \
	    --floorplan $$case --placed $$case > $(FLOW_BUILD)/floorplan_case_$$name.log; \
	  status=$$?; \
	  case $$name in good) want=0 ;; *) want=1 ;; esac; \
	  if [ $$status -ne $$want ]; then echo "FAIL $$name: check exited $$status"; exit 1; fi; \
	  echo "ok   $$name: $$(grep -m1 FAIL $(FLOW_BUILD)/floorplan_case_$$name.log || echo passed)"; \
	done

# top
TOP_WORK := $(FLOW_BUILD)/top
TOP_NETLIST := $(TOP_WORK)/synth/greip_top.v
TOP_RESULTS := $(TOP_WORK)/results/asap7/greip_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/greip_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/greip_top/base
TOP_RTL := $(RTL_COMMON) $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv) $(PROJECT_ROOT)/rtl/slice/greip_slice.sv
TOP_SDC := $(PROJECT_ROOT)/constraints/greip_top.sdc
TOP_MEMORY_LIBERTY := $(foreach memory,fakeram7_128x64 fakeram_256x64,$(ASAP7_LIBERTY)/$(memory).lib)
SLICE_ABSTRACT := $(TOP_WORK)/slice/greip_slice.lef

TOP_IMAGE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLOW_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(foreach memory,fakeram7_128x64 fakeram_256x64,$(ASAP7)/lef/$(memory).lef) $(SLICE_ABSTRACT)

ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/top/config.mk PROJECT_ROOT=$(PROJECT_ROOT) \
  TOP_NETLIST=$(TOP_NETLIST) SLICE_ABSTRACT=$(SLICE_ABSTRACT) WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_TOP_STAGE = $(ORFS_TOP) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,greip_top,$(TOP_RTL),$(TOP_SDC),$(SLOW_LIBERTY) $(TOP_MEMORY_LIBERTY),$(SYNTH_DONT_USE),$@,$(FLOW_THREADS),greip_slice)

# the slice's abstract, for now from its placed database
$(SLICE_ABSTRACT): $(SLICE_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	ODB_FILE=$< ABSTRACT_LEF=$@ $(PNR_EXE) -exit $(FLOW_DIR)/scripts/abstract.tcl > $(@:.lef=.log) 2>&1

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(SLICE_ABSTRACT)
	$(ORFS_TOP) synth

.PHONY: top-synth top-floorplan top-place top-report top-image top-check
top-synth: $(TOP_RESULTS)/1_synth.odb

top-floorplan: top-synth
	$(ORFS_TOP_STAGE) floorplan

top-place: top-synth
	$(ORFS_TOP_STAGE) place
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk top-report top-image top-check

top-report:
	$(ORFS_TOP_STAGE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_report \
	  CORNERS=slow REPORT_STAGE=3_place REPORT_SUMMARY=$(TOP_REPORTS)/3_place_summary.txt \
	  REPORT_PATHS=$(TOP_REPORTS)/3_place_paths.txt REPORT_CHECKS=$(TOP_REPORTS)/3_place_checks.txt

top-image:
	$(call layout_image,$(TOP_RESULTS)/3_place.def,$(TOP_REPORTS)/greip_top_placed.png,$(TOP_IMAGE_LEFS))

top-check:
	ODB_FILE=$(TOP_RESULTS)/2_floorplan.odb DEF_FILE=$(TOP_RESULTS)/2_floorplan.def \
	  $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(TOP_LOGS)/2_write_def.log 2>&1
	$(call check_floorplan,$(FLOW_DIR)/top/config.mk,greip_top,$(TOP_IMAGE_LEFS),$(TOP_RESULTS)/2_floorplan.def,$(TOP_RESULTS)/3_place.def)

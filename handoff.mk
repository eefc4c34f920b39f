HANDOFF ?= $(PROJECT_ROOT)/build$(if $(CONFIG),/$(CONFIG))/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
# the sign-off runs whose parasitics and port references the views take,
# each level's in the folder of its sign-off configuration
HANDOFF_SIGNOFF ?= $(PROJECT_ROOT)/build$(if $(CONFIG),/$(CONFIG))/signoff
HANDOFF_SIGNOFF_CHECK := python3 -B $(PROJECT_ROOT)/scripts/handoff_signoff.py
HANDOFF_SIGNOFF_CORNER_slow := SS
HANDOFF_SIGNOFF_CORNER_typical := TT
HANDOFF_SIGNOFF_CORNER_fast := FF
handoff_signoff_run = $(if $(filter greip_slice,$(1)),$(SIGNOFF_SLICE),$(SIGNOFF_TOP))
HANDOFF_SIGNOFF_RUNS := $(foreach level,greip_slice greip_top,\
  $(if $(filter-out $(level),$(call handoff_signoff_run,$(level))),--run $(level) $(call handoff_signoff_run,$(level))))

# ends each canned recipe that a foreach repeats
define handoff_newline


endef

# the routed databases, named as files and never as targets, so that no
# layout stage starts from here
HANDOFF_SLICE_ODB := $(SLICE_RESULTS)/6_final.odb
HANDOFF_TOP_ODB := $(TOP_RESULTS)/6_final.odb

HANDOFF_CELL_LIBERTY_slow := $(SLOW_LIBERTY)
HANDOFF_CELL_LIBERTY_typical := $(subst _SS_,_TT_,$(SLOW_LIBERTY))
HANDOFF_CELL_LIBERTY_fast := $(subst _SS_,_FF_,$(SLOW_LIBERTY))
HANDOFF_PHYSICAL_CELLS := $(foreach vt,$(patsubst %VT,%,$(FLOW_VT)),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) TAPCELL_ASAP7_75t_$(vt))
HANDOFF_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) \
  $(foreach memory,$(sort $(SLICE_MEMORIES) $(TOP_MEMORIES)),$(ASAP7)/lef/$(memory).lef)

# $(call handoff_liberty,LEVEL,CORNER): the Liberty files that a level's session reads
handoff_liberty = $(HANDOFF_CELL_LIBERTY_$(2)) $(if $(filter greip_slice,$(1)),$(SLICE_MEMORY_LIBERTY),$(TOP_MEMORY_LIBERTY) $(HANDOFF)/lib/greip_slice_$(2).lib)
handoff_odb = $(if $(filter greip_slice,$(1)),$(HANDOFF_SLICE_ODB),$(HANDOFF_TOP_ODB))

# A level counts only while its final database is no older than any other
# stage's, so that a level being rebuilt is never handed off half old, and
# only while its GDS is no older than its database.
define handoff_database
	@test -f $(1) || (echo "FAIL: no database $(1); build it with make first"; false)
	@test -f $(1:.odb=.gds) || (echo "FAIL: no GDS $(1:.odb=.gds)"; false)
	@for odb in $(dir $(1))[1-6]_*.odb; do \
	  if [ $$odb -nt $(1) ]; then echo "FAIL: $$odb is newer than $(1), so the level is being rebuilt"; exit 1; fi; \
	done
	@test ! $(1:.odb=.gds) -ot $(1) || (echo "FAIL: $(1:.odb=.gds) is older than its database"; false)
endef

.PHONY: handoff handoff-inputs handoff-parasitics handoff-timing handoff-gds handoff-lef handoff-slice-views handoff-top-views handoff-netlists \
  handoff-sdc handoff-htree handoff-manifest check-handoff-cases

handoff: handoff-gds handoff-lef handoff-netlists handoff-sdc handoff-timing handoff-htree
	@$(MAKE) --no-print-directory handoff-manifest
	@echo "hand-off views in $(HANDOFF)"

# The strip configuration's sign-off ends OPEN at best, on the power checks
# that its locked limits stop (signoff/pending), so its hand-off takes an
# OPEN run on the same layout.
HANDOFF_ALLOW_OPEN := $(if $(CONFIG),--allow-open)
handoff-inputs:
	$(call handoff_database,$(HANDOFF_SLICE_ODB))
	$(call handoff_database,$(HANDOFF_TOP_ODB))
	@test ! $(HANDOFF_TOP_ODB:.odb=.gds) -ot $(HANDOFF_SLICE_ODB:.odb=.gds) \
	  || (echo "FAIL: the top's GDS is older than the slice's, so it holds an earlier slice"; false)
	@$(HANDOFF_SIGNOFF_CHECK) check --report $(HANDOFF_SIGNOFF)/$(SIGNOFF_SLICE)/report.json --def $(HANDOFF_SLICE_ODB:.odb=.def) $(HANDOFF_ALLOW_OPEN)
	@$(HANDOFF_SIGNOFF_CHECK) check --report $(HANDOFF_SIGNOFF)/$(SIGNOFF_TOP)/report.json --def $(HANDOFF_TOP_ODB:.odb=.def) $(HANDOFF_ALLOW_OPEN)
	@mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc \
	  $(HANDOFF)/htree $(HANDOFF_WORK) $(HANDOFF_LOGS) $(HANDOFF_REPORTS)

# the top's GDS already holds the slice's in its four instances
handoff-gds: handoff-inputs
	cp $(HANDOFF_TOP_ODB:.odb=.gds) $(HANDOFF)/gds/greip_top.gds
	cp $(HANDOFF_SLICE_ODB:.odb=.gds) $(HANDOFF)/gds/greip_slice.gds

handoff-lef: handoff-inputs
	ODB_FILE=$(HANDOFF_SLICE_ODB) ABSTRACT_LEF=$(HANDOFF)/lef/greip_slice.lef $(M8_STRAPS) \
	  $(PNR_EXE) -exit $(FLOW_DIR)/scripts/abstract.tcl > $(HANDOFF_LOGS)/greip_slice_lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/greip_slice_lef.log; false)
	ODB_FILE=$(HANDOFF_TOP_ODB) ABSTRACT_LEF=$(HANDOFF)/lef/greip_top.lef $(M8_STRAPS) \
	  $(PNR_EXE) -exit $(FLOW_DIR)/scripts/abstract.tcl > $(HANDOFF_LOGS)/greip_top_lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/greip_top_lef.log; false)
	python3 $(PROJECT_ROOT)/scripts/handoff_pins.py $(HANDOFF)/lef/greip_slice.lef > $(HANDOFF_REPORTS)/greip_slice_pins.txt
	python3 $(PROJECT_ROOT)/scripts/handoff_pins.py $(HANDOFF)/lef/greip_top.lef > $(HANDOFF_REPORTS)/greip_top_pins.txt

# Each level's SPEF of each corner is the one that its sign-off run extracted,
# on the layout that the run passed (handoff-inputs), so that the views time
# as sign-off does.
handoff-parasitics: handoff-inputs
	$(foreach level,greip_slice greip_top,$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(HANDOFF_SIGNOFF)/$(call handoff_signoff_run,$(level))/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(corner)).spef $(HANDOFF)/spef/$(level)_$(corner).spef$(handoff_newline)))

# $(call handoff_view,LEVEL,CORNER,VIEW SDC): the Liberty view of one level
# at one corner from that corner's SPEF, in a session of its own; the slow
# session also writes the level's netlist
define handoff_view
	HANDOFF_CORNER=$(2) HANDOFF_CELL=$(1) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_LIBERTY='$(call handoff_liberty,$(1),$(2))' HANDOFF_ODB=$(call handoff_odb,$(1)) \
	  $(if $(filter slow,$(2)),HANDOFF_NETLIST=$(HANDOFF)/netlist/$(1).v HANDOFF_PHYSICAL_CELLS='$(HANDOFF_PHYSICAL_CELLS)') \
	  HANDOFF_VIEW_SDC=$(3) \
	  HANDOFF_SPEF=$(HANDOFF)/spef/$(1)_$(2).spef HANDOFF_VIEW=$(HANDOFF)/lib/$(1)_$(2).lib \
	  HANDOFF_CLOCK=$(HANDOFF_REPORTS)/$(1)_$(2)_clock.txt \
	  $(PNR_EXE) -exit $(PROJECT_ROOT)/scripts/handoff_views.tcl > $(HANDOFF_LOGS)/$(1)_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/$(1)_$(2).log; false)
	@grep -h '^setup worst slack' $(HANDOFF_LOGS)/$(1)_$(2).log | sed 's/^/$(1): /'
endef

handoff-slice-views: handoff-parasitics
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,greip_slice,$(corner),$(PROJECT_ROOT)/constraints/greip_slice_views.sdc)$(handoff_newline))

# The top's constraints set driving cells unconditionally, so its views read
# a run-time copy without them.
HANDOFF_TOP_VIEW_SDC := $(HANDOFF_WORK)/greip_top_views.sdc
handoff-top-views: handoff-slice-views
	sed '/^set_driving_cell /d' $(TOP_SDC) > $(HANDOFF_TOP_VIEW_SDC)
	@! cmp -s $(TOP_SDC) $(HANDOFF_TOP_VIEW_SDC) || (echo "FAIL: $(TOP_SDC) sets no driving cell to leave out"; false)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,greip_top,$(corner),$(HANDOFF_TOP_VIEW_SDC))$(handoff_newline))
	$(foreach level,greip_slice greip_top,$(VIEWS_CHECK) --cell $(level) \
	  $(foreach corner,slow typical fast,--$(corner) $(HANDOFF)/lib/$(level)_$(corner).lib) > $(HANDOFF_REPORTS)/$(level)_views.txt \
	  || { cat $(HANDOFF_REPORTS)/$(level)_views.txt; false; }$(handoff_newline))
	@cat $(HANDOFF_REPORTS)/greip_slice_views.txt $(HANDOFF_REPORTS)/greip_top_views.txt

handoff-netlists: handoff-top-views
	HANDOFF_LEFS='$(HANDOFF_LEFS)' HANDOFF_LIBERTY='$(SLOW_LIBERTY) $(sort $(SLICE_MEMORY_LIBERTY) $(TOP_MEMORY_LIBERTY))' \
	  HANDOFF_TOP_NETLIST=$(HANDOFF)/netlist/greip_top.v HANDOFF_SLICE_NETLIST=$(HANDOFF)/netlist/greip_slice.v \
	  HANDOFF_SLICES='$(HANDOFF_SLICES)' HANDOFF_FLAT_NETLIST=$(HANDOFF)/netlist/greip_top_flat.v \
	  $(PNR_EXE) -exit $(PROJECT_ROOT)/scripts/handoff_flat_netlist.tcl > $(HANDOFF_LOGS)/greip_top_flat.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/greip_top_flat.log; false)
	@grep -h '^flat netlist' $(HANDOFF_LOGS)/greip_top_flat.log

# $(call handoff_timing,LEVEL,MODE,CORNER,SDC,SLACKS,WRITTEN SDC,LOG): worst
# slacks of one level and mode at one corner, on that corner's SPEF and
# views. With WRITTEN SDC the session reads the project's constraints, with
# the port budgets counted from the register that sign-off counted them from
# at that mode and corner, and writes them out; without it, it reads SDC as a
# file that stands alone. LOG defaults to SLACKS as .log.
define handoff_timing
HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LIBERTY='$(call handoff_liberty,$(1),$(3))' \
  HANDOFF_ODB=$(call handoff_odb,$(1)) HANDOFF_SPEF=$(HANDOFF)/spef/$(1)_$(3).spef \
  HANDOFF_MODE=$(2) HANDOFF_SDC=$(4) HANDOFF_SLACK=$(5) \
  $(if $(6),HANDOFF_SDC_OUT=$(6) GREIP_PORT_REFERENCE='$(shell $(HANDOFF_SIGNOFF_CHECK) reference \
    --sdc $(HANDOFF_SIGNOFF)/$(call handoff_signoff_run,$(1))/timing/$(2)/$(HANDOFF_SIGNOFF_CORNER_$(3))/effective.sdc)',HANDOFF_READ_BACK=1) \
  $(PNR_EXE) -exit $(PROJECT_ROOT)/scripts/handoff_sdc.tcl > $(or $(7),$(5:.txt=.log)) 2>&1
endef

# $(call handoff_sdc,LEVEL,MODE,CORNER,SDC): the level's constraints of one
# mode and corner written out, then read back into a fresh session and compared
define handoff_sdc
	rm -f $(HANDOFF_WORK)/$(1)_$(2)_$(3)_reference.txt $(HANDOFF_WORK)/$(1)_$(2)_$(3)_read_back.txt
	$(call handoff_timing,$(1),$(2),$(3),$(4),$(HANDOFF_WORK)/$(1)_$(2)_$(3)_reference.txt,$(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc) \
	  || (tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3)_reference.log; false)
	-$(call handoff_timing,$(1),$(2),$(3),$(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc,$(HANDOFF_WORK)/$(1)_$(2)_$(3)_read_back.txt)
	@python3 $(PROJECT_ROOT)/scripts/handoff_sdc_check.py --name '$(1) $(2) $(3)' --sdc $(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc \
	  --reference $(HANDOFF_WORK)/$(1)_$(2)_$(3)_reference.txt --read-back $(HANDOFF_WORK)/$(1)_$(2)_$(3)_read_back.txt \
	  | tee -a $(HANDOFF_REPORTS)/sdc_check.txt
endef

handoff-sdc: handoff-top-views
	@rm -f $(HANDOFF_REPORTS)/sdc_check.txt
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,greip_slice,$(mode),$(corner),$(SLICE_SDC))$(handoff_newline)))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,greip_top,$(mode),$(corner),$(TOP_SDC))$(handoff_newline)))
	@! grep -q '^FAIL' $(HANDOFF_REPORTS)/sdc_check.txt

# the worst slacks through the views and the standalone constraints against
# sign-off's, each level, mode and corner, with the flow's final reports
# beside them; a row listed here differs by more than 1 ps for the cause
# recorded in runs/handoff_timing.rst
HANDOFF_LISTED := greip_top/shift/SS/setup greip_top/shift/TT/setup greip_top/shift/FF/setup \
  $(if $(CONFIG),greip_slice/shift/TT/setup greip_slice/shift/FF/setup,greip_slice/shift/SS/setup)
handoff-timing: handoff-sdc
	$(HANDOFF_SIGNOFF_CHECK) table --handoff-work $(HANDOFF_WORK) --signoff $(HANDOFF_SIGNOFF) \
	  $(strip $(HANDOFF_SIGNOFF_RUNS) $(foreach row,$(HANDOFF_LISTED),--listed $(row))) \
	  $(foreach level,slice top,$(foreach corner,slow fast,\
	    --flow greip_$(level) $(corner) $(if $(filter slice,$(level)),$(SLICE_REPORTS),$(TOP_REPORTS))/6_final_$(corner).txt)) \
	  > $(HANDOFF_REPORTS)/signoff_timing.txt; \
	  status=$$?; cat $(HANDOFF_REPORTS)/signoff_timing.txt; exit $$status

# the H-tree scripts as the top's clock tree stage sources them
handoff-htree: handoff-inputs
	cp $(wildcard $(FLOW_DIR)/scripts/htree_*.tcl) $(HANDOFF)/htree/

handoff-manifest:
	@( echo "commit $$(git -C $(PROJECT_ROOT) rev-parse --short HEAD)$$(git -C $(PROJECT_ROOT) diff --quiet HEAD -- . ':!build' || echo ' with uncommitted changes')"; \
	  for file in $(HANDOFF_SLICE_ODB) $(HANDOFF_TOP_ODB); do echo "database $$file $$(date -u -r $$file '+%Y-%m-%d %H:%M')"; done; \
	  cd $(HANDOFF) && find gds lef lib netlist spef sdc htree -type f | sort | xargs sha256sum ) > $(HANDOFF)/manifest.txt
	@head -3 $(HANDOFF)/manifest.txt

# Bad inputs, written at test time from the slice's functional SDC: one
# without its propagated clock, and one that sources the sign-off helpers
# again. Each must fail the check.
HANDOFF_CASES := $(HANDOFF_WORK)/cases
check-handoff-cases:
	@test -f $(HANDOFF)/sdc/greip_slice_func_slow.sdc || (echo "FAIL: no $(HANDOFF)/sdc/greip_slice_func_slow.sdc; run make handoff first"; false)
	python3 $(PROJECT_ROOT)/tests/cases/handoff/make_cases.py --sdc $(HANDOFF)/sdc/greip_slice_func_slow.sdc --output $(HANDOFF_CASES)
	@status=0; \
	for case in ideal_clock sourced; do \
	  sdc=$(HANDOFF_CASES)/greip_slice_func_slow_$$case.sdc; report=$(HANDOFF_CASES)/$$case.txt; rm -f $$report; \
	  $(call handoff_timing,greip_slice,func,slow,$$sdc,$$report,,$(HANDOFF_CASES)/$$case.log); \
	  if verdict=$$(python3 $(PROJECT_ROOT)/scripts/handoff_sdc_check.py --name $$case --sdc $$sdc \
	    --reference $(HANDOFF_WORK)/greip_slice_func_slow_reference.txt --read-back $$report); then \
	    echo "FAIL $$case: the check passed a bad file ($$verdict)"; status=1; \
	  else \
	    echo "ok   $$case: $$verdict"; \
	  fi; \
	done; \
	exit $$status

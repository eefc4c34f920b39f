.DEFAULT_GOAL := help

include flow/flow.mk
include verify.mk
include flat.mk
include handoff.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_OUT := $(PROJECT_ROOT)/build/ci

.PHONY: help lint bench picture signoff ci ci-bench ci-flow ci-placed ci-placed-cases ci-equiv ci-early ci-floorplan

help:
	@echo "make lint        lint both levels"
	@echo "make bench       sign-off's design, bench, mutant and coverage checks at both levels"
	@echo "make slice-place slice through global placement"
	@echo "make top-place   top through global placement, on the slice's abstract"
	@echo "make ci          what CI runs on every landing"
	@echo "make signoff     every level to GDS, its sign-off and the own checks"
	@echo "make handoff     the chip's views of both routed levels into build/handoff (build/strip/handoff with CONFIG=strip)"
	@echo "make views-check the slice's timing views, corner against corner"

# lint
LINT_FILES := $(RTL_COMMON) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-PROCASSINIT -Wno-UNUSEDPARAM \
	  --top-module greip_top $(LINT_FILES) $(wildcard models/*.v)

# sign-off's function checks, each level in a folder of its own
bench:
	$(SIGNOFF) run signoff/greip_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_OUT)/slice_function
	$(SIGNOFF) run signoff/greip_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_OUT)/top_function

# continuous integration
ci: ci-bench ci-flow ci-placed ci-equiv ci-early ci-floorplan

ci-bench: bench

ci-flow: slice-place

ci-equiv: slice-equivalence

ci-early: slice-place $(TOP_NETLIST)
	$(SIGNOFF) run signoff/greip_slice.toml --early $(SLICE_RESULTS)/3_place.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/slice_early
	$(SIGNOFF) run signoff/greip_top.toml --early $(TOP_NETLIST) -j $(SIGNOFF_CORES) --out $(CI_OUT)/top_early

ci-floorplan: slice-check check-floorplan-cases

# the README's pictures, drawn from each level's final layout
picture: $(TOP_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.def
	mkdir -p doc/images $(TOP_REPORTS) $(SLICE_REPORTS)
	IMAGE_DEF=$(TOP_RESULTS)/6_final.def IMAGE_PNG=$(TOP_REPORTS)/greip_top_small.png IMAGE_LEFS='$(TOP_IMAGE_LEFS)' IMAGE_RESOLUTION=0.8 IMAGE_NETS=clock \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/scripts/layout_image.tcl > $(TOP_REPORTS)/greip_top_small.log 2>&1
	IMAGE_DEF=$(SLICE_RESULTS)/6_final.def IMAGE_PNG=$(SLICE_REPORTS)/greip_slice_small.png IMAGE_LEFS='$(SLICE_IMAGE_LEFS)' IMAGE_RESOLUTION=0.2 IMAGE_NETS=clock \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/scripts/layout_image.tcl > $(SLICE_REPORTS)/greip_slice_small.log 2>&1
	cp $(TOP_REPORTS)/greip_top_small.png doc/images/$(SIGNOFF_TOP).png
	cp $(SLICE_REPORTS)/greip_slice_small.png doc/images/$(SIGNOFF_SLICE).png

# the placed slice: legal macros, every supply pin on its net, every endpoint constrained
PLACED_CHECK_LIBERTY := $(SLOW_LIBERTY) $(SLICE_MEMORY_LIBERTY)
ci-placed: slice-place ci-placed-cases
	mkdir -p $(CI_OUT)
	ODB_FILE=$(SLICE_RESULTS)/3_place.odb CHECK_LIBERTY='$(PLACED_CHECK_LIBERTY)' CHECK_SDC=$(SLICE_SDC) \
	  CHECK_REPORT=$(CI_OUT)/slice_placed_setup.txt $(PNR_EXE) -exit flow/scripts/placed_checks.tcl > $(CI_OUT)/slice_placed.log 2>&1 \
	  || (grep -v '^read ' $(CI_OUT)/slice_placed.log | tail -15; false)
	tail -1 $(CI_OUT)/slice_placed.log

# the placed-design check fails on a slice with overlapping memories and a cell off its supply
ci-placed-cases: slice-place
	mkdir -p $(CI_OUT)
	ODB_FILE=$(SLICE_RESULTS)/3_place.odb BAD_ODB_FILE=$(CI_OUT)/slice_placed_bad.odb \
	  $(PNR_EXE) -exit tests/cases/placed/make_bad.tcl > $(CI_OUT)/slice_placed_bad_make.log 2>&1
	if ODB_FILE=$(CI_OUT)/slice_placed_bad.odb CHECK_LIBERTY='$(PLACED_CHECK_LIBERTY)' CHECK_SDC=$(SLICE_SDC) \
	  CHECK_REPORT=$(CI_OUT)/slice_placed_bad_setup.txt $(PNR_EXE) -exit flow/scripts/placed_checks.tcl > $(CI_OUT)/slice_placed_bad.log 2>&1; \
	  then echo "the placed-design check passed a bad slice"; false; fi
	grep '^FAIL' $(CI_OUT)/slice_placed_bad.log

# every level from its sources to GDS, then the sign-off of each level and the
# project's own checks; it stops at the first level that cannot be built
SIGNOFF_OUT := $(PROJECT_ROOT)/build$(if $(CONFIG),/$(CONFIG))/signoff
signoff: slice-final slice-views top-final
	$(SIGNOFF) run signoff/$(SIGNOFF_SLICE).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(SIGNOFF_SLICE)
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(SIGNOFF_TOP)
	$(MAKE) --no-print-directory slice-check top-check top-clock-report check-clock-database-case scan-shift reset-x flat-timing tap-hold-report views-check

.DEFAULT_GOAL := help

include flow/flow.mk
include verify.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_OUT := $(PROJECT_ROOT)/build/ci

.PHONY: help lint bench picture ci ci-bench ci-flow ci-equiv ci-early ci-floorplan signoff

help:
	@echo "make lint        lint both levels"
	@echo "make bench       sign-off's design, bench and mutant checks at both levels"
	@echo "make slice-place slice through global placement"
	@echo "make top-place   top through global placement, on the slice's abstract"
	@echo "make ci          what CI runs on every landing"

# lint
LINT_FILES := $(RTL_COMMON) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-PROCASSINIT -Wno-UNUSEDPARAM \
	  --top-module greip_top $(LINT_FILES) $(wildcard models/*.v)

# sign-off's function checks, each level in a folder of its own
bench:
	$(SIGNOFF) run signoff/greip_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/slice_function
	$(SIGNOFF) run signoff/greip_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/top_function

# continuous integration
ci: ci-bench ci-flow ci-equiv ci-early ci-floorplan

ci-bench: bench

ci-flow: slice-place

ci-equiv: slice-equivalence

ci-early: slice-place $(TOP_NETLIST)
	$(SIGNOFF) run signoff/greip_slice.toml --early $(SLICE_RESULTS)/3_place.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/slice_early
	$(SIGNOFF) run signoff/greip_top.toml --early $(TOP_NETLIST) -j $(SIGNOFF_CORES) --out $(CI_OUT)/top_early

ci-floorplan: slice-check check-floorplan-cases

# the README's picture, drawn from the placed top
picture: $(TOP_RESULTS)/3_place.def
	mkdir -p doc/images $(TOP_REPORTS)
	IMAGE_DEF=$< IMAGE_PNG=$(TOP_REPORTS)/greip_top_small.png IMAGE_LEFS='$(TOP_IMAGE_LEFS)' IMAGE_RESOLUTION=0.8 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/scripts/layout_image.tcl > $(TOP_REPORTS)/greip_top_small.log 2>&1
	cp $(TOP_REPORTS)/greip_top_small.png doc/images/greip_top.png

FLAT_BUILD := $(PROJECT_ROOT)/build$(if $(CONFIG),/$(CONFIG))/flat
FLAT_THREADS ?= 4
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_RULES := $(ASAP7)/rcx_patterns.rules

# insertion and skew limits over all registers
FLAT_INSERTION_LIMIT := 595
FLAT_SKEW_LIMIT := 100

# The slice is timed from its final database, the top from its latest stage
# unless FLAT_TOP_STAGE names one. A stage counts only while its database is
# no older than the one before it, so that a top being rebuilt from
# placement is not timed on the routes of its previous build. An unrouted
# top gets estimated parasitics.
FLAT_SLICE_STAGE ?= 6_final
FLAT_TOP_STAGES := 3_place 4_cts 5_1_grt 5_2_route 6_final
ifndef FLAT_TOP_STAGE
FLAT_TOP_STAGE := $(shell previous=; for stage in $(FLAT_TOP_STAGES); do \
  odb=$(TOP_RESULTS)/$$stage.odb; [ -f $$odb ] || break; \
  [ -z "$$previous" ] || [ ! $$odb -ot $$previous ] || break; \
  previous=$$odb; echo $$stage; done | tail -1)
endif

FLAT_PHYSICAL_CELLS := $(foreach vt,$(patsubst %VT,%,$(FLOW_VT)),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) TAPCELL_ASAP7_75t_$(vt))
FLAT_MEMORY_LIBERTY := $(sort $(SLICE_MEMORY_LIBERTY) $(TOP_MEMORY_LIBERTY))
FLAT_LIBERTY_slow := $(SLOW_LIBERTY) $(FLAT_MEMORY_LIBERTY)
FLAT_LIBERTY_fast := $(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(FLAT_MEMORY_LIBERTY)

FLAT_SLICE_NETLIST := $(FLAT_BUILD)/greip_slice_$(FLAT_SLICE_STAGE).v
FLAT_SLICE_SPEF := $(FLAT_BUILD)/greip_slice_$(FLAT_SLICE_STAGE).spef
FLAT_TOP_NETLIST := $(FLAT_BUILD)/greip_top_$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF := $(FLAT_BUILD)/greip_top_$(FLAT_TOP_STAGE).spef

# $(call flat_extract,ODB,NETLIST,SPEF,LIBERTY): netlist and parasitics of one level
define flat_extract
	@test -f $(1) || (echo "FAIL: no database $(1)"; false)
	FLAT_ODB=$(1) FLAT_NETLIST=$(2) FLAT_SPEF=$(3) FLAT_SPEF_LABEL=$(3:.spef=.txt) FLAT_LIBERTY='$(4)' \
	  FLAT_PHYSICAL_CELLS='$(FLAT_PHYSICAL_CELLS)' FLAT_RULES=$(FLAT_RULES) FLAT_WIRE_RC=$(ASAP7)/setRC.tcl \
	  FLAT_THREADS=$(FLAT_THREADS) $(PNR_EXE) -exit $(PROJECT_ROOT)/scripts/flat_extract.tcl > $(3:.spef=.log) 2>&1 \
	  || (tail -20 $(3:.spef=.log); false)
	@grep -h '^parasitics of' $(3:.spef=.log)
endef

# Extraction takes seconds, so it runs on every call. The databases are
# named as files, never as targets, so that this never starts a stage of
# the layout.
.PHONY: flat-extract
flat-extract:
	@test -n "$(FLAT_TOP_STAGE)" || (echo "FAIL: the top has no placed database in $(TOP_RESULTS)"; false)
	mkdir -p $(FLAT_BUILD)
	$(call flat_extract,$(SLICE_RESULTS)/$(FLAT_SLICE_STAGE).odb,$(FLAT_SLICE_NETLIST),$(FLAT_SLICE_SPEF),$(SLOW_LIBERTY) $(SLICE_MEMORY_LIBERTY))
	$(call flat_extract,$(TOP_RESULTS)/$(FLAT_TOP_STAGE).odb,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(SLOW_LIBERTY) $(TOP_MEMORY_LIBERTY))

# $(call flat_session,MODE,CORNER,LIBERTY,TOP NETLIST,SLICE NETLIST,SDC,REPORT): one mode and
# corner, as a shell command whose arguments may be shell variables; REPORT
# must be $$report, and $$top_spef may stand in for the top's parasitics
define flat_session
rm -f $(7); \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SLICES='$(FLAT_SLICES)' FLAT_LIBERTY="$(3)" \
  FLAT_TOP_NETLIST=$(4) FLAT_SLICE_NETLIST=$(5) FLAT_SDC=$(6) \
  FLAT_TOP_SPEF=$${top_spef:-$(FLAT_TOP_SPEF)} FLAT_TOP_SPEF_LABEL=$(FLAT_TOP_SPEF:.spef=.txt) \
  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SLICE_SPEF_LABEL=$(FLAT_SLICE_SPEF:.spef=.txt) \
  FLAT_REPORT=$(7) FLAT_PATHS=$${report%.txt}_paths.txt FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
  $(PNR_EXE) -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl > $${report%.txt}.log 2>&1
endef

# The sessions run one after another on each call, each to its end, so that
# a failing one leaves its report and the others still run.
.PHONY: flat-timing check-flat-cases
flat-timing: flat-extract
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  liberty=$$(if [ $$corner = slow ]; then echo '$(FLAT_LIBERTY_slow)'; else echo '$(FLAT_LIBERTY_fast)'; fi); \
	  report=$(FLAT_BUILD)/$${mode}_$${corner}.txt; \
	  $(call flat_session,$$mode,$$corner,$$liberty,$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(TOP_SDC),$$report); \
	  echo "== $$mode $$corner"; \
	  sed '1d; /^worst max paths/,/^registers in top/{/^registers in top/!d}' $$report 2> /dev/null; \
	  grep -q '^RESULT' $$report 2> /dev/null || echo "FAIL $$mode $$corner: the session ended early, see $${report%.txt}.log"; \
	done; done | tee $(FLAT_BUILD)/summary.txt
	@! grep -q '^FAIL\|^RESULT FAIL' $(FLAT_BUILD)/summary.txt

# Bad inputs, written at test time: a slice netlist without the hold delay
# cells of its port paths, the top's constraints with the functional clock
# period cut to 600 ps, and a missing SPEF. Each must fail its own part of
# the run, the first two by more than the unchanged inputs do, which may
# fail that part already.
FLAT_CASES := $(FLAT_BUILD)/cases
check-flat-cases: flat-extract
	mkdir -p $(FLAT_CASES)
	python3 $(PROJECT_ROOT)/tests/cases/flat/make_cases.py --sdc $(TOP_SDC) --period 600 \
	  --netlist $(FLAT_SLICE_NETLIST) --output $(FLAT_CASES)
	@status=0; \
	figure() { sed -n "s/^FAIL $$2: [^-0-9]*\(-\{0,1\}[0-9.]*\).*/\1/p" $$1 2> /dev/null | head -1; }; \
	for case in unchanged_fast unchanged_slow hold_cells_removed period_cut parasitics_missing; do \
	  slice=$(FLAT_SLICE_NETLIST); sdc=$(TOP_SDC); corner=fast; liberty='$(FLAT_LIBERTY_fast)'; top_spef=; \
	  case $$case in \
	    *_slow) corner=slow; liberty='$(FLAT_LIBERTY_slow)' ;; \
	    hold_cells_removed) slice=$(FLAT_CASES)/greip_slice_hold_cells_removed.v ;; \
	    period_cut) sdc=$(FLAT_CASES)/greip_top_period_cut.sdc; corner=slow; liberty='$(FLAT_LIBERTY_slow)' ;; \
	    parasitics_missing) top_spef=$(FLAT_CASES)/greip_top_missing.spef ;; \
	  esac; \
	  report=$(FLAT_CASES)/$$case.txt; \
	  $(call flat_session,func,$$corner,$$liberty,$(FLAT_TOP_NETLIST),$$slice,$$sdc,$$report); \
	  result=$$?; \
	  case $$case in \
	    unchanged_*) echo "     $$case: exited $$result"; continue ;; \
	    hold_cells_removed) part=cross_slice; base=$(FLAT_CASES)/unchanged_fast.txt; worse='$$2 == "" || $$1 < $$2' ;; \
	    period_cut) part=setup; base=$(FLAT_CASES)/unchanged_slow.txt; worse='$$2 == "" || $$1 < $$2' ;; \
	    parasitics_missing) part=inputs; base=/dev/null; worse=1 ;; \
	  esac; \
	  found=$$(figure $$report $$part); before=$$(figure $$base $$part); \
	  if [ $$result -ne 0 ] && grep -q "^FAIL $$part" $$report && \
	    awk -v a="$$found" -v b="$$before" "BEGIN { \$$1 = a; \$$2 = b; exit !($$worse) }"; then \
	    echo "ok   $$case: exited $$result, $$(grep -m1 "^FAIL $$part" $$report) (unchanged: $${before:-passes})"; \
	  else \
	    echo "FAIL $$case: exited $$result, $$part at $${found:-none} against $${before:-none} unchanged"; status=1; \
	  fi; \
	done; \
	exit $$status

# H-tree taps and cross-slice hold at SS and FF, one timing run a corner,
# both in one report. The taps are the ends of the nine leaves.
FLAT_TAP_LEAVES := $(foreach branch,west center east,$(foreach index,0 1 2,htree_leaf_$(branch)_$(index)))
FLAT_TAP_SPREAD_LIMIT := 15
TAP_HOLD_REPORT := $(FLAT_BUILD)/tap_hold.txt

# $(call tap_hold_report,TOP NETLIST,SLICE NETLIST,REPORT): as a shell
# command whose arguments may be shell variables; $$top_spef may stand in
# for the top's parasitics
define tap_hold_report
FLAT_MODE=func FLAT_SLICES='$(FLAT_SLICES)' FLAT_TOP_NETLIST=$(1) FLAT_SLICE_NETLIST=$(2) FLAT_SDC=$(TOP_SDC) \
  FLAT_TOP_SPEF=$${top_spef:-$(FLAT_TOP_SPEF)} FLAT_TOP_SPEF_LABEL=$(FLAT_TOP_SPEF:.spef=.txt) \
  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SLICE_SPEF_LABEL=$(FLAT_SLICE_SPEF:.spef=.txt) FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_TAP_LEAVES='$(FLAT_TAP_LEAVES)' FLAT_TAP_SPREAD_LIMIT=$(FLAT_TAP_SPREAD_LIMIT) \
  python3 $(PROJECT_ROOT)/scripts/tap_hold_report.py --pnr $(PNR_EXE) --report $(3) \
  --corner slow '$(FLAT_LIBERTY_slow)' --corner fast '$(FLAT_LIBERTY_fast)'
endef

.PHONY: tap-hold-report check-tap-hold-cases
tap-hold-report: flat-extract
	@$(call tap_hold_report,$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(TAP_HOLD_REPORT))

# Bad inputs, written at test time: the slice netlist without the hold
# delay cells of its port paths, the top netlist with channel 0-1's own tap
# cut off its leaf, and a missing SPEF. Each must fail the report on its
# own part, the first with a worse hold slack at FF than the unchanged
# inputs, which may fail already.
TAP_HOLD_CASES := $(FLAT_BUILD)/tap_hold_cases
check-tap-hold-cases: flat-extract
	mkdir -p $(TAP_HOLD_CASES)
	python3 $(PROJECT_ROOT)/tests/cases/flat/make_cases.py --sdc $(TOP_SDC) --period 600 \
	  --netlist $(FLAT_SLICE_NETLIST) --output $(TAP_HOLD_CASES)
	python3 $(PROJECT_ROOT)/tests/cases/tap_hold/make_cases.py --netlist $(FLAT_TOP_NETLIST) \
	  --leaf htree_leaf_west_2 --output $(TAP_HOLD_CASES)
	@status=0; \
	worst() { sed -n 's/^worst cross-slice hold \(-\{0,1\}[0-9.]*\) ps.*/\1/p' $$1 2> /dev/null | head -1; }; \
	for case in unchanged hold_cells_removed tap_cut parasitics_missing; do \
	  top=$(FLAT_TOP_NETLIST); slice=$(FLAT_SLICE_NETLIST); top_spef=; \
	  case $$case in \
	    hold_cells_removed) slice=$(TAP_HOLD_CASES)/greip_slice_hold_cells_removed.v; want='^FAIL hold: ' ;; \
	    tap_cut) top=$(TAP_HOLD_CASES)/greip_top_tap_cut.v; want='^FAIL taps: htree_leaf_west_2 has no tap of the top' ;; \
	    parasitics_missing) top_spef=$(TAP_HOLD_CASES)/greip_top_missing.spef; want='^FAIL inputs: missing .*greip_top_missing.spef' ;; \
	  esac; \
	  report=$(TAP_HOLD_CASES)/$$case.txt; \
	  $(call tap_hold_report,$$top,$$slice,$$report) > /dev/null; \
	  result=$$?; verdict=$$(tail -1 $$report 2> /dev/null); \
	  if [ $$case = unchanged ]; then echo "     $$case: exited $$result, $$verdict"; continue; fi; \
	  found=$$(worst $(TAP_HOLD_CASES)/$${case}_fast.txt); before=$$(worst $(TAP_HOLD_CASES)/unchanged_fast.txt); \
	  if [ $$result -ne 0 ] && [ "$${verdict#RESULT FAIL}" != "$$verdict" ] && grep -q "$$want" $$report && \
	    { [ $$case != hold_cells_removed ] || awk -v a="$$found" -v b="$$before" 'BEGIN { exit !(a != "" && (b == "" || a + 0 < b + 0)) }'; }; then \
	    figures=; [ $$case != hold_cells_removed ] || figures=" (worst at FF $$found ps, unchanged $$before ps)"; \
	    echo "ok   $$case: exited $$result, $$(grep -m1 "$$want" $$report)$$figures"; \
	  else \
	    echo "FAIL $$case: exited $$result, $$verdict"; status=1; \
	  fi; \
	done; \
	exit $$status

# Clock skew budget at SS and FF: the tap spread from the tap and
# cross-slice hold report, the slice's own skew and the arrivals of its port
# registers timed alone, as its views are written, and the offsets of the
# top's registers below their taps from the slice's mean, timed flat.
SKEW_SLICE_LIMIT := 60
SKEW_OFFSET_LIMIT := 20
SKEW_SLICE_SDC := $(PROJECT_ROOT)/constraints/greip_slice_views.sdc
SKEW_BUDGET_REPORT := $(FLAT_BUILD)/skew_budget.txt

# $(call skew_budget,REPORT,TAP HOLD REPORT): as a shell command whose
# arguments may be shell variables; $$slice_spef may stand in for the
# slice's parasitics at both levels
define skew_budget
slice_spef=$${slice_spef:-$(FLAT_SLICE_SPEF)}; \
  FLAT_SLICES='$(FLAT_SLICES)' FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SDC=$(TOP_SDC) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_SPEF_LABEL=$(FLAT_TOP_SPEF:.spef=.txt) \
  FLAT_SLICE_SPEF=$$slice_spef FLAT_SLICE_SPEF_LABEL=$${slice_spef%.spef}.txt FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_TAP_LEAVES='$(FLAT_TAP_LEAVES)' SKEW_OFFSET_LIMIT=$(SKEW_OFFSET_LIMIT) \
  SKEW_NETLIST=$(FLAT_SLICE_NETLIST) SKEW_SPEF=$$slice_spef SKEW_SPEF_LABEL=$${slice_spef%.spef}.txt \
  SKEW_SDC=$(SKEW_SLICE_SDC) SKEW_THREADS=$(FLAT_THREADS) SKEW_SLICE_LIMIT=$(SKEW_SLICE_LIMIT) \
  python3 $(PROJECT_ROOT)/scripts/skew_budget.py --pnr $(PNR_EXE) --report $(1) \
  --tap-hold $(2) --tap-limit $(FLAT_TAP_SPREAD_LIMIT) \
  --corner slow '$(SLOW_LIBERTY) $(SLICE_MEMORY_LIBERTY)' '$(FLAT_LIBERTY_slow)' \
  --corner fast '$(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(SLICE_MEMORY_LIBERTY)' '$(FLAT_LIBERTY_fast)'
endef

.PHONY: skew-budget check-skew-budget-cases
skew-budget: tap-hold-report
	@$(call skew_budget,$(SKEW_BUDGET_REPORT),$(TAP_HOLD_REPORT))

# Bad inputs, written at test time: the slice's parasitics with one leaf of
# its clock tree 20 times heavier, and a tap report that does not exist.
# Each must fail its own part, the first with a wider slice skew at SS than
# the unchanged inputs, which may fail on another part already.
SKEW_BUDGET_CASES := $(FLAT_BUILD)/skew_budget_cases
SKEW_CASE_NET := clknet_leaf_14_clk
check-skew-budget-cases: tap-hold-report
	mkdir -p $(SKEW_BUDGET_CASES)
	python3 $(PROJECT_ROOT)/tests/cases/skew_budget/make_cases.py --spef $(FLAT_SLICE_SPEF) \
	  --net $(SKEW_CASE_NET) --output $(SKEW_BUDGET_CASES)
	@status=0; \
	skew() { sed -n 's/^slice skew \([0-9.]*\) ps.*/\1/p' $$1 2> /dev/null | head -1; }; \
	for case in unchanged clock_loaded tap_report_missing; do \
	  slice_spef=; tap_hold=$(TAP_HOLD_REPORT); \
	  case $$case in \
	    clock_loaded) slice_spef=$(SKEW_BUDGET_CASES)/greip_slice_clock_loaded.spef; want='^FAIL slice_skew: ' ;; \
	    tap_report_missing) tap_hold=$(SKEW_BUDGET_CASES)/tap_hold_missing.txt; want='^FAIL taps: no tap spread at slow' ;; \
	  esac; \
	  report=$(SKEW_BUDGET_CASES)/$$case.txt; \
	  ( $(call skew_budget,$$report,$$tap_hold) ) > /dev/null; \
	  result=$$?; verdict=$$(tail -1 $$report 2> /dev/null); \
	  if [ $$case = unchanged ]; then echo "     $$case: exited $$result, $$verdict"; continue; fi; \
	  found=$$(skew $(SKEW_BUDGET_CASES)/$${case}_slice_slow.txt); before=$$(skew $(SKEW_BUDGET_CASES)/unchanged_slice_slow.txt); \
	  if [ $$result -ne 0 ] && [ "$${verdict#RESULT FAIL}" != "$$verdict" ] && grep -q "$$want" $$report && \
	    { [ $$case != clock_loaded ] || awk -v a="$$found" -v b="$$before" 'BEGIN { exit !(a != "" && b != "" && a + 0 > b + 0) }'; }; then \
	    figures=; [ $$case != clock_loaded ] || figures=" (slice skew at SS $$found ps, unchanged $$before ps)"; \
	    echo "ok   $$case: exited $$result, $$(grep -m1 "$$want" $$report)$$figures"; \
	  else \
	    echo "FAIL $$case: exited $$result, $$verdict"; status=1; \
	  fi; \
	done; \
	exit $$status

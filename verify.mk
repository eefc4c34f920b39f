VERIFY_BUILD := $(PROJECT_ROOT)/build$(if $(CONFIG),/$(CONFIG))/verify
VERIFY_THREADS ?= 4
VERIFY_SEED ?= 1

# the simulate call sets no thread count, so each run is held to a few cores
VERIFY_CORES := taskset -c 0-$(shell expr $(VERIFY_THREADS) - 1)

.PHONY: verify verify-cases scan-shift scan-shift-slice scan-shift-top scan-shift-cases reset-x reset-x-cases \
  mutant-cases mutant-proof mutant-proof-cases
verify: scan-shift reset-x mutant-proof

verify-cases: scan-shift-cases reset-x-cases mutant-cases mutant-proof-cases

# scan shift through every chain of a placed level
SCAN_SHIFT_DIR := $(PROJECT_ROOT)/scripts/scan_shift
SCAN_CELL_MODELS := $(sort $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_MACRO_MODELS := $(sort $(wildcard $(PROJECT_ROOT)/models/fakeram*.v $(PROJECT_ROOT)/models/fakeregfile*.v))
SCAN_CLOCK_GATE := $(PROJECT_ROOT)/models/ICGx1_ASAP7_75t_R.v
SCAN_SLICE_DEF := $(SLICE_RESULTS)/3_place.def
SCAN_TOP_DEF := $(TOP_RESULTS)/3_place.def

# $(call scan_shift,LAYOUT,BLOCK LAYOUTS,FOLDER): the chains traced, then
# shifted, in a subshell whose status is the verdict. The project's clock
# gate model comes after the kit's cell models, because the later of two
# modules of one name stands. The cells' specify blocks are left out, which
# makes the top's run 25 times faster, as the shift is checked without timing.
define scan_shift
( rm -rf $(3) && mkdir -p $(3); \
  ( echo $(SIM_NETLIST_OPTIONS); echo +incdir+$(3); echo $(SCAN_SHIFT_DIR)/scan_shift_tb.sv; echo $(3)/netlist.v; \
    for model in $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(SCAN_CLOCK_GATE); do echo $$model; done ) > $(3)/files.f; \
  python3 $(SCAN_SHIFT_DIR)/scan_chains.py --def $(1) $(addprefix --block ,$(2)) --models $(SCAN_MACRO_MODELS) \
    --out $(3) > $(3)/trace.log 2>&1; trace=$$?; \
  cat $(3)/trace.log; \
  $(VERIFY_CORES) $(call simulate,$(3)/files.f,scan_shift_tb,$(VERIFY_SEED)) > $(3)/simulation.log 2>&1; shift=$$?; \
  grep -h '^scan shift' $(3)/simulation.log || tail -5 $(3)/simulation.log; \
  [ $$trace -eq 0 ] && [ $$shift -eq 0 ] )
endef

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_SLICE_DEF)
	@$(call scan_shift,$(SCAN_SLICE_DEF),,$(VERIFY_BUILD)/scan_slice) || { echo "FAIL scan shift of the slice"; exit 1; }

scan-shift-top: $(SCAN_TOP_DEF) $(SCAN_SLICE_DEF)
	@$(call scan_shift,$(SCAN_TOP_DEF),$(SCAN_SLICE_DEF),$(VERIFY_BUILD)/scan_top) || { echo "FAIL scan shift of the top"; exit 1; }

# faulty copies of the placed slice, each of which must fail
SCAN_CASES := swapped_si crossed_chains cut_chain open_enable
SCAN_CASE_BUILD := $(VERIFY_BUILD)/scan_cases

scan-shift-cases: $(SCAN_SLICE_DEF)
	@rm -rf $(SCAN_CASE_BUILD) && mkdir -p $(SCAN_CASE_BUILD)
	python3 -B $(PROJECT_ROOT)/tests/cases/scan/make_cases.py --def $(SCAN_SLICE_DEF) --out $(SCAN_CASE_BUILD)
	@for case in $(SCAN_CASES); do \
	  if $(call scan_shift,$(SCAN_CASE_BUILD)/$$case.def,,$(SCAN_CASE_BUILD)/$$case) > $(SCAN_CASE_BUILD)/$$case.log 2>&1; then \
	    echo "FAIL $$case: the check passed"; exit 1; \
	  fi; \
	  echo "ok   $$case, failed as it must:"; \
	  grep -m1 -h 'FAIL trace' $(SCAN_CASE_BUILD)/$$case.log | sed 's/^/       /'; \
	  grep -m1 -h 'MISS' $(SCAN_CASE_BUILD)/$$case.log | sed 's/^/       /'; \
	done

# four-state reset of the top and the slices from an unknown start
RESET_X_DIR := $(PROJECT_ROOT)/scripts/reset_x
RESET_X_RTL := $(RTL_COMMON) $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv) $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
RESET_X_MODELS := $(sort $(wildcard $(PROJECT_ROOT)/models/*.v))

# $(call reset_x,RTL FILES,FOLDER): a subshell whose status is the verdict
define reset_x
( mkdir -p $(2); \
  ( echo $(RESET_X_DIR)/reset_x_tb.sv; for file in $(1) $(RESET_X_MODELS); do echo $$file; done ) > $(2)/files.f; \
  $(VERIFY_CORES) $(call simulate,$(2)/files.f,reset_x_tb,$(VERIFY_SEED)) > $(2)/simulation.log 2>&1; status=$$?; \
  grep -h '^reset x' $(2)/simulation.log || tail -5 $(2)/simulation.log; \
  [ $$status -eq 0 ] )
endef

reset-x: $(RESET_X_RTL)
	@rm -rf $(VERIFY_BUILD)/reset_x
	@$(call reset_x,$(RESET_X_RTL),$(VERIFY_BUILD)/reset_x) || { echo "FAIL reset x"; exit 1; }

# each patch takes a reset off a copy of the RTL, and the check must fail
RESET_X_CASES := $(wildcard $(PROJECT_ROOT)/tests/cases/reset_x/*.patch)
RESET_X_CASE_BUILD := $(VERIFY_BUILD)/reset_x_cases

reset-x-cases: $(RESET_X_RTL)
	@rm -rf $(RESET_X_CASE_BUILD) && mkdir -p $(RESET_X_CASE_BUILD)
	@[ -n "$(RESET_X_CASES)" ] || { echo "FAIL no cases in tests/cases/reset_x"; exit 1; }
	@for patch in $(RESET_X_CASES); do \
	  case=$$(basename $$patch .patch); \
	  mkdir -p $(RESET_X_CASE_BUILD)/$$case; \
	  cp -r $(PROJECT_ROOT)/rtl $(RESET_X_CASE_BUILD)/$$case/; \
	  if ! patch -s -p1 -d $(RESET_X_CASE_BUILD)/$$case < $$patch; then \
	    echo "FAIL $$case: the patch does not apply"; exit 1; \
	  fi; \
	  if $(call reset_x,$(patsubst $(PROJECT_ROOT)/%,$(RESET_X_CASE_BUILD)/$$case/%,$(RESET_X_RTL)),$(RESET_X_CASE_BUILD)/$$case) \
	    > $(RESET_X_CASE_BUILD)/$$case.log 2>&1; then \
	    echo "FAIL $$case: the check passed"; exit 1; \
	  fi; \
	  echo "ok   $$case, failed as it must:"; \
	  grep -h 'MISS' $(RESET_X_CASE_BUILD)/$$case.log | sed 's/^/       /'; \
	done

# each patch puts one mutant of the sign-off draw into a copy of the RTL, and
# the bench must stop on an assertion of the slice
MUTANT_CASES := $(wildcard $(PROJECT_ROOT)/tests/cases/mutants/*.patch)
MUTANT_CASE_BUILD := $(VERIFY_BUILD)/mutant_cases
MUTANT_CASE_TEST := workload
BENCH_FILES := $(PROJECT_ROOT)/tb/greip_model.sv $(PROJECT_ROOT)/tb/greip_tb.sv

# the bench holds test_mode low, so a case named *test_mode runs a slice alone
# in test_mode instead, which must first pass on the RTL as written
TEST_MODE_BENCH := $(PROJECT_ROOT)/tests/cases/mutants/test_mode_tb.sv
TEST_MODE_RTL := $(RTL_COMMON) $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)

# $(call mutant_workload,RTL FOLDER,CASE FOLDER,CASE): writes the file list of
# the case's workload and sets the shell variable top to its testbench
define mutant_workload
case $(3) in \
  *test_mode) top=test_mode_tb; \
    ( for file in $(patsubst $(PROJECT_ROOT)/%,$(1)/%,$(TEST_MODE_RTL)) $(RESET_X_MODELS) $(TEST_MODE_BENCH); do \
        echo $$file; \
      done ) > $(2)/files.f ;; \
  *) top=greip_tb; \
    ( echo +test=$(MUTANT_CASE_TEST); \
      for file in $(patsubst $(PROJECT_ROOT)/%,$(1)/%,$(RESET_X_RTL)) $(RESET_X_MODELS) $(BENCH_FILES); do \
        echo $$file; \
      done ) > $(2)/files.f ;; \
esac
endef

# Mutants of the strip configuration's draw, each patch on a copy of that
# configuration's RTL. The bench run named on the patch's Run line must pass on
# the RTL as written in both configurations, and fail on the copy by a check of
# the bench itself, because the sign-off's mutant check reads the RTL without
# its assertions.
STRIP_MUTANT_CASES := $(wildcard $(PROJECT_ROOT)/tests/cases/mutants/strip/*.patch)
RELEASE_CASE_RTL := $(PROJECT_ROOT)/rtl/common/greip_pkg.sv \
  $(filter-out %/greip_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
  $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv) $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
STRIP_CASE_RTL := $(filter-out %/greip_mem_psum.sv %/greip_mem_feat.sv,$(RELEASE_CASE_RTL)) \
  $(wildcard $(PROJECT_ROOT)/rtl/strip/*.sv)

# $(call bench_run,RTL FOLDER,RTL FILES,FOLDER,PLUSARGS): one run of the bench
# on RTL FILES taken from RTL FOLDER, in a subshell whose status is the verdict
define bench_run
( mkdir -p $(3); \
  ( for word in $(4); do echo $$word; done; \
    for file in $(patsubst $(PROJECT_ROOT)/%,$(1)/%,$(2)) $(RESET_X_MODELS) $(BENCH_FILES); do echo $$file; done ) > $(3)/files.f; \
  $(VERIFY_CORES) $(call simulate,$(3)/files.f,greip_tb,$(VERIFY_SEED)) > $(3)/simulation.log 2>&1 )
endef

mutant-cases: $(RESET_X_RTL) $(TEST_MODE_BENCH) $(STRIP_CASE_RTL) $(BENCH_FILES)
	@rm -rf $(MUTANT_CASE_BUILD) && mkdir -p $(MUTANT_CASE_BUILD)/test_mode
	@[ -n "$(MUTANT_CASES)" ] || { echo "FAIL no cases in tests/cases/mutants"; exit 1; }
	@$(call mutant_workload,$(PROJECT_ROOT),$(MUTANT_CASE_BUILD)/test_mode,test_mode); \
	  if ! $(VERIFY_CORES) $(call simulate,$(MUTANT_CASE_BUILD)/test_mode/files.f,$$top,$(VERIFY_SEED)) \
	    > $(MUTANT_CASE_BUILD)/test_mode.log 2>&1; then \
	    tail -5 $(MUTANT_CASE_BUILD)/test_mode.log; echo "FAIL the test_mode workload fails on the RTL as written"; exit 1; \
	  fi; \
	  echo "ok   test_mode workload on the RTL as written:"; \
	  grep -h '^test_mode:' $(MUTANT_CASE_BUILD)/test_mode.log | sed 's/^/       /'
	@for patch in $(MUTANT_CASES); do \
	  case=$$(basename $$patch .patch); \
	  mkdir -p $(MUTANT_CASE_BUILD)/$$case; \
	  cp -r $(PROJECT_ROOT)/rtl $(MUTANT_CASE_BUILD)/$$case/; \
	  if ! patch -s -p1 -d $(MUTANT_CASE_BUILD)/$$case < $$patch; then \
	    echo "FAIL $$case: the patch does not apply"; exit 1; \
	  fi; \
	  $(call mutant_workload,$(MUTANT_CASE_BUILD)/$$case,$(MUTANT_CASE_BUILD)/$$case,$$case); \
	  if $(VERIFY_CORES) $(call simulate,$(MUTANT_CASE_BUILD)/$$case/files.f,$$top,$(VERIFY_SEED)) \
	    > $(MUTANT_CASE_BUILD)/$$case.log 2>&1; then \
	    echo "FAIL $$case: the bench passed"; exit 1; \
	  fi; \
	  if ! grep -q '^test ' $(MUTANT_CASE_BUILD)/$$case.log; then \
	    echo "FAIL $$case: the bench did not start"; exit 1; \
	  fi; \
	  echo "ok   $$case, failed as it must:"; \
	  grep -v warning $(MUTANT_CASE_BUILD)/$$case.log | grep -m1 -h 'rtl/.*\.sv:[0-9]' | sed 's/^/       /'; \
	done
	@[ -n "$(STRIP_MUTANT_CASES)" ] || { echo "FAIL no cases in tests/cases/mutants/strip"; exit 1; }
	@for patch in $(STRIP_MUTANT_CASES); do \
	  case=$$(basename $$patch .patch); \
	  folder=$(MUTANT_CASE_BUILD)/strip/$$case; \
	  run=$$(sed -n 's/^Run: //p' $$patch); \
	  [ -n "$$run" ] || { echo "FAIL $$case: the patch names no run"; exit 1; }; \
	  if ! $(call bench_run,$(PROJECT_ROOT),$(RELEASE_CASE_RTL),$$folder/release,$$run); then \
	    tail -3 $$folder/release/simulation.log; echo "FAIL $$case: the run fails on release 1.x's RTL"; exit 1; \
	  fi; \
	  if ! $(call bench_run,$(PROJECT_ROOT),$(STRIP_CASE_RTL),$$folder/strip,$$run); then \
	    tail -3 $$folder/strip/simulation.log; echo "FAIL $$case: the run fails on the strip RTL"; exit 1; \
	  fi; \
	  echo "ok   $$run passes on the RTL as written, release 1.x and strip:"; \
	  grep -h -m1 ' status beats checked ' $$folder/release/simulation.log | sed 's/^/       release 1.x: /'; \
	  grep -h -m1 ' status beats checked ' $$folder/strip/simulation.log | sed 's/^/       strip: /'; \
	  mkdir -p $$folder/copy; \
	  cp -r $(PROJECT_ROOT)/rtl $$folder/copy/; \
	  if ! patch -s -p1 -d $$folder/copy < $$patch; then \
	    echo "FAIL $$case: the patch does not apply"; exit 1; \
	  fi; \
	  if $(call bench_run,$$folder/copy,$(STRIP_CASE_RTL),$$folder/mutant,$$run); then \
	    echo "FAIL $$case: the bench passed"; exit 1; \
	  fi; \
	  if ! grep -q '^BENCH FAIL' $$folder/mutant/simulation.log; then \
	    tail -3 $$folder/mutant/simulation.log; echo "FAIL $$case: no check of the bench failed"; exit 1; \
	  fi; \
	  echo "ok   $$case, failed as it must:"; \
	  grep -m1 -h '^BENCH FAIL' $$folder/mutant/simulation.log | sed 's/^/       /'; \
	done

# mutants proved equal to the RTL as written, each with a mutant of the same
# line that changes an output, on which its proof must fail: mutant 13 of the
# top's draw in the parser, and mutant 99 of the slice's draw in the slice's
# control under its own assertions on the weight port
MUTANT_PROOF_DIR := $(PROJECT_ROOT)/scripts/mutant_proof
MUTANT_PROOF_BUILD := $(VERIFY_BUILD)/mutant_proof

# $(call mutant_proof,PATCH,TASK,FOLDER,MODULE,RTL FOLDER,JOB): the miter of
# MODULE and its patched copy, in a subshell whose status is the prover's
define mutant_proof
( rm -rf $(3) && mkdir -p $(3)/copy && cp -r $(PROJECT_ROOT)/rtl $(3)/copy/ \
  && patch -s -p1 -d $(3)/copy < $(1) \
  && sed 's/^module $(4)$$/module $(4)_mutant/' $(3)/copy/rtl/$(5)/$(4).sv > $(3)/$(4)_mutant.sv \
  && grep -q '^module $(4)_mutant$$' $(3)/$(4)_mutant.sv \
  && cp $(PROJECT_ROOT)/rtl/common/greip_pkg.sv $(PROJECT_ROOT)/rtl/$(5)/$(4).sv \
    $(MUTANT_PROOF_DIR)/$(6)_miter.sv $(MUTANT_PROOF_DIR)/$(6).sby $(3)/ \
  && cd $(3) && $(VERIFY_CORES) sby -f $(6).sby $(2) > $(2).log 2>&1 )
endef

mutant-proof: $(MUTANT_PROOF_DIR)/parser_queue.patch $(MUTANT_PROOF_DIR)/ctrl_position.patch $(RESET_X_RTL)
	@$(call mutant_proof,$(MUTANT_PROOF_DIR)/parser_queue.patch,prove,$(MUTANT_PROOF_BUILD)/parser_queue,greip_parser,top,parser_queue) \
	  || { tail -5 $(MUTANT_PROOF_BUILD)/parser_queue/prove.log; echo "FAIL mutant 13 not proved equal"; exit 1; }
	@grep -h 'DONE' $(MUTANT_PROOF_BUILD)/parser_queue/prove.log
	@$(call mutant_proof,$(MUTANT_PROOF_DIR)/ctrl_position.patch,prove,$(MUTANT_PROOF_BUILD)/ctrl_position,greip_slice_ctrl,slice,ctrl_position) \
	  || { tail -5 $(MUTANT_PROOF_BUILD)/ctrl_position/prove.log; echo "FAIL slice mutant 99 not proved equal"; exit 1; }
	@grep -h 'DONE' $(MUTANT_PROOF_BUILD)/ctrl_position/prove.log

# $(call mutant_proof_case,NAME,MODULE,RTL FOLDER,JOB): a bad case, on which
# the bounded check must end with a counterexample
define mutant_proof_case
	@$(call mutant_proof,$(PROJECT_ROOT)/tests/cases/mutant_proof/$(1).patch,bmc,$(MUTANT_PROOF_BUILD)/$(1),$(2),$(3),$(4)); status=$$?; \
	  if [ $$status -ne 2 ]; then \
	    tail -5 $(MUTANT_PROOF_BUILD)/$(1)/bmc.log; \
	    echo "FAIL $(1): the prover ended with status $$status, not a counterexample"; exit 1; \
	  fi
	@echo "ok   $(1), failed as it must:"
	@grep -h 'failed assertion' $(MUTANT_PROOF_BUILD)/$(1)/bmc.log | sed 's/^/       /'
endef

mutant-proof-cases: $(wildcard $(PROJECT_ROOT)/tests/cases/mutant_proof/*.patch) $(RESET_X_RTL)
	$(call mutant_proof_case,parser_queue_head,greip_parser,top,parser_queue)
	$(call mutant_proof_case,ctrl_position_set,greip_slice_ctrl,slice,ctrl_position)

# The slice's timing views, corner against corner: each is written in a
# session with its own corner alone, and a fast view with the slow corner's
# clock-to-output would hide hold misses at the top.
VIEWS_CHECK := python3 -B $(PROJECT_ROOT)/scripts/check_views.py
VIEWS_CASES := $(PROJECT_ROOT)/tests/cases/views
VIEWS_BAD_CASES := bad_fast_slow_delays bad_fast_no_output bad_fast_malformed bad_fast_missing
VIEWS_CASES_LOG := $(shell mktemp -u /tmp/views_cases.XXXXXX)

.PHONY: views-check views-check-cases
views-check: $(SLICE_VIEW_LIBERTY)
	$(VIEWS_CHECK) --cell greip_slice $(foreach corner,slow typical fast,--$(corner) $(SLICE_VIEWS)/greip_slice_$(corner).lib)

views-check-cases:
	@$(VIEWS_CHECK) --cell block --slow $(VIEWS_CASES)/good_slow.lib --typical $(VIEWS_CASES)/good_typical.lib \
	  --fast $(VIEWS_CASES)/good_fast.lib > /dev/null || { echo "FAIL good views: the check failed"; exit 1; }
	@echo "ok   good views pass"
	@for case in $(VIEWS_BAD_CASES); do \
	  if $(VIEWS_CHECK) --cell block --slow $(VIEWS_CASES)/good_slow.lib --typical $(VIEWS_CASES)/good_typical.lib \
	      --fast $(VIEWS_CASES)/$$case.lib > $(VIEWS_CASES_LOG) 2>&1; then \
	    echo "FAIL $$case: the check passed"; rm -f $(VIEWS_CASES_LOG); exit 1; \
	  fi; \
	  echo "ok   $$case, failed as it must: $$(grep -m1 '^FAIL' $(VIEWS_CASES_LOG))"; \
	done; rm -f $(VIEWS_CASES_LOG)

# the banked wrappers of the strip configuration against the release
# wrappers, compared on every cycle that returns read data
STRIP_MEMORY_BENCH := $(PROJECT_ROOT)/tests/strip/memory_tb.sv
STRIP_MEMORY_RTL := $(wildcard $(PROJECT_ROOT)/rtl/strip/*.sv)
STRIP_MEMORY_BUILD := $(VERIFY_BUILD)/strip_memory
STRIP_MEMORY_CASES := $(wildcard $(PROJECT_ROOT)/tests/cases/strip_memory/*.patch)

# $(call strip_memory,COPY,FOLDER): the bench and the banked wrappers from
# COPY, the release wrappers renamed, in a subshell whose status is the verdict
define strip_memory
( mkdir -p $(2); \
  for memory in psum feat; do \
    sed "s/^module greip_mem_$$memory /module release_greip_mem_$$memory /" \
      $(PROJECT_ROOT)/rtl/common/greip_mem_$$memory.sv > $(2)/release_greip_mem_$$memory.sv; \
    grep -q "^module release_greip_mem_$$memory " $(2)/release_greip_mem_$$memory.sv || exit 1; \
  done; \
  ( echo $(1)/tests/strip/memory_tb.sv; echo $(2)/release_greip_mem_psum.sv; echo $(2)/release_greip_mem_feat.sv; \
    for file in $(patsubst $(PROJECT_ROOT)/%,$(1)/%,$(STRIP_MEMORY_RTL)) $(RESET_X_MODELS); do echo $$file; done ) > $(2)/files.f; \
  $(VERIFY_CORES) $(call simulate,$(2)/files.f,memory_tb,$(VERIFY_SEED)) > $(2)/simulation.log 2>&1; status=$$?; \
  grep -h '^strip memory\|^STRIP MEMORY' $(2)/simulation.log || tail -5 $(2)/simulation.log; \
  [ $$status -eq 0 ] )
endef

.PHONY: strip-memory-bench strip-memory-cases
strip-memory-bench: $(STRIP_MEMORY_BENCH) $(STRIP_MEMORY_RTL)
	@rm -rf $(STRIP_MEMORY_BUILD)
	@$(call strip_memory,$(PROJECT_ROOT),$(STRIP_MEMORY_BUILD)) || { echo "FAIL strip memory bench"; exit 1; }

# each patch breaks a copy of the banked wrappers or of the bench, which must then fail
STRIP_MEMORY_CASE_BUILD := $(VERIFY_BUILD)/strip_memory_cases

strip-memory-cases: $(STRIP_MEMORY_BENCH) $(STRIP_MEMORY_RTL)
	@rm -rf $(STRIP_MEMORY_CASE_BUILD) && mkdir -p $(STRIP_MEMORY_CASE_BUILD)
	@[ -n "$(STRIP_MEMORY_CASES)" ] || { echo "FAIL no cases in tests/cases/strip_memory"; exit 1; }
	@for patch in $(STRIP_MEMORY_CASES); do \
	  case=$$(basename $$patch .patch); \
	  mkdir -p $(STRIP_MEMORY_CASE_BUILD)/$$case/rtl $(STRIP_MEMORY_CASE_BUILD)/$$case/tests; \
	  cp -r $(PROJECT_ROOT)/rtl/strip $(STRIP_MEMORY_CASE_BUILD)/$$case/rtl/; \
	  cp -r $(PROJECT_ROOT)/tests/strip $(STRIP_MEMORY_CASE_BUILD)/$$case/tests/; \
	  if ! patch -s -p1 -d $(STRIP_MEMORY_CASE_BUILD)/$$case < $$patch; then \
	    echo "FAIL $$case: the patch does not apply"; exit 1; \
	  fi; \
	  if $(call strip_memory,$(STRIP_MEMORY_CASE_BUILD)/$$case,$(STRIP_MEMORY_CASE_BUILD)/$$case/run) \
	    > $(STRIP_MEMORY_CASE_BUILD)/$$case.log 2>&1; then \
	    echo "FAIL $$case: the bench passed"; exit 1; \
	  fi; \
	  echo "ok   $$case, failed as it must:"; \
	  grep -m1 -h '^ERROR\|^FATAL' $(STRIP_MEMORY_CASE_BUILD)/$$case/run/simulation.log | sed 's/^/       /'; \
	done

# the strip outline's tables of the specification, from the core outward
.PHONY: strip-outline
strip-outline:
	python3 $(PROJECT_ROOT)/scripts/strip_outline.py --check

# The east-west wires that cross each x of the placed slice against the M2
# and M4 tracks of the band there. The limit is the share that release 1.x's
# placement reaches at its worst x (0.52), and that layout routed.
STRIP_CROSSINGS := python3 $(PROJECT_ROOT)/scripts/strip_crossings.py
CROSSING_LIMIT := 0.52
CROSSING_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS)

.PHONY: crossings crossings-case
crossings: $(SLICE_RESULTS)/3_place.def
	$(STRIP_CROSSINGS) --def $< --lef $(CROSSING_LEFS) $(SLICE_MEMORY_LEFS) \
	  --limit $(CROSSING_LIMIT) --csv $(SLICE_REPORTS)/3_place_crossings.csv --rst $(SLICE_REPORTS)/3_place_crossings.rst --check

# a memory that leaves a band of 0.08 um under six crossing nets must fail
crossings-case:
	@$(STRIP_CROSSINGS) --def $(PROJECT_ROOT)/tests/cases/crossings/narrow_band.def \
	  --lef $(CROSSING_LEFS) $(ASAP7)/lef/fakeram7_64x21.lef --limit $(CROSSING_LIMIT) --check > /dev/null; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL narrow band: the check exited $$status"; exit 1; fi; \
	echo "ok   narrow band, failed as it must"

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# the ORFS makefile runs every layout step in the place-and-route tool
PNR_EXE := $(LAYPNR)

# hook that keeps a list of nets to a range of routing layers
PNR_NET_LAYERS_HOOK := $(TOOLS_DIR)/net_layers.tcl

# $(call synthesize,TOP,RTL FILES,SDC,LIBERTY FILES,DONT USE,NETLIST,THREADS,BLACK BOXES)
# Registers keep their names and polarity, the scan-ready DFFHQN flops are
# the only ones left to the mapper, and instantiated clock gates stay. The
# netlist is replaced only when its text changes, so that an RTL edit that
# synthesis ignores (an assertion) leaves the layout stages standing.
define synthesize
	mkdir -p $(dir $(6))
	SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS='$(4)' SYNTH_DONT_USE='$(5)' SYNTH_NETLIST='$(6:.v=.new.v)' SYNTH_THREADS='$(7)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_WIRE_RC='$(SYNTH_WIRE_RC)' \
	SYNTH_TIE_HIGH='$(SYNTH_TIE_HIGH)' SYNTH_TIE_LOW='$(SYNTH_TIE_LOW)' SYNTH_BLACKBOXES='$(8)' \
	$(GATESYN) $(TOOLS_DIR)/synth.tcl > $(6:.v=.log) 2>&1 || (tail -20 $(6:.v=.log); false)
	grep -h 'FLOW-040' $(6:.v=.log)
	rm -rf $(6:.v=_stages)
	mv $(6:.v=.new_stages) $(6:.v=_stages)
	if cmp -s $(6:.v=.new.v) $(6); then rm $(6:.v=.new.v); else mv $(6:.v=.new.v) $(6); fi
endef

# $(call simulate,FILE LIST,TOP,SEED): four-state simulation; exits 1 on $error
define simulate
	$(POPPY) sim -f $(1) --top $(2) --seed $(3)
endef

# $(call prove,JOB FILE): equivalence of a netlist to the RTL; only 0 passes
define prove
	$(EQCHECK) --config $(1)
endef

# $(call prove_netlist,TOP,RTL FILES,BOX LIBERTY,NETLIST,STAGES,LIBERTY FILES,FOLDER,LEFT OUT PORT)
# Proves a layout's netlist equal to the RTL with scan_en held low, the scan
# outputs left out of both sides. The checker refuses paths through a link and
# inputs in its own folder, so FOLDER must be a real path and the inputs go one
# folder below it.
define prove_netlist
	rm -rf $(7) && mkdir -p $(7)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) --remove-port $(8) \
	  --findings $(7)/in/ref.found -o $(7)/in/ref.v $(2) > $(7)/ref.log 2>&1
	cp $(4) $(7)/in/net.v
	cp -r $(5) $(7)/in/stages
	( echo "input_paths: ['in/ref.v', 'in/net.v']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(6),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: report.json" ) > $(7)/job.yaml
	cd $(7) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; exit $$status
endef
comma := ,

# the commands named here, so that CI can tell a missing one
.PHONY: tool-names
tool-names:
	@echo $(firstword $(GATESYN)) $(firstword $(LAYPNR)) $(firstword $(POPPY)) $(firstword $(EQCHECK))

# a netlist with the kit's cell models simulates without their timing checks,
# given as the first line of its file list
SIM_NETLIST_OPTIONS := +nospecify

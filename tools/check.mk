# CHECKS BEYOND SIGN-OFF
# The Makefile may include this file ahead of its own variables. Prerequisites that name them are
# therefore expanded a second time, once all makefiles are read, and the default goal stays the
# Makefile's own.
.SECONDEXPANSION:
CHECK_SAVED_GOAL := $(.DEFAULT_GOAL)

EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
GATE_SIM_TOOL := verilator
CHECK_THREADS := 4
CHECK_BUILD := $(shell readlink -f build)
CHECK_DIR := $(CHECK_BUILD)/checks

# The netlist that the simulations read: the placed one, and the routed one once the flow writes it.
NETLIST_STAGE ?= place
CHECK_NETLIST = $(BUILD)/$(NETLIST_STAGE).v
SIM_MODELS := $(wildcard sim/*.sv)

.PHONY: equiv scan-flush scan-flush-bad reset-x reset-x-bad

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so it runs in the resolved
# build folder with every input in in/ below it.
EQUIV_STAGE ?= place
EQUIV_DIR ?= $(CHECK_BUILD)/equiv
EQUIV_NETLIST = $(BUILD)/$(EQUIV_STAGE).v
EQUIV_WALL_S := 240
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# Synthesis is run again with its inner stages, which guide the proof. The stages do not change the
# netlist, and a difference from the flow's netlist is reported.
$(EQUIV_DIR)/in/stages/hints.lec: $$(BUILD)/stamps/synth tools/equiv_synth.tcl
	@rm -rf $(EQUIV_DIR)/in/stages
	@mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/synth
	SYNTH_DIR=$(EQUIV_DIR)/synth EQUIV_STAGES=$(EQUIV_DIR)/in/stages THREADS=$(CHECK_THREADS) \
	  $(SYNTH_TOOL) tools/equiv_synth.tcl > $(EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/synth/$(DESIGN_TOP).v $(SYNTH_NETLIST) || \
	  echo "equiv: note: the netlist of the stages run differs from $(SYNTH_NETLIST); the stages guide less"

# The reference has no scan outputs, which the RTL ties low and the layout drives from the chains.
$(EQUIV_DIR)/in/ref.v: $$(RTL_FILES) tools/check.mk
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --unit-per-file \
	  $(addprefix -G ,$(RTL_PARAMS)) --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
	  -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

$(EQUIV_DIR)/in/net.v: $$(BUILD)/$$(EQUIV_STAGE).odb $$(EQUIV_NETLIST) scripts/drop_ports.py
	@mkdir -p $(@D)
	python3 scripts/drop_ports.py $(EQUIV_NETLIST) $@ --top $(DESIGN_TOP) --port scan_out

# The reference writes x for the arms of unique cases that no value reaches, so such an x may take
# any value. Scan is held off, which leaves the chains out of the proof.
$(EQUIV_DIR)/job.yaml: tools/check.mk
	@mkdir -p $(@D)
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: $(call quoted_list,$(EQUIV_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(CHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: checker.log"; } > $@

equiv: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/stages/hints.lec
	@echo "equiv: $(EQUIV_NETLIST) against the RTL, started $$(date -u +%H:%M:%S)"
	@cd $(EQUIV_DIR) && start=$$(date +%s); \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|differen|undecided|open' run.log | tail -5; \
	  echo "equiv: $$(( $$(date +%s) - start )) s, exit $$status"; \
	  if [ $$status -eq 0 ]; then echo "EQUIV PASS: the $(EQUIV_STAGE) netlist equals the RTL"; \
	  else echo "EQUIV FAIL: exit $$status (1 differs, 2 no answer, 3 to 5 refused or not run); see $(EQUIV_DIR)/run.log"; exit 1; fi

# CELL MODELS
# Zero-delay models of the kit's cells, written from their Liberty views. Clock gates get none there:
# the model in sim/ serves the gate that the RTL names, and the chain trace writes one for every other
# gate that the clock tree puts in.
CELL_MODELS := $(CHECK_DIR)/cells.v

$(CELL_MODELS): tools/check.mk
	@mkdir -p $(@D)
	$(SYNTH_TOOL) models $(addprefix --lib ,$(SLOW_LIBS)) -o $@ > $(CHECK_DIR)/models.log 2>&1 || \
	  { tail -20 $(CHECK_DIR)/models.log; exit 1; }

# SCAN CHAINS
# The chains are traced in the netlist. Their lengths must match the stitching report of global
# placement, and every scan flip-flop must lie on one of them.
SCAN_CHAINS := $(shell sed -n 's/^set scan_chains *\([0-9]*\).*/\1/p' flow/settings.tcl)
SCAN_CUT_CHAIN := 3
SCAN_DIR = $(CHECK_DIR)/scan_$(NETLIST_STAGE)
SCAN_SIM_FLAGS := --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	-j $(CHECK_THREADS) --top-module scan_flush_tb
SCAN_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+1

$(SCAN_DIR)/chains.args: $$(BUILD)/$$(NETLIST_STAGE).odb $$(CHECK_NETLIST) $(CELL_MODELS) $(SIM_MODELS) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --models $(CELL_MODELS) $(SIM_MODELS) --top $(DESIGN_TOP) \
	  --chains $(SCAN_CHAINS) --report $(SCAN_DIR)/chains.tsv --order $(SCAN_DIR)/order.tsv \
	  --plusargs $@.new --stubs $(SCAN_DIR)/stubs.v --cut $(SCAN_CUT_CHAIN) --cut-netlist $(SCAN_DIR)/cut.v \
	  | tee $(SCAN_DIR)/trace.log
	@stitched=$$(sed -n 's/^scan: .* chains of //p' $(BUILD)/logs/global.log | tail -1); \
	  traced=$$(sed -n 's/^scan_chains: .* chains of //p' $(SCAN_DIR)/trace.log); \
	  if [ -z "$$stitched" ]; then echo "scan: no stitching report in $(BUILD)/logs/global.log"; exit 1; fi; \
	  if [ "$$stitched" != "$$traced" ]; then \
	    echo "scan: traced chains ($$traced) differ from the stitching report ($$stitched)"; exit 1; fi
	@mv $@.new $@

$(SCAN_DIR)/good/Vscan_flush_tb: $(SCAN_DIR)/chains.args tests/scan_flush_tb.sv $(SIM_MODELS)
	@echo "scan: building the flush of $(CHECK_NETLIST), started $$(date -u +%H:%M:%S)"
	@cd $(SCAN_DIR) && $(GATE_SIM_TOOL) $(SCAN_SIM_FLAGS) -Mdir good $(CURDIR)/tests/scan_flush_tb.sv \
	  $(CELL_MODELS) stubs.v $(addprefix $(CURDIR)/,$(SIM_MODELS)) $(abspath $(CHECK_NETLIST)) \
	  > build_good.log 2>&1 || { tail -20 build_good.log; exit 1; }

$(SCAN_DIR)/cut/Vscan_flush_tb: $(SCAN_DIR)/chains.args tests/scan_flush_tb.sv $(SIM_MODELS)
	@echo "scan: building the flush of a copy with chain $(SCAN_CUT_CHAIN) cut, started $$(date -u +%H:%M:%S)"
	@cd $(SCAN_DIR) && $(GATE_SIM_TOOL) $(SCAN_SIM_FLAGS) -Mdir cut $(CURDIR)/tests/scan_flush_tb.sv \
	  $(CELL_MODELS) stubs.v $(addprefix $(CURDIR)/,$(SIM_MODELS)) cut.v \
	  > build_cut.log 2>&1 || { tail -20 build_cut.log; exit 1; }

# Both runs take the lengths of the intact netlist, so the cut copy must fail.
scan_flush_run = cd $(SCAN_DIR) && ./$(1)/Vscan_flush_tb $(SCAN_RUN_FLAGS) $$(cat chains.args) > run_$(1).log 2>&1; \
	status=$$?; grep -E '^chain|^SCAN FLUSH' run_$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN FLUSH PASS' run_$(1).log; then \
	  grep -q '^SCAN FLUSH FAIL' run_$(1).log || echo "SCAN FLUSH FAIL: the simulation ended with exit $$status"; exit 1; fi

scan-flush: $(SCAN_DIR)/good/Vscan_flush_tb
	@$(call scan_flush_run,good)

scan-flush-bad: $(SCAN_DIR)/cut/Vscan_flush_tb
	@echo "scan-flush-bad: chain $(SCAN_CUT_CHAIN) is cut, so this flush must fail"
	@$(call scan_flush_run,cut)

# FOUR-STATE RESET
# The simulator runs in four states, so every register and memory starts unknown. The netlist run
# takes its clock gate and physical cell models from the chain trace.
RESET_X_DIR := $(CHECK_DIR)/reset_x
RESET_X_LEVELS ?= rtl netlist
RESET_X_PATCH := tests/cases/reset_x_phase_unreset.patch
RESET_X_FLAGS := --top reset_x_tb --seed 1 --threads 1 --build-threads $(CHECK_THREADS)

reset_x_run = mkdir -p $(RESET_X_DIR) && $(SIM_TOOL) sim $(RESET_X_FLAGS) tests/reset_x_tb.sv $(SIM_MODELS) $(2) \
	> $(RESET_X_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^cycle|^checked|^RESET-X' $(RESET_X_DIR)/$(1).log | sed 's/^/$(1): /'; \
	if [ $$status -ne 0 ] || ! grep -q '^RESET-X PASS' $(RESET_X_DIR)/$(1).log; then \
	  grep -q '^RESET-X FAIL' $(RESET_X_DIR)/$(1).log || echo "$(1): RESET-X FAIL: the simulation ended with exit $$status"; \
	  exit 1; fi

reset-x: $(if $(filter netlist,$(RESET_X_LEVELS)),$(SCAN_DIR)/chains.args)
	@failed=0; \
	  $(if $(filter rtl,$(RESET_X_LEVELS)),( $(call reset_x_run,rtl,$(RTL_FILES)) ) || failed=1;) \
	  $(if $(filter netlist,$(RESET_X_LEVELS)),( $(call reset_x_run,$(NETLIST_STAGE),$(CELL_MODELS) $(SCAN_DIR)/stubs.v $(CHECK_NETLIST)) ) || failed=1;) \
	  if [ $$failed -ne 0 ]; then echo "RESET-X FAIL: $(RESET_X_LEVELS)"; exit 1; fi; \
	  echo "RESET-X PASS: $(RESET_X_LEVELS)"

# A copy of the RTL whose phase flip-flop has lost its reset, which leaves the divided clock unknown.
reset-x-bad: $$(RTL_FILES) $(RESET_X_PATCH)
	@rm -rf $(RESET_X_DIR)/unreset && mkdir -p $(RESET_X_DIR)/unreset/rtl
	@cp $(RTL_FILES) $(RESET_X_DIR)/unreset/rtl/
	@patch -s -d $(RESET_X_DIR)/unreset -p1 < $(RESET_X_PATCH) || { echo "reset-x-bad: the patch does not apply"; exit 2; }
	@echo "reset-x-bad: the phase flip-flop has no reset, so this run must fail"
	@$(call reset_x_run,unreset,$(addprefix $(RESET_X_DIR)/unreset/rtl/,$(notdir $(RTL_FILES))))

.DEFAULT_GOAL := $(CHECK_SAVED_GOAL)

include tools/tools.mk

# DESIGN
DESIGN_TOP := dir_slice
RTL_FILES := rtl/dir_pkg.sv $(filter-out rtl/dir_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_PARAMS :=
THREADS := 8
BUILD := build/flow

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
# All three thresholds at SS: synthesis and repair pick each cell by slack and leakage, so SLVT stays on
# late paths, and the floorplan check holds its share to the limit.
VTS := LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# CONSTRAINTS
FLOW_SDC := constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

export DESIGN_TOP THREADS PLATFORM_DIR SLOW_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS FLOW_SDC
export FLOW_DIR := $(BUILD)
export SYNTH_DIR := $(BUILD)/synth
export SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN_TOP).v
export SYNTH_SDC := $(FLOW_SDC)
export SYNTH_EFFORT := medium
export RTL_FILES RTL_PARAMS

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(SDC_FILES) tools/tools.mk
FLOW_VARS = "$(TOOL_VERSIONS)" "$(THREADS)" "$(PLATFORM_DIR)" "$(VTS)" "$(FLOW_SDC)"

.PHONY: all synth floorplan place place-timing flow-ci check-floorplan check-floorplan-case clean-flow FORCE
.DELETE_ON_ERROR:

all: place

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/power.odb
place: $(BUILD)/place.odb

# CONTENT STAMPS
# A stage runs again only when the content of its inputs or settings changes: each stamp holds their
# sums and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(1); sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage with its log and its time.
define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "$(1): started $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
endef

# SYNTHESIS
$(BUILD)/stamps/synth: $(RTL_FILES) $(SYNTH_SCRIPT) flow/settings.tcl $(SDC_FILES) tools/tools.mk FORCE
	$(call stamp,"$(TOOL_VERSIONS)" "$(RTL_PARAMS)" "$(SYNTH_EFFORT)" "$(VTS)")

$(SYNTH_NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(SYNTH_DIR)
	$(call run_stage,synth,$(SYNTH_RUN))

# FLOORPLAN, POWER GRID AND SCAN
$(BUILD)/stamps/floorplan: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_VARS))

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run_stage,floorplan,$(PNR_RUN) flow/floorplan.tcl)

$(BUILD)/stamps/power: $(BUILD)/floorplan.odb flow/power.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_VARS))

$(BUILD)/power.odb: $(BUILD)/stamps/power
	$(call run_stage,power,$(PNR_RUN) flow/power.tcl)

$(BUILD)/stamps/scan: $(BUILD)/power.odb flow/scan.tcl flow/dft.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_VARS))

$(BUILD)/scan.odb: $(BUILD)/stamps/scan
	$(call run_stage,scan,$(PNR_RUN) flow/scan.tcl)

# PLACEMENT
$(BUILD)/stamps/global: $(BUILD)/scan.odb flow/global.tcl flow/dft.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_VARS))

$(BUILD)/global.odb: $(BUILD)/stamps/global
	$(call run_stage,global,$(PNR_RUN) flow/global.tcl)

$(BUILD)/stamps/place: $(BUILD)/global.odb flow/place.tcl flow/reports.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_VARS))

$(BUILD)/place.odb: $(BUILD)/stamps/place
	$(call run_stage,place,$(PNR_RUN) flow/place.tcl)

# PLACED TIMING BY MODE
$(BUILD)/stamps/timing: $(BUILD)/place.odb flow/timing.tcl flow/reports.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_VARS))

$(BUILD)/timing.ok: $(BUILD)/stamps/timing
	@rm -f $@
	$(call run_stage,timing_func,TIMING_STAGE=place MODE=func FLOW_SDC=constraints/func.sdc $(PNR_RUN) flow/timing.tcl)
	$(call run_stage,timing_shift,TIMING_STAGE=place MODE=shift FLOW_SDC=constraints/shift.sdc $(PNR_RUN) flow/timing.tcl)
	@touch $@

place-timing: $(BUILD)/timing.ok
	@cat $(BUILD)/reports/place_func/units.rpt

# CHECKS
# The flow through global placement, held to its constraints in every mode, its macros, supplies,
# floorplan and chains.
floorplan_check = python3 scripts/check_floorplan.py $(1) --settings flow/settings.tcl \
	--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(BUILD)/stamps/checks: $(BUILD)/global.odb flow/checks.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_VARS))

$(BUILD)/checks.ok: $(BUILD)/stamps/checks
	@rm -f $@
	$(call run_stage,checks_flow,CHECK_STAGE=global $(PNR_RUN) flow/checks.tcl)
	$(call run_stage,checks_func,CHECK_STAGE=global FLOW_SDC=constraints/func.sdc $(PNR_RUN) flow/checks.tcl)
	$(call run_stage,checks_shift,CHECK_STAGE=global FLOW_SDC=constraints/shift.sdc $(PNR_RUN) flow/checks.tcl)
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(BUILD)/logs/*.log; then \
	  echo "constraints name objects that do not exist"; exit 1; fi
	@touch $@

flow-ci: $(BUILD)/checks.ok
	$(call floorplan_check,$(BUILD)/global.def)

check-floorplan: $(BUILD)/place.odb
	$(call floorplan_check,$(BUILD)/place.def)

# The checker must reject a small layout with a wrong macro, a cell in the keep-out and a pin on the
# wrong edge; this target passes only when it does.
check-floorplan-case:
	@if $(call floorplan_check,tests/cases/floorplan_bad.def); then \
	  echo "the floorplan check passed a bad layout"; exit 1; else echo "the floorplan check rejected the bad layout, as it must"; fi

clean-flow:
	rm -rf $(BUILD)

include tools/tools.mk
-include tools/check.mk

# DESIGN
DESIGN_TOP := dir_slice
RTL_FILES := rtl/dir_pkg.sv $(filter-out rtl/dir_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_PARAMS :=
THREADS := 8
BUILD := build/flow
FINAL := $(BUILD)/final
ECO_LEVEL := $(DESIGN_TOP)_eco
ECO_BUILD := build/eco
ECO_FINAL := $(ECO_BUILD)/final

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
# Hold is repaired and judged at FF too, from the clock tree on.
FAST_LIBS := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
# The typical corner serves only the clock-pin slew, which sign-off judges there.
TYP_LIBS := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# CONSTRAINTS
FLOW_SDC := constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

export DESIGN_TOP THREADS PLATFORM_DIR SLOW_LIBS FAST_LIBS TYP_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS FLOW_SDC
export FLOW_DIR := $(BUILD)
export SYNTH_DIR := $(BUILD)/synth
export SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN_TOP).v
export SYNTH_SDC := $(FLOW_SDC)
export SYNTH_EFFORT := medium
export RTL_FILES RTL_PARAMS

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(SDC_FILES) tools/tools.mk
FLOW_VARS = "$(TOOL_VERSIONS)" "$(THREADS)" "$(PLATFORM_DIR)" "$(VTS)" "$(FLOW_SDC)"

.PHONY: all synth floorplan place cts groute route eco final gds place-timing flow-ci check-floorplan \
	check-floorplan-case check-clocks check-clocks-case check-layout macro-margins pin-tables layout-images area-power signoff signoff-iter \
	eco-rev check-eco-layout check-eco-layout-case check-eco-clocks check-eco-clocks-case check-eco-tree \
	check-eco-tree-case signoff-eco-iter handoff check-handoff-case clean-flow FORCE
.DELETE_ON_ERROR:

all: place

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/power.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(FINAL)/$(DESIGN_TOP).def
gds: $(FINAL)/$(DESIGN_TOP).gds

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

# CLOCK TREE AND ROUTING
$(BUILD)/stamps/cts: $(BUILD)/place.odb flow/cts.tcl flow/dft.tcl flow/reports.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_VARS))

$(BUILD)/cts.odb: $(BUILD)/stamps/cts
	$(call run_stage,cts,$(PNR_RUN) flow/cts.tcl)

$(BUILD)/stamps/groute: $(BUILD)/cts.odb flow/groute.tcl flow/reports.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_VARS))

$(BUILD)/groute.odb: $(BUILD)/stamps/groute
	$(call run_stage,groute,$(PNR_RUN) flow/groute.tcl)

$(BUILD)/stamps/route: $(BUILD)/groute.odb flow/route.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_VARS))

$(BUILD)/route.odb: $(BUILD)/stamps/route
	$(call run_stage,route,$(PNR_RUN) flow/route.tcl)

# The last timing misses are repaired on the routed database.
$(BUILD)/stamps/eco: $(BUILD)/route.odb flow/eco.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_VARS))

$(BUILD)/eco.odb: $(BUILD)/stamps/eco
	$(call run_stage,eco,$(PNR_RUN) flow/eco.tcl)

# FINAL LAYOUT
# The routed database as DEF, netlist and parasitics for sign-off, and the GDS merged with the cells'
# layouts. The memories have no layout of their own.
$(BUILD)/stamps/final: $(BUILD)/eco.odb flow/final.tcl flow/reports.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(FLOW_VARS))

$(FINAL)/$(DESIGN_TOP).def: $(BUILD)/stamps/final
	@mkdir -p $(FINAL)
	$(call run_stage,final,FINAL_DIR=$(FINAL) $(PNR_RUN) flow/final.tcl)

GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
merge_gds = QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py \
	-rd def_file=$(1) -rd out=$(2) -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty='fake.*'

$(FINAL)/$(DESIGN_TOP).gds: $(FINAL)/$(DESIGN_TOP).def scripts/merge_gds.py
	$(call run_stage,gds,$(call merge_gds,$(FINAL)/$(DESIGN_TOP).def,$@))

# CLOCKS ON THE ROUTED LAYOUT
# Insertion delay and skew by clock at SS, TT and FF, and clock-pin slew at TT, on the flow's
# extraction; the case run passes limits that the layout cannot meet and must fail.
CLOCK_LIMITS := clk_core:350:80 clk_ctrl:420:80
CLOCK_CASE_LIMITS := clk_core:200:20 clk_ctrl:420:80
CLOCK_SLEW_LIMIT := 60
clock_check = CLOCK_DEF=$(FINAL)/$(DESIGN_TOP).def CLOCK_SPEF=$(FINAL)/$(DESIGN_TOP).spef \
	CLOCK_LIMITS="$(1)" CLOCK_CORNER=$(2) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) $(PNR_RUN) scripts/check_clocks.tcl

check-clocks: $(FINAL)/$(DESIGN_TOP).def
	@mkdir -p $(BUILD)/checks
	@failed=0; for corner in ss tt ff; do \
	  $(call clock_check,$(CLOCK_LIMITS),$$corner) > $(BUILD)/checks/clocks_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(clock |clk_|FAIL|clocks:)' $(BUILD)/checks/clocks_$$corner.log; done; test $$failed -eq 0

check-clocks-case: $(FINAL)/$(DESIGN_TOP).def
	@mkdir -p $(BUILD)/checks
	@if $(call clock_check,$(CLOCK_CASE_LIMITS),ss) > $(BUILD)/checks/clocks_case.log 2>&1; then \
	  echo "the clock check passed limits of $(CLOCK_CASE_LIMITS)"; exit 1; fi
	@grep -E '^(FAIL|Error)' $(BUILD)/checks/clocks_case.log
	@echo "the clock check rejected the tightened limits, as it must"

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

# SIGN-OFF
# The whole flow to GDS, every sign-off check in every mode and corner, then the project's own checks
# on the same layout and the routed netlist. Each own check runs even when an earlier one fails; a
# check whose target does not exist yet fails. The RTL may change while sign-off runs, so the own
# checks keep the built layout (-o) instead of starting the flow again.
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml
SIGNOFF_OUT := build/signoff/$(DESIGN_TOP)
SIGNOFF_CORES := 4                     # memory, not time, bounds a whole run on the shared machine
OWN_CHECKS := check-layout check-clocks scan-flush reset-x
SIGNED_OFF := -o $(BUILD)/stamps/synth -o $(SYNTH_NETLIST) -o $(BUILD)/eco.odb -o $(FINAL)/$(DESIGN_TOP).def \
	NETLIST_STAGE=eco

# The ECO revision follows, with its own configuration and checks. The two whole runs go one after
# the other, because each needs most of the machine's memory.
ECO_OWN_CHECKS := check-eco-layout check-eco-clocks check-eco-tree
ECO_SIGNED_OFF := $(SIGNED_OFF) -o $(ECO_BUILD)/stamps/revision -o $(ECO_FINAL)/$(ECO_LEVEL).def

# Runs sign-off on one configuration ($(1)) into $(2) with its log $(3), then the own checks $(4) under
# the make options $(5), and adds what fails to the shell's list.
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, after a change that moves them.
SIGNOFF_RECORD ?=
signoff_level = echo "signoff $(1): started $$(date -u +%H:%M:%S)"; \
	signoff run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(2) > $(3) 2>&1; \
	status=$$?; tail -60 $(3); echo "signoff $(1): finished $$(date -u +%H:%M:%S)"; \
	test $$status -eq 0 || failed="$$failed $(1)"; \
	for check in $(4); do \
	  if ! $(MAKE) -s -n $$check $(5) > /dev/null 2>&1; then \
	    echo "$$check: no such target, so it did not run"; failed="$$failed $$check"; continue; fi; \
	  $(MAKE) -s $$check $(5) || failed="$$failed $$check"; \
	done;

signoff: $(FINAL)/$(DESIGN_TOP).gds $(ECO_FINAL)/$(ECO_LEVEL).gds
	@failed=""; \
	  $(call signoff_level,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(BUILD)/logs/signoff.log,$(OWN_CHECKS),$(SIGNED_OFF)) \
	  $(call signoff_level,signoff/$(ECO_LEVEL).toml,build/signoff/$(ECO_LEVEL),$(ECO_BUILD)/logs/signoff.log,$(ECO_OWN_CHECKS),$(ECO_SIGNED_OFF)) \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every check passed"

# PICTURES
# The routed layout drawn from its DEF, in full and at about 600 pixels wide.
image = QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	IMAGE_DEF=$(FINAL)/$(DESIGN_TOP).def IMAGE_RESOLUTION=$(1) IMAGE_FILE=$(2) \
	openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/logs/image.log 2>&1

layout-images: $(FINAL)/$(DESIGN_TOP).def
	$(call image,0.15,doc/layout.png)
	$(call image,0.53,doc/layout_small.png)

# Timing, limits and clocks only, between layouts.
signoff-iter: $(FINAL)/$(DESIGN_TOP).gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only slack,electrical,clocks --out build/signoff/iter

# The routed layout held to the floorplan, scan and threshold targets.
# Setup and hold at the memory pins and the memory clock arrivals against the registers' mean, on the
# sign-off run's parasitics, at SS and FF.
macro-margins: $(FINAL)/$(DESIGN_TOP).def
	@for corner in SS FF; do \
	  libs="$(SLOW_LIBS) $(MACRO_LIBS)"; [ $$corner = FF ] && libs="$(FAST_LIBS) $(MACRO_LIBS)"; \
	  MARGIN_DB=$(FINAL)/$(DESIGN_TOP).odb MARGIN_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    MARGIN_SDC=constraints/func.sdc MARGIN_CORNER=$$corner MARGIN_LIBS="$$libs" \
	    $(PNR_RUN) flow/macro_margins.tcl 2>&1 | grep -E "^(corner|setup|hold|macro|register)" || exit 1; \
	done

# Pin tables of both revisions for the integration notes, generated from their routed layouts.
pin-tables: $(FINAL)/$(DESIGN_TOP).def $(ECO_FINAL)/$(ECO_LEVEL).def scripts/pin_table.py
	python3 scripts/pin_table.py $(FINAL)/$(DESIGN_TOP).def --level $(DESIGN_TOP) -o doc/pins_$(DESIGN_TOP).rst
	python3 scripts/pin_table.py $(ECO_FINAL)/$(ECO_LEVEL).def --level $(ECO_LEVEL) -o doc/pins_$(ECO_LEVEL).rst

# Cells, area and power by kind and unit, from the routed netlist and the sign-off run's power and
# timing tables (make signoff first). AREA_POWER_OUT names the report.
AREA_POWER_OUT ?= build/reports/area_power.rst
area-power: $(FINAL)/$(DESIGN_TOP).v scripts/area_power.py
	@mkdir -p $(dir $(AREA_POWER_OUT))
	python3 scripts/area_power.py --netlist $(FINAL)/$(DESIGN_TOP).v --power $(SIGNOFF_OUT)/power/instances.tsv \
	  --timing $(SIGNOFF_OUT)/timing --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $(AREA_POWER_OUT) --tsv $(basename $(AREA_POWER_OUT)).tsv

check-layout: $(FINAL)/$(DESIGN_TOP).def
	$(call floorplan_check,$(FINAL)/$(DESIGN_TOP).def)

# ECO REVISION
# The revision is a script on the routed base database: the data-bank pins move to the north edge and
# their nets are routed again, under the raised mesh budgets. Its stages log into its own folder, so
# that the base's build is only read.
ECO_SDC_FILES := $(wildcard constraints/eco/*.sdc)

define run_eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	@echo "$(1): started $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(ECO_BUILD)/logs/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/logs/times.txt
endef

$(ECO_BUILD)/stamps/revision: $(FINAL)/$(DESIGN_TOP).def flow/eco_revision.tcl $(FLOW_COMMON) $(ECO_SDC_FILES) FORCE
	$(call stamp,$(FLOW_VARS))

$(ECO_FINAL)/$(ECO_LEVEL).def: $(ECO_BUILD)/stamps/revision
	@mkdir -p $(ECO_FINAL)
	$(call run_eco_stage,revision,FLOW_DIR=$(ECO_BUILD) FLOW_SDC=constraints/eco/flow.sdc \
	  ECO_BASE_DB=$(FINAL)/$(DESIGN_TOP).odb ECO_LEVEL=$(ECO_LEVEL) FINAL_DIR=$(ECO_FINAL) $(PNR_RUN) flow/eco_revision.tcl)
	@grep -E '^(pins|revision|routing):' $(ECO_BUILD)/logs/revision.log

$(ECO_FINAL)/$(ECO_LEVEL).gds: $(ECO_FINAL)/$(ECO_LEVEL).def scripts/merge_gds.py
	$(call run_eco_stage,gds,$(call merge_gds,$(ECO_FINAL)/$(ECO_LEVEL).def,$@))

eco-rev: $(ECO_FINAL)/$(ECO_LEVEL).gds

# ECO CHECKS
# The revision's layout is held to the floorplan targets with the data-bank pins on the north edge, and
# the base layout, whose pins are on the east edge, must fail that check.
ECO_PIN_SIDES := bottom {req_* rsp_* inv_* ack_*} left {mem_*} top {dbk_* clk rst_* csr_* scan_* test_mode}
ECO_PIN_ORDER := dbk_cmd_valid $(foreach bit,$(shell seq 23 -1 0),dbk_cmd_data[$(bit)])
eco_layout_check = $(call floorplan_check,$(1)) --limits signoff/$(ECO_LEVEL).limits.toml \
	--set 'pin_sides=$(ECO_PIN_SIDES)' --pin-order $(ECO_PIN_ORDER)

check-eco-layout: $(ECO_FINAL)/$(ECO_LEVEL).def
	$(call eco_layout_check,$<)

check-eco-layout-case: $(FINAL)/$(DESIGN_TOP).def
	@if $(call eco_layout_check,$<); then \
	  echo "the revision's layout check passed the base layout"; exit 1; \
	else echo "the revision's layout check rejected the base layout, as it must"; fi

# Insertion delay, skew and clock-pin slew as for the base, on the revision's layout.
eco_clock_check = CLOCK_DEF=$(ECO_FINAL)/$(ECO_LEVEL).def CLOCK_SPEF=$(ECO_FINAL)/$(ECO_LEVEL).spef \
	CLOCK_LIMITS="$(1)" CLOCK_CORNER=$(2) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) $(PNR_RUN) scripts/check_clocks.tcl

check-eco-clocks: $(ECO_FINAL)/$(ECO_LEVEL).def
	@mkdir -p $(ECO_BUILD)/checks
	@failed=0; for corner in ss tt ff; do \
	  $(call eco_clock_check,$(CLOCK_LIMITS),$$corner) > $(ECO_BUILD)/checks/clocks_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(clock |clk_|FAIL|clocks:)' $(ECO_BUILD)/checks/clocks_$$corner.log; done; test $$failed -eq 0

check-eco-clocks-case: $(ECO_FINAL)/$(ECO_LEVEL).def
	@mkdir -p $(ECO_BUILD)/checks
	@if $(call eco_clock_check,$(CLOCK_CASE_LIMITS),ss) > $(ECO_BUILD)/checks/clocks_case.log 2>&1; then \
	  echo "the clock check passed limits of $(CLOCK_CASE_LIMITS)"; exit 1; fi
	@grep -E '^(FAIL|Error)' $(ECO_BUILD)/checks/clocks_case.log
	@echo "the clock check rejected the tightened limits, as it must"

# The revision's clock tree against the base's, cell for cell and sink for sink, and its added and
# moved standard cells against 2% of the base's. The case pair differs in a clock buffer's place, a
# register's leaf and an added cell.
MACRO_MASTERS := $(basename $(notdir $(MACRO_LEFS)))
CLOCK_PORT := $(shell sed -n 's/^set clock_port *\([^ ]*\).*/\1/p' flow/settings.tcl)
tree_compare = python3 scripts/compare_clock_tree.py $(1) $(2) --clock-port $(CLOCK_PORT) --macros $(MACRO_MASTERS) \
	--max-changed-pct 2.0

check-eco-tree: $(FINAL)/$(DESIGN_TOP).def $(ECO_FINAL)/$(ECO_LEVEL).def
	$(call tree_compare,$(FINAL)/$(DESIGN_TOP).def,$(ECO_FINAL)/$(ECO_LEVEL).def)

check-eco-tree-case:
	@$(call tree_compare,tests/cases/clock_tree_base.def,tests/cases/clock_tree_base.def) > /dev/null || \
	  { echo "the comparison failed a layout against itself"; exit 1; }
	@if $(call tree_compare,tests/cases/clock_tree_base.def,tests/cases/clock_tree_changed.def); then \
	  echo "the comparison passed a changed clock tree"; exit 1; \
	else echo "the comparison rejected the changed clock tree, as it must"; fi

# Timing, limits, clocks and the frozen parts only, between revisions.
signoff-eco-iter: $(ECO_FINAL)/$(ECO_LEVEL).gds
	signoff run signoff/$(ECO_LEVEL).toml -j $(SIGNOFF_CORES) --only slack,electrical,clocks,frozen,placement,routing \
	  --out build/signoff/eco_iter

# HAND-OFF VIEWS
# Each revision's views are built from its final layout into a folder of its own: the GDS, an abstract,
# timing models at SS and FF for each mode, the routed netlist, its parasitics and one constraint file
# for each mode. Each timing model is written in a session of its own.
HANDOFF := build/handoff
HANDOFF_MODES := func shift

# $(1) level, $(2) folder of its final layout, $(3) its constraint folder, $(4) its sign-off configuration
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/$(1).def
	@mkdir -p $$(@D)
	cp $(2)/$(1).v $$@

# The kit has one set of extraction rules, so the parasitics of both corners come from one extraction.
$(HANDOFF)/$(1)/$(1)_ss.spef $(HANDOFF)/$(1)/$(1)_ff.spef: $(2)/$(1).def
	@mkdir -p $$(@D)
	cp $(2)/$(1).spef $$@

$(HANDOFF)/$(1)/$(1).lef: $(2)/$(1).def flow/handoff_abstract.tcl scripts/abstract_lef.py $(4)
	@mkdir -p $$(@D)/logs
	HANDOFF_DB=$(2)/$(1).odb HANDOFF_OUT=$$@.raw HANDOFF_KEEPOUT=$$@.keepout $(PNR_RUN) flow/handoff_abstract.tcl \
	  > $$(@D)/logs/abstract.log 2>&1 || { tail -20 $$(@D)/logs/abstract.log; exit 1; }
	python3 scripts/abstract_lef.py $$@.raw $$@ --config $(4) --keepout $$@.keepout
	@rm $$@.raw $$@.keepout

$(HANDOFF)/$(1)/$(1)_%.sdc: $(2)/$(1).def flow/handoff_sdc.tcl $(3)/%.sdc $(SDC_FILES)
	@mkdir -p $$(@D)/logs
	FLOW_DIR=$(HANDOFF)/$(1) HANDOFF_DB=$(2)/$(1).odb HANDOFF_SPEF=$(2)/$(1).spef HANDOFF_SDC=$(3)/$$*.sdc \
	  HANDOFF_OUT=$$@ $(PNR_RUN) flow/handoff_sdc.tcl > $$(@D)/logs/sdc_$$*.log 2>&1 || { tail -20 $$(@D)/logs/sdc_$$*.log; exit 1; }

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(eval $(call handoff_model,$(1),$(2),$(3),$(mode),$(corner)))))

$(1)_LAYOUT := $(2)/$(1).def
$(1)_VIEWS := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _ss.spef _ff.spef $(HANDOFF_MODES:%=_%.sdc) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode)_ss.lib _$(mode)_ff.lib))
endef

# One timing model: $(1) level, $(2) folder of its final layout, $(3) its constraint folder, $(4) mode,
# $(5) corner
define handoff_model
$(HANDOFF)/$(1)/$(1)_$(4)_$(5).lib: $(2)/$(1).def flow/handoff_model.tcl $(3)/$(4).sdc $(SDC_FILES)
	@mkdir -p $$(@D)/logs
	MODEL_LIBS="$(if $(filter ss,$(5)),$(SLOW_LIBS),$(FAST_LIBS))" HANDOFF_DB=$(2)/$(1).odb \
	  HANDOFF_SPEF=$(2)/$(1).spef HANDOFF_SDC=$(3)/$(4).sdc HANDOFF_LIBRARY=$(1)_$(4)_$(5) HANDOFF_OUT=$$@ \
	  $(PNR_RUN) flow/handoff_model.tcl > $$(@D)/logs/model_$(4)_$(5).log 2>&1 \
	  || { tail -20 $$(@D)/logs/model_$(4)_$(5).log; exit 1; }
endef

$(eval $(call handoff_level,$(DESIGN_TOP),$(FINAL),constraints,$(SIGNOFF_CONFIG)))
$(eval $(call handoff_level,$(ECO_LEVEL),$(ECO_FINAL),constraints/eco,signoff/$(ECO_LEVEL).toml))

# The abstract must leave the layout's keep-out open on every layer that the layout keeps free there.
handoff_check = python3 scripts/check_handoff.py $(1) --lef $(filter %.lef,$(1)) --netlist $(filter %.v,$(1)) \
	--top $(DESIGN_TOP) --layout $(2)

handoff: $($(DESIGN_TOP)_VIEWS) $($(ECO_LEVEL)_VIEWS)
	@failed=""; $(foreach level,$(DESIGN_TOP) $(ECO_LEVEL),echo "$(level):"; \
	  $(call handoff_check,$($(level)_VIEWS),$($(level)_LAYOUT)) || failed="$$failed $(level)";) \
	  if [ -n "$$failed" ]; then echo "handoff: failed:$$failed"; exit 1; fi

# A pair whose abstract lacks two ports and has one of its own, and a model that does not exist. Then a small
# layout's abstract closed over the whole die as the abstract writer leaves it, keep-out included, which must
# fail, after the same abstract with the keep-out open, which must pass.
keepout_case = python3 scripts/check_handoff.py tests/cases/handoff_keepout_$(1).lef tests/cases/handoff_keepout.v \
	--lef tests/cases/handoff_keepout_$(1).lef --netlist tests/cases/handoff_keepout.v --top keepout_case \
	--layout tests/cases/handoff_keepout.def

check-handoff-case:
	@if python3 scripts/check_handoff.py tests/cases/handoff_ports.lef tests/cases/handoff_ports.v \
	    $(HANDOFF)/case/missing.lib --lef tests/cases/handoff_ports.lef --netlist tests/cases/handoff_ports.v \
	    --top port_case; then echo "the hand-off check passed bad views"; exit 1; \
	else echo "the hand-off check rejected the bad views, as it must"; fi
	@$(call keepout_case,open) > /dev/null || \
	  { echo "the hand-off check failed an abstract with the keep-out open"; exit 1; }
	@if $(call keepout_case,closed); then echo "the hand-off check passed an abstract that closes the keep-out"; exit 1; \
	else echo "the hand-off check rejected the abstract that closes the keep-out, as it must"; fi

clean-flow:
	rm -rf $(BUILD)

# MODELS
# The Murphi models of the protocol and of one bank's pipeline, outside CI (about seven minutes).
model:
	$(MAKE) -C model all

# CONTINUOUS INTEGRATION
# The test command: the function checks, the flow through global placement with its own checks, the
# equivalence of that netlist with the RTL, the early sign-off on the placed layout, and the floorplan
# checker's rejection of a bad layout.
CI_OUT := build/signoff
CI_CORES := 8

ci:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-function
	$(MAKE) flow-ci
	$(MAKE) equiv EQUIV_STAGE=global
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --early $(BUILD)/global.def --out $(CI_OUT)/ci-early
	$(MAKE) check-floorplan-case

.PHONY: model ci

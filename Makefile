SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD ?= build
NUM_CORES ?= 8
export NUM_CORES

include flow/kit.mk
include tools/flow.mk

RTL_PACKAGE := rtl/tsr_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

export PLATFORM_DIR PRIMARY_TAG TAP_CELL PORT_BUFFER_CELL SCAN_FLOP_PATTERN CLOCK_GATE_CELL
export TECH_LEF SC_LEF MACRO_LEF_FILES MACRO_LIB_FILES PNR_DONT_USE
export LIB_FILES := $(SLOW_LIB_FILES)

# LEVELS
service_group_BLACKBOXES :=
service_group_RESETS := rst_n
service_group_EQUIV_REMOVE := scan_out
service_group_EQUIV_CONSTANTS := scan_en: 0

froghopper_tsr_BLACKBOXES := service_group
froghopper_tsr_RESETS :=

SYNTH_EFFORT ?= medium
EQUIV_WALL_S ?= 1800
# the specification's limit on SLVT cells per level, percent
SLVT_LIMIT := 25

.PHONY: all lint ci checks test-checks
all: place-service_group

# The models of the macros and the clock gate cell stand in for their Liberty here.
lint:
	verilator --lint-only -Wno-fatal -Irtl $(RTL_FILES) tb/models/*.sv --top-module service_group
	verilator --lint-only -Wno-fatal -Irtl $(RTL_FILES) tb/models/*.sv --top-module froghopper_tsr

define synthesis_rules
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v

$(BUILD)/$(1)/1_synth.v: $(RTL_FILES) constraints/$(1).sdc tools/synth.tcl flow/kit.mk
	$(call synthesize,$(1))
	python3 scripts/cell_share.py --netlist $$@ --report $(BUILD)/$(1)/reports/synth_share.txt \
	    --limit-slvt $(SLVT_LIMIT) $(foreach box,$($(1)_BLACKBOXES),--block $(box)) $(SLOW_LIB_FILES)

$(BUILD)/$(1)/1_synth.v: export DESIGN_NAME = $(1)
$(BUILD)/$(1)/1_synth.v: export VERILOG_FILES = $(RTL_FILES)
$(BUILD)/$(1)/1_synth.v: export SDC_FILE = constraints/$(1).sdc
$(BUILD)/$(1)/1_synth.v: export SDC_DIRS = constraints /opt/signoff
$(BUILD)/$(1)/1_synth.v: export RESULTS_DIR = $(BUILD)/$(1)
$(BUILD)/$(1)/1_synth.v: export REPORTS_DIR = $(BUILD)/$(1)/reports
$(BUILD)/$(1)/1_synth.v: export DONT_USE_CELLS = $(SYNTH_DONT_USE)
$(BUILD)/$(1)/1_synth.v: export SYNTH_RESETS = $($(1)_RESETS)
$(BUILD)/$(1)/1_synth.v: export SYNTH_BLACKBOXES = $($(1)_BLACKBOXES)
$(BUILD)/$(1)/1_synth.v: export SYNTH_EFFORT = $(SYNTH_EFFORT)
endef

define layout_rules
.PHONY: floorplan-$(1) global-place-$(1) place-$(1) equivalence-$(1)
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
global-place-$(1): $(BUILD)/$(1)/3_1_global.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
equivalence-$(1): $(BUILD)/$(1)/3_1_global.proved

$(1)_FLOW_FILES := flow/lib/common.tcl flow/lib/scan.tcl flow/$(1)/setup.tcl flow/$(1)/config.tcl \
    constraints/$(1).sdc

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $$($(1)_FLOW_FILES)
	$(call layout,$(1),2_floorplan,flow/$(1)/floorplan.tcl)

$(BUILD)/$(1)/3_1_global.odb: $(BUILD)/$(1)/2_floorplan.odb flow/$(1)/global_place.tcl $$($(1)_FLOW_FILES)
	$(call layout,$(1),3_1_global,flow/$(1)/global_place.tcl)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_1_global.odb flow/$(1)/detail_place.tcl $$($(1)_FLOW_FILES)
	$(call layout,$(1),3_place,flow/$(1)/detail_place.tcl)

$(BUILD)/$(1)/%.proved: $(BUILD)/$(1)/%.odb tools/equivalence.sh scripts/strip_ports.py
	$(call prove,$(1),$(BUILD)/$(1)/$$*.v,$(BUILD)/$(1)/equivalence_$$*)
	touch $$@

$(BUILD)/$(1)/%.odb: export DESIGN_NAME = $(1)
$(BUILD)/$(1)/%.odb: export LEVEL_DIR = $(BUILD)/$(1)
$(BUILD)/$(1)/%.odb: export SDC_FILE = constraints/$(1).sdc

$(BUILD)/$(1)/%.proved: export VERILOG_FILES = $(RTL_FILES)
$(BUILD)/$(1)/%.proved: export SYNTH_BLACKBOXES = $($(1)_BLACKBOXES)
$(BUILD)/$(1)/%.proved: export SYNTH_HINTS = $(BUILD)/$(1)/1_synth_hints
$(BUILD)/$(1)/%.proved: export EQUIV_REMOVE_PORTS = $($(1)_EQUIV_REMOVE)
$(BUILD)/$(1)/%.proved: export EQUIV_CONSTANTS = $($(1)_EQUIV_CONSTANTS)
$(BUILD)/$(1)/%.proved: export EQUIV_CLOCKS = clk
$(BUILD)/$(1)/%.proved: export EQUIV_WALL_S = $(EQUIV_WALL_S)

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(eval $(call synthesis_rules,service_group))
$(eval $(call synthesis_rules,froghopper_tsr))
$(eval $(call layout_rules,service_group))

# CHECKS
# The partition's flow through placement, its own checks and the equivalence proof
ci: $(BUILD)/service_group/3_place.proved checks test-checks

checks: $(BUILD)/service_group/3_place.odb
	CHECK_LEVEL=service_group CHECK_LAYOUT=$(BUILD)/service_group/3_place.def \
	    openroad -exit -no_init scripts/check_floorplan.tcl
	python3 scripts/cell_share.py --def $(BUILD)/service_group/3_place.def --limit-slvt $(SLVT_LIMIT) $(SLOW_LIB_FILES)

# Each check must fail on the bad inputs kept in tests/cases
test-checks: $(BUILD)/service_group/3_place.odb
	DESIGN_NAME=service_group LEVEL_DIR=$(BUILD)/service_group SDC_FILE=constraints/service_group.sdc \
	    PNR_EXE=$(PNR_EXE) \
	    scripts/test_checks.sh $(BUILD)/service_group/3_place.def $(SLOW_LIB_FILES)

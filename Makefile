SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# No target is intermediate, so no stage's result is deleted. With every target secondary
# instead, make 4.4 rebuilt both levels from synthesis with no prerequisite changed ("unknown
# reasons") once another recipe had run in the same invocation.
.NOTINTERMEDIATE:

BUILD ?= build
NUM_CORES ?= 6
export NUM_CORES

include flow/kit.mk
include tools/flow.mk

# CONTENT STAMPS
# Stages depend on a stamp of each source file rather than on the file. A stamp holds the file's
# hash and is rewritten only when the hash changes, so a touched file or a fresh checkout of the
# same files reruns no stage whose results exist.
content = $(patsubst %,$(BUILD)/stamps/%.sha256,$(1))

$(BUILD)/stamps/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Results of earlier stages count by content too: a stage that is run again and writes the same
# bytes reruns nothing behind it.
built = $(patsubst $(BUILD)/%,$(BUILD)/stamps/built/%.sha256,$(1))

$(BUILD)/stamps/built/%.sha256: $(BUILD)/% FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

RTL_PACKAGE := rtl/tsr_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
# The simulation checks may take another copy of the RTL (release 2.1's patched one).
SIM_RTL_FILES ?= $(RTL_FILES)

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
froghopper_tsr_BLOCK_VIEWS := $(BUILD)/service_group/views/service_group.lef \
    $(BUILD)/service_group/views/service_group_slow.lib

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

$(BUILD)/$(1)/1_synth.v: $(call content,$(RTL_FILES) constraints/$(1).sdc tools/synth.tcl flow/kit.mk)
	$$(call synthesize,$(1))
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

$(1)_FLOW_FILES := $(call content,flow/lib/common.tcl flow/lib/scan.tcl flow/$(1)/setup.tcl \
    flow/$(1)/config.tcl constraints/$(1).sdc flow/kit.mk $(wildcard tools/hooks/*.tcl)) $(call built,$($(1)_BLOCK_VIEWS))

$(BUILD)/$(1)/2_floorplan.odb: $(call built,$(BUILD)/$(1)/1_synth.v) $(call content,flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl) \
    $$($(1)_FLOW_FILES)
	$$(call layout,$(1),2_floorplan,flow/$(1)/floorplan.tcl)

$(BUILD)/$(1)/3_1_global.odb: $(call built,$(BUILD)/$(1)/2_floorplan.odb) $(call content,flow/$(1)/global_place.tcl) $$($(1)_FLOW_FILES)
	$$(call layout,$(1),3_1_global,flow/$(1)/global_place.tcl)

$(BUILD)/$(1)/3_place.odb: $(call built,$(BUILD)/$(1)/3_1_global.odb) $(call content,flow/$(1)/detail_place.tcl flow/lib/spares.tcl) \
    $$($(1)_FLOW_FILES)
	$$(call layout,$(1),3_place,flow/$(1)/detail_place.tcl)

$(BUILD)/$(1)/%.proved: $(BUILD)/$(1)/%.odb $(call content,tools/equivalence.sh scripts/strip_ports.py)
	$$(call prove,$(1),$(BUILD)/$(1)/$$*.v,$(BUILD)/$(1)/equivalence_$$*)
	touch $$@

$(BUILD)/$(1)/%.odb: export DESIGN_NAME = $(1)
$(BUILD)/$(1)/%.odb: export LEVEL_DIR = $(BUILD)/$(1)
$(BUILD)/$(1)/%.odb: export SDC_FILE = constraints/$(1).sdc
$(BUILD)/$(1)/%.odb: export BLOCK_LEF_FILES = $(filter %.lef,$($(1)_BLOCK_VIEWS))
$(BUILD)/$(1)/%.odb: export BLOCK_LIB_FILES = $(filter %.lib,$($(1)_BLOCK_VIEWS))
$(BUILD)/$(1)/%.odb: export LIB_FILES = $(SLOW_LIB_FILES)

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
$(eval $(call layout_rules,froghopper_tsr))

# CLOCK TREE TO GDS
# Stages behind the tree time the slow and the fast corner in one session.
export CORNERS := slow fast
export SLOW_LIB_FILES FAST_LIB_FILES

define routing_rules
.PHONY: cts-$(1) global-route-$(1) route-$(1) final-$(1)
cts-$(1): $(BUILD)/$(1)/4_cts.odb
global-route-$(1): $(BUILD)/$(1)/5_1_grt.odb
route-$(1): $(BUILD)/$(1)/5_2_route.odb
final-$(1): $(BUILD)/$(1)/6_final.gds

$(1)_ROUTE_FILES := $$($(1)_FLOW_FILES) $(call content,flow/lib/clocked.tcl flow/lib/extract.tcl $(wildcard flow/$(1)/clocked.tcl)) \
    $$(call built,$$($(1)_CORNER_VIEWS))

$(BUILD)/$(1)/4_cts.odb: $(call built,$(BUILD)/$(1)/3_place.odb) $(call content,flow/$(1)/cts.tcl) $$($(1)_ROUTE_FILES)
	$$(call layout,$(1),4_cts,flow/$(1)/cts.tcl)

$(BUILD)/$(1)/5_1_grt.odb: $(call built,$(BUILD)/$(1)/4_cts.odb) $(call content,flow/$(1)/global_route.tcl) $$($(1)_ROUTE_FILES)
	$$(call layout,$(1),5_1_grt,flow/$(1)/global_route.tcl)

$(BUILD)/$(1)/5_2_route.odb: $(call built,$(BUILD)/$(1)/5_1_grt.odb) $(call content,flow/$(1)/detail_route.tcl) $$($(1)_ROUTE_FILES)
	$$(call layout,$(1),5_2_route,flow/$(1)/detail_route.tcl)

$(BUILD)/$(1)/6_1_fill.odb: $(call built,$(BUILD)/$(1)/$($(1)_ROUTED).odb) $(call content,flow/$(1)/fill.tcl) $$($(1)_ROUTE_FILES)
	$$(call layout,$(1),6_1_fill,flow/$(1)/fill.tcl)

$(BUILD)/$(1)/6_final.odb: $(call built,$(BUILD)/$(1)/6_1_fill.odb) $(call content,flow/$(1)/final.tcl) $$($(1)_ROUTE_FILES)
	$$(call layout,$(1),6_final,flow/$(1)/final.tcl)

# The technology file names its LEFs from the DEF's folder, or the GDS loses its vias.
$(BUILD)/$(1)/6_final.gds: $(call built,$(BUILD)/$(1)/6_final.odb) $$(call built,$$($(1)_BLOCK_GDS))
	$$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	    --output $(BUILD)/$(1)/klayout.lyt --reference-dir $(BUILD)/$(1) \
	    --lef-files $(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES) $(filter %.lef,$($(1)_BLOCK_VIEWS))
	$$(call run_logged,$(1),6_gds,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz \
	    -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/6_final.def -rd in_files="$(GDS_FILES) $$($(1)_BLOCK_GDS)" \
	    -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd out_file=$$@ \
	    -r $(FLOW_HOME)/util/def2stream.py)
endef

# GDS
# The cells' GDS is merged into the final DEF by the installed flow's KLayout script. The kit
# has no GDS of the fakerams, so their cells stay empty, as in the platform's own flow, and the
# sign-off takes them as black boxes.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*

# The top times each corner with the groups' view of that corner, and its GDS takes in the
# routed groups.
froghopper_tsr_BLOCK_GDS := $(BUILD)/service_group/6_final.gds
froghopper_tsr_CORNER_VIEWS := $(BUILD)/service_group/views/service_group_slow.lib \
    $(BUILD)/service_group/views/service_group_fast.lib
$(BUILD)/froghopper_tsr/%.odb: export BLOCK_SLOW_LIB_FILES = $(BUILD)/service_group/views/service_group_slow.lib
$(BUILD)/froghopper_tsr/%.odb: export BLOCK_FAST_LIB_FILES = $(BUILD)/service_group/views/service_group_fast.lib

# ECO
# Each level's routed database goes through a scripted ECO stage before fill (flow/LEVEL/eco.tcl).
service_group_ROUTED := 5_3_eco
froghopper_tsr_ROUTED := 5_3_eco
define eco_rules
.PHONY: eco-$(1)
eco-$(1): $(BUILD)/$(1)/5_3_eco.odb
$(BUILD)/$(1)/5_3_eco.odb: $(call built,$(BUILD)/$(1)/5_2_route.odb) $(call content,flow/$(1)/eco.tcl) $$($(1)_ROUTE_FILES)
	$$(call layout,$(1),5_3_eco,flow/$(1)/eco.tcl)
endef

$(eval $(call routing_rules,service_group))
$(eval $(call routing_rules,froghopper_tsr))
$(eval $(call eco_rules,service_group))
$(eval $(call eco_rules,froghopper_tsr))

# VIEWS
# Each corner's timing view is written in a session that holds only that corner's Liberty, from
# the constraints without set_driving_cell, which would count the clock port's driver into every
# arc. The views come from the routed level, so their arcs hold its clock tree, and the top's
# views take the groups' views of the same corner. The rule that writes a view reads it back, the
# abstract in the router and the timing view in the timer, against the ports of the final netlist.
VIEW_DIR := $(BUILD)/service_group/views
VIEW_CORNERS := slow fast typical
slow_LIB_FILES := $(SLOW_LIB_FILES)
fast_LIB_FILES := $(FAST_LIB_FILES)
typical_LIB_FILES := $(TYPICAL_LIB_FILES)
READ_SCRIPTS := scripts/handoff_read.tcl scripts/handoff_timing.tcl

# $(call view_blocks,LEVEL,CORNER)
view_blocks = $(if $($(1)_BLACKBOXES),$(VIEW_DIR)/service_group.lef $(VIEW_DIR)/service_group_$(2).lib)

# The top's test_mode is held low by case analysis, and the bridge leaves the listed address
# and protection bits unread (Froghopper-TSR interface, Register interface), so these inputs
# have no arc in its timing views.
froghopper_tsr_UNTIMED := test_mode s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1] \
    s_axi_awprot[0] s_axi_awprot[1] s_axi_awprot[2] s_axi_arprot[0] s_axi_arprot[1] s_axi_arprot[2]

# $(call read_view,LOG_LEVEL,LOG,CHECK,FILE)
read_view = export READ_CHECK=$(3) READ_FILE=$(4); $(call layout,$(1),$(2),scripts/handoff_read.tcl)

define view_rules
.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

$(BUILD)/$(1)/views/$(1).sdc: $(call content,constraints/$(1).sdc)
	mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' constraints/$(1).sdc > $$@

$(1)_VIEW_FILES := $(call built,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.v) $(BUILD)/$(1)/views/$(1).sdc \
    $(call content,flow/$(1)/views.tcl flow/$(1)/config.tcl $(READ_SCRIPTS))

$(BUILD)/$(1)/views/$(1).lef: $$($(1)_VIEW_FILES) $(call built,$(filter %.lef,$(call view_blocks,$(1),slow)))
	$$(call layout,$(1),views_lef,flow/$(1)/views.tcl)
	$$(call read_view,$(1),views_lef_read,lef,$$@)

$(BUILD)/$(1)/views/%: export DESIGN_NAME = $(1)
$(BUILD)/$(1)/views/%: export LEVEL_DIR = $(BUILD)/$(1)
$(BUILD)/$(1)/views/%: export SDC_FILE = $(BUILD)/$(1)/views/$(1).sdc
$(BUILD)/$(1)/views/%: export BLOCK_LEF_FILES = $(filter %.lef,$(call view_blocks,$(1),slow))
$(BUILD)/$(1)/views/%: export BLOCK_LIB_FILES = $(filter %.lib,$(call view_blocks,$(1),slow))
$(BUILD)/$(1)/views/%: export LIB_FILES = $(SLOW_LIB_FILES)
$(BUILD)/$(1)/views/%: export READ_LEVEL = $(1)
$(BUILD)/$(1)/views/%: export READ_PORTS = $(BUILD)/$(1)/6_final.v
$(BUILD)/$(1)/views/%: export READ_LIB_FILES = $(SLOW_LIB_FILES)
$(BUILD)/$(1)/views/%: export READ_UNTIMED = $($(1)_UNTIMED)
$(BUILD)/$(1)/views/$(1).lef: export VIEW = lef
endef

define view_corner
$(BUILD)/$(1)/views/$(1)_$(2).lib: $$($(1)_VIEW_FILES) $(call built,$(BUILD)/$(1)/6_final.spef $(call view_blocks,$(1),$(2)))
	$$(call layout,$(1),views_$(2),flow/$(1)/views.tcl)
	$$(call read_view,$(1),views_$(2)_read,liberty,$$@)

$(BUILD)/$(1)/views/$(1)_$(2).lib: export VIEW = $(2)
$(BUILD)/$(1)/views/$(1)_$(2).lib: export LIB_FILES = $($(2)_LIB_FILES)
$(BUILD)/$(1)/views/$(1)_$(2).lib: export BLOCK_LIB_FILES = $(filter %.lib,$(call view_blocks,$(1),$(2)))
$(BUILD)/$(1)/views/$(1)_$(2).lib: export READ_LIB_FILES = $($(2)_LIB_FILES)
endef

$(eval $(call view_rules,service_group))
$(eval $(call view_rules,froghopper_tsr))
$(foreach level,service_group froghopper_tsr,$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(level),$(corner)))))

# PICTURES
# Drawn from the final DEFs by scripts/layout_image.py, which is their generator.
PYTHON_EXE ?= python3
IMAGE_LEFS := $(addprefix --lef ,$(SC_LEF) $(MACRO_LEF_FILES))

.PHONY: images
images: doc/images/service_group.png doc/images/froghopper_tsr.png

doc/images/service_group.png: $(BUILD)/service_group/6_final.odb $(call content,scripts/layout_image.py)
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_image.py --def $(BUILD)/service_group/6_final.def $(IMAGE_LEFS) $@

# The spare cells are drawn in red over the final layouts.
.PHONY: images-spares
images-spares: doc/images/service_group_spares.png doc/images/froghopper_tsr_spares.png

doc/images/service_group_spares.png: $(BUILD)/service_group/6_final.odb $(call content,scripts/layout_image.py)
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_image.py --def $(BUILD)/service_group/6_final.def $(IMAGE_LEFS) --mark spare_ $@

doc/images/froghopper_tsr_spares.png: $(BUILD)/froghopper_tsr/6_final.odb $(VIEW_DIR)/service_group.lef \
    $(call content,scripts/layout_image.py)
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_image.py --width 300 --def $(BUILD)/froghopper_tsr/6_final.def $(IMAGE_LEFS) \
	    --lef $(VIEW_DIR)/service_group.lef --mark spare_ $@

doc/images/froghopper_tsr.png: $(BUILD)/froghopper_tsr/6_final.odb $(VIEW_DIR)/service_group.lef \
    $(call content,scripts/layout_image.py)
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_image.py --width 200 --def $(BUILD)/froghopper_tsr/6_final.def $(IMAGE_LEFS) \
	    --lef $(VIEW_DIR)/service_group.lef $@

# CHECKS
# The partition's flow through placement, its own checks and the equivalence proof, and the
# top's netlist, which the early sign-off of the top reads. Each stage prints its time.
ci: $(BUILD)/service_group/3_place.proved checks test-checks $(BUILD)/froghopper_tsr/1_synth.v

PARTITION_CHECK_DEF ?= $(BUILD)/service_group/3_place.def
checks: $(BUILD)/service_group/3_place.odb
	CHECK_LEVEL=service_group CHECK_LAYOUT=$(PARTITION_CHECK_DEF) \
	    openroad -exit -no_init scripts/check_floorplan.tcl
	python3 scripts/cell_share.py --def $(PARTITION_CHECK_DEF) --limit-slvt $(SLVT_LIMIT) $(SLOW_LIB_FILES)
	$(call check_spares,service_group,$(PARTITION_CHECK_DEF))

# SPARE CELLS
# The groups and their wiring, and the reach from every register to the nearest spare flop,
# in um along x plus y, which is the plan's figure for each level (Froghopper-TSR plan, Spare
# cells). The placement stage places the groups to the same figures, less a margin. check-spares
# reads the final layouts that exist and rebuilds nothing.
export SPARE_REACH_service_group := 30
export SPARE_REACH_froghopper_tsr := 60
# $(call check_spares,LEVEL,DEF)
check_spares = python3 scripts/check_spares.py --def $(2) --config flow/$(1)/config.tcl \
    --reach $(SPARE_REACH_$(1)) $(addprefix --lef ,$(SC_LEF))

.PHONY: check-spares
check-spares:
	status=0; \
	$(call check_spares,service_group,$(BUILD)/service_group/6_final.def) || status=1; \
	$(call check_spares,froghopper_tsr,$(BUILD)/froghopper_tsr/6_final.def) || status=1; \
	exit $$status

# Each check must fail on the bad inputs kept in tests/cases
test-checks: $(BUILD)/service_group/3_place.odb
	DESIGN_NAME=service_group LEVEL_DIR=$(BUILD)/service_group SDC_FILE=constraints/service_group.sdc \
	    PNR_EXE=$(PNR_EXE) SPARE_CHECK='$(call check_spares,service_group,$$SPARE_LAYOUT)' \
	    scripts/test_checks.sh $(BUILD)/service_group/3_place.def $(SLOW_LIB_FILES)

# The top's group column, channels, chains and layers, and its SLVT share. They read the layout
# that exists and rebuild nothing. Another layout than the final one is given as CHECK_LAYOUT=PATH.
TOP_ABSTRACT := $(BUILD)/service_group/views/service_group.lef
TOP_TESTS := $(BUILD)/topcheck/tests
check_top = CHECK_ABSTRACT=$(TOP_ABSTRACT) openroad -exit -no_init -threads 1 scripts/check_top.tcl
# $(call expect_check_top,LAYOUT,EXIT,LOG)
expect_check_top = code=0; CHECK_LAYOUT=$(1) $(check_top) > $(3) 2>&1 || code=$$?; \
	echo "top check on $(notdir $(1)): exit $$code, expected $(2)"; [ $$code -eq $(2) ]

.PHONY: checks-top test-checks-top
checks-top: CHECK_LAYOUT ?= $(BUILD)/froghopper_tsr/6_final.def
checks-top:
	status=0; \
	CHECK_LAYOUT=$(CHECK_LAYOUT) $(check_top) || status=$$?; \
	python3 scripts/cell_share.py --def $(CHECK_LAYOUT) --limit-slvt $(SLVT_LIMIT) --block service_group \
	    $(SLOW_LIB_FILES) || status=$$(( status > $$? ? status : $$? )); \
	exit $$status

# The top's check must pass the final and the placed layout, and fail on the bad one that
# tests/cases/top_faults.tcl writes, with each line that the script expects.
test-checks-top:
	mkdir -p $(TOP_TESTS)
	FAULT_SOURCE=$(BUILD)/froghopper_tsr/6_final.def FAULT_TARGET=$(TOP_TESTS)/bad.def CHECK_ABSTRACT=$(TOP_ABSTRACT) \
	    openroad -exit -no_init -threads 1 tests/cases/top_faults.tcl > $(TOP_TESTS)/faults.log 2>&1
	$(call expect_check_top,$(BUILD)/froghopper_tsr/6_final.def,0,$(TOP_TESTS)/final.log)
	$(call expect_check_top,$(BUILD)/froghopper_tsr/3_place.def,0,$(TOP_TESTS)/placed.log)
	grep -F "SKIP signal layers: not routed" $(TOP_TESTS)/placed.log
	$(call expect_check_top,$(TOP_TESTS)/bad.def,1,$(TOP_TESTS)/bad.log)
	grep -q '^# expect ' tests/cases/top_faults.tcl
	sed -n 's/^# expect //p' tests/cases/top_faults.tcl | while read -r line; do \
	    grep -qF -- "$$line" $(TOP_TESTS)/bad.log || { echo "no line: $$line"; exit 1; }; done
	$(call expect_check_top,$(TOP_TESTS)/missing.def,2,$(TOP_TESTS)/missing.log)
	python3 tests/cases/spare_faults.py $(BUILD)/froghopper_tsr/6_final.def $(TOP_TESTS)/spares_bad.def
	$(call expect_spares,$(BUILD)/froghopper_tsr/6_final.def,0,$(TOP_TESTS)/spares_final.log)
	$(call expect_spares,$(TOP_TESTS)/spares_bad.def,1,$(TOP_TESTS)/spares_bad.log)
	sed -n 's/^# expect\(-top\)\{0,1\} //p' tests/cases/spare_faults.py | while read -r line; do \
	    grep -qF -- "$$line" $(TOP_TESTS)/spares_bad.log || { echo "no line: $$line"; exit 1; }; done
	$(call expect_spares,$(TOP_TESTS)/missing.def,2,$(TOP_TESTS)/spares_missing.log)

# $(call expect_spares,LAYOUT,EXIT,LOG)
expect_spares = code=0; $(call check_spares,froghopper_tsr,$(1)) > $(3) 2>&1 || code=$$?; \
	echo "spare check on $(notdir $(1)): exit $$code, expected $(2)"; [ $$code -eq $(2) ]

# SIMULATION CHECKS
# Scan shift through every chain of a layout netlist, a four-state reset run of a netlist, and
# the header latency of the RTL. Another netlist than the default is given as NETLIST=PATH.
CHECK_DIR := $(BUILD)/ownchecks
SIMULATE ?= tools/simulate.sh
SIM_THREADS ?= 4
export SIMULATE SIM_THREADS
export PYTHONDONTWRITEBYTECODE := 1
MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

service_group_SCAN_OPTIONS := --hold scan_en=1
service_group_SCAN_NEEDS := $(BUILD)/service_group/3_place.odb
BLOCK_NETLIST ?= $(BUILD)/service_group/3_place.v
froghopper_tsr_SCAN_OPTIONS = --hold scan_en=1 --hold test_mode=1 --block $(BLOCK_NETLIST)
froghopper_tsr_SCAN_NEEDS := $(BUILD)/froghopper_tsr/3_place.odb $(BUILD)/service_group/3_place.odb

# The groups take the reset at their first edge. At the top, egress valid is the last output
# that the specification times after rst_n falls, from the fifth clk edge. ring_out_flit[53]
# is the flit's valid bit. The top runs with the RTL of its groups.
service_group_RESET_OPTIONS := --clock clk=488 --reset rst_n --from-edge 1 --control-bit 'ring_out_flit[53]'
froghopper_tsr_RESET_OPTIONS := --clock clk=488 --clock aclk=976 --reset rst_n --reset aresetn --from-edge 5 \
    $(addprefix --source ,$(filter-out %/froghopper_tsr.sv rtl/froghopper_tsr.sv,$(SIM_RTL_FILES)))

define simulation_rules
.PHONY: scan-sim-$(1) reset-sim-$(1)
scan-sim-$(1): $$(if $$(NETLIST),,$($(1)_SCAN_NEEDS))
	python3 scripts/scan_sim.py --netlist $$(or $$(NETLIST),$(BUILD)/$(1)/3_place.v) --top $(1) \
	    --platform $(PLATFORM_DIR) $(addprefix --model ,$(MACRO_MODELS)) $($(1)_SCAN_OPTIONS) \
	    --work $(CHECK_DIR)/scan_$(1)

reset-sim-$(1): $$(if $$(NETLIST),,$(BUILD)/$(1)/1_synth.v)
	python3 scripts/reset_sim.py --netlist $$(or $$(NETLIST),$(BUILD)/$(1)/1_synth.v) --top $(1) \
	    --platform $(PLATFORM_DIR) $(addprefix --source ,$(MACRO_MODELS)) $($(1)_RESET_OPTIONS) \
	    --work $(CHECK_DIR)/reset_$(1)
endef
$(eval $(call simulation_rules,service_group))
$(eval $(call simulation_rules,froghopper_tsr))

LATENCY_SOURCES = $(SIM_RTL_FILES) $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv tb/tsr_ingress_driver.sv

.PHONY: latency-check sim-checks test-sim-checks
latency-check:
	python3 scripts/header_latency.py --bench tests/header_latency_tb.sv --work $(CHECK_DIR)/latency \
	    $(LATENCY_SOURCES)

sim-checks: scan-sim-service_group reset-sim-service_group reset-sim-froghopper_tsr latency-check

# Each simulation check must fail on the bad inputs kept in tests/cases
test-sim-checks: $(BUILD)/service_group/3_place.odb $(BUILD)/service_group/1_synth.v
	BUILD=$(BUILD) CHECK_DIR=$(CHECK_DIR)/tests MAKE="$(MAKE)" \
	    scripts/test_sim_checks.sh $(BUILD)/service_group/3_place.v $(BUILD)/service_group/1_synth.v

# FLAT TIMING
# Both levels' final netlists are linked into one design, every group instance with the
# partition's netlist, and timed on the parasitics that the sign-off extracted for each level.
# One session for each mode and corner writes build/flat/MODE_CORNER/summary.tsv and its worst
# paths. The sessions read what exists and rebuild nothing. The partition's parasitics must come
# from the same layout as its netlist, or the annotation check stops the run.
FLAT_DIR := $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_TOP_NETLIST ?= $(BUILD)/froghopper_tsr/6_final.v
FLAT_PARTITION_NETLIST ?= $(BUILD)/service_group/6_final.v
FLAT_TOP_SPEF_DIR ?= $(BUILD)/signoff/froghopper_tsr/parasitics
FLAT_PARTITION_SPEF_DIR ?= $(BUILD)/signoff/service_group/parasitics
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_SUMMARIES := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/summary.tsv)
FLAT_BUDGETS := --sdc constraints/service_group.sdc --shift-sdc constraints/service_group.shift.sdc
slow_SPEF := SS
fast_SPEF := FF
export FLAT_THREADS

.PHONY: flat-timing budget-table test-flat-timing $(addprefix flat-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-,$(FLAT_RUNS))
	python3 scripts/budget_table.py --check $(FLAT_BUDGETS) $(FLAT_SUMMARIES)

define flat_rules
flat-$(1)_$(2):
	$$(call flat_time,$(1)_$(2))

flat-$(1)_$(2): export FLAT_MODE = $(1)
flat-$(1)_$(2): export FLAT_CORNER = $(2)
flat-$(1)_$(2): export FLAT_OUT = $(FLAT_DIR)/$(1)_$(2)
flat-$(1)_$(2): export FLAT_SDC = constraints/froghopper_tsr.$(1).sdc
flat-$(1)_$(2): export FLAT_LIB_FILES = $($(2)_LIB_FILES) $(MACRO_LIB_FILES)
flat-$(1)_$(2): export FLAT_TOP_SPEF = $(FLAT_TOP_SPEF_DIR)/$($(2)_SPEF).spef
flat-$(1)_$(2): export FLAT_PARTITION_SPEF = $(FLAT_PARTITION_SPEF_DIR)/$($(2)_SPEF).spef
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_rules,$(mode),$(corner)))))

export FLAT_TOP := froghopper_tsr
export FLAT_PARTITION := service_group
export FLAT_PARTITION_COUNT := 8
export FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST

# The table in doc/budgets.rst is generated from the summaries of the run named by FLAT_RUN, the
# arrivals that the one budget revision used and the flat summaries before it, kept in runs/flat,
# and the budgets before the revision, taken from the commit that last held them.
BUDGETS_BEFORE_COMMIT := f7e0eaf
BUDGETS_BEFORE := $(BUILD)/budgets_before
budget-table:
	mkdir -p $(BUDGETS_BEFORE)
	git show $(BUDGETS_BEFORE_COMMIT):constraints/service_group.sdc > $(BUDGETS_BEFORE)/service_group.sdc
	git show $(BUDGETS_BEFORE_COMMIT):constraints/service_group.shift.sdc > $(BUDGETS_BEFORE)/service_group.shift.sdc
	python3 scripts/budget_table.py $(FLAT_BUDGETS) --run '$(FLAT_RUN)' --rst doc/budgets.rst \
	    --before $(foreach run,$(FLAT_RUNS),runs/flat/14_signoff/$(run).tsv) --before-run 14_signoff \
	    --before-sdc $(BUDGETS_BEFORE)/service_group.sdc --before-shift-sdc $(BUDGETS_BEFORE)/service_group.shift.sdc \
	    --revision $(foreach corner,slow fast,runs/flat/15_group_clock_balance/func_$(corner)_arrivals.tsv) \
	    --revision-run 15_group_clock_balance \
	    --scan-enable $(foreach corner,slow fast,runs/flat/14_signoff/scan_en_$(corner)_arrivals.tsv) \
	    --scan-enable-run 14_signoff $(FLAT_SUMMARIES)

# The flat check must stop on the bad inputs kept in tests/cases
test-flat-timing:
	BUILD=$(BUILD) MAKE="$(MAKE)" FLAT_TOP_SPEF_DIR=$(FLAT_TOP_SPEF_DIR) \
	    FLAT_PARTITION_SPEF_DIR=$(FLAT_PARTITION_SPEF_DIR) scripts/test_flat_timing.sh

# CLOCK TREES
# Skew and insertion delay of each level's routed tree, one session for each level and corner,
# on the final netlists and parasitics that exist. Nothing is rebuilt, and a missing file stops
# the check. The top reads the partition's result of the same corner, so the partition runs
# first. A session exits with 1 when a rule is broken and with 2 when it cannot run.
CLOCK_DIR := $(BUILD)/clockcheck
CLOCK_THREADS ?= 3
CLOCK_CORNERS := slow fast
service_group_CLOCK_LEFS := $(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES)
froghopper_tsr_CLOCK_LEFS := $(service_group_CLOCK_LEFS) $(VIEW_DIR)/service_group.lef
froghopper_tsr_CLOCK_VIEW = $(VIEW_DIR)/service_group_$(1).lib

# $(call clock_tree,LEVEL,CORNER,FOLDER)
clock_tree = CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_PARTITION=service_group CLOCK_PARTITION_COUNT=8 \
    CLOCK_NETLIST=$(BUILD)/$(1)/6_final.v CLOCK_SPEF=$(BUILD)/$(1)/6_final.spef CLOCK_SDC=constraints/$(1).sdc \
    CLOCK_LEF_FILES='$($(1)_CLOCK_LEFS)' \
    CLOCK_LIB_FILES='$($(2)_LIB_FILES) $(MACRO_LIB_FILES) $(call $(1)_CLOCK_VIEW,$(2))' \
    CLOCK_OUT=$(3)/$(1)_$(2).txt CLOCK_PARTITION_RESULT=$(3)/service_group_$(2).txt \
    openroad -threads $(CLOCK_THREADS) -exit -no_init scripts/clock_tree.tcl > $(3)/$(1)_$(2).log 2>&1

# $(call clock_lines,LOG)
clock_lines = grep -E '^(PASS|FAIL|CANNOT RUN|(service_group|froghopper_tsr) (slow|fast) )' $(1) || true

.PHONY: clock-check test-clock-check
clock-check:
	mkdir -p $(CLOCK_DIR)
	worst=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(foreach level,service_group froghopper_tsr, \
	    code=0; $(call clock_tree,$(level),$(corner),$(CLOCK_DIR)) || code=$$?; \
	    $(call clock_lines,$(CLOCK_DIR)/$(level)_$(corner).log); \
	    echo "$(level) $(corner): exit $$code"; [ $$code -le $$worst ] || worst=$$code;)) \
	exit $$worst

# Each case runs one SS session in a folder of its own and must end with the given exit
# status and line.
# $(call clock_expect,NAME,STATUS,LINE,LEVEL,CASE)
CLOCK_TEST_DIR := $(CLOCK_DIR)/tests
clock_expect = code=0; CLOCK_CASE=$(5) $(call clock_tree,$(4),slow,$(CLOCK_TEST_DIR)/$(1)) || code=$$?; \
    log=$(CLOCK_TEST_DIR)/$(1)/$(4)_slow.log; \
    if [ $$code -eq $(2) ] && grep -qF -- '$(3)' $$log; then \
        echo "PASS $(1): exit $$code, $$(grep -F -- '$(3)' $$log | head -1)"; \
    else \
        echo "FAIL $(1): exit $$code, expected $(2) and a line with '$(3)'"; tail -5 $$log; failed=1; \
    fi

# The check must fail on the bad inputs kept in tests/cases, and stop without the partition's
# result. The cases at the top take the partition's result of a clean session.
CLOCK_CASES := group_delay bridge_delay unreached macro_late
test-clock-check:
	rm -rf $(CLOCK_TEST_DIR)
	mkdir -p $(addprefix $(CLOCK_TEST_DIR)/,$(CLOCK_CASES) no_partition)
	$(call clock_tree,service_group,slow,$(CLOCK_TEST_DIR)) || [ $$? -eq 1 ]
	for name in $(CLOCK_CASES); do cp $(CLOCK_TEST_DIR)/service_group_slow.txt $(CLOCK_TEST_DIR)/$$name/; done
	failed=0; \
	$(call clock_expect,group_delay,1,FAIL froghopper_tsr slow u_group_3:,froghopper_tsr,tests/cases/clock_group_delay.tcl); \
	$(call clock_expect,bridge_delay,1,FAIL froghopper_tsr slow bridge:,froghopper_tsr,tests/cases/clock_bridge_delay.tcl); \
	$(call clock_expect,unreached,1,FAIL service_group slow every register clock pin,service_group,tests/cases/clock_unreached.tcl); \
	$(call clock_expect,macro_late,1,FAIL service_group slow macro,service_group,tests/cases/clock_macro_late.tcl); \
	$(call clock_expect,no_partition,2,CANNOT RUN clock tree check: CLOCK_PARTITION_RESULT: cannot read,froghopper_tsr,); \
	exit $$failed

# SLVT SHARE
# Each level's share on its final netlist, which is the figure that the release notes give.
.PHONY: slvt-share
slvt-share:
	@echo "service_group: $(BUILD)/service_group/6_final.v"
	@python3 scripts/cell_share.py --netlist $(BUILD)/service_group/6_final.v --limit-slvt $(SLVT_LIMIT) $(SLOW_LIB_FILES)
	@echo "froghopper_tsr: $(BUILD)/froghopper_tsr/6_final.v"
	@python3 scripts/cell_share.py --netlist $(BUILD)/froghopper_tsr/6_final.v --limit-slvt $(SLVT_LIMIT) \
	    --block service_group $(SLOW_LIB_FILES)

# HOLD BUFFERS
# Each level's hold buffers counted by the pin that their chain ends on, from the final netlists.
# The report stops on a netlist that it cannot read or a buffer that drives nothing.
HOLD_DIR := $(BUILD)/holdbuffers

.PHONY: hold-buffers test-hold-buffers
hold-buffers:
	mkdir -p $(HOLD_DIR)
	python3 scripts/hold_buffers.py --netlist $(BUILD)/service_group/6_final.v --level partition \
	    --list $(HOLD_DIR)/service_group.tsv | tee $(HOLD_DIR)/service_group.txt
	python3 scripts/hold_buffers.py --netlist $(BUILD)/froghopper_tsr/6_final.v --level top \
	    --block service_group=$(BUILD)/service_group/6_final.v \
	    --list $(HOLD_DIR)/froghopper_tsr.tsv | tee $(HOLD_DIR)/froghopper_tsr.txt

test-hold-buffers:
	python3 scripts/hold_buffers.py --netlist tests/cases/hold_buffers_cases.v --level partition \
	    | grep -E '^ +2  scan path, flop to SI$$'
	code=0; python3 scripts/hold_buffers.py --netlist tests/cases/hold_buffers_dangling.v --level partition \
	    > $(BUILD)/hold_buffers_dangling.log 2>&1 || code=$$?; \
	grep -F "hold1 drives nothing" $(BUILD)/hold_buffers_dangling.log && [ $$code -ne 0 ]

# SIGN-OFF
# Rebuilds every level to GDS, signs off the partition before the top (the top's check
# "levels" reads the partition's run), then runs the project's own checks on the results.
# Each step runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: signoff own-checks final-sim-checks
signoff:
	status=0; \
	$(MAKE) final-service_group views-service_group final-froghopper_tsr || status=1; \
	signoff run signoff/service_group.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/froghopper_tsr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The own checks of the final layouts and netlists. None rebuilds a layout stage.
OWN_CHECKS := checks checks-top check-spares final-sim-checks clock-check flat-timing hold-buffers slvt-share
own-checks:
	status=0; \
	for target in $(OWN_CHECKS); do $(MAKE) $$target || { echo "own check $$target failed"; status=1; }; done; \
	exit $$status

FINAL_NETLIST = $(BUILD)/$(1)/6_final.v
final-sim-checks:
	status=0; \
	$(MAKE) scan-sim-service_group NETLIST=$(call FINAL_NETLIST,service_group) || status=1; \
	$(MAKE) scan-sim-froghopper_tsr NETLIST=$(call FINAL_NETLIST,froghopper_tsr) \
	    BLOCK_NETLIST=$(call FINAL_NETLIST,service_group) || status=1; \
	$(MAKE) reset-sim-service_group NETLIST=$(call FINAL_NETLIST,service_group) || status=1; \
	$(MAKE) reset-sim-froghopper_tsr NETLIST=$(call FINAL_NETLIST,froghopper_tsr) || status=1; \
	$(MAKE) latency-check || status=1; \
	exit $$status

# HANDOFF
# Chip integration's views of both levels: the abstract and timing views above, the final GDS,
# the final netlist with and without the cells that hold no logic, the sign-off's extraction at
# each corner, and the constraints of each mode written out as plain SDC. The netlists and the
# SDC come from the final database. The rule that writes a view reads it back, and the GDS is
# read back from the final one. Nothing here rebuilds a layout stage whose inputs are unchanged.
# Where a flow input changed after the finals were made, make rebuilds them first, as for any
# target. To hand off the finals as they are, name them with -o.
HANDOFF_DIR := $(BUILD)/handoff

HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
typical_SPEF := TT
export HANDOFF_CORNERS

# $(call handoff_libs,LEVEL,CORNER)
handoff_libs = $($(2)_LIB_FILES) $(MACRO_LIB_FILES) $(filter %.lib,$(call view_blocks,$(1),$(2)))

froghopper_tsr_GDS_BLOCKS := --block service_group:8

# Each view as FILE:READ_BACK_LOG, for the manifest.
# $(call handoff_views,LEVEL)
handoff_views = $(BUILD)/$(1)/views/$(1).lef:$(BUILD)/$(1)/logs/views_lef_read.log \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib:$(BUILD)/$(1)/logs/views_$(corner)_read.log) \
    $(BUILD)/$(1)/6_final.gds:$(HANDOFF_DIR)/$(1)/logs/gds_read.log \
    $(HANDOFF_DIR)/$(1)/$(1).v:$(HANDOFF_DIR)/$(1)/logs/netlist_read.log \
    $(HANDOFF_DIR)/$(1)/$(1).physical.v:$(HANDOFF_DIR)/$(1)/logs/physical_read.log \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$($(corner)_SPEF).spef:$(HANDOFF_DIR)/$(1)/logs/spef_$($(corner)_SPEF)_read.log) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc:$(HANDOFF_DIR)/$(1)/logs/sdc_$(mode)_read.log) \
    $(HANDOFF_DIR)/$(1)/$(1).spares.tsv:$(HANDOFF_DIR)/$(1)/logs/spares_read.log

define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(filter-out %.gds,$(foreach view,$(call handoff_views,$(1)),$(firstword $(subst :, ,$(view))))) \
    $(HANDOFF_DIR)/$(1)/gds.txt

$(1)_HANDOFF_FILES := $(call built,$(BUILD)/$(1)/6_final.odb $(call view_blocks,$(1),slow)) \
    $(call content,scripts/handoff_write.tcl $(READ_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/config.tcl)

# NETLISTS
$(HANDOFF_DIR)/$(1)/$(1).v: $$($(1)_HANDOFF_FILES)
	$$(call layout,handoff/$(1),netlist,scripts/handoff_write.tcl)
	$$(call read_view,handoff/$(1),netlist_read,netlist,$$@)

$(HANDOFF_DIR)/$(1)/$(1).physical.v: $$($(1)_HANDOFF_FILES)
	$$(call layout,handoff/$(1),physical,scripts/handoff_write.tcl)
	$$(call read_view,handoff/$(1),physical_read,physical,$$@)

$(HANDOFF_DIR)/$(1)/$(1).v: export HANDOFF_VIEW = netlist
$(HANDOFF_DIR)/$(1)/$(1).v: export HANDOFF_OUT = $(HANDOFF_DIR)/$(1)/$(1).v
$(HANDOFF_DIR)/$(1)/$(1).physical.v: export HANDOFF_VIEW = physical
$(HANDOFF_DIR)/$(1)/$(1).physical.v: export HANDOFF_OUT = $(HANDOFF_DIR)/$(1)/$(1).physical.v

# SPARE CELLS
# Name, group, kind, cell, place and clock net of every spare cell, from the final DEF, and
# read back against it.
$(HANDOFF_DIR)/$(1)/$(1).spares.tsv: $(call built,$(BUILD)/$(1)/6_final.odb) $(call content,scripts/spare_list.py)
	mkdir -p $$(@D)
	python3 scripts/spare_list.py --def $(BUILD)/$(1)/6_final.def --out $$@
	$$(call run_logged,handoff/$(1),spares_read,python3 scripts/spare_list.py --def $(BUILD)/$(1)/6_final.def --check $$@)

# GDS
$(HANDOFF_DIR)/$(1)/gds.txt: $(call built,$(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/views/$(1).lef) \
    $(call content,scripts/handoff_gds.py)
	$$(call run_logged,handoff/$(1),gds_read,$$(PYTHON_EXE) scripts/handoff_gds.py --gds $(BUILD)/$(1)/6_final.gds \
	    --top $(1) --lef $(BUILD)/$(1)/views/$(1).lef $($(1)_GDS_BLOCKS))
	grep '^PASS' $(HANDOFF_DIR)/$(1)/logs/gds_read.log > $$@

$(HANDOFF_DIR)/$(1)/%: export DESIGN_NAME = $(1)
$(HANDOFF_DIR)/$(1)/%: export LEVEL_DIR = $(BUILD)/$(1)
$(HANDOFF_DIR)/$(1)/%: export BLOCK_LEF_FILES = $(filter %.lef,$(call view_blocks,$(1),slow))
$(HANDOFF_DIR)/$(1)/%: export READ_LEVEL = $(1)
$(HANDOFF_DIR)/$(1)/%: export READ_LIB_FILES = $(call handoff_libs,$(1),slow)
$(HANDOFF_DIR)/$(1)/%: export READ_LEF_FILES = $(SC_LEF) $(MACRO_LEF_FILES) $(filter %.lef,$(call view_blocks,$(1),slow))
$(HANDOFF_DIR)/$(1)/%: export READ_NETLIST = $(HANDOFF_DIR)/$(1)/$(1).v
$(HANDOFF_DIR)/$(1)/%: export READ_SLACK =
endef

# PARASITICS
# Copies of the sign-off's extraction, which serve every mode, each read back on the netlist.
define handoff_corner
$(HANDOFF_DIR)/$(1)/%: export HANDOFF_LIBS_$(2) = $(call handoff_libs,$(1),$(2))
$(HANDOFF_DIR)/$(1)/%: export HANDOFF_SPEF_$(2) = $(HANDOFF_DIR)/$(1)/$(1)_$($(2)_SPEF).spef

$(HANDOFF_DIR)/$(1)/$(1)_$($(2)_SPEF).spef: $(call built,$(BUILD)/signoff/$(1)/parasitics/$($(2)_SPEF).spef) \
    $(HANDOFF_DIR)/$(1)/$(1).v $$($(1)_HANDOFF_FILES)
	mkdir -p $$(@D)
	cp $(BUILD)/signoff/$(1)/parasitics/$($(2)_SPEF).spef $$@
	$$(call read_view,handoff/$(1),spef_$($(2)_SPEF)_read,spef,$$@)

$(HANDOFF_DIR)/$(1)/$(1)_$($(2)_SPEF).spef: export READ_LIB_FILES = $(call handoff_libs,$(1),$(2))
endef

# CONSTRAINTS
# The session that writes a mode's SDC times it at all three corners and keeps the slack beside
# it. The read-back times the written file on the netlist and must give the same slack.
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: $$($(1)_HANDOFF_FILES) $(call content,constraints/$(1).$(2).sdc constraints/$(1).sdc) \
    $(HANDOFF_DIR)/$(1)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$($(corner)_SPEF).spef) \
    $(call built,$(foreach corner,$(HANDOFF_CORNERS),$(filter %.lib,$(call view_blocks,$(1),$(corner)))))
	$$(call layout,handoff/$(1),sdc_$(2),scripts/handoff_write.tcl)
	$$(call read_view,handoff/$(1),sdc_$(2)_read,sdc,$$@)

$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: export HANDOFF_VIEW = sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: export HANDOFF_OUT = $(HANDOFF_DIR)/$(1)/$(1).$(2).sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: export HANDOFF_SDC = constraints/$(1).$(2).sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: export HANDOFF_SLACK = $(HANDOFF_DIR)/$(1)/$(1).$(2).slack.tsv
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: export READ_SLACK = $(HANDOFF_DIR)/$(1)/$(1).$(2).slack.tsv
endef

$(foreach level,service_group froghopper_tsr,$(eval $(call handoff_rules,$(level))) \
    $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))) \
    $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

.PHONY: handoff
handoff: handoff-service_group handoff-froghopper_tsr
	for view in $(call handoff_views,service_group) $(call handoff_views,froghopper_tsr); do \
	    file=$${view%%:*}; log=$${view#*:}; \
	    line=$$(grep -m1 '^PASS read-back' $$log) || { echo "no read-back line in $$log"; exit 1; }; \
	    printf '%s\t%s\t%s\t%s\n' $$file $$(stat -L -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) "$${line#PASS }"; \
	done > $(HANDOFF_DIR)/manifest.txt
	cut -f1,2,4 $(HANDOFF_DIR)/manifest.txt

# Each read-back must fail on its bad input. tests/cases/handoff_bad_inputs.py writes them from
# the partition's views, and the project's own constraints stand for an SDC that needs the
# sign-off's helper.
HANDOFF_TESTS := $(HANDOFF_DIR)/tests
handoff_read = $(PNR_EXE) -exit scripts/handoff_read.tcl
handoff_gds = $(PYTHON_EXE) scripts/handoff_gds.py --top service_group --lef $(VIEW_DIR)/service_group.lef
# $(call handoff_expect,NAME,LINE,COMMAND)
handoff_expect = code=0; ( $(3) ) > $(HANDOFF_TESTS)/$(1).log 2>&1 || code=$$?; \
    if [ $$code -ne 0 ] && grep -qF -- '$(2)' $(HANDOFF_TESTS)/$(1).log; then \
        echo "PASS $(1): exit $$code, $$(grep -F -- '$(2)' $(HANDOFF_TESTS)/$(1).log | head -1 | cut -c1-160)"; \
    else \
        echo "FAIL $(1): exit $$code, expected a failure with '$(2)'"; tail -5 $(HANDOFF_TESTS)/$(1).log; failed=1; \
    fi

.PHONY: test-handoff
test-handoff: handoff-service_group
	rm -rf $(HANDOFF_TESTS)
	mkdir -p $(HANDOFF_TESTS)
	$(PYTHON_EXE) tests/cases/handoff_bad_inputs.py --out $(HANDOFF_TESTS) --level service_group \
	    --lef $(VIEW_DIR)/service_group.lef --lib $(VIEW_DIR)/service_group_slow.lib \
	    --spef $(HANDOFF_DIR)/service_group/service_group_SS.spef --sdc $(HANDOFF_DIR)/service_group/service_group.func.sdc \
	    --spares $(HANDOFF_DIR)/service_group/service_group.spares.tsv
	failed=0; \
	$(call handoff_expect,lef_truncated,FAIL read-back lef truncated.lef: read_lef,READ_CHECK=lef READ_FILE=$(HANDOFF_TESTS)/truncated.lef $(handoff_read)); \
	$(call handoff_expect,liberty_truncated,FAIL read-back liberty truncated.lib: read_liberty,READ_CHECK=liberty READ_FILE=$(HANDOFF_TESTS)/truncated.lib $(handoff_read)); \
	$(call handoff_expect,liberty_corner,FAIL read-back liberty service_group_slow.lib: nominal voltage,READ_CHECK=liberty READ_FILE=$(VIEW_DIR)/service_group_slow.lib READ_LIB_FILES='$(FAST_LIB_FILES)' $(handoff_read)); \
	$(call handoff_expect,netlist_physical,does not link,READ_CHECK=netlist READ_FILE=$(HANDOFF_DIR)/service_group/service_group.physical.v $(handoff_read)); \
	$(call handoff_expect,physical_without_fill,FAIL read-back physical service_group.v: no fill cells,READ_CHECK=physical READ_FILE=$(HANDOFF_DIR)/service_group/service_group.v $(handoff_read)); \
	$(call handoff_expect,spef_truncated,loaded drivers without parasitics,READ_CHECK=spef READ_FILE=$(HANDOFF_TESTS)/truncated.spef $(handoff_read)); \
	$(call handoff_expect,sdc_with_helper,FAIL read-back sdc service_group.func.sdc: line 1: source is no SDC command,READ_CHECK=sdc READ_FILE=constraints/service_group.func.sdc READ_SLACK=$(HANDOFF_DIR)/service_group/service_group.func.slack.tsv $(handoff_read)); \
	$(call handoff_expect,sdc_no_reference,slacks differ from the writer,READ_CHECK=sdc READ_FILE=$(HANDOFF_TESTS)/no_reference.sdc READ_SLACK=$(HANDOFF_DIR)/service_group/service_group.func.slack.tsv $(handoff_read)); \
	$(call handoff_expect,gds_other_top,expected service_group alone,$(handoff_gds) --gds $(HANDOFF_TESTS)/other_top.gds); \
	$(call handoff_expect,gds_empty_top,has no content,$(handoff_gds) --gds $(HANDOFF_TESTS)/empty_top.gds); \
	$(call handoff_expect,spares_dropped,is in the layout and not in the list,python3 scripts/spare_list.py --def $(BUILD)/service_group/6_final.def --check $(HANDOFF_TESTS)/dropped.spares.tsv); \
	$(call handoff_expect,spares_moved,listed,python3 scripts/spare_list.py --def $(BUILD)/service_group/6_final.def --check $(HANDOFF_TESTS)/moved.spares.tsv); \
	exit $$failed

test-handoff: export DESIGN_NAME = service_group
test-handoff: export LEVEL_DIR = $(BUILD)/service_group
test-handoff: export READ_LEVEL = service_group
test-handoff: export READ_PORTS = $(BUILD)/service_group/6_final.v
test-handoff: export READ_LIB_FILES = $(call handoff_libs,service_group,slow)
test-handoff: export READ_LEF_FILES = $(SC_LEF) $(MACRO_LEF_FILES)
test-handoff: export READ_NETLIST = $(HANDOFF_DIR)/service_group/service_group.v
test-handoff: export READ_UNTIMED =
$(foreach corner,$(HANDOFF_CORNERS),$(eval test-handoff: export HANDOFF_LIBS_$(corner) = $(call handoff_libs,service_group,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval test-handoff: export HANDOFF_SPEF_$(corner) = $(HANDOFF_DIR)/service_group/service_group_$($(corner)_SPEF).spef))

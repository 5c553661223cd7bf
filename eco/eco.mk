# RELEASE 2.1
# Only the Makefile of commit f009de6 (tag v2.1), where the RTL is release 2.0's, includes this
# file. Release 2.2 has the change in its RTL and is laid out again, so the patches do not apply
# on later commits.
# The change of release 2.1 is a patch on release 2.0's RTL and model, and one on its testbench,
# applied in that order to a copy. Release 2.0's sources stay as they are, so every stage above
# still builds release 2.0.
ECO_PATCHES := $(wildcard eco/release_2_1.patch eco/release_2_1_bench.patch)
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_COPIED := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.sv tests/*.sv)

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(call content,$(ECO_PATCHES) $(ECO_COPIED) designs/service_group.json designs/froghopper_tsr.json eco/design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	for level in service_group froghopper_tsr; do \
	    python3 eco/design.py --design designs/$$level.json --copy $(ECO_SRC) \
	        --out $(ECO_SRC)/designs/$$level.json; done
	touch $@

# SYNTHESIS
# The patched RTL is synthesized with release 2.0's script and settings. Equivalence compares
# the ECO's netlist with this one.
ECO_SYNTH := $(ECO_DIR)/service_group/1_synth.v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SRC)/applied $(call content,constraints/service_group.sdc tools/synth.tcl flow/kit.mk)
	$(call synthesize,eco/service_group)

$(ECO_SYNTH): export DESIGN_NAME = service_group
$(ECO_SYNTH): export VERILOG_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH): export SDC_FILE = constraints/service_group.sdc
$(ECO_SYNTH): export SDC_DIRS = constraints /opt/signoff
$(ECO_SYNTH): export RESULTS_DIR = $(ECO_DIR)/service_group
$(ECO_SYNTH): export REPORTS_DIR = $(ECO_DIR)/service_group/reports
$(ECO_SYNTH): export DONT_USE_CELLS = $(SYNTH_DONT_USE)
$(ECO_SYNTH): export SYNTH_RESETS = $(service_group_RESETS)
$(ECO_SYNTH): export SYNTH_BLACKBOXES =
$(ECO_SYNTH): export SYNTH_EFFORT := $(SYNTH_EFFORT)

# LAYOUT
# The ECO's build folder starts as a copy of release 2.0's, stamps included, so that make takes
# every stage up to the routed partition as done. The ECO stage writes the partition's filled
# database there, and every later stage of the flow (final database, extraction, GDS, views,
# the top's GDS, hand-off and own checks) then runs in that folder as it does for release 2.0,
# with BUILD=$(ECO_BUILD). The top's database is taken as it is (make -o), so the top is not
# laid out again.
ECO_BUILD := $(ECO_DIR)/build
ECO_LEVEL := $(ECO_BUILD)/service_group
ECO_FILL := $(ECO_LEVEL)/6_1_fill.odb
ECO_KEEP_TOP := -o $(ECO_BUILD)/froghopper_tsr/6_final.odb
ECO_SCRIPTS := eco/service_group.tcl eco/route.tcl eco/assemble.tcl eco/hold_nets.py eco/splice.py eco/def_nets.py \
    eco/release_nets.py

# The router routes the changed nets among fixed neighbours. It stops when the count of
# violations falls too slowly, so where it leaves some, the next round starts from its wiring,
# with the neighbours that the violations name routed again too.
ECO_ROUTE_ROUNDS := 1 2 3 4

# The stage: the edits on release 2.0's final database, a scratch layout in which only the
# changed nets are left to route, their routing in rounds, and the edited layout with their
# wiring.
$(ECO_FILL): $(call built,$(BUILD)/service_group/6_final.odb $(BUILD)/service_group/6_final.spef $(BUILD)/froghopper_tsr/6_final.odb) \
    $(call content,$(ECO_SCRIPTS) flow/lib/common.tcl flow/lib/clocked.tcl flow/service_group/setup.tcl flow/service_group/config.tcl)
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_BUILD)
	cp -a $(BUILD)/service_group $(BUILD)/froghopper_tsr $(BUILD)/stamps $(ECO_BUILD)/
	rm -f $(ECO_LEVEL)/logs/times.txt $(ECO_BUILD)/froghopper_tsr/logs/times.txt
	$(call layout,eco/build/service_group,6_eco_edit,eco/service_group.tcl)
	cp $(ECO_LEVEL)/6_eco_edited.def $(ECO_LEVEL)/6_eco_spliced.def
	for round in $(ECO_ROUTE_ROUNDS); do \
	    python3 eco/hold_nets.py --def $(ECO_LEVEL)/6_eco_spliced.def --changed $(ECO_LEVEL)/reports/eco_changed_nets.txt \
	        --tech-lef $(TECH_LEF) --out $(ECO_LEVEL)/6_eco_scratch.def; \
	    $(call layout,eco/build/service_group,6_eco_route_$$round,eco/route.tcl); \
	    python3 eco/splice.py --def $(ECO_LEVEL)/6_eco_spliced.def --routed $(ECO_LEVEL)/6_eco_routed.def \
	        --changed $(ECO_LEVEL)/reports/eco_changed_nets.txt --out $(ECO_LEVEL)/6_eco_spliced.def; \
	    [ -s $(ECO_LEVEL)/reports/6_eco_route_drc.rpt ] || break; \
	    [ $$round != $(lastword $(ECO_ROUTE_ROUNDS)) ] || { echo "eco: violations left after the last round"; exit 1; }; \
	    python3 eco/release_nets.py --drc $(ECO_LEVEL)/reports/6_eco_route_drc.rpt \
	        --changed $(ECO_LEVEL)/reports/eco_changed_nets.txt --reasons $(ECO_LEVEL)/reports/eco_nets.tsv || true; \
	done
	$(call layout,eco/build/service_group,6_eco_assemble,eco/assemble.tcl)

$(ECO_FILL): export DESIGN_NAME = service_group
$(ECO_FILL): export LEVEL_DIR = $(ECO_LEVEL)
$(ECO_FILL): export SDC_FILE = constraints/service_group.sdc

.PHONY: eco
eco: $(ECO_FILL) $(ECO_SYNTH)
	$(MAKE) BUILD=$(ECO_BUILD) ECO_INSIDE=1 final-service_group views-service_group
	$(MAKE) BUILD=$(ECO_BUILD) ECO_INSIDE=1 $(ECO_KEEP_TOP) final-froghopper_tsr

# SIGN-OFF
# The partition's ECO is signed off before the top's, whose check "levels" reads its run. Both
# runs write where release 2.0's runs write in the ECO's build folder, so that the own checks
# there (flat timing reads the extraction of both runs) find them.
ECO_SIGNOFF_OUT := $(ECO_BUILD)/signoff

.PHONY: eco-signoff eco-own-checks eco-handoff
eco-signoff:
	status=0; \
	$(MAKE) eco || status=1; \
	signoff run signoff/service_group_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(ECO_SIGNOFF_OUT)/service_group || status=1; \
	signoff run signoff/froghopper_tsr_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(ECO_SIGNOFF_OUT)/froghopper_tsr || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

# Every own check of release 2.0 on the chip with the ECO'd partition, with the patched RTL in
# the simulations. The spare check of the partition takes the stage's list of taken spares, the
# masks are compared with release 2.0's partition, and the top's layout must be release 2.0's
# to the byte. The flat timing's files are named on the command line, because this make exports
# release 2.0's to the one below.
ECO_OWN_CHECKS := checks checks-top final-sim-checks clock-check flat-timing hold-buffers slvt-share

eco-own-checks:
	status=0; \
	$(MAKE) BUILD=$(ECO_BUILD) ECO_INSIDE=1 own-checks OWN_CHECKS='$(ECO_OWN_CHECKS)' \
	    SIM_RTL_FILES='$(ECO_RTL_FILES)' \
	    FLAT_TOP_NETLIST=$(ECO_BUILD)/froghopper_tsr/6_final.v \
	    FLAT_PARTITION_NETLIST=$(ECO_LEVEL)/6_final.v \
	    FLAT_TOP_SPEF_DIR=$(ECO_SIGNOFF_OUT)/froghopper_tsr/parasitics \
	    FLAT_PARTITION_SPEF_DIR=$(ECO_SIGNOFF_OUT)/service_group/parasitics || status=1; \
	$(call check_spares,froghopper_tsr,$(ECO_BUILD)/froghopper_tsr/6_final.def) || status=1; \
	$(MAKE) check-spares-eco mask-diff || status=1; \
	cmp $(BUILD)/froghopper_tsr/6_final.def $(ECO_BUILD)/froghopper_tsr/6_final.def \
	    && echo "top layout: release 2.0's" || { echo "top layout differs from release 2.0's"; status=1; }; \
	exit $$status

# The hand-off views of release 2.1, written and read back in the ECO's build folder.
eco-handoff: $(ECO_FILL)
	$(MAKE) BUILD=$(ECO_BUILD) ECO_INSIDE=1 $(ECO_KEEP_TOP) handoff

# The make that runs in the ECO's build folder hands off that folder's views alone.
ifndef ECO_INSIDE
handoff: eco-handoff
endif

# PICTURE
# Release 2.1's partition with the spares that the ECO took in red, drawn by
# scripts/layout_image.py, which is its generator.
.PHONY: images-eco
images-eco: doc/images/service_group_eco.png

doc/images/service_group_eco.png: $(call content,scripts/layout_image.py)
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_image.py --def $(ECO_LEVEL)/6_final.def $(IMAGE_LEFS) \
	    --mark-list $(ECO_LEVEL)/reports/eco_spares.tsv $@

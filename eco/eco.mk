# RELEASE 1.2
# The change of release 1.2 is a patch on release 1.1's RTL, model and testbench, applied to a
# copy. Release 1.1's sources stay as they are, so every stage above still builds release 1.1.
ECO_PATCH := eco/release_1_2.patch
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_COPIED := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.sv tests/*.sv)

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(call content,$(ECO_PATCH) $(ECO_COPIED) designs/service_group.json designs/froghopper_tsr.json eco/design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	for level in service_group froghopper_tsr; do \
	    python3 eco/design.py --design designs/$$level.json --copy $(ECO_SRC) \
	        --out $(ECO_SRC)/designs/$$level.json; done
	touch $@

# SYNTHESIS
# The patched RTL is synthesized with release 1.1's script and settings.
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
# The ECO's build folder starts as a copy of release 1.1's, stamps included, so that make
# takes every stage up to the routed partition as done. The ECO stage writes the partition's
# filled database there, and every later stage of the flow (extraction, GDS, views, the top's
# GDS, hand-off and own checks) then runs in that folder as it does for release 1.1, with
# BUILD=$(ECO_BUILD). The top's database is taken as it is (make -o), so the top is not laid
# out again.
ECO_BUILD := $(ECO_DIR)/build
ECO_EDITS := $(ECO_DIR)/service_group/edits.tsv
ECO_FILL := $(ECO_BUILD)/service_group/6_1_fill.odb
ECO_KEEP_TOP := -o $(ECO_BUILD)/froghopper_tsr/6_final.odb

# Registers whose next state the change alters: the ring stop's legality and its read data
# (bits 2 to 33 of the flit register, the upper half because it reads 0 at the offset). The
# residence keeps its routed logic, whose inputs move from the count to the count plus offset
# in the ECO stage.
ECO_REGISTERS := 'u_ring\.legal_q\$$.*' 'u_ring\.out_q\[([2-9]|[12]\d|3[0-3])\]\$$.*'

$(ECO_EDITS): $(ECO_SYNTH) $(call built,$(BUILD)/service_group/6_final.v) $(call content,eco/cones.py eco/eco.mk)
	python3 eco/cones.py --routed $(BUILD)/service_group/6_final.v --changed $(ECO_SYNTH) \
	    --registers $(ECO_REGISTERS) --swap DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
	    --keep-out 'u_egress\.u_pcr\.residence\[\d+\]\$$.*' \
	    --liberty $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) --out $@ | tee $(ECO_DIR)/service_group/cones.txt

$(ECO_FILL): $(call built,$(ECO_EDITS) $(BUILD)/service_group/6_final.odb $(BUILD)/froghopper_tsr/6_final.odb) \
    $(call content,eco/service_group.tcl flow/lib/common.tcl flow/lib/clocked.tcl flow/lib/extract.tcl $(wildcard tools/hooks/*.tcl))
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_BUILD)
	cp -a $(BUILD)/service_group $(BUILD)/froghopper_tsr $(BUILD)/stamps $(ECO_BUILD)/
	rm -f $(ECO_BUILD)/service_group/logs/times.txt $(ECO_BUILD)/froghopper_tsr/logs/times.txt
	$(call layout,eco/build/service_group,6_eco,eco/service_group.tcl)

$(ECO_FILL): export DESIGN_NAME = service_group
$(ECO_FILL): export LEVEL_DIR = $(ECO_BUILD)/service_group
$(ECO_FILL): export SDC_FILE = constraints/service_group.sdc
$(ECO_FILL): export ECO_EDITS := $(ECO_EDITS)

.PHONY: eco
eco: $(ECO_FILL)
	$(MAKE) BUILD=$(ECO_BUILD) ECO_INSIDE=1 final-service_group views-service_group
	$(MAKE) BUILD=$(ECO_BUILD) ECO_INSIDE=1 $(ECO_KEEP_TOP) final-froghopper_tsr

# SIGN-OFF
# The partition's ECO is signed off before the top's, whose check "levels" reads its run. Both
# runs write where release 1.1's runs write in the ECO's build folder, so that the own checks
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

# Every own check of release 1.1 on the chip with the ECO'd partition, the floorplan check on
# the partition's routed layout before fill, and the top's layout, which must be release 1.1's
# to the byte. The flat timing's files are named on the command line, because this make exports
# release 1.1's to the one below.
eco-own-checks:
	status=0; \
	$(MAKE) BUILD=$(ECO_BUILD) ECO_INSIDE=1 own-checks SIM_RTL_FILES='$(ECO_RTL_FILES)' \
	    PARTITION_CHECK_DEF=$(ECO_BUILD)/service_group/6_eco_hold.def \
	    FLAT_TOP_NETLIST=$(ECO_BUILD)/froghopper_tsr/6_final.v \
	    FLAT_PARTITION_NETLIST=$(ECO_BUILD)/service_group/6_final.v \
	    FLAT_TOP_SPEF_DIR=$(ECO_SIGNOFF_OUT)/froghopper_tsr/parasitics \
	    FLAT_PARTITION_SPEF_DIR=$(ECO_SIGNOFF_OUT)/service_group/parasitics || status=1; \
	cmp $(BUILD)/froghopper_tsr/6_final.def $(ECO_BUILD)/froghopper_tsr/6_final.def \
	    && echo "top layout: release 1.1's" || { echo "top layout differs from release 1.1's"; status=1; }; \
	exit $$status

# The hand-off views of release 1.2, written and read back in the ECO's build folder.
eco-handoff: $(ECO_FILL)
	$(MAKE) BUILD=$(ECO_BUILD) ECO_INSIDE=1 $(ECO_KEEP_TOP) handoff

# The make that runs in the ECO's build folder hands off that folder's views alone.
ifndef ECO_INSIDE
handoff: eco-handoff
endif

# RELEASE 2.1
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

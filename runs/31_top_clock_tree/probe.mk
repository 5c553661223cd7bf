# SCRATCH RUNS OF THE TOP
# Included after the project's Makefile, with BUILD set to a scratch folder that holds
# froghopper_tsr/3_place.odb and service_group/views, so that the layout rules' exports apply.
PROBE_DIR := $(CURDIR)/runs/31_top_clock_tree
PROBE_STAGE ?= 4_cts
PROBE_OPTIONS ?=
PROBE_SCRIPT ?= measure

.PHONY: probe-tree probe-measure probe-from-def probe-rest

# The flow's tree stage, with PROBE_OPTIONS added to the tree builder's options.
probe-tree: export HOOK_DIR = $(BUILD)/hooks
probe-tree: export PROBE_OPTIONS := $(PROBE_OPTIONS)
probe-tree:
	mkdir -p $(BUILD)/hooks $(BUILD)/froghopper_tsr/logs $(BUILD)/froghopper_tsr/reports
	for hook in $(TOOLS_DIR)/hooks/*.tcl; do ln -sfn $$hook $(BUILD)/hooks/; done
	rm -f $(BUILD)/hooks/tree_options.tcl
	printf 'source %s\nsource %s\n' $(TOOLS_DIR)/hooks/tree_options.tcl $(PROBE_DIR)/tree_options.tcl \
	    > $(BUILD)/hooks/tree_options.tcl
	$(call run_logged,froghopper_tsr,4_cts,$(PNR_EXE) -exit flow/froghopper_tsr/cts.tcl)

probe-tree probe-measure probe-rest: export DESIGN_NAME = froghopper_tsr
probe-tree probe-measure probe-rest: export LEVEL_DIR = $(BUILD)/froghopper_tsr
probe-tree probe-measure probe-rest: export SDC_FILE = constraints/froghopper_tsr.sdc
probe-tree probe-measure probe-rest: export BLOCK_LEF_FILES = $(BUILD)/service_group/views/service_group.lef
probe-tree probe-measure probe-rest: export BLOCK_LIB_FILES = $(BUILD)/service_group/views/service_group_slow.lib
probe-tree probe-measure probe-rest: export BLOCK_SLOW_LIB_FILES = $(BUILD)/service_group/views/service_group_slow.lib
probe-tree probe-measure probe-rest: export BLOCK_FAST_LIB_FILES = $(BUILD)/service_group/views/service_group_fast.lib
probe-tree probe-measure probe-rest: export LIB_FILES = $(SLOW_LIB_FILES)

# Figures of one stage's database from a probe script (measure.tcl: the trees' arrivals and
# shape, on the placement estimate or on a SPEF of the stage).
probe-measure: export PROBE_STAGE := $(PROBE_STAGE)
probe-measure: export PROBE_SPEF := $(PROBE_SPEF)
probe-measure:
	mkdir -p $(BUILD)/froghopper_tsr/logs
	$(PNR_EXE) -exit $(PROBE_DIR)/$(PROBE_SCRIPT).tcl > $(BUILD)/froghopper_tsr/logs/$(PROBE_SCRIPT)_$(PROBE_STAGE).log 2>&1 \
	    || { tail -20 $(BUILD)/froghopper_tsr/logs/$(PROBE_SCRIPT)_$(PROBE_STAGE).log; exit 1; }
	grep '^$(PROBE_SCRIPT) ' $(BUILD)/froghopper_tsr/logs/$(PROBE_SCRIPT)_$(PROBE_STAGE).log

# The placed database again from the DEF, on the views' partition abstract.
probe-from-def:
	mkdir -p $(BUILD)/froghopper_tsr/logs
	$(call run_logged,froghopper_tsr,3_place_from_def,$(PNR_EXE) -exit $(PROBE_DIR)/from_def.tcl)

probe-from-def: export DESIGN_NAME = froghopper_tsr
probe-from-def: export LEVEL_DIR = $(BUILD)/froghopper_tsr
probe-from-def: export BLOCK_LEF_FILES = $(BUILD)/service_group/views/service_group.lef

# The flow's stages behind the tree, to the final database and netlist.
probe-rest:
	$(call run_logged,froghopper_tsr,5_1_grt,$(PNR_EXE) -exit flow/froghopper_tsr/global_route.tcl)
	$(call run_logged,froghopper_tsr,5_2_route,$(PNR_EXE) -exit flow/froghopper_tsr/detail_route.tcl)
	$(call run_logged,froghopper_tsr,5_3_eco,$(PNR_EXE) -exit flow/froghopper_tsr/eco.tcl)
	$(call run_logged,froghopper_tsr,6_1_fill,$(PNR_EXE) -exit flow/froghopper_tsr/fill.tcl)
	$(call run_logged,froghopper_tsr,6_final,$(PNR_EXE) -exit flow/froghopper_tsr/final.tcl)



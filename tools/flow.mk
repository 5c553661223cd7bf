export SYNTH_EXE := gatesyn
export PNR_EXE := laypnr
export EQUIV_EXE := eqcheck

TOOLS_DIR := $(CURDIR)/tools
export HOOK_DIR := $(TOOLS_DIR)/hooks

# Runs a step with its log in build/LEVEL/logs, and shows the end of the log if it fails. The
# step's wall time is printed and kept in build/LEVEL/logs/times.txt.
# $(call run_logged,LEVEL,LOG,COMMAND)
run_logged = mkdir -p $(BUILD)/$(1)/logs && start=$$(date +%s) && \
	{ ( $(3) ) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; } && \
	echo "$(1) $(2): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/times.txt

# $(call synthesize,LEVEL)
synthesize = $(call run_logged,$(1),1_synth,$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl)

# $(call layout,LEVEL,LOG,SCRIPT)
layout = $(call run_logged,$(1),$(2),$(PNR_EXE) -exit $(3))

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through links, so each job runs in
# the real folder with its inputs one level below.
# $(call prove,LEVEL,NETLIST,JOB)
prove = $(call run_logged,$(1),$(notdir $(3)),$(TOOLS_DIR)/equivalence.sh $(1) $(2) $(3))

# FLAT TIMING
# $(call flat_time,LOG)
flat_time = $(call run_logged,flat,$(1),$(PNR_EXE) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl)

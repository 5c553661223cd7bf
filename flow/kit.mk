PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# THRESHOLD FLAVOURS
# The first flavour gives the flip-flops, the clock gates that synthesis adds and the clock tree.
VT_FLAVOURS := LVT RVT SLVT
PRIMARY_VT := $(firstword $(VT_FLAVOURS))
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_TAG := $(call vt_tag,$(PRIMARY_VT))

# STANDARD CELL LIBERTY
corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
SLOW_LIB_FILES := $(foreach vt,$(VT_FLAVOURS),$(call corner_libs,$(vt),SS))
FAST_LIB_FILES := $(foreach vt,$(VT_FLAVOURS),$(call corner_libs,$(vt),FF))
TYPICAL_LIB_FILES := $(foreach vt,$(VT_FLAVOURS),$(call corner_libs,$(vt),TT))

# MACROS
# fakeram views are typical only, so the same file serves every corner.
MACRO_NAMES := fakeram_256x64 fakeram_256x128
MACRO_LIB_FILES := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
MACRO_LEF_FILES := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)

# LEF
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# CELLS BY ROLE
TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
PORT_BUFFER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_TAG)
SCAN_FLOP_PATTERN := SDFHx*_ASAP7_75t_$(PRIMARY_TAG)

# BARRED CELLS
# Small xp and x1p cells are barred to ease congestion, as in the platform's own list.
# DFFHQx4 has no scan twin, and only rising-edge flops without a set or clear are swapped for scan flops.
COMMON_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*DC* \
                   $(foreach vt,$(filter-out $(PRIMARY_VT),$(VT_FLAVOURS)),DFF*_ASAP7_75t_$(call vt_tag,$(vt)) SDF*_ASAP7_75t_$(call vt_tag,$(vt)))
SYNTH_DONT_USE := $(COMMON_DONT_USE) SDF* ICG*
PNR_DONT_USE := $(COMMON_DONT_USE) SDFL* ICG*

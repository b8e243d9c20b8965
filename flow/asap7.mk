# =============================================================================
# asap7.mk : ASAP7 library and technology files
# =============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold flavours, LVT first
VT_TAGS      := L R SL
VT_NAMES     := LVT RVT SLVT

# Standard cells by corner
cell_libs = $(foreach vt,$(VT_NAMES), \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIBS    := $(call cell_libs,SS)
TYP_LIBS     := $(call cell_libs,TT)
FAST_LIBS    := $(call cell_libs,FF)

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Memories (one Liberty view for every corner)
MACROS_pmc_bank  := fakeram_256x128 fakeram7_64x28
MACROS_pmc_xlate := fakeram_256x64
MACROS_pmc_top   :=

macro_lefs = $(foreach m,$(MACROS_$(1)),$(LEF_DIR)/$(m).lef)
macro_libs = $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)

# Cells barred from synthesis and repair. DFFHQx4 and the other flops listed
# have no scan twin, so flops map to DFFHQN and are swapped for SDFH later.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* \
                  DHL* DLL* SDF* ICG*

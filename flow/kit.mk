# ASAP7 views used by both levels

# OpenROAD-flow-scripts, where this machine keeps them unless the environment says otherwise
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

# Liberty by corner, LVT first so that flops and clock cells are LVT
kit_libs = $(foreach vt,LVT SLVT,\
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

MACRO_LIB := $(KIT_LIB_DIR)/fakeregfile_128x64.lib
SLOW_LIBS := $(call kit_libs,SS) $(MACRO_LIB)
TYPICAL_LIBS := $(call kit_libs,TT) $(MACRO_LIB)
FAST_LIBS := $(call kit_libs,FF) $(MACRO_LIB)

TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT_LEF_DIR)/fakeregfile_128x64.lef

# Share of SLVT cells that the Vt mix allows, in percent
SYNTH_SLVT_MAX_PCT := 35

# Synthesis maps to scan-ready LVT flops. DFFHQx4 has no scan twin, and the scan flops are
# swapped in by the flow after the floorplan.
SYNTH_LIBS := $(SLOW_LIBS)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFF*_ASAP7_75t_SL

# Layout keeps the same cells out, and may size the scan flops and clock gates within LVT. The
# weak xp cells stay out but for the HB delay cells, which pad a hold path with one cell where
# it takes five or more buffers.
LAYOUT_WEAK_CELLS := $(foreach prefix,A F HA I M N O X,$(prefix)*xp*_ASAP7*)
LAYOUT_DONT_USE := *x1p*_ASAP7* $(LAYOUT_WEAK_CELLS) DFFHQx4* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL \
  ICG*_ASAP7_75t_SL

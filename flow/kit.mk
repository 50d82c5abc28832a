# ASAP7 KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT
VT_TAGS := L R SL

kit_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SLOW_LIBS := $(call kit_libs,SS)
FAST_LIBS := $(call kit_libs,FF)
TYPICAL_LIBS := $(call kit_libs,TT)

# The memories have one typical view, used at every corner.
MACROS := fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(VT_TAGS:%=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_%_1x_220121a.lef)

# The smallest drive strengths have pins that crowd M1 and M2 access, as in the platform's own setting.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*

export PLATFORM_DIR SLOW_LIBS FAST_LIBS TYPICAL_LIBS MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS DONT_USE

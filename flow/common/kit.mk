# ASAP7 views shared by every level and stage

KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM

# Threshold flavours in use, by file tag; the first one gives flops, ties and taps
export KIT_VT_TAGS ?= L R SL
KIT_PRIMARY_TAG := $(word 1,$(KIT_VT_TAGS))

export KIT_DIR
export KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
export KIT_CELL_LEFS := $(foreach t,$(KIT_VT_TAGS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)

# Liberty by corner (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C)
kit_libs = $(foreach t,$(KIT_VT_TAGS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(t)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(t)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(t)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(t)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(t)VT_$(1)_nldm_220123.lib)
export KIT_LIBS_SS := $(strip $(call kit_libs,SS))
export KIT_LIBS_TT := $(strip $(call kit_libs,TT))
export KIT_LIBS_FF := $(strip $(call kit_libs,FF))
export KIT_DFF_LIB := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(KIT_PRIMARY_TAG)VT_SS_nldm_220123.lib

# Memory macros (typical views only)
export KIT_MACROS := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64
export KIT_MACRO_LEFS := $(foreach m,$(KIT_MACROS),$(KIT_DIR)/lef/$(m).lef)
export KIT_MACRO_LIBS := $(foreach m,$(KIT_MACROS),$(KIT_LIB_DIR)/$(m).lib)

# The memories' Liberty less its internal and leakage power, written at run
# time for sign-off's power and IR (the specified fixed memory power is added
# there as power.macro_mw): make macro-libs, flow/common/macro_lib.py.
MACRO_LIB_DIR := build/macro_libs
MACRO_LIB_COPIES := $(foreach m,$(KIT_MACROS),$(MACRO_LIB_DIR)/$(m).lib)

# Cells kept out of mapping and repair
# DFFHQx4 is the one flop without a scan twin, and the fractional sizes crowd
# the pins. RVT logic is left out as well: given all three flavours, ABC put
# two thirds of the engine's logic in RVT, and its placed paths were 40 to
# 60 ps longer than with LVT and SLVT alone. The clock gate wrapper still
# instantiates the RVT ICG.
export KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

export KIT_SITE := asap7sc7p5t
export KIT_TIE_HIGH := TIEHIx1_ASAP7_75t_$(KIT_PRIMARY_TAG) H
export KIT_TIE_LOW := TIELOx1_ASAP7_75t_$(KIT_PRIMARY_TAG) L
export KIT_BUFFER := BUFx2_ASAP7_75t_$(KIT_PRIMARY_TAG) A Y
export KIT_TAP := TAPCELL_ASAP7_75t_$(KIT_PRIMARY_TAG)
export KIT_SCALE_FF := 3.898
# Placement repeats only with the same thread count, so it is fixed here.
override KIT_THREADS := 8
export KIT_THREADS

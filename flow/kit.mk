# =============================================================================
# kit.mk : ASAP7 views for synthesis and layout
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# -----------------------------------------------------------------------------
# Threshold flavours
# -----------------------------------------------------------------------------
# The first flavour gives flops, clock buffers, ties and taps. SLVT is allowed
# for late paths and its share is held under 25% of the cells.
VT_FLAVOURS  := LVT SLVT
VT_SUFFIX_LVT  := L
VT_SUFFIX_SLVT := SL
PRIMARY_SUFFIX := $(VT_SUFFIX_$(firstword $(VT_FLAVOURS)))

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS      := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_SUFFIX_$(vt))_1x_220121a.lef)
SC_GDS       := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_SUFFIX_$(vt))_220121a.gds)
TRACKS_TCL   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL       := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules
SITE         := asap7sc7p5t
TAP_CELL     := TAPCELL_ASAP7_75t_$(PRIMARY_SUFFIX)

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------
# Corner letters of the Liberty names: SS 0.63 V 100 C, FF 0.77 V 0 C, TT.
cell_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SLOW_LIBS    := $(call cell_libs,SS)
FAST_LIBS    := $(call cell_libs,FF)
TYPICAL_LIBS := $(call cell_libs,TT)

# Kit macros have one typical view, which serves every corner with a 10%
# derate. A level that holds hardened blocks names their views in its settings
# (BLOCK_LEFS, BLOCK_SLOW_LIBS, BLOCK_FAST_LIBS).
MACRO_LEFS    = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(BLOCK_LEFS)
MACRO_LIBS    = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
SLOW_VIEWS    = $(SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
FAST_VIEWS    = $(FAST_LIBS) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)

# -----------------------------------------------------------------------------
# Cells kept out
# -----------------------------------------------------------------------------
# Fractional drives crowd the pins. DFFHQx4 and the falling-edge flops have no
# scan twin, no scan flop has an asynchronous reset, and scan flops come in by
# swap after the floorplan.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* \
                SDF* DHL* DLL* ICGx*DC_*
CLOCK_GATE   := ICGx1_ASAP7_75t_$(PRIMARY_SUFFIX)

export PLATFORM_DIR TECH_LEF TRACKS_TCL RC_TCL RCX_RULES SITE TAP_CELL
export DONT_USE CLOCK_GATE

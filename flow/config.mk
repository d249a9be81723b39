# ============================================================================
# config.mk : ASAP7 platform files and flow settings
# ============================================================================

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR        = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR        = $(PLATFORM_DIR)/lef

TECH_LEF       = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS      = $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS         = fakeram_256x64 fakeram7_64x28 fakeregfile_64x64
MACRO_LEFS     = $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
MACRO_LIBS     = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# LVT first: it gives the flops, clock gates and tie cells
VT_LIST        = LVT RVT SLVT
cell_libs      = $(foreach vt,$(VT_LIST),\
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS      = $(call cell_libs,SS)
TYPICAL_LIBS   = $(call cell_libs,TT)
FAST_LIBS      = $(call cell_libs,FF)
DFF_LIB        = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

TRACKS_TCL     = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL         = $(PLATFORM_DIR)/setRC.tcl

# DFFHQx4 has no scan twin; SDF and ICG cells are placed by the flow only
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SRAM

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
MQ_ENTRIES    ?= 4
CLOCK_PS       = 1219.5
ICG_CELL       = ICGx2_ASAP7_75t_R
GATE_CELL      = ICGx1_ASAP7_75t_R
GATE_MIN_FLOPS = 4
TIE_HI         = TIEHIx1_ASAP7_75t_L H
TIE_LO         = TIELOx1_ASAP7_75t_L L
BUFFER_CELL    = BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Floorplan and pins
# ----------------------------------------------------------------------------
# Outline fixed at the frozen netlist's 52% starting utilization: core 266.544 x 119.88 um,
# die 270.864 x 124.2 um (33,641 um2; the limits hold it at most 33,650 um2).
CORE_WIDTH       = 266.544
CORE_HEIGHT      = 119.88
CORE_MARGIN      = 2.16
BANK_COLUMN      = 10.8
TAG_CHANNEL      = 6.0
MACRO_HALO       = 1.08
RING_CHANNEL_MIN = 20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
THREADS          = 4
TAP_CELL         = TAPCELL_ASAP7_75t_R
TAP_DISTANCE     = 25
PLACE_DENSITY    = 0.62
MIN_LAYER        = M2
MAX_LAYER        = M7
CLOCK_MIN_LAYER  = M4
SCAN_CHAINS      = clk_mon:14 clk_fab:1 clk_apb:1

# ============================================================================
# config.mk : physical flow settings by stage
# ============================================================================

export DESIGN_NAME     = replay_engine
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
export BUILD_DIR       = build
export NUM_THREADS    ?= 4

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
LEF_DIR = $(PLATFORM_DIR)/lef
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF        = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS         = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                         $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS      = $(LEF_DIR)/fakeram_256x64.lef

# Slow corner only: every stage up to placement is timed at SS.
SS_FLAVOURS            = LVT RVT SLVT
export SS_LIB_FILES    = $(foreach vt,$(SS_FLAVOURS), \
                           $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                         $(LIB_DIR)/fakeram_256x64.lib

export SET_RC_TCL      = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS     = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Inputs from synthesis and constraints
# ----------------------------------------------------------------------------
export SYNTH_NETLIST  ?= $(BUILD_DIR)/synth/$(DESIGN_NAME).v
export SDC_FILE       ?= constraints/$(DESIGN_NAME).sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION  = 52
export DIE_ASPECT        = 1.5
export CORE_MARGIN       = 2.16

# Outline fixed at RTL freeze (582 rows, 4,405 sites). A later netlist keeps
# it, and the utilization it gives is checked against CORE_UTILIZATION.
export CORE_ROWS         = 582
export CORE_SITES        = 4405
export SITE              = asap7sc7p5t

export SRAM_MASTER       = fakeram_256x64
export SRAM_HALO         = 2.0
export SRAM_CHANNEL      = 10.0
export SRAM_EDGE_ROWS    = 10
# Edge strips under a soft blockage at global placement (flow/place.tcl)
export SOFT_EDGE_STRIPS  = south
export SRAM_X_PITCH      = 2.7
export SRAM_X_PHASE      = 1.62
export WEST_STRIP_MIN    = 30.0

export TAP_CELL          = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE      = 25
export ROW_MIN_WIDTH     = 14.0

export PIN_HOR_LAYERS    = M4 M6
export PIN_VER_LAYERS    = M5 M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_M6_M7_CUT_PITCH = 0.078
export PDN_M8_M9_CUT_PITCH = 0.114
export M8_RESISTANCE       = 8.4e-3
export M9_RESISTANCE       = 8.9e-3

# The SRAM grid's cut in the core grid reaches SRAM_HALO beside an SRAM
# (where its pins are) and only this far above and below it, so that the
# rows between an SRAM and the core edge keep a whole core M6 pair.
export PDN_SRAM_HALO_Y     = 0.5
# Core M6 pairs sit in the SRAM halo rows of both edge strips, off the two
# cell rows along each core edge, so that a clock trunk cell there has an M6
# track within the reach of its via stack. At 5.3 um the VSS straps of the
# south strip span 3.546 to 3.834 um and those of the north strip 157.246 to
# 157.534 um, VDD 0.384 um above each, clear of the SRAM grid's cut (0.5 um
# from an SRAM) and of the cell rows (2.160 to 2.700, 158.760 to 159.300).
export PDN_M6_PITCH        = 5.3
export PDN_M6_OFFSET       = 1.530

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY     = 0.62
export SCAN_FLOP_MAP     = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export RESET_PORTS       = rst_n reg_rst_n
export SCAN_ENABLE       = scan_en
export SCAN_CHAIN_CLOCKS = clk:7 reg_clk:1
export SCAN_CHAIN_FILE   = $(BUILD_DIR)/place/scan_chains.txt
export SLVT_MAX_PCT      = 35
export CELL_PAD          = 1
export PLACE_SETUP_MARGIN       = 0
export PLACE_MAX_BUFFER_PERCENT = 2
export PLACE_MAX_UTILIZATION    = 70
export TIE_PINS          = TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L
export DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Route estimate
# ----------------------------------------------------------------------------
export MIN_CLOCK_LAYER    = M4
export ROUTING_ADJUSTMENT = 0.25

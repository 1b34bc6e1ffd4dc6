# ==============================================================================
# settings.mk                       Lochsa-SUS flow settings
# ==============================================================================

export DESIGN       = lochsa_sus
export RESULTS      = build/$(DESIGN)
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR             = $(PLATFORM_DIR)/lib/NLDM

# Liberty of one Vt at SS, the corner that closes setup
ss_libs = $(foreach vt,$(1),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

export TECH_LEF   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS  = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEF  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_LIB  = $(LIB_DIR)/fakeram_256x128.lib
export SS_LIBS    = $(call ss_libs,LVT RVT SLVT)
# Wire parasitics fitted to the routed extraction (checks/rc_correlation.tcl)
export RC_TCL     = flow/rc.tcl
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

export FLOW_SDC        = constraints/$(DESIGN)_flow.sdc
export CLOCK_PERIOD_PS = 1250

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_LIBS     = $(call ss_libs,LVT RVT)
export SYNTH_FLOP_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx2* DFFHQNx3* \
                        DFFHQx4* DFFL* DFFASR* DHL* DLL*
export TIE_LO_CELL    = TIELOx1_ASAP7_75t_L
export TIE_HI_CELL    = TIEHIx1_ASAP7_75t_L
export SYNTH_BUFFER   = BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export SITE              = asap7sc7p5t
export CORE_UTILIZATION  = 53
export DIE_ASPECT        = 1.5
export CORE_MARGIN_UM    = 2.16
export BANK_CHANNEL_UM   = 12
export COEF_CHANNEL_UM   = 22
export ROW_END_MIN_UM    = 1.0
export MACRO_HALO_UM     = 0.54
export MOUTH_DEPTH_UM    = 10
export MOUTH_REACH_UM    = 5
export TAP_CELL          = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE_UM   = 25
export SCAN_FLOP_VT      = L
export CLOCK_GATE_VT     = L

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

export SIDE_PIN_LAYERS   = M4 M6
export SOUTH_PIN_LAYER   = M5
export SOUTH_PIN_SPAN_UM = 12
export PORT_BUFFER       = BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export SUPPLY_PIN_LAYER = M9

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# SLVT is left for the repairs after the clock tree
export PLACE_DONT_USE = $(SYNTH_DONT_USE) *_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS  = M4-M7

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAINS      = 32
export SCAN_CHAIN_LIMIT = 500

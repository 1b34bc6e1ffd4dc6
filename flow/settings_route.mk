# ==============================================================================
# settings_route.mk                 Lochsa-SUS clock tree and routing settings
# ==============================================================================

# Liberty of one Vt at FF, the corner that closes hold
ff_libs = $(foreach vt,$(1),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

export FF_LIBS = $(call ff_libs,LVT RVT SLVT)

# SLVT is free from the clock tree on
export ROUTE_DONT_USE = $(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export CTS_ROOT_BUFFER    = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS        = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MACRO_BUFFER   = BUFx8_ASAP7_75t_L
export CTS_WIRE_LAYER     = M5
export CTS_DISTANCE_UM    = 40
export CTS_CLUSTER_SIZE   = 16
export CTS_CLUSTER_DIAMETER_UM = 30
export GATE_GROUP_LIMIT   = 16
export GATE_GROUP_SPAN_UM = 30
export INSERTION_LIMIT_PS = 350

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------

export SETUP_MARGIN_PS     = 0
export HOLD_MARGIN_PS      = 10

# Hold buffers of the ECO took 1.2 ps of setup from one endpoint with no margin
export ECO_SETUP_MARGIN_PS = 5

# The ECO repairs hold on the routed extraction, so it needs only a small
# margin. At the stages' 10 ps it buffered 510 endpoints in run r10, where
# 5_2_route had a few endpoints under zero (-9.3 ps worst, -38.5 ps total).
export ECO_HOLD_MARGIN_PS  = 4

# Slew margin of repair on global routes, in percent of the limit. Global
# routes read 5% of the nets over 150 ps of extracted slew at least 28%
# faster than extracted (run r10, checks/rc_correlation.tcl), through
# detours and via stacks that no wire parasitics model, so the margin
# covers that 5%.
export ROUTE_SLEW_MARGIN_PCT = 30

# Slew margin of the ECO's repair. The ECO times an unchanged net on its
# routed extraction and a net that it changes on global-route estimates. A
# margin sized for the estimates made 723 slew buffers in 427 extracted nets
# at 40% (run r10), where 9 nets were over 90% of the limit. The nets that
# the ECO changes are short, and the next round repairs on their extraction
# while any slew violation is left (eco.tcl).
export ECO_SLEW_MARGIN_PCT = 10

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export GRT_ADJUSTMENT = 0.25

# Pictures are drawn without a display
export QT_QPA_PLATFORM = offscreen

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

export DRT_END_ITERATION = 64
export RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------

# The filler of each row must match its Vt implant
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_FILES  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

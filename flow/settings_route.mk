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

# Slew margin of repair on global routes (global_route, eco), in percent of
# the limit: the scan enable nets of the clock gate copies read about 90 ps
# faster there than extracted, and 95 pins broke the 320 ps limit in run r08
export ROUTE_SLEW_MARGIN_PCT = 25

# Slew margin of the ECO's repair. The ECO times an unchanged net on its
# routed extraction, but a net that it buffers or resizes on global-route
# estimates, which read the scan enable nets about 90 ps (28% of 320 ps)
# faster than extracted; 14 such pins stayed over the limit after the ECO at
# 25% (run r09). The ECO also repairs again on its own extraction while
# any slew violation is left (eco.tcl).
export ECO_SLEW_MARGIN_PCT = 40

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

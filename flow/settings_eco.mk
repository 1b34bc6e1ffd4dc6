# ==============================================================================
# settings_eco.mk                   Lochsa-SUS threshold voltage ECO settings
# ==============================================================================

# Slack that the Vt ECO aims at after the routed ECO (eco_vt.tcl), in ps,
# and its largest number of passes for setup and for hold
export VT_ECO_SETUP_MARGIN_PS = 5
export VT_ECO_HOLD_MARGIN_PS  = 5
export VT_ECO_PASSES          = 50

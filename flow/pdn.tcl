# ==============================================================================
# pdn.tcl                           Power grid from rails to M9 pins
# ==============================================================================

source flow/load.tcl

read_checkpoint 2_2_pins.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Lower straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

# M6 and M8 both run east-west, so sparse M7 straps under the M9 straps
# join them. They take about 7% of the M7 tracks from signals.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.456 -pitch 16.00 -offset 2.528

# Upper straps, power only
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.400 -pitch 16.20 -offset 2.00
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.400 -pitch 16.00 -offset 2.00

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing above M6: V6 and V7
# need a cut pitch of 78 nm and V8 one of 114 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# M5 straps cross the macros' M4 supply stripes and join the M6 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.00
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_checkpoint 2_3_pdn.odb

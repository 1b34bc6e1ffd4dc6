# ==============================================================================
# rc.tcl                            Wire parasitics from placement to global route
# ==============================================================================

# Units are those of the Liberty: kohm per um, fF per um and kohm per via.
# Unless noted, each figure comes from the extraction of run r10's detailed route
# (5_2_route.spef, rcx_patterns.rules), fitted by least squares over the
# routed length per layer and the vias per cut layer of 118,883 nets
# (checks/rc_correlation.tcl prints the fit).

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# M2 and M3 carry 15.5 ohm/um above their fitted 29.7 and 31.3 ohm/um. The
# detailed route climbs between M2, M3 and M4 about once per um along long
# trunks, so on the paths to the farthest load of the 47 clock gate scan
# enable nets it has 2,890 vias where the global route has 774. The missing
# 31.8 kohm, spread over the 2,050 um of those paths that the global route
# lays on M2 and M3, gives the 15.5 ohm/um.
set_layer_rc -layer M2 -resistance 0.0452 -capacitance 0.1714
set_layer_rc -layer M3 -resistance 0.0468 -capacitance 0.1578
set_layer_rc -layer M4 -resistance 0.0180 -capacitance 0.1817
set_layer_rc -layer M5 -resistance 0.0190 -capacitance 0.1570
set_layer_rc -layer M6 -resistance 0.0119 -capacitance 0.1762
set_layer_rc -layer M7 -resistance 0.0125 -capacitance 0.1725

# No signal wire on these in run r10. Resistance is the extraction rules'
# own per-length figure, and capacitance is that of the fitted layer of the
# same width class (M2 for M1, M7 for M8 and M9).
set_layer_rc -layer M1 -resistance 0.0313 -capacitance 0.1714
set_layer_rc -layer M8 -resistance 0.0084 -capacitance 0.1725
set_layer_rc -layer M9 -resistance 0.0089 -capacitance 0.1725

# ------------------------------------------------------------------------------
# Vias
# ------------------------------------------------------------------------------

# The cut resistances that extraction and sign-off use. They are stored in
# the database's technology, from which the flow's own extraction reads them,
# so a fitted value here (17.5 to 17.7 ohm on V1 to V3) would move the
# flow's extraction off sign-off's.
set_layer_rc -via V1 -resistance 0.0172
set_layer_rc -via V2 -resistance 0.0172
set_layer_rc -via V3 -resistance 0.0172
set_layer_rc -via V4 -resistance 0.0118
set_layer_rc -via V5 -resistance 0.0118
set_layer_rc -via V6 -resistance 0.0082
set_layer_rc -via V7 -resistance 0.0082
set_layer_rc -via V8 -resistance 0.0063

# ------------------------------------------------------------------------------
# Wires before global route
# ------------------------------------------------------------------------------

# Extracted resistance, vias included, and capacitance over routed length:
# 634.0 mm of signal nets and 49.0 mm of clock nets. Vias give 32.2 of the
# signal's 57.1 ohm/um.
set_wire_rc -signal -resistance 0.0571 -capacitance 0.1690
set_wire_rc -clock  -resistance 0.0472 -capacitance 0.1717

# ==============================================================================
# lochsa_sus_eco1.toml              Lochsa-SUS layer cap ECO sign-off
# ==============================================================================

include  = "signoff/lochsa_sus_eco1.limits.toml"
design   = "eco/lochsa_sus_eco1.json"
patience = 4

[files]
synth = "build/lochsa_sus_eco1/1_synth.v"
odb   = "build/lochsa_sus_eco1/8_eco1.odb"
gds   = "build/lochsa_sus_eco1/8_eco1.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lochsa_sus_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lochsa_sus_shift.sdc"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 63 and 62 of a result beat are reserved and always zero"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after global placement"

# ------------------------------------------------------------------------------
# ECO against the recovered database
# ------------------------------------------------------------------------------

# The cap logic and its hold buffers are new and no cell of the release
# moves. The new flop joins the clock leaf of the layer count register, and
# the old next-state cones of set_layers_q, which no longer drive anything,
# are removed (flow/eco1_insert.tcl, eco1_swept.txt). Fill under the new
# cells is taken out or shrunk in place, which placement does not count.
[frozen]
start  = "build/lochsa_sus/7_recovered.odb"
keep   = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_loader.u_config.cap_enable_q$_SDFFE_PN0P_",
          "_108742_", "_108743_", "_108746_", "_108747_",
          "_108748_", "_108749_", "_108750_", "_108751_",
          "_108752_", "_108754_", "_108755_", "_108757_",
          "_108758_", "_108759_", "_108760_", "_108761_",
          "_108762_", "_108763_", "_187594_", "_187595_",
          "_187596_", "_189331_", "_189332_", "_189333_"]
reason = "the layer cap adds the cap enable flop on the layer count register's clock leaf and removes the next-state cones of set_layers_q that the patched ones replace"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "nets_rerouted"
max    = 300

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The bench's runs are named with their case folder
[power]
workload = "test=workload,cases=cases"

# Supply bumps of 16 um in a checkerboard, 24 um apart along rows 48 um
# apart, so that each rail has a bump every 48 um in both directions. A bump
# feeds the M9 strap of its rail beneath it at three points along the pad.
sources.VDD = [
    ["M9",  24.16,  18.0], ["M9",  24.16,  24.0], ["M9",  24.16,  30.0],
    ["M9",  72.16,  18.0], ["M9",  72.16,  24.0], ["M9",  72.16,  30.0],
    ["M9", 120.16,  18.0], ["M9", 120.16,  24.0], ["M9", 120.16,  30.0],
    ["M9", 168.16,  18.0], ["M9", 168.16,  24.0], ["M9", 168.16,  30.0],
    ["M9", 216.16,  18.0], ["M9", 216.16,  24.0], ["M9", 216.16,  30.0],
    ["M9", 264.16,  18.0], ["M9", 264.16,  24.0], ["M9", 264.16,  30.0],
    ["M9",  40.16,  66.0], ["M9",  40.16,  72.0], ["M9",  40.16,  78.0],
    ["M9",  88.16,  66.0], ["M9",  88.16,  72.0], ["M9",  88.16,  78.0],
    ["M9", 136.16,  66.0], ["M9", 136.16,  72.0], ["M9", 136.16,  78.0],
    ["M9", 184.16,  66.0], ["M9", 184.16,  72.0], ["M9", 184.16,  78.0],
    ["M9", 232.16,  66.0], ["M9", 232.16,  72.0], ["M9", 232.16,  78.0],
    ["M9",  24.16, 114.0], ["M9",  24.16, 120.0], ["M9",  24.16, 126.0],
    ["M9",  72.16, 114.0], ["M9",  72.16, 120.0], ["M9",  72.16, 126.0],
    ["M9", 120.16, 114.0], ["M9", 120.16, 120.0], ["M9", 120.16, 126.0],
    ["M9", 168.16, 114.0], ["M9", 168.16, 120.0], ["M9", 168.16, 126.0],
    ["M9", 216.16, 114.0], ["M9", 216.16, 120.0], ["M9", 216.16, 126.0],
    ["M9", 264.16, 114.0], ["M9", 264.16, 120.0], ["M9", 264.16, 126.0],
    ["M9",  40.16, 162.0], ["M9",  40.16, 168.0], ["M9",  40.16, 174.0],
    ["M9",  88.16, 162.0], ["M9",  88.16, 168.0], ["M9",  88.16, 174.0],
    ["M9", 136.16, 162.0], ["M9", 136.16, 168.0], ["M9", 136.16, 174.0],
    ["M9", 184.16, 162.0], ["M9", 184.16, 168.0], ["M9", 184.16, 174.0],
    ["M9", 232.16, 162.0], ["M9", 232.16, 168.0], ["M9", 232.16, 174.0],
]
sources.VSS = [
    ["M9",  52.16,  18.0], ["M9",  52.16,  24.0], ["M9",  52.16,  30.0],
    ["M9", 100.16,  18.0], ["M9", 100.16,  24.0], ["M9", 100.16,  30.0],
    ["M9", 148.16,  18.0], ["M9", 148.16,  24.0], ["M9", 148.16,  30.0],
    ["M9", 196.16,  18.0], ["M9", 196.16,  24.0], ["M9", 196.16,  30.0],
    ["M9", 244.16,  18.0], ["M9", 244.16,  24.0], ["M9", 244.16,  30.0],
    ["M9",  20.16,  66.0], ["M9",  20.16,  72.0], ["M9",  20.16,  78.0],
    ["M9",  68.16,  66.0], ["M9",  68.16,  72.0], ["M9",  68.16,  78.0],
    ["M9", 116.16,  66.0], ["M9", 116.16,  72.0], ["M9", 116.16,  78.0],
    ["M9", 164.16,  66.0], ["M9", 164.16,  72.0], ["M9", 164.16,  78.0],
    ["M9", 212.16,  66.0], ["M9", 212.16,  72.0], ["M9", 212.16,  78.0],
    ["M9", 260.16,  66.0], ["M9", 260.16,  72.0], ["M9", 260.16,  78.0],
    ["M9",  52.16, 114.0], ["M9",  52.16, 120.0], ["M9",  52.16, 126.0],
    ["M9", 100.16, 114.0], ["M9", 100.16, 120.0], ["M9", 100.16, 126.0],
    ["M9", 148.16, 114.0], ["M9", 148.16, 120.0], ["M9", 148.16, 126.0],
    ["M9", 196.16, 114.0], ["M9", 196.16, 120.0], ["M9", 196.16, 126.0],
    ["M9", 244.16, 114.0], ["M9", 244.16, 120.0], ["M9", 244.16, 126.0],
    ["M9",  20.16, 162.0], ["M9",  20.16, 168.0], ["M9",  20.16, 174.0],
    ["M9",  68.16, 162.0], ["M9",  68.16, 168.0], ["M9",  68.16, 174.0],
    ["M9", 116.16, 162.0], ["M9", 116.16, 168.0], ["M9", 116.16, 174.0],
    ["M9", 164.16, 162.0], ["M9", 164.16, 168.0], ["M9", 164.16, 174.0],
    ["M9", 212.16, 162.0], ["M9", 212.16, 168.0], ["M9", 212.16, 174.0],
    ["M9", 260.16, 162.0], ["M9", 260.16, 168.0], ["M9", 260.16, 174.0],
]

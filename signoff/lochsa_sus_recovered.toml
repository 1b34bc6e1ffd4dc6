# ==============================================================================
# lochsa_sus_recovered.toml         Lochsa-SUS recovered database sign-off
# ==============================================================================

include  = "signoff/lochsa_sus_recovered.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/lochsa_sus/1_synth.v"
odb   = "build/lochsa_sus/7_recovered.odb"
gds   = "build/lochsa_sus/7_recovered.gds"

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
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after global placement"

# ------------------------------------------------------------------------------
# Recovery against the closed database
# ------------------------------------------------------------------------------

# The swap changes threshold voltage only: no cell moves, none is added or
# removed, and the clock tree keeps its cells
[frozen]
start  = "build/lochsa_sus/6_final.odb"
keep   = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the recovery swaps cells to a higher threshold voltage in place"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

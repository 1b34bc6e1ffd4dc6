# ==============================================================================
# lochsa_sus.toml                   Lochsa-SUS closed database sign-off
# ==============================================================================

include  = "signoff/lochsa_sus.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/lochsa_sus/1_synth.v"
odb   = "build/lochsa_sus/6_final.odb"
gds   = "build/lochsa_sus/6_final.gds"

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
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ==============================================================================
# lochsa_sus_eco1.limits.toml       Lochsa-SUS layer cap change limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000           # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3          # static drop per rail

[routing]
top_layer        = "M7"  # signals on M1 to M7
top_supply_layer = "M9"  # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 0.72  # with the Liberty's 2.28 mW, 3 mW a clocked macro

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_selection_cycles"
max    = 19500

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# 53% starting utilization over 13,970.5 um2 of cells after scan replacement,
# 211.8 um2 of taps and 14,044.8 um2 of macros: core 283.716 x 187.650 um,
# die 288.036 x 191.970 um, long edges north and south
[[goal]]
figure = "die_area_um2"
min    = 55290
max    = 55300

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.499
max    = 1.501

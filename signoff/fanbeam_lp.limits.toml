# ==============================================================================
# fanbeam_lp.limits.toml: specification limits of the fanbeam 2.0 layout
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# core clock, 120 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

# fabric clock, 75 MHz
[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.40]

# scan shift, 20 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# projection input
[[timing.port]]
name      = "proj_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

# window request
[[timing.port]]
name      = "win_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

# result records, far neighbor
[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

# AHB-Lite slave
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# sustained workload, 2 lanes
[[goal]]
figure = "bench_cycles_per_view"
max    = 1024

# ------------------------------------------------------------------------------
# sack_768.limits.toml : Flagfish-SACK sign-off limits, 768-segment window
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 66000           # ceiling: twice about 33,000 placed cells at 768 segments

[limits]
ir_drop_pct = 3

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "SS"             # 0.63 V, 100 C
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176   # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0    # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "rng_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "ack_*"
modes     = ["func"]
input_ns  = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Layers and power
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5   # full-load estimate for each SRAM macro

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_range_rate_mrps"    # FIGURE range_rate_mrps, workload run
min    = 850

[[goal]]
figure = "bench_latency_cycles"     # FIGURE latency_cycles, workload run
max    = 12

[[goal]]
figure = "die_area_um2"             # outline at 48 % of about 3,500 um2 of cells and 17 macros: 18,425 um2
max    = 18560                      # 0.7 % for the estimate; set from the frozen netlist later

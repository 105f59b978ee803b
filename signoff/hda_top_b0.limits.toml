# Cofferdam-HDA top level, revision B0: limits from the specification
kind = "block"
kit  = "asap7"

# Twice the planned 28,000 cells of top logic, because synthesis settings alone move the count by half
cells = 56000

[limits]
# Share of the 3% static drop budget; each slice carries 1%
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.64

# Clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.64
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name           = ["axil_clk", "s_axil_aclk"]
modes          = ["func"]
period_ns      = 1.28
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.019]

# Port budgets in functional mode, by edge
[[timing.port]]
name     = ["fill0_tvalid", "fill0_tdata", "fill1_tvalid", "fill1_tdata"]
modes    = ["func"]
input_ns = [0.0, 0.288]

[[timing.port]]
name      = ["rq_*"]
modes     = ["func"]
input_ns  = [0.0, 0.416]
output_ns = [0.0, 0.416]

[[timing.port]]
name      = ["gw_*"]
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name      = ["hr_tvalid", "hr_tdata"]
modes     = ["func"]
output_ns = [0.0, 0.256]

# Drivers and loads at every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Macro power assumed by the specification
[power]
corner                      = "SS"
macro_mw.fakeram7_128x64    = 2.0
macro_mw.fakeregfile_32x46  = 1.5

# Throughput, latency and back-to-back accumulation, from the bench
[[goal]]
figure = "bench_fills_per_kcycle"
min    = 2000

[[goal]]
figure = "bench_max_requote_latency_cycles"
max    = 14

[[goal]]
figure = "bench_min_same_underlying_fills_per_kcycle"
min    = 1000

# Outline reached at the RTL freeze (355.320 x 318.060 um); it may shrink, never grow
[[goal]]
figure = "die_area_um2"
max    = 113014

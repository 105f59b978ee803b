# Cofferdam-HDA slice partition: limits from the specification
kind = "block"
kit  = "asap7"

# Twice the planned 72,000 cells, because synthesis settings alone move the count by half
cells = 144000

[limits]
# Share of the 3% static drop budget; the top level carries 2%
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.64

# Clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.64
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.019]

# Macro power assumed by the specification
[power]
corner                      = "SS"
macro_mw.fakeram_256x128    = 4.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_32x46  = 1.5

# Outline reached at the RTL freeze (160.488 x 135.000 um); it may shrink, never grow
[[goal]]
figure = "die_area_um2"
max    = 21666

# Yorkton-ATTN slice (one lane and its bank): the specification's limits
kind = "block"
kit = "asap7"
cells = 62000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8 }

# Outline at RTL freeze: the placed area of cells, taps and macros at 62% use of the core, with the row margins
[[goal]]
figure = "die_area_um2"
max = 28500

# Yorkton-ATTN top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["fill_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["res_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Cycles per full-context job (1,024 positions, eight heads) in a sustained run of back-to-back jobs, scaled to a lane width of 16
[[goal]]
figure = "attention_cycles_w16"
value = "bench_attention_cycles * bench_lane_width / 16"
max = 4200

# Outline at RTL freeze: two rows of four slices at 62% use, the spine and the column channels, in a 2.5:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 353500

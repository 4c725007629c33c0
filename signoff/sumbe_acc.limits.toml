kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.2

[timing]
max_slew_ns = 0.090
max_fanout = 20

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "west_ready"
modes = ["func"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_sustained_rate"
min = 7.0

# Outline of eight slices at 54%, channels of 10 um and a spine of 60 um at
# 2.5:1 (about 569 x 228 um); a lower spine gives less.
[[goal]]
figure = "die_area_um2"
max = 130000

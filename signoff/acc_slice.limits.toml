kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.8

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

# Outline at the specification's 54% utilization: the synthesized cells, every flop
# as a scan flop, and the eight register files, over 0.54, with the die margin.
[[goal]]
figure = "die_area_um2"
max = 10600

include = "signoff/acc_slice.limits.toml"
name = "acc_slice_trunk"
design = "designs/acc_slice_gated.json"

# Release 1.6 changes no logic of the slice, so release 1.2's patched slice netlist stays the reference.
[files]
synth = "build/acc_slice_gated/synth.v"
def = "build/acc_slice_trunk/final.def"
gds = "build/acc_slice_trunk/final.gds"

# Release 1.4's spare slice is the start. The trunks that the trunk check fails there are routed again
# on M5 and M6, and nets near them move to make way, in metal and vias alone. The abstract stays as
# it was.
[frozen]
start = "build/acc_slice_spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The four trunks of the start that leave M5 and M6 beyond pin access, and the 88 nets near them that
# the router moved to make way on those layers.
[[goal]]
figure = "nets_rerouted"
max = 92

[[goal]]
figure = "registers"
max = 3961

[[goal]]
figure = "power_mw"
max = 30

[[mode]]
name = "func"
sdc = ["constraints/acc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acc_slice.sdc"]

# Every slice port is a flop at the slice edge, so each path to or from the top runs flop to flop across
# the spine. The outside gets 60% of the period on each side and the slice keeps 40% for its port flop.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The slice's port rules and its register files' reads, checked in every slice of the top by
# checkers bound into the slice and the register files, which the design's own bench may not reach.
[[extra_bench]]
top = "sumbe_acc_tb"
files = [
  "build/acc_slice_gated/src/rtl/acc_clock_mux.sv",
  "build/acc_slice_gated/src/rtl/acc_config.sv",
  "build/acc_slice_gated/src/rtl/acc_crossbar.sv",
  "build/acc_slice_gated/src/rtl/acc_drain_join.sv",
  "build/acc_slice_gated/src/rtl/acc_drain_sched.sv",
  "build/acc_slice_gated/src/rtl/acc_east_out.sv",
  "build/acc_slice_gated/src/rtl/acc_merge.sv",
  "build/acc_slice_gated/src/rtl/acc_port_fifo.sv",
  "build/acc_slice_gated/src/rtl/acc_reset_sync.sv",
  "build/acc_slice_gated/src/rtl/acc_sort.sv",
  "build/acc_slice_gated/src/rtl/acc_spine_stage.sv",
  "build/acc_slice_gated/src/rtl/acc_west_in.sv",
  "build/acc_slice_gated/src/rtl/sumbe_acc.sv",
  "build/acc_slice_gated/src/tb/sumbe_acc_tb_pkg.sv",
  "build/acc_slice_gated/src/tb/sumbe_acc_stimulus_pkg.sv",
  "build/acc_slice_gated/src/tb/sumbe_acc_scoreboard.sv",
  "build/acc_slice_gated/src/tb/sumbe_acc_tb.sv",
  "build/acc_slice_gated/src/tests/slice_ports/sumbe_slice_port_checks.sv",
  "build/acc_slice_gated/src/tests/slice_ports/sumbe_read_probe.sv",
  "build/acc_slice_gated/src/tests/slice_ports/sumbe_slice_binds.sv",
]
plusargs = [
  "+test=workload +seed=1",
  "+test=drain +seed=1",
  "+test=tiles +seed=1",
  "+test=reset +seed=1",
  "+test=random +seed=1",
]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, so only the routed netlist has the chains"

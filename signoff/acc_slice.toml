include = "signoff/acc_slice.limits.toml"
design = "designs/acc_slice.json"

[files]
synth = "build/acc_slice/synth.v"
def = "build/acc_slice/final.def"
gds = "build/acc_slice/final.gds"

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
  "rtl/acc_clock_mux.sv",
  "rtl/acc_config.sv",
  "rtl/acc_crossbar.sv",
  "rtl/acc_drain_join.sv",
  "rtl/acc_drain_sched.sv",
  "rtl/acc_east_out.sv",
  "rtl/acc_merge.sv",
  "rtl/acc_port_fifo.sv",
  "rtl/acc_reset_sync.sv",
  "rtl/acc_sort.sv",
  "rtl/acc_spine_stage.sv",
  "rtl/acc_west_in.sv",
  "rtl/sumbe_acc.sv",
  "tb/sumbe_acc_tb_pkg.sv",
  "tb/sumbe_acc_stimulus_pkg.sv",
  "tb/sumbe_acc_scoreboard.sv",
  "tb/sumbe_acc_tb.sv",
  "tests/slice_ports/sumbe_slice_port_checks.sv",
  "tests/slice_ports/sumbe_read_probe.sv",
  "tests/slice_ports/sumbe_slice_binds.sv",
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

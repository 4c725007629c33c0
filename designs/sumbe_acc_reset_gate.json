{
 "top": "sumbe_acc",
 "files": [
  "build/sumbe_acc_reset_gate/src/rtl/sumbe_pkg.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_clock_gate.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_clock_mux.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_config.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_crossbar.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_drain_join.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_drain_sched.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_east_out.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_merge.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_port_fifo.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_reset_sync.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_slice.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_slice_drain.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_slice_pipe.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_slice_touched.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_slot_fifo.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_sort.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_spine_stage.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_sram.sv",
  "build/sumbe_acc_reset_gate/src/rtl/acc_west_in.sv",
  "build/sumbe_acc_reset_gate/src/rtl/sumbe_acc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "sumbe_acc_tb",
  "files": [
   "build/sumbe_acc_reset_gate/src/tb/sumbe_acc_tb_pkg.sv",
   "build/sumbe_acc_reset_gate/src/tb/sumbe_acc_stimulus_pkg.sv",
   "build/sumbe_acc_reset_gate/src/tb/sumbe_acc_scoreboard.sv",
   "build/sumbe_acc_reset_gate/src/tb/sumbe_acc_tb.sv"
  ],
  "inc": [],
  "plusargs": [
   "+test=workload +seed=1",
   "+test=collisions,port_bursts +seed=1",
   "+test=drain +seed=1",
   "+test=saturation +seed=1",
   "+test=tiles +seed=1",
   "+test=reset,reset_pulse,reset_pulse_drain +seed=1",
   "+test=reset,reset_pulse,reset_pulse_drain +seed=2",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=case +case=tests/cases/short_reset_pulses.beats",
   "+test=test_mode +seed=1",
   "+test=tile_labels,config_quiet +seed=1"
  ],
  "data": [
   "tests/cases"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "build/sumbe_acc_reset_gate/src/model/sumbe_model.py",
 "platform": "asap7",
 "macros": [
  "acc_slice",
  "fakeregfile_128x64"
 ],
 "flow": {
  "config": "flow/sumbe_acc/config.mk",
  "sdc": [
   "constraints/sumbe_acc.sdc"
  ]
 },
 "goal": {
  "figure": "bench_sustained_rate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

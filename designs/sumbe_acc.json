{
  "top": "sumbe_acc",
  "files": [
    "rtl/sumbe_pkg.sv",
    "rtl/acc_clock_gate.sv",
    "rtl/acc_clock_mux.sv",
    "rtl/acc_config.sv",
    "rtl/acc_crossbar.sv",
    "rtl/acc_drain_join.sv",
    "rtl/acc_drain_sched.sv",
    "rtl/acc_east_out.sv",
    "rtl/acc_merge.sv",
    "rtl/acc_port_fifo.sv",
    "rtl/acc_reset_sync.sv",
    "rtl/acc_slice.sv",
    "rtl/acc_slice_drain.sv",
    "rtl/acc_slice_pipe.sv",
    "rtl/acc_slice_touched.sv",
    "rtl/acc_slot_fifo.sv",
    "rtl/acc_sort.sv",
    "rtl/acc_spine_stage.sv",
    "rtl/acc_sram.sv",
    "rtl/acc_west_in.sv",
    "rtl/sumbe_acc.sv"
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
      "tb/sumbe_acc_tb_pkg.sv",
      "tb/sumbe_acc_stimulus_pkg.sv",
      "tb/sumbe_acc_scoreboard.sv",
      "tb/sumbe_acc_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=collisions +seed=1",
      "+test=drain +seed=1",
      "+test=saturation +seed=1",
      "+test=tiles +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=case +case=tests/cases/short_reset_pulses.beats",
      "+test=test_mode +seed=1"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/sumbe_model.py",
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

#!/bin/bash
set -euo pipefail

build=${LATENCY_BUILD:-build/bench/latency}
rtl=${LATENCY_RTL:-rtl}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v $models/asap7sc7p5t_AO_RVT_TT_201020.v"
rm -rf "$build"
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module sumbe_latency_tb -Mdir "$build" -o latency_tb \
  $cells "$rtl/sumbe_pkg.sv" $(ls "$rtl"/*.sv | grep -v sumbe_pkg.sv) "$rtl"/macros/*.sv \
  tests/latency/sumbe_latency_pkg.sv tests/latency/sumbe_write_probe.sv tests/latency/sumbe_latency_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

"$build/latency_tb" "$@" | tee "$build/run.log" | grep -v '^- '
grep -q '^LATENCY PASS' "$build/run.log"

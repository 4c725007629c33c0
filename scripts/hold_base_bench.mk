# RELEASE 1.5: LABEL RUNS ON MORE SEEDS
# Release 1.1's label run on eight seeds and the hold_base run on four,
# beyond sign-off's twelve runs, built as sign-off builds the bench. A run
# passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL or
# error. HOLD_BASE_BENCH_RTL puts another RTL under the bench: release 1.4's
# (make gated-src, then HOLD_BASE_BENCH_RTL=$(BUILD)/acc_slice_gated/src/rtl)
# ignores bit 33 and fails every run.
HOLD_BASE_BENCH_RTL ?= $(HOLD_BASE_SRC)/rtl
HOLD_BASE_BENCH_TB ?= $(HOLD_BASE_SRC)/tb
HOLD_BASE_BENCH_DIR = $(HOLD_BASE_BUILD)/bench_runs
HOLD_BASE_BENCH_PERIOD := 1.176
HOLD_BASE_BENCH_RUNS := \
  +test=tile_labels+seed=1 +test=tile_labels+seed=2 +test=tile_labels+seed=3 +test=tile_labels+seed=4 \
  +test=tile_labels+seed=5 +test=tile_labels+seed=6 +test=tile_labels+seed=7 +test=tile_labels+seed=8 \
  +test=hold_base+seed=1 +test=hold_base+seed=2 +test=hold_base+seed=3 +test=hold_base+seed=4
HOLD_BASE_BENCH_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
HOLD_BASE_BENCH_MODULES := acc_clock_gate acc_clock_mux acc_config acc_crossbar acc_drain_join \
  acc_drain_sched acc_east_out acc_merge acc_port_fifo acc_reset_sync acc_slice acc_slice_drain \
  acc_slice_pipe acc_slice_touched acc_slot_fifo acc_sort acc_spine_stage acc_sram acc_west_in sumbe_acc

.PHONY: hold-base-bench

hold-base-bench: hold-base-src
	@rm -rf $(HOLD_BASE_BENCH_DIR)
	@mkdir -p $(HOLD_BASE_BENCH_DIR)
	@echo "hold_base bench: RTL $(HOLD_BASE_BENCH_RTL), bench $(HOLD_BASE_BENCH_TB)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
	  --x-assign unique -j 3 --top-module sumbe_acc_tb -Mdir $(HOLD_BASE_BENCH_DIR)/obj -o bench \
	  -I$(HOLD_BASE_BENCH_TB) -I$(HOLD_BASE_BENCH_RTL) \
	  $(HOLD_BASE_BENCH_CELLS) rtl/macros/fakeregfile_128x64.sv $(HOLD_BASE_BENCH_RTL)/sumbe_pkg.sv \
	  $(foreach module,$(HOLD_BASE_BENCH_MODULES),$(HOLD_BASE_BENCH_RTL)/$(module).sv) \
	  $(addprefix $(HOLD_BASE_BENCH_TB)/,sumbe_acc_tb_pkg.sv sumbe_acc_stimulus_pkg.sv sumbe_acc_scoreboard.sv \
	  sumbe_acc_tb.sv) > $(HOLD_BASE_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(HOLD_BASE_BENCH_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(HOLD_BASE_BENCH_RUNS); do \
	  args=$$(echo "$$run" | sed 's/+/ +/g; s/^ //'); \
	  log=$(HOLD_BASE_BENCH_DIR)/run.$$(echo "$$run" | sed 's/^+//; s/+/,/g').log; \
	  timeout 60 $(HOLD_BASE_BENCH_DIR)/obj/bench +verilator+seed+1 $$args +period_ns=$(HOLD_BASE_BENCH_PERIOD) \
	    > $$log 2>&1; \
	  rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    echo "PASS $$args"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$args (exit $$rc): $$(grep -m 1 -e 'BENCH ERROR' -e '%Error' $$log)"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "hold_base bench: $$failed of $(words $(HOLD_BASE_BENCH_RUNS)) runs failed"; exit 1; fi; \
	echo "hold_base bench: $(words $(HOLD_BASE_BENCH_RUNS)) of $(words $(HOLD_BASE_BENCH_RUNS)) runs passed"

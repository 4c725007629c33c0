# RELEASE 1.6: RESET PULSE RUNS
# Built as sign-off builds the bench. RESET_GATE_BENCH_RTL puts another RTL
# under it: release 1.5's (make LEVEL=sumbe_acc hold-base-src, then
# RESET_GATE_BENCH_RTL=$(BUILD)/sumbe_acc_hold_base/src/rtl) lets west_ready
# and the east outputs through at the release of a pulse that holds no clock
# edge, and fails every run.
RESET_GATE_BENCH_RTL ?= $(RESET_GATE_SRC)/rtl
RESET_GATE_BENCH_TB ?= $(RESET_GATE_SRC)/tb
RESET_GATE_BENCH_DIR = $(RESET_GATE_BUILD)/bench_runs
RESET_GATE_BENCH_RUNS := \
  +test=reset_pulse+seed=1 +test=reset_pulse+seed=2 +test=reset_pulse+seed=3 +test=reset_pulse+seed=4 \
  +test=reset_pulse_drain+seed=1 +test=reset_pulse_drain+seed=2 +test=reset_pulse_drain+seed=3 \
  +test=reset_pulse_drain+seed=4

.PHONY: reset-gate-bench

reset-gate-bench: reset-gate-src
	@rm -rf $(RESET_GATE_BENCH_DIR)
	@mkdir -p $(RESET_GATE_BENCH_DIR)
	@echo "reset gate bench: RTL $(RESET_GATE_BENCH_RTL), bench $(RESET_GATE_BENCH_TB)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
	  --x-assign unique -j 3 --top-module sumbe_acc_tb -Mdir $(RESET_GATE_BENCH_DIR)/obj -o bench \
	  -I$(RESET_GATE_BENCH_TB) -I$(RESET_GATE_BENCH_RTL) \
	  $(HOLD_BASE_BENCH_CELLS) rtl/macros/fakeregfile_128x64.sv $(RESET_GATE_BENCH_RTL)/sumbe_pkg.sv \
	  $(foreach module,$(HOLD_BASE_BENCH_MODULES),$(RESET_GATE_BENCH_RTL)/$(module).sv) \
	  $(addprefix $(RESET_GATE_BENCH_TB)/,sumbe_acc_tb_pkg.sv sumbe_acc_stimulus_pkg.sv sumbe_acc_scoreboard.sv \
	  sumbe_acc_tb.sv) > $(RESET_GATE_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(RESET_GATE_BENCH_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(RESET_GATE_BENCH_RUNS); do \
	  args=$$(echo "$$run" | sed 's/+/ +/g; s/^ //'); \
	  log=$(RESET_GATE_BENCH_DIR)/run.$$(echo "$$run" | sed 's/^+//; s/+/,/g').log; \
	  timeout 60 $(RESET_GATE_BENCH_DIR)/obj/bench +verilator+seed+1 $$args +period_ns=$(HOLD_BASE_BENCH_PERIOD) \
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
	if [ $$failed -ne 0 ]; then echo "reset gate bench: $$failed of $(words $(RESET_GATE_BENCH_RUNS)) runs failed"; exit 1; fi; \
	echo "reset gate bench: $(words $(RESET_GATE_BENCH_RUNS)) of $(words $(RESET_GATE_BENCH_RUNS)) runs passed"

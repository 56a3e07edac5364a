# Top-level testbench: make -f tb/bench.mk bench [BENCH_TESTS="fec ahb"] [BENCH_STUB=build/bench/stub/empoli_pcs.sv]
BENCH_DIR     ?= build/bench
BENCH_TESTS   ?= workload fec skew_max x1 dormant reset_lane reset_fabric ahb relock backpressure retrain locks
BENCH_PERIOD  ?= 1.2412
BENCH_JOBS    ?= 4
BENCH_STUB    ?=

ifeq ($(BENCH_STUB),)
BENCH_RTL := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/models/*.sv)
else
BENCH_RTL := $(BENCH_STUB)
endif
BENCH_FILES := $(BENCH_RTL) $(wildcard tb/*.sv)
BENCH_BINARY := $(BENCH_DIR)/obj/empoli_pcs_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module empoli_pcs_tb --Mdir $(BENCH_DIR)/obj -o empoli_pcs_tb --build-jobs $(BENCH_JOBS) --output-split 20000 --output-split-cfuncs 2000 \
	  $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# A run passes when its last line before the simulator's closing report is BENCH PASS.
bench: $(BENCH_BINARY)
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s%N); \
	  timeout 300 $(BENCH_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | grep -v '^%Error\|^%Warning\|^Aborting' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then \
	    passed=$$((passed + 1)); printf '%-14s pass %6d ms\n' $$test $$milliseconds; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-14s FAIL %6d ms (exit %s) %s\n' $$test $$milliseconds $$status "$$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/$$test.log)"; \
	  fi; \
	  grep '^FIGURE' $(BENCH_DIR)/$$test.log | sed 's/^/               /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

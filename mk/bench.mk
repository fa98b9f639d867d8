# Top-level testbench on Verilator: 'make bench' runs every run, 'make bench RUN=random:2' one of them

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 1
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL ?= rtl/vrc_pkg.sv $(filter-out rtl/vrc_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard sim/macros/*.sv)
BENCH_SOURCES := model/vrc_model_pkg.sv $(filter-out tb/batna_vrc_tb.sv,$(wildcard tb/*.sv)) tb/batna_vrc_tb.sv

# A run is a test name, with the seed after a colon
BENCH_RUNS := workload random:1 random:2 reset flush miss_storm retry reuse wb_spread backlog retry_order every_slot
RUN ?= $(BENCH_RUNS)

BENCH_BINARY := $(BENCH_DIR)/obj/Vbatna_vrc_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) mk/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --top-module batna_vrc_tb \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(BENCH_DIR)/obj -o Vbatna_vrc_tb \
	  $(BENCH_RTL) -v $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=""; \
	for run in $(RUN); do \
	  test=$${run%%:*}; \
	  args="+test=$$test"; \
	  name="test=$$test"; \
	  case $$run in *:*) args="$$args +seed=$${run#*:}"; name="$$name,seed=$${run#*:}";; esac; \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    printf "%-24s pass %6.2f s  %s\n" "$$name" $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf "%-24s FAIL %6.2f s\n" "$$name" $$seconds; \
	    grep -m 8 "BENCH FAIL\|Error\|Assertion" $$log | sed 's/^/    /'; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi

# Fault cases: each patch in tests/cases breaks a copy of the RTL, and the run named after it must
# fail. The RTL's assertions are off, as in sign-off's mutant runs, so the bench's own checks at the
# ports must catch the fault.
BENCH_FAULT_DIR := $(BENCH_DIR)/fault
BENCH_FAULTS := bench_hash_select:flush bench_flush_reopen:flush bench_dispatch_single:miss_storm \
  bench_refcount_sign:every_slot bench_fetch_reset_hold:reset

.PHONY: bench-fault

bench-fault:
	@for fault in $(BENCH_FAULTS); do \
	  case=$${fault%%:*}; \
	  run=$${fault#*:}; \
	  dir=$(BENCH_FAULT_DIR)/$$case; \
	  rm -rf $$dir; \
	  mkdir -p $$dir/rtl; \
	  cp rtl/*.sv $$dir/rtl/; \
	  patch -s -d $$dir -p0 < tests/cases/$$case.patch || exit 1; \
	  $(MAKE) -s -f mk/bench.mk bench-build BENCH_DIR=$$dir \
	    BENCH_RTL="$(patsubst rtl/%,$$dir/rtl/%,$(BENCH_RTL))" || exit 1; \
	  $$dir/obj/Vbatna_vrc_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) +verilator+noassert > $$dir/$$run.log 2>&1; \
	  if grep -q "^BENCH FAIL" $$dir/$$run.log; then \
	    echo "$$case caught by $$run: $$(grep -m 1 '^BENCH FAIL' $$dir/$$run.log)"; \
	  else \
	    echo "$$case not caught by $$run"; \
	    exit 1; \
	  fi; \
	done

# Top-level testbench on Verilator: 'make bench' runs every run, 'make bench RUN=random:2' one of them

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 1
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL ?= rtl/vrc_pkg.sv $(filter-out rtl/vrc_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard sim/macros/*.sv)
BENCH_SOURCES := model/vrc_model_pkg.sv $(filter-out tb/batna_vrc_tb.sv,$(wildcard tb/*.sv)) tb/batna_vrc_tb.sv

# A run is a test name, with the seed after a colon
BENCH_RUNS := workload random:1 random:2 reset flush miss_storm retry reuse wb_spread slot_wrap retry_order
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

# Fault case: on a block whose bank bits ignore the hash select the flush run must fail
BENCH_FAULT_DIR := $(BENCH_DIR)/fault

.PHONY: bench-fault

bench-fault:
	rm -rf $(BENCH_FAULT_DIR)
	mkdir -p $(BENCH_FAULT_DIR)/rtl
	cp rtl/*.sv $(BENCH_FAULT_DIR)/rtl/
	patch -s -d $(BENCH_FAULT_DIR) -p0 < tests/cases/bench_hash_select.patch
	$(MAKE) -f mk/bench.mk bench-build BENCH_DIR=$(BENCH_FAULT_DIR) \
	  BENCH_RTL="$(patsubst rtl/%,$(BENCH_FAULT_DIR)/rtl/%,$(BENCH_RTL))"
	@$(BENCH_FAULT_DIR)/obj/Vbatna_vrc_tb +test=flush +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_FAULT_DIR)/flush.log 2>&1; \
	if grep -q "^BENCH FAIL" $(BENCH_FAULT_DIR)/flush.log; then \
	  echo "fault case caught: $$(grep -m 1 '^BENCH FAIL' $(BENCH_FAULT_DIR)/flush.log)"; \
	else \
	  echo "fault case not caught by the flush run"; exit 1; \
	fi

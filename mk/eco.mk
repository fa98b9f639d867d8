# ECOs: each one's RTL and test changes are patches in eco/, applied to a copy of the checkout under build/

# ECO 1: read age in vrc_bank_data

ECO1_DIR := build/eco1
ECO1_SOURCE := $(ECO1_DIR)/src
ECO1_BASE := $(ECO1_DIR)/base
ECO1_FILES := rtl tb model doc sim tests mk Makefile signoff constraints designs
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch eco/eco1/doc.patch eco/eco1/signoff.patch

.PHONY: eco1-source eco1-bench eco1-bench-fault eco1-base-read-age

eco1-source:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r $(ECO1_FILES) $(ECO1_SOURCE)/
	@for file in $(ECO1_PATCHES); do \
	  echo "patch $$file"; \
	  patch -s -p1 -d $(ECO1_SOURCE) < $$file || exit 1; \
	done

eco1-bench: eco1-source
	$(MAKE) -C $(ECO1_SOURCE) bench bank-data-test BENCH_DIR=$(CURDIR)/$(ECO1_DIR)/bench \
	  BANK_DATA_DIR=$(CURDIR)/$(ECO1_DIR)/bank_data

eco1-bench-fault: eco1-source
	$(MAKE) -C $(ECO1_SOURCE) bank-data-fault BANK_DATA_DIR=$(CURDIR)/$(ECO1_DIR)/bank_data

# The base RTL under the ECO's bench and model: its read_age run must fail on the read-latency bound
eco1-base-read-age:
	rm -rf $(ECO1_BASE)
	mkdir -p $(ECO1_BASE)
	cp -r $(ECO1_FILES) $(ECO1_BASE)/
	@for file in $(filter-out eco/eco1/rtl.patch,$(ECO1_PATCHES)); do \
	  patch -s -p1 -d $(ECO1_BASE) < $$file || exit 1; \
	done
	$(MAKE) -s -C $(ECO1_BASE) bench-build BENCH_DIR=$(CURDIR)/$(ECO1_BASE)/bench
	@log=$(ECO1_BASE)/bench/read_age.log; \
	$(ECO1_BASE)/bench/obj/Vbatna_vrc_tb +test=read_age +period_ns=1 > $$log 2>&1; \
	grep "^BENCH FAIL\|^longest fetch\|^FIGURE" $$log; \
	if grep -v '^- ' $$log | tail -n 1 | grep -q "^BENCH PASS"; then \
	  echo "read_age passed on the base RTL"; \
	  exit 1; \
	fi; \
	grep -q "^BENCH FAIL cycle [0-9]*: fetch of index .* took .* bound" $$log || exit 1; \
	echo "read_age misses the read-latency bound on the base RTL, as expected"


# ECO 2: round bit in vrc_ingress

ECO2_DIR := build/eco2
ECO2_SOURCE := $(ECO2_DIR)/src
ECO2_PATCHES = $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch))
ECO2_FAULTS := eco2_round_ignored:round_merge eco2_round_config:round_change eco2_round_reset:round_change

.PHONY: eco2-source eco2-bench eco2-bench-fault

# The copy takes the checkout's files as they stand, then the first ECO's patches and the second's
eco2-source:
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	git ls-files -z --cached --others --exclude-standard | tar --null -T - -c -f - | tar -x -f - -C $(ECO2_SOURCE)
	@for file in $(ECO2_PATCHES); do \
	  echo "patch $$file"; \
	  patch -s -p1 -d $(ECO2_SOURCE) < $$file || exit 1; \
	done

eco2-bench: eco2-source
	$(MAKE) -C $(ECO2_SOURCE) bench BENCH_DIR=$(CURDIR)/$(ECO2_DIR)/bench

eco2-bench-fault: eco2-source
	$(MAKE) -C $(ECO2_SOURCE) bench-fault BENCH_DIR=$(CURDIR)/$(ECO2_DIR)/bench BENCH_FAULTS="$(ECO2_FAULTS)"

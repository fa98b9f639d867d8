# Hash grid unit test

HASH_BUILD := build/hash
HASH_VERILATOR := verilator --binary --timing -j 4 --top-module hash_test -Wno-fatal

.PHONY: hash-test hash-fault

$(HASH_BUILD)/real/Vhash_test: tests/hash/hash_test.sv rtl/vrc_hash.sv
	mkdir -p $(HASH_BUILD)/real
	verilator --lint-only -Wall rtl/vrc_hash.sv
	$(HASH_VERILATOR) -Mdir $(HASH_BUILD)/real $^

$(HASH_BUILD)/rejected/Vhash_test: tests/hash/hash_test.sv tests/cases/hash_rejected.sv
	mkdir -p $(HASH_BUILD)/rejected
	$(HASH_VERILATOR) -Mdir $(HASH_BUILD)/rejected $^

hash-test: $(HASH_BUILD)/real/Vhash_test
	$< > $(HASH_BUILD)/hash_test.log 2>&1; status=$$?; cat $(HASH_BUILD)/hash_test.log; exit $$status

# The rejected map must fail, and on rule (a), not on a crash or another check
hash-fault: $(HASH_BUILD)/rejected/Vhash_test
	if $< > $(HASH_BUILD)/hash_fault.log 2>&1; then echo "hash-fault: rejected map passed"; exit 1; fi
	grep "FAIL rule (a)" $(HASH_BUILD)/hash_fault.log
	! grep -e "FAIL invertible" -e "FAIL linearity" -e "FAIL rule (b)" $(HASH_BUILD)/hash_fault.log
	echo "hash-fault: rejected map fails rule (a) as expected"

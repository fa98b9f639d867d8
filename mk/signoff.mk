# Sign-off runs, each in its own output folder

LEVELS := vrc_bank batna_vrc
SIGNOFF_JOBS ?= 6

.PHONY: ci ci-function ci-flow signoff-quick signoff-early signoff $(addprefix signoff-quick-,$(LEVELS))

# CI: two lanes that run side by side under make -j: the bench, mutants and
# unit tests, and the flow of the partition to placement with its checks
ci: ci-function ci-flow

ci-function: hash-test hash-fault signoff-quick ci-eco

ci-flow: flow-ci floorplan-check signoff-early

signoff-quick: $(addprefix signoff-quick-,$(LEVELS))

$(addprefix signoff-quick-,$(LEVELS)): signoff-quick-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/$*.quick

# The ECO revisions' patched copies: lock, design and bench of ECO 1's partition, of the top with
# it, and of ECO 2's top, which runs in its copy
ci-eco: eco1-design eco1-top-design eco2-source
	signoff run signoff/vrc_bank_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(ECO1_DIR)/ci
	signoff run signoff/batna_vrc_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(ECO1_TOP_DIR)/ci
	cd $(ECO2_SOURCE) && signoff run signoff/batna_vrc_eco2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out $(CURDIR)/$(ECO2_DIR)/ci

signoff-early: build/vrc_bank/3_3_place.odb build/vrc_bank/trial/views.done build/batna_vrc/1_synth.v
	signoff run signoff/vrc_bank.toml --early build/vrc_bank/3_3_place.odb --out build/signoff/vrc_bank.early
	signoff run signoff/batna_vrc.toml --early build/batna_vrc/1_synth.v --out build/signoff/batna_vrc.early \
	  $(foreach corner,slow typical fast,-D bank_view_$(corner)=build/vrc_bank/trial/vrc_bank_$(corner).lib) \
	  -D bank_lef=build/vrc_bank/trial/vrc_bank.lef

# Sign-off from a clean checkout: both levels to GDS with the partition's views, the command at
# each level, then the own checks, then ECO 1's partition and the base top with its views, then
# ECO 2's top on ECO 1's partition with its own checks. Every
# step runs even when an earlier one failed, the verdicts go to build/signoff/verdicts.txt, and the
# target fails if any step did.
signoff: $(foreach level,$(LEVELS),build/$(level)/6_final.gds) build/vrc_bank/abstract.sha256
	@mkdir -p build/signoff
	@rm -f build/signoff/verdicts.txt; status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level \
	    > build/signoff/$$level.log 2>&1 || status=1; \
	  echo "$$level: $$(tail -1 build/signoff/$$level.log)" | tee -a build/signoff/verdicts.txt; \
	done; \
	for check in fourstate scan-shift slvt partitions ir-sum flat-timing; do \
	  if $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1; then verdict=PASS; \
	  else verdict=FAIL; status=1; fi; \
	  echo "$$check: $$verdict" | tee -a build/signoff/verdicts.txt; \
	done; \
	$(MAKE) --no-print-directory eco1-signoff > build/signoff/vrc_bank_eco1.log 2>&1 || status=1; \
	verdict=$$(grep "^SIGNOFF" build/signoff/vrc_bank_eco1.log | tail -1); \
	echo "vrc_bank_eco1: $${verdict:-no verdict, see build/signoff/vrc_bank_eco1.log}" | tee -a build/signoff/verdicts.txt; \
	rm -f $(ECO1_TOP_DIR)/verdicts.txt; \
	$(MAKE) --no-print-directory eco1-top > build/signoff/eco1-top.log 2>&1 || status=1; \
	if [ -f $(ECO1_TOP_DIR)/verdicts.txt ]; then sed "s/^/eco1 /" $(ECO1_TOP_DIR)/verdicts.txt; \
	else echo "eco1: no verdict, see build/signoff/eco1-top.log"; fi | tee -a build/signoff/verdicts.txt; \
	$(MAKE) --no-print-directory eco2 > build/signoff/eco2.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory eco2-signoff > build/signoff/batna_vrc-eco2.log 2>&1 || status=1; \
	verdict=$$(grep "^SIGNOFF" build/signoff/batna_vrc-eco2.log | tail -1); \
	echo "batna_vrc-eco2: $${verdict:-no verdict, see build/signoff/batna_vrc-eco2.log}" | tee -a build/signoff/verdicts.txt; \
	rm -f $(ECO2_DIR)/verdicts.txt; \
	$(MAKE) --no-print-directory eco2-checks > build/signoff/eco2-checks.log 2>&1 || status=1; \
	if [ -f $(ECO2_DIR)/verdicts.txt ]; then sed "s/^/eco2 /" $(ECO2_DIR)/verdicts.txt; \
	else echo "eco2: no verdict, see build/signoff/eco2-checks.log"; fi | tee -a build/signoff/verdicts.txt; \
	exit $$status

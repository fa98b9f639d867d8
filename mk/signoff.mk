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

# Sign-off from a clean checkout: both levels to GDS with the partition's views, then three lanes
# side by side. The base lane runs the command at each level and then the own checks. ECO 1's lane
# builds and signs off its partition, then signs off the base top with its views and runs the own
# checks there. ECO 2's lane starts once ECO 1's partition is signed off, builds its top, and runs
# the command and the own checks on it. Every step runs even when an earlier one failed, the
# verdicts go to build/signoff/verdicts.txt, and the target fails if any step did.
LANE_DIR := build/signoff/lanes
SIGNOFF_LANES := base eco1 eco1-top eco2

.PHONY: $(addprefix signoff-,$(SIGNOFF_LANES))

signoff: $(foreach level,$(LEVELS),build/$(level)/6_final.gds) build/vrc_bank/abstract.sha256
	@rm -rf $(LANE_DIR)
	@mkdir -p $(LANE_DIR)
	@$(MAKE) --no-print-directory -j 3 signoff-base signoff-eco1-top signoff-eco2 SIGNOFF_JOBS=4
	@cat $(foreach lane,$(SIGNOFF_LANES),$(LANE_DIR)/$(lane).txt) > build/signoff/verdicts.txt
	@cat build/signoff/verdicts.txt
	@if ls $(LANE_DIR)/*.failed > /dev/null 2>&1; then echo "failed in: $$(cd $(LANE_DIR) && ls *.failed)"; exit 1; fi

signoff-base:
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level \
	    > build/signoff/$$level.log 2>&1 || status=1; \
	  echo "$$level: $$(tail -1 build/signoff/$$level.log)" >> $(LANE_DIR)/base.txt; \
	done; \
	for check in fourstate scan-shift slvt partitions ir-sum flat-timing; do \
	  if $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1; then verdict=PASS; \
	  else verdict=FAIL; status=1; fi; \
	  echo "$$check: $$verdict" >> $(LANE_DIR)/base.txt; \
	done; \
	if [ $$status -ne 0 ]; then touch $(LANE_DIR)/base.failed; fi

signoff-eco1:
	@$(MAKE) --no-print-directory eco1-signoff > build/signoff/vrc_bank_eco1.log 2>&1 || touch $(LANE_DIR)/eco1.failed; \
	verdict=$$(grep "^SIGNOFF" build/signoff/vrc_bank_eco1.log | tail -1); \
	echo "vrc_bank_eco1: $${verdict:-no verdict, see build/signoff/vrc_bank_eco1.log}" > $(LANE_DIR)/eco1.txt

signoff-eco1-top: signoff-eco1
	@rm -f $(ECO1_TOP_DIR)/verdicts.txt
	@$(MAKE) --no-print-directory eco1-top > build/signoff/eco1-top.log 2>&1 || touch $(LANE_DIR)/eco1-top.failed; \
	if [ -f $(ECO1_TOP_DIR)/verdicts.txt ]; then sed "s/^/eco1 /" $(ECO1_TOP_DIR)/verdicts.txt; \
	else echo "eco1: no verdict, see build/signoff/eco1-top.log"; fi > $(LANE_DIR)/eco1-top.txt

signoff-eco2: signoff-eco1
	@rm -f $(ECO2_DIR)/verdicts.txt
	@status=0; \
	$(MAKE) --no-print-directory eco2 > build/signoff/eco2.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory eco2-signoff > build/signoff/batna_vrc-eco2.log 2>&1 || status=1; \
	verdict=$$(grep "^SIGNOFF" build/signoff/batna_vrc-eco2.log | tail -1); \
	echo "batna_vrc-eco2: $${verdict:-no verdict, see build/signoff/batna_vrc-eco2.log}" > $(LANE_DIR)/eco2.txt; \
	$(MAKE) --no-print-directory eco2-checks > build/signoff/eco2-checks.log 2>&1 || status=1; \
	if [ -f $(ECO2_DIR)/verdicts.txt ]; then sed "s/^/eco2 /" $(ECO2_DIR)/verdicts.txt; \
	else echo "eco2: no verdict, see build/signoff/eco2-checks.log"; fi >> $(LANE_DIR)/eco2.txt; \
	if [ $$status -ne 0 ]; then touch $(LANE_DIR)/eco2.failed; fi

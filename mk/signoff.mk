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

# Sign-off from a clean checkout: both levels to GDS with the partition's views, then every step of
# the three revisions. Each step writes its verdict to $(STEP_DIR)/<step>.txt and leaves
# <step>.failed when it fails; every step runs even when an earlier one failed, the verdicts go to
# build/signoff/verdicts.txt, and the target fails if any step did. The order keeps the runs
# within the machine's 47 GB. A top's sign-off takes about 20 GB in its first 20 minutes and about
# 9 GB after that, and ECO 2's detailed route of the top takes 24 GB at 8 threads, so the order
# stands. The base top's sign-off runs beside ECO 1's layout, so that it is past its first 20
# minutes before ECO 2's layout, which synthesizes, proves and places first, reaches its detailed
# route. The other tops' sign-offs and the base's own checks wait until that route has ended.
# SIGNOFF_RESUME=1 keeps the verdicts of a stopped run and runs only the steps that have none; the
# ECO layouts are file targets, so they restart from the stage whose inputs changed.
STEP_DIR := build/signoff/steps
SIGNOFF_RESUME ?=
SIGNOFF_STEPS := eco1-layout base-bank eco1-bank eco2-layout eco2-final base-top base-checks eco1-top \
  eco1-checks eco2-top eco2-checks
BASE_CHECKS := fourstate scan-shift slvt partitions ir-sum flat-timing

.PHONY: signoff-steps

signoff: $(foreach level,$(LEVELS),build/$(level)/6_final.gds) build/vrc_bank/abstract.sha256
	@$(if $(SIGNOFF_RESUME),,rm -rf $(STEP_DIR))
	@mkdir -p $(STEP_DIR)
	@$(MAKE) --no-print-directory -j 4 signoff-steps SIGNOFF_JOBS=4
	@cat $(foreach step,$(SIGNOFF_STEPS),$(STEP_DIR)/$(step).txt) > build/signoff/verdicts.txt
	@cat build/signoff/verdicts.txt
	@if ls $(STEP_DIR)/*.failed > /dev/null 2>&1; then echo "failed in: $$(cd $(STEP_DIR) && ls *.failed)"; exit 1; fi

signoff-steps: $(foreach step,$(SIGNOFF_STEPS),$(STEP_DIR)/$(step).txt)

# $(call signoff_step,verdict label,command,log): runs the command with its output in the log, and
# writes the label with the log's SIGNOFF line, or PASS or FAIL for a command without one
define signoff_step
@rm -f $(@:.txt=.failed)
@echo "$$(date +%H:%M) start $(notdir $(@:.txt=))"
@if $(2) > $(3) 2>&1; then status=PASS; else status=FAIL; touch $(@:.txt=.failed); fi; \
verdict=$$(grep "^SIGNOFF" $(3) | tail -1); \
echo "$(1): $${verdict:-$$status}" > $@
@echo "$$(date +%H:%M) $$(cat $@)"
endef

# $(call check_steps,label,checks,settings,log folder): the own checks, one verdict line each
define check_steps
@rm -f $(@:.txt=.failed) $@
@mkdir -p $(4)
@for check in $(2); do \
  if $(MAKE) --no-print-directory $$check $(3) > $(4)/$$check.log 2>&1; then verdict=PASS; \
  else verdict=FAIL; touch $(@:.txt=.failed); fi; \
  echo "$(1) $$check: $$verdict" >> $@; \
done
@echo "$$(date +%H:%M) $(notdir $(@:.txt=)) done"; cat $@
endef

$(STEP_DIR)/eco1-layout.txt:
	$(call signoff_step,eco1 layout,$(MAKE) --no-print-directory eco1,build/signoff/eco1-layout.log)

$(STEP_DIR)/base-bank.txt:
	$(call signoff_step,vrc_bank,signoff run signoff/vrc_bank.toml -j $(SIGNOFF_JOBS) --out build/signoff/vrc_bank,build/signoff/vrc_bank.log)

$(STEP_DIR)/eco1-bank.txt: $(STEP_DIR)/eco1-layout.txt
	$(call signoff_step,vrc_bank_eco1,$(MAKE) --no-print-directory eco1-signoff,build/signoff/vrc_bank_eco1.log)

$(STEP_DIR)/eco2-layout.txt: $(STEP_DIR)/eco1-layout.txt
	$(call signoff_step,eco2 route,$(MAKE) --no-print-directory eco2-route,build/signoff/eco2-route.log)

$(STEP_DIR)/eco2-final.txt: $(STEP_DIR)/eco2-layout.txt
	$(call signoff_step,eco2 final,$(MAKE) --no-print-directory eco2,build/signoff/eco2-final.log)

# The levels check of the base top reads the partition's run
$(STEP_DIR)/base-top.txt: $(STEP_DIR)/base-bank.txt
	$(call signoff_step,batna_vrc,signoff run signoff/batna_vrc.toml -j $(SIGNOFF_JOBS) --out build/signoff/batna_vrc,build/signoff/batna_vrc.log)

$(STEP_DIR)/base-checks.txt: $(STEP_DIR)/base-top.txt $(STEP_DIR)/eco2-layout.txt
	$(call check_steps,base,$(BASE_CHECKS),,build/signoff/base-checks)

$(STEP_DIR)/eco1-top.txt: $(STEP_DIR)/eco1-bank.txt $(STEP_DIR)/base-top.txt $(STEP_DIR)/eco2-layout.txt
	$(call signoff_step,batna_vrc-eco1,$(MAKE) --no-print-directory eco1-top-signoff,build/signoff/batna_vrc-eco1.log)

$(STEP_DIR)/eco1-checks.txt: $(STEP_DIR)/eco1-top.txt
	$(call check_steps,eco1,$(ECO1_TOP_CHECKS),$(ECO1_TOP_CHECK_SETTINGS),$(ECO1_TOP_DIR)/checks-logs)

$(STEP_DIR)/eco2-top.txt: $(STEP_DIR)/eco2-final.txt $(STEP_DIR)/eco1-bank.txt $(STEP_DIR)/base-top.txt
	$(call signoff_step,batna_vrc-eco2,$(MAKE) --no-print-directory eco2-signoff,build/signoff/batna_vrc-eco2.log)

$(STEP_DIR)/eco2-checks.txt: $(STEP_DIR)/eco2-top.txt
	$(call check_steps,eco2,$(ECO2_CHECKS),$(ECO2_CHECK_SETTINGS),$(ECO2_DIR)/checks-logs)

# Murphi protocol models, checked with rumur outside CI

MODEL_BUILD := build/model
MODEL_SOURCE := verif/murphi
MODEL_RUMUR := rumur --threads 4
MODEL_CC := gcc -O2 -mcx16
MODEL_TIME_LIMIT := 300

# Pipeline sizes: the one-way set is the smallest where a retried key can
# lose its only way, and three credits let more lookups be in flight than
# there are ways.
MODEL_ONE_WAY := -e 's/^  WAYS: 2;/  WAYS: 1;/' -e '/^cover "two entries finish/,/;$$/d'
MODEL_THREE_CREDITS := -e 's/^  ENTRIES: 2;/  ENTRIES: 3;/' -e 's/^  KEYS: 3;/  KEYS: 2;/'

.PHONY: model model-fault

# Build and run one model: $(1) name, $(2) source, $(3) sed arguments
define model_run
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(3) $(2) > $(MODEL_BUILD)/$(1).m
	$(if $(strip $(3)),! cmp -s $(2) $(MODEL_BUILD)/$(1).m)
	$(MODEL_RUMUR) $(MODEL_BUILD)/$(1).m -o $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) $(MODEL_BUILD)/$(1).c -o $(MODEL_BUILD)/$(1) -lpthread
	/usr/bin/time -f "$(1): %e s" timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	  status=$$?; grep -e "states, " -e "$(1): " $(MODEL_BUILD)/$(1).log | tail -2; \
	  if [ $$status -ne 0 ]; then echo "$(1): failed with status $$status"; exit 1; fi
	grep -q "No error found" $(MODEL_BUILD)/$(1).log
endef

# Run a fault case: the model must fail on the named property
define model_fault
	mkdir -p $(MODEL_BUILD)
	sed -f $(3) $(2) > $(MODEL_BUILD)/$(1).m
	! cmp -s $(2) $(MODEL_BUILD)/$(1).m
	$(MODEL_RUMUR) $(MODEL_BUILD)/$(1).m -o $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) $(MODEL_BUILD)/$(1).c -o $(MODEL_BUILD)/$(1) -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "$(1): expected a failure, status $$status"; exit 1; fi
	grep -A2 -e "error trace for the error" -e "liveness property" $(MODEL_BUILD)/$(1).log | grep -q -e "$(4)"
	echo "$(1): fails on $(4) as expected"
endef

model:
	$(call model_run,vrc_messages,$(MODEL_SOURCE)/vrc_messages.m,)
	$(call model_run,vrc_bank_pipeline,$(MODEL_SOURCE)/vrc_bank_pipeline.m,)
	$(call model_run,vrc_bank_pipeline_one_way,$(MODEL_SOURCE)/vrc_bank_pipeline.m,$(MODEL_ONE_WAY))
	$(call model_run,vrc_bank_pipeline_three_credits,$(MODEL_SOURCE)/vrc_bank_pipeline.m,$(MODEL_THREE_CREDITS))

model-fault:
	$(call model_fault,fault_release_while_fetching,$(MODEL_SOURCE)/vrc_messages.m,tests/cases/vrc_messages_release_while_fetching.sed,fetch data)
	$(call model_fault,fault_no_retry_block,$(MODEL_SOURCE)/vrc_bank_pipeline.m,tests/cases/vrc_bank_pipeline_no_retry_block.sed,ordered queue drains)
	$(call model_fault,fault_pipelined_reissue,$(MODEL_SOURCE)/vrc_bank_pipeline.m,tests/cases/vrc_bank_pipeline_pipelined_reissue.sed,ordered queue drains)

# Synthesis, floorplan and placement of both levels, the partition first
#
# Each stage reads the previous stage's database and writes its own. A stage runs
# again only when the content of one of its inputs changes: build/LEVEL/inputs/
# keeps a checksum list per stage, rewritten only when it differs.

FLOW_LEVELS := vrc_bank batna_vrc
DESIGN ?= $(FLOW_LEVELS)
CORNER ?= slow

OPENROAD := openroad -no_init -exit -threads $(THREADS)
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: synth floorplan place flow-ci floorplan-check floorplan-fault FORCE
.PRECIOUS: build/%/inputs/1_synth build/%/inputs/2_1_floorplan build/%/inputs/2_2_scan \
  build/%/inputs/2_3_pdn build/%/inputs/3_1_gplace build/%/inputs/3_2_stitch build/%/inputs/3_3_place \
  build/%/1_synth.v build/%/2_1_floorplan.odb build/%/2_2_scan.odb build/%/2_3_pdn.odb \
  build/%/3_1_gplace.odb build/%/3_2_stitch.odb build/%/3_3_place.odb

synth: $(foreach level,$(DESIGN),build/$(level)/1_synth.v)
floorplan: $(foreach level,$(DESIGN),build/$(level)/2_1_floorplan.odb)
place: $(foreach level,$(DESIGN),build/$(level)/3_3_place.odb build/$(level)/reports/3_3_place.png)

# CI: the partition through global placement, and its placement held to the floorplan
flow-ci: build/vrc_bank/3_1_gplace.odb

# Stage inputs; the top reads the partition's abstract
.SECONDEXPANSION:
level_inputs = flow/common.tcl constraints/$(1).sdc $(if $(filter batna_vrc,$(1)),build/vrc_bank/abstract.sha256)
synth_inputs = flow/synth.tcl $(sort $(wildcard rtl/*.sv))
floorplan_inputs = build/$(1)/1_synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(call level_inputs,$(1))

# A checksum list of the stage's inputs and settings, replaced only when it changes. Each make
# writes its own temporary copy, since the steps of make signoff run makes side by side that all
# check these lists; with one shared name, one make read another's half-written copy, took it for
# a change and ran the partition's synthesis again.
define record_inputs
@mkdir -p $(@D)
@new=$@.$$$$.new; { echo "CORNER=$(CORNER)"; sha256sum $(filter-out FORCE,$^); } > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# One OpenROAD stage, logged; a failed stage leaves no database behind
define run_stage
@mkdir -p build/$*/logs
@echo "$* $(1)"
@DESIGN=$* CORNER=$(CORNER) $(STAGE_ENV) $(OPENROAD) flow/$(1).tcl > build/$*/logs/$(1).log 2>&1 \
  || { rm -f $@; tail -30 build/$*/logs/$(1).log; exit 1; }
@grep -h -e "^\[ERROR" build/$*/logs/$(1).log || true
endef

build/%/inputs/1_synth: $$(call synth_inputs) FORCE
	$(record_inputs)
build/%/1_synth.v: build/%/inputs/1_synth
	@mkdir -p build/$*/logs
	@echo "$* synth"
	@DESIGN=$* CORNER=$(CORNER) yosys -c flow/synth.tcl > build/$*/logs/synth.log 2>&1 \
	  || { rm -f $@; tail -30 build/$*/logs/synth.log; exit 1; }

build/%/inputs/2_1_floorplan: $$(call floorplan_inputs,$$*) FORCE
	$(record_inputs)
build/%/2_1_floorplan.odb: build/%/inputs/2_1_floorplan
	$(call run_stage,floorplan)

build/%/inputs/2_2_scan: build/%/2_1_floorplan.odb flow/scan_swap.tcl $$(call level_inputs,$$*) FORCE
	$(record_inputs)
build/%/2_2_scan.odb: build/%/inputs/2_2_scan
	$(call run_stage,scan_swap)

build/%/inputs/2_3_pdn: build/%/2_2_scan.odb flow/pdn.tcl $$(call level_inputs,$$*) FORCE
	$(record_inputs)
build/%/2_3_pdn.odb: build/%/inputs/2_3_pdn
	$(call run_stage,pdn)

build/%/inputs/3_1_gplace: build/%/2_3_pdn.odb flow/place_global.tcl $$(call level_inputs,$$*) FORCE
	$(record_inputs)
build/%/3_1_gplace.odb: build/%/inputs/3_1_gplace
	$(call run_stage,place_global)

build/%/inputs/3_2_stitch: build/%/3_1_gplace.odb flow/scan_stitch.tcl $$(call level_inputs,$$*) FORCE
	$(record_inputs)
build/%/3_2_stitch.odb: build/%/inputs/3_2_stitch
	$(call run_stage,scan_stitch)

build/%/inputs/3_3_place: build/%/3_2_stitch.odb flow/place_detail.tcl $$(call level_inputs,$$*) FORCE
	$(record_inputs)
build/%/3_3_place.odb: build/%/inputs/3_3_place
	$(call run_stage,place_detail)

# The placed partition's abstract and trial timing views, for the early checks that run before
# the partition is routed. The top's own stages read the routed partition's views.
build/vrc_bank/trial/vrc_bank.lef: build/vrc_bank/3_3_place.odb
	@test -f $@ || { echo "$@ missing after placement"; exit 1; }
build/vrc_bank/trial/vrc_bank_$(CORNER).lib: build/vrc_bank/trial/views.done
	@test -f $@ || { echo "$@ missing after the trial views"; exit 1; }

# Picture of the placed level, 480 pixels wide: cells coloured by unit, macros grey
build/%/reports/3_3_place.png: build/%/3_3_place.odb flow/boxes.tcl flow/picture.py
	@mkdir -p $(@D)
	DESIGN=$* STAGE=3_3_place $(OPENROAD) flow/boxes.tcl > build/$*/logs/boxes.log 2>&1
	$(PYTHON_EXE) flow/picture.py build/$*/reports/3_3_place.boxes $@

# Floorplan and scan targets on the placed partition, and once on a damaged copy,
# which must fail each check that the damage breaks
floorplan-check: build/vrc_bank/3_3_place.odb floorplan-fault
	DESIGN=vrc_bank CHECK_DATABASE=build/vrc_bank/3_3_place.odb \
	  $(OPENROAD) tests/floorplan/check_floorplan.tcl

floorplan-fault: build/vrc_bank/3_3_place.odb
	DESIGN=vrc_bank $(OPENROAD) tests/cases/floorplan_damage.tcl > build/vrc_bank/logs/floorplan_damage.log 2>&1 \
	  || { tail -20 build/vrc_bank/logs/floorplan_damage.log; exit 1; }
	if DESIGN=vrc_bank CHECK_DATABASE=build/vrc_bank/floorplan_damaged.odb \
	  $(OPENROAD) tests/floorplan/check_floorplan.tcl > build/vrc_bank/logs/floorplan_fault.log 2>&1; then \
	  echo "floorplan-fault: the damaged floorplan passed"; exit 1; fi
	for check in utilization keep-out pin-side orientation chains; do \
	  grep -q "^FAIL $$check" build/vrc_bank/logs/floorplan_fault.log \
	    || { echo "floorplan-fault: no $$check failure"; cat build/vrc_bank/logs/floorplan_fault.log; exit 1; }; \
	done
	echo "floorplan-fault: the damaged floorplan fails every damaged check"

FORCE:

# Trial timing views of the placed partition, one corner a session, for the top's early check
TRIAL_CORNERS := slow typical fast
build/vrc_bank/trial/views.done: build/vrc_bank/3_3_place.odb flow/trial_view.tcl
	@mkdir -p build/vrc_bank/trial build/vrc_bank/logs
	for corner in $(TRIAL_CORNERS); do \
	  CORNER=$$corner DESIGN=vrc_bank $(OPENROAD) flow/trial_view.tcl > build/vrc_bank/logs/trial_view_$$corner.log 2>&1 \
	    || { tail -20 build/vrc_bank/logs/trial_view_$$corner.log; exit 1; }; \
	done
	touch $@

# The same from the partition's clock tree, with its latency, for a top that is built before the
# partition is routed: make route DESIGN=batna_vrc BANK_VIEWS=build/vrc_bank/trial_cts
build/vrc_bank/trial_cts/views.done: build/vrc_bank/4_cts.odb flow/trial_view.tcl
	@mkdir -p build/vrc_bank/trial_cts build/vrc_bank/logs
	for corner in $(TRIAL_CORNERS); do \
	  CORNER=$$corner DESIGN=vrc_bank TRIAL_STAGE=4_cts $(OPENROAD) flow/trial_view.tcl \
	    > build/vrc_bank/logs/trial_cts_view_$$corner.log 2>&1 \
	    || { tail -20 build/vrc_bank/logs/trial_cts_view_$$corner.log; exit 1; }; \
	done
	sha256sum $(foreach corner,$(TRIAL_CORNERS),build/vrc_bank/trial_cts/vrc_bank_$(corner).lib) > $@

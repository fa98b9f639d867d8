# Own checks of the targets that signoff does not judge, each with a fault case that must fail

CHECKS_BUILD := build/checks
CHECKS_INPUT ?= build
SIGNOFF_BUILD ?= build/signoff

# Each level's final layout and its sign-off run. A revision can point them elsewhere, for
# example ECO 1's partition under the base top.
CHECKS_BANK_LAYOUT ?= $(CHECKS_INPUT)/vrc_bank
CHECKS_TOP_LAYOUT ?= $(CHECKS_INPUT)/batna_vrc
CHECKS_BANK_SIGNOFF ?= $(SIGNOFF_BUILD)/vrc_bank
CHECKS_TOP_SIGNOFF ?= $(SIGNOFF_BUILD)/batna_vrc
level_layout = $(if $(filter vrc_bank,$(1)),$(CHECKS_BANK_LAYOUT),$(CHECKS_TOP_LAYOUT))
level_signoff = $(if $(filter vrc_bank,$(1)),$(CHECKS_BANK_SIGNOFF),$(CHECKS_TOP_SIGNOFF))

CHECKS_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_OPENROAD := openroad -no_init -exit -threads $(THREADS)
CHECKS_STA := sta -no_init -no_splash -exit -threads $(THREADS)

# The database of a level's latest stage, which is the final one once it exists. Stages are
# picked by name, because the flow rewrites a database with unchanged content without touching later ones.
latest_odb = $(or $(lastword $(sort $(wildcard $(call level_layout,$(1))/[0-9]_*.odb))),$(call level_layout,$(1))/6_final.odb)

.PHONY: checks checks-fault fourstate fourstate-fault scan-shift scan-shift-fault slvt slvt-fault \
  partitions partitions-fault ir-sum ir-sum-fault flat-timing flat-timing-fault

checks: fourstate scan-shift slvt partitions ir-sum flat-timing
checks-fault: fourstate-fault scan-shift-fault slvt-fault partitions-fault ir-sum-fault flat-timing-fault

# One OpenROAD check on a database, logged: $(1) script, $(2) database, $(3) log
define openroad_check
	@mkdir -p $(dir $(3))
	@CHECK_DATABASE=$(2) $(CHECKS_OPENROAD) $(1) > $(3) 2>&1; status=$$?; \
	  grep -e "^PASS" -e "^FAIL" -e "^Error" -e "ERROR" $(3); exit $$status
endef

# The same on a damaged database, which must fail the named check: $(4) check
define openroad_fault
	@CHECK_DATABASE=$(2) $(CHECKS_OPENROAD) $(1) > $(3) 2>&1; status=$$?; \
	  grep -e "^PASS" -e "^FAIL" -e "^Error" -e "ERROR" $(3); \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL $(4)" $(3); then echo "fault case not caught: $(3)"; exit 1; fi
endef

# Four-state run of the top's RTL in Icarus: $(1) RTL folder, $(2) output folder
define fourstate_run
	@mkdir -p $(2)
	iverilog -g2012 -s fourstate_tb -o $(2)/fourstate.vvp $(1)/vrc_pkg.sv $$(ls $(1)/*.sv | grep -v vrc_pkg.sv) \
	  sim/macros/*.sv tests/fourstate/fourstate_tb.sv $(CHECKS_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  > $(2)/build.log 2>&1 || { grep -i error $(2)/build.log; exit 1; }
	vvp -n $(2)/fourstate.vvp > $(2)/run.log 2>&1; grep -e "^FOURSTATE" -e "cycles after reset" $(2)/run.log
endef

fourstate:
	$(call fourstate_run,rtl,$(CHECKS_BUILD)/fourstate)
	grep -qx "FOURSTATE PASS" $(CHECKS_BUILD)/fourstate/run.log

# Fault case: the ingress count loses its reset, so pt_ready must be seen unknown
FOURSTATE_FAULT := $(CHECKS_BUILD)/fourstate-fault
fourstate-fault:
	rm -rf $(FOURSTATE_FAULT)
	mkdir -p $(FOURSTATE_FAULT)
	cp -r rtl $(FOURSTATE_FAULT)/rtl
	patch -s -d $(FOURSTATE_FAULT) -p0 < tests/cases/fourstate_ingress_reset.patch
	$(call fourstate_run,$(FOURSTATE_FAULT)/rtl,$(FOURSTATE_FAULT))
	grep -q "^FOURSTATE FAIL pt_ready" $(FOURSTATE_FAULT)/run.log
	! grep -qx "FOURSTATE PASS" $(FOURSTATE_FAULT)/run.log
	@echo "fourstate-fault: the ingress without its count reset fails"

# Scan shift through every chain of each level's final layout, with its delays at the slow and the
# fast corner. A zero-delay netlist would order same-time events by clock tree depth instead.
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_KIT_MODELS := $(wildcard $(CHECKS_CELLS)/asap7sc7p5t_*.v) $(CHECKS_CELLS)/empty.v
SCAN_MODELS = $(foreach name,$(basename $(notdir $(SCAN_KIT_MODELS))),-l $(1)/$(name).v -l $(1)/$(name)_untimed.v)

# The final database and its parasitics
scan_odb = $(call level_layout,$(1))/6_final.odb
scan_spef = $(call level_layout,$(1))/6_final.spef

# $(1) database, $(2) netlist as the database writes it
define scan_netlist
	@mkdir -p $(dir $(2))
	printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2).tcl
	$(CHECKS_OPENROAD) $(2).tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

# Delays of a level at one corner: $(1) level, $(2) corner, $(3) folder of the netlists and delays
define scan_sdf
	LEVEL=$(1) CORNER=$(2) NETLIST=$(3)/$(1).raw.v SPEF=$(call scan_spef,$(1)) BANK_NETLIST=$(3)/vrc_bank.raw.v \
	  BANK_SPEF=$(call scan_spef,vrc_bank) OUTPUT=$(3)/$(1)-$(2).sdf $(CHECKS_STA) tests/scan/scan_sdf.tcl \
	  > $(3)/$(1)-$(2).sdf.log 2>&1; status=$$?; grep -e "^PASS" -e "^FAIL" -e "^Error" $(3)/$(1)-$(2).sdf.log; exit $$status
endef

# $(1) design, $(2) chains, $(3) netlists, $(4) chain lists, $(5) output folder, $(6) folder of the delays.
# Each corner's run must pass, with every delay annotated.
define scan_run
	tclsh tests/scan/scan_models.tcl $(5)/models $(SCAN_KIT_MODELS)
	for corner in SS FF; do \
	  iverilog -g2012 -gspecify -DDESIGN=$(1) -Pscan_shift_tb.CHAINS=$(2) -s scan_shift_tb -s scan_wires \
	    -o $(5)/$(1)-$$corner.vvp tests/scan/scan_shift_tb.sv $(6)/$(1)-$$corner.sdf.v $(3) sim/macros/*.sv \
	    $(call SCAN_MODELS,$(5)/models) > $(5)/$(1)-$$corner.build.log 2>&1 \
	    || { grep -i error $(5)/$(1)-$$corner.build.log; exit 1; }; \
	done
	@for corner in SS FF; do \
	  vvp -n $(5)/$(1)-$$corner.vvp +sdf=$(6)/$(1)-$$corner.sdf $(4) > $(5)/$(1)-$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in SS FF; do \
	  grep -e "^chain" -e "^scan_out" -e "^SCAN" -e "^SDF" $(5)/$(1)-$$corner.log | sed "s/^/$$corner: /"; \
	done
endef

# $(1) design, $(2) output folder, $(3) verdict line
define scan_verdict
	@for corner in SS FF; do \
	  grep -qx "$(3)" $(2)/$(1)-$$corner.log || { echo "scan-shift failed: $(1) at $$corner"; exit 1; }; \
	  ! grep -q "^SDF" $(2)/$(1)-$$corner.log || { echo "scan-shift failed: delays of $(1) at $$corner"; exit 1; }; \
	done
endef

scan-shift:
	$(call scan_netlist,$(call scan_odb,vrc_bank),$(SCAN_BUILD)/vrc_bank.raw.v)
	$(call scan_netlist,$(call scan_odb,batna_vrc),$(SCAN_BUILD)/batna_vrc.raw.v)
	$(call scan_sdf,vrc_bank,SS,$(SCAN_BUILD))
	$(call scan_sdf,vrc_bank,FF,$(SCAN_BUILD))
	$(call scan_sdf,batna_vrc,SS,$(SCAN_BUILD))
	$(call scan_sdf,batna_vrc,FF,$(SCAN_BUILD))
	tclsh tests/scan/scan_netlist.tcl $(SCAN_BUILD)/vrc_bank.raw.v $(SCAN_BUILD)/vrc_bank-SS.sdf.timed $(SCAN_BUILD)/vrc_bank.v
	tclsh tests/scan/scan_netlist.tcl $(SCAN_BUILD)/batna_vrc.raw.v $(SCAN_BUILD)/batna_vrc-SS.sdf.timed $(SCAN_BUILD)/batna_vrc.v
	$(call scan_run,vrc_bank,4,$(SCAN_BUILD)/vrc_bank.v,+chains=$(CHECKS_BANK_LAYOUT)/scan_chains.txt,$(SCAN_BUILD),$(SCAN_BUILD))
	$(call scan_verdict,vrc_bank,$(SCAN_BUILD),SCAN PASS 4 chains)
	$(call scan_run,batna_vrc,16,$(SCAN_BUILD)/batna_vrc.v $(SCAN_BUILD)/vrc_bank.v,+chains=$(CHECKS_TOP_LAYOUT)/scan_chains.txt +bank_chains=$(CHECKS_BANK_LAYOUT)/scan_chains.txt,$(SCAN_BUILD),$(SCAN_BUILD))
	$(call scan_verdict,batna_vrc,$(SCAN_BUILD),SCAN PASS 16 chains)

# Fault case: the partition with chain 1 cut must fail on that chain alone, at both corners, with
# the delays of the whole partition
SCAN_FAULT := $(CHECKS_BUILD)/scan-fault
scan-shift-fault:
	$(call scan_netlist,$(call scan_odb,vrc_bank),$(SCAN_FAULT)/whole/vrc_bank.raw.v)
	$(call scan_sdf,vrc_bank,SS,$(SCAN_FAULT)/whole)
	$(call scan_sdf,vrc_bank,FF,$(SCAN_FAULT)/whole)
	CUT_INPUT=$(call scan_odb,vrc_bank) CUT_CHAINS=$(CHECKS_BANK_LAYOUT)/scan_chains.txt CUT_OUTPUT=$(SCAN_FAULT)/vrc_bank.raw.v \
	  $(CHECKS_OPENROAD) tests/cases/scan_cut_chain.tcl > $(SCAN_FAULT)/cut.log 2>&1 || { tail -5 $(SCAN_FAULT)/cut.log; exit 1; }
	tclsh tests/scan/scan_netlist.tcl $(SCAN_FAULT)/vrc_bank.raw.v $(SCAN_FAULT)/whole/vrc_bank-SS.sdf.timed $(SCAN_FAULT)/vrc_bank.v
	$(call scan_run,vrc_bank,4,$(SCAN_FAULT)/vrc_bank.v,+chains=$(CHECKS_BANK_LAYOUT)/scan_chains.txt,$(SCAN_FAULT),$(SCAN_FAULT)/whole)
	@for corner in SS FF; do \
	  grep -q "^SCAN FAIL chain 1 " $(SCAN_FAULT)/vrc_bank-$$corner.log && \
	  test $$(grep -c "^SCAN FAIL" $(SCAN_FAULT)/vrc_bank-$$corner.log) -eq 1 && \
	  ! grep -q "^SDF" $(SCAN_FAULT)/vrc_bank-$$corner.log || { echo "scan-shift-fault: not caught at $$corner"; exit 1; }; \
	done
	@echo "scan-shift-fault: the cut chain fails, and only that one, at both corners"

# SLVT share of each level's cells
slvt:
	$(call openroad_check,tests/layout/slvt_share.tcl,$(call latest_odb,vrc_bank),$(CHECKS_BUILD)/slvt/vrc_bank.log)
	$(call openroad_check,tests/layout/slvt_share.tcl,$(call latest_odb,batna_vrc),$(CHECKS_BUILD)/slvt/batna_vrc.log)

# Fault case: a copy of the partition with every third cell swapped to SLVT
slvt-fault:
	@mkdir -p $(CHECKS_BUILD)/slvt
	SWAP_INPUT=$(call latest_odb,vrc_bank) SWAP_OUTPUT=$(CHECKS_BUILD)/slvt/swapped.odb \
	  $(CHECKS_OPENROAD) tests/cases/slvt_swap.tcl > $(CHECKS_BUILD)/slvt/swap.log 2>&1 || { tail -5 $(CHECKS_BUILD)/slvt/swap.log; exit 1; }
	$(call openroad_fault,tests/layout/slvt_share.tcl,$(CHECKS_BUILD)/slvt/swapped.odb,$(CHECKS_BUILD)/slvt/fault.log,slvt)

# Partition utilization, and the channels between partitions at the top
partitions:
	$(call openroad_check,tests/layout/partitions.tcl,$(call latest_odb,vrc_bank),$(CHECKS_BUILD)/partitions/vrc_bank.log)
	$(call openroad_check,tests/layout/partitions.tcl,$(call latest_odb,batna_vrc),$(CHECKS_BUILD)/partitions/batna_vrc.log)

# Fault cases: the partition without a data macro, and the top with u_bank3 moved east
define partition_damage
	DAMAGE_INPUT=$(call latest_odb,$(1)) DAMAGE_OUTPUT=$(CHECKS_BUILD)/partitions/$(1)-damaged.odb \
	  $(CHECKS_OPENROAD) tests/cases/partition_damage.tcl > $(CHECKS_BUILD)/partitions/$(1)-damage.log 2>&1 \
	  || { tail -5 $(CHECKS_BUILD)/partitions/$(1)-damage.log; exit 1; }
endef

partitions-fault:
	@mkdir -p $(CHECKS_BUILD)/partitions
	$(call partition_damage,vrc_bank)
	$(call partition_damage,batna_vrc)
	$(call openroad_fault,tests/layout/partitions.tcl,$(CHECKS_BUILD)/partitions/vrc_bank-damaged.odb,$(CHECKS_BUILD)/partitions/vrc_bank-fault.log,utilization)
	$(call openroad_fault,tests/layout/partitions.tcl,$(CHECKS_BUILD)/partitions/batna_vrc-damaged.odb,$(CHECKS_BUILD)/partitions/batna_vrc-fault.log,channel)

# Static IR drop of both levels added per rail, from sign-off's reports
ir-sum:
	tclsh tests/power/ir_drop_sum.tcl $(CHECKS_BANK_SIGNOFF)/report.json $(CHECKS_TOP_SIGNOFF)/report.json

# Fault case: reports whose drops add to 3.2% on VDD
ir-sum-fault:
	@mkdir -p $(CHECKS_BUILD)/ir
	if tclsh tests/power/ir_drop_sum.tcl tests/cases/ir_drop_partition.json tests/cases/ir_drop_top.json \
	  > $(CHECKS_BUILD)/ir/fault.log; then cat $(CHECKS_BUILD)/ir/fault.log; echo "ir-sum-fault: passed"; exit 1; fi
	grep "^FAIL ir_sum VDD" $(CHECKS_BUILD)/ir/fault.log

# Flat timing of both levels' final netlists and parasitics in every mode and corner, with the
# clock's insertion and skew in func at SS
FLAT_BUILD := $(CHECKS_BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF

# A level's netlist and parasitics: sign-off's own once its run has made them, else the flow's
# final views, whose one extraction serves every corner (ASAP7 has one set of RC rules)
flat_views = $(if $(wildcard $(call level_signoff,$(1))/layout/final.v), \
  $(call level_signoff,$(1))/layout/final.v $(call level_signoff,$(1))/parasitics/CORNER.spef, \
  $(call level_layout,$(1))/6_final.v $(call level_layout,$(1))/6_final.spef)
FLAT_TOP_NETLIST ?= $(word 1,$(call flat_views,batna_vrc))
FLAT_TOP_SPEF ?= $(word 2,$(call flat_views,batna_vrc))
FLAT_BANK_NETLIST ?= $(word 1,$(call flat_views,vrc_bank))
FLAT_BANK_SPEF ?= $(word 2,$(call flat_views,vrc_bank))

# $(1) mode, $(2) corner, $(3) log, $(4) extra settings, $(5) the SPEF's corner. Sign-off extracts a
# slow and a fast SPEF only, from one set of RC rules, so typical reads the slow one.
define flat_run
MODE=$(1) CORNER=$(2) $(4) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(subst CORNER,$(5),$(FLAT_TOP_SPEF)) BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(subst CORNER,$(5),$(FLAT_BANK_SPEF)) $(CHECKS_STA) tests/timing/flat_timing.tcl > $(3) 2>&1
endef

flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@failed=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_BUILD)/$$mode-$$corner.log; \
	    spef=SS; if [ $$corner = FF ]; then spef=FF; fi; \
	    $(call flat_run,$$mode,$$corner,$$log,,$$spef) || failed="$$failed $$mode/$$corner"; \
	    grep -e "^PASS" -e "^FAIL" -e "^Error" -e "clock pins" $$log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing failed:$$failed"; exit 1; fi

# Fault case: bank 3's clock delayed by six extra cells must fail skew and slack
flat-timing-fault:
	@mkdir -p $(FLAT_BUILD)
	-$(call flat_run,func,SS,$(FLAT_BUILD)/fault.log,CHECK_FAULT=tests/cases/flat_timing_late_bank.tcl,SS)
	grep -e "^PASS" -e "^FAIL" -e "^Error" -e "clock pins" $(FLAT_BUILD)/fault.log
	grep -q "^FAIL skew: " $(FLAT_BUILD)/fault.log
	grep -q -e "^FAIL setup/func/SS" -e "^FAIL hold/func/SS" $(FLAT_BUILD)/fault.log
	@echo "flat-timing-fault: the late bank fails skew and slack"

# Hand-off views of the base and the final revision, under $(HANDOFF_DIR)/REVISION

HANDOFF_DIR ?= build/handoff
HANDOFF_REVISIONS := base final
HANDOFF_LEVELS := vrc_bank batna_vrc
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := openroad -no_init -exit -threads $(THREADS)

# Folders of each level's final database, with its DEF and SPEF beside it. The final revision is
# ECO 1's partition under ECO 2's top.
HANDOFF_BASE_BANK ?= build/vrc_bank
HANDOFF_BASE_TOP ?= build/batna_vrc
HANDOFF_FINAL_BANK ?= build/eco1/layout
HANDOFF_FINAL_TOP ?= build/eco2/layout
handoff_source = $(HANDOFF_$(if $(filter base,$(1)),BASE,FINAL)_$(if $(filter vrc_bank,$(2)),BANK,TOP))

.PHONY: handoff handoff-base handoff-final handoff-fault

handoff: handoff-base handoff-final
handoff-base: $(HANDOFF_DIR)/base/views.sha256
handoff-final: $(HANDOFF_DIR)/final/views.sha256

# One OpenROAD session on a level at one corner, logged; a failed session leaves no output behind:
# $(1) script, $(2) revision, $(3) level, $(4) corner, $(5) log name, $(6) further settings
define handoff_session
@mkdir -p $(HANDOFF_DIR)/$(2)/logs $(HANDOFF_DIR)/$(2)/work
@DESIGN=$(3) CORNER=$(4) BANK_VIEWS=$(HANDOFF_DIR)/$(2) HANDOFF_SOURCE=$(call handoff_source,$(2),$(3)) $(6) \
  $(HANDOFF_OPENROAD) flow/handoff/$(1).tcl > $(HANDOFF_DIR)/$(2)/logs/$(5).log 2>&1 \
  || { rm -f $@; tail -20 $(HANDOFF_DIR)/$(2)/logs/$(5).log; exit 1; }
endef

# One level at one corner: $(1) revision, $(2) level, $(3) source folder, $(4) corner. The top is
# timed on this revision's partition views.
define handoff_corner
$(HANDOFF_DIR)/$(1)/work/$(2)_$(4).arrival: $(3)/6_final.odb flow/handoff/arrival.tcl flow/common.tcl \
  constraints/$(2).sdc $(if $(filter batna_vrc,$(2)),$(HANDOFF_DIR)/$(1)/vrc_bank_$(4).lib)
	@echo "handoff $(1) $(2) $(4) clock arrival"
	$$(call handoff_session,arrival,$(1),$(2),$(4),$(2)_arrival_$(4),HANDOFF_OUTPUT=$$@)
	@tail -1 $(HANDOFF_DIR)/$(1)/logs/$(2)_arrival_$(4).log

# Timing view from the functional SDC; the slow corner's session also writes the abstract and netlists
$(HANDOFF_DIR)/$(1)/$(2)_$(4).lib: $(HANDOFF_DIR)/$(1)/$(2)_func_$(4).sdc $(3)/6_final.odb flow/handoff/views.tcl \
  flow/common.tcl $(if $(filter batna_vrc,$(2)),$(HANDOFF_DIR)/$(1)/vrc_bank_$(4).lib)
	@echo "handoff $(1) $(2) $(4) views"
	$$(call handoff_session,views,$(1),$(2),$(4),$(2)_views_$(4),HANDOFF_OUTPUT=$(HANDOFF_DIR)/$(1) HANDOFF_SDC=$$<)
	@grep -q '^  cell ("$(2)")' $$@ || { rm -f $$@; echo "$$@: no cell $(2)"; exit 1; }

# The kit has one set of extraction rules, so every corner reads the same parasitics: the other
# corners' files are links to the slow one's copy.
ifeq ($(4),slow)
$(HANDOFF_DIR)/$(1)/$(2)_$(4).spef: $(3)/6_final.odb
	@mkdir -p $$(@D)
	cp $(3)/6_final.spef $$@
else
$(HANDOFF_DIR)/$(1)/$(2)_$(4).spef: $(HANDOFF_DIR)/$(1)/$(2)_slow.spef
	ln -f $$< $$@
endif
endef

# One level, mode and corner: the stand-alone SDC, and its port slacks against the project's SDC
define handoff_mode
$(HANDOFF_DIR)/$(1)/$(2)_$(5)_$(4).sdc: $(HANDOFF_DIR)/$(1)/work/$(2)_$(4).arrival flow/handoff/sdc.tcl constraints/$(2).sdc
	tclsh flow/handoff/sdc.tcl constraints/$(2).sdc $(2) $(5) $(4) $$< $$@ || { rm -f $$@; exit 1; }

$(HANDOFF_DIR)/$(1)/work/$(2)_$(5)_$(4).check: $(HANDOFF_DIR)/$(1)/$(2)_$(5)_$(4).sdc $(3)/6_final.odb \
  flow/handoff/slacks.tcl flow/handoff/compare.tcl constraints/$(2).sdc \
  $(if $(filter batna_vrc,$(2)),$(HANDOFF_DIR)/$(1)/vrc_bank_$(4).lib)
	@echo "handoff $(1) $(2) $(5) $(4) SDC check"
	$$(call handoff_session,slacks,$(1),$(2),$(4),$(2)_$(5)_$(4)_project,HANDOFF_MODE=$(5) HANDOFF_OUTPUT=$$(@:.check=.project.slacks))
	$$(call handoff_session,slacks,$(1),$(2),$(4),$(2)_$(5)_$(4)_handoff,HANDOFF_SDC=$$< HANDOFF_OUTPUT=$$(@:.check=.handoff.slacks))
	@tclsh flow/handoff/compare.tcl $(1)/$(2)/$(5)/$(4) $$(@:.check=.project.slacks) $$(@:.check=.handoff.slacks) \
	  > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

# One level's abstract, netlists and GDS: $(1) revision, $(2) level, $(3) source folder
# The top's GDS takes this revision's partition, read by its abstract from the DEF and filled in
# from its GDS.
define handoff_level
handoff_$(1)_views += $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)_$(corner).lib \
  $(HANDOFF_DIR)/$(1)/$(2)_$(corner).spef $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2)_$(mode)_$(corner).sdc)) \
  $(HANDOFF_DIR)/$(1)/$(2).lef $(HANDOFF_DIR)/$(1)/$(2).v $(HANDOFF_DIR)/$(1)/$(2)_pg.v $(HANDOFF_DIR)/$(1)/$(2).gds \
  $(HANDOFF_DIR)/$(1)/$(2)_scan_chains.txt
handoff_$(1)_checks += $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_DIR)/$(1)/work/$(2)_$(mode)_$(corner).check))

$(HANDOFF_DIR)/$(1)/$(2).lef $(HANDOFF_DIR)/$(1)/$(2).v $(HANDOFF_DIR)/$(1)/$(2)_pg.v: $(HANDOFF_DIR)/$(1)/$(2)_slow.lib
	@test -s $$@ || { echo "$$@ missing after the slow corner's views"; exit 1; }

# Chain order as the layout stitched it, for test pattern generation
$(HANDOFF_DIR)/$(1)/$(2)_scan_chains.txt: $(3)/6_final.odb
	@mkdir -p $$(@D)
	cp $(3)/scan_chains.txt $$@

$(HANDOFF_DIR)/$(1)/$(2).gds: $(3)/6_final.odb flow/stream.py \
  $(if $(filter batna_vrc,$(2)),$(HANDOFF_DIR)/$(1)/vrc_bank.gds $(HANDOFF_DIR)/$(1)/vrc_bank.lef)
	@echo "handoff $(1) $(2) gds"
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@$(PYTHON_EXE) flow/stream.py $(KLAYOUT_TECH) $(3)/6_final.def $$@ $(2) \
	  $(filter-out %/vrc_bank.lef,$(call gds_lefs,$(2))) \
	  $(if $(filter batna_vrc,$(2)),$(abspath $(HANDOFF_DIR)/$(1)/vrc_bank.lef)) \
	  -- $(call gds_libraries,vrc_bank) $(if $(filter batna_vrc,$(2)),$(HANDOFF_DIR)/$(1)/vrc_bank.gds) \
	  > $(HANDOFF_DIR)/$(1)/logs/$(2)_gds.log 2>&1 || { rm -f $$@; tail -20 $(HANDOFF_DIR)/$(1)/logs/$(2)_gds.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/$(1)/logs/$(2)_gds.log
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_level,$(revision),$(level),$(call handoff_source,$(revision),$(level)))) \
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_corner,$(revision),$(level),$(call handoff_source,$(revision),$(level)),$(corner))) \
    $(foreach mode,$(HANDOFF_MODES),\
      $(eval $(call handoff_mode,$(revision),$(level),$(call handoff_source,$(revision),$(level)),$(corner),$(mode)))))))

# Every view of a revision, each SDC checked, listed with its checksum
$(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/views.sha256): $(HANDOFF_DIR)/%/views.sha256: \
  $$(handoff_$$*_views) $$(handoff_$$*_checks)
	@for view in $(handoff_$*_views); do \
	  test -s $$view || { echo "handoff $*: $$view is missing or empty"; exit 1; }; \
	done
	@cd $(@D) && sha256sum $(notdir $(handoff_$*_views)) > views.sha256.new
	@mv $@.new $@
	@echo "handoff $*: $(words $(handoff_$*_views)) views in $(@D), $(words $(handoff_$*_checks)) SDC checks passed"

# An SDC without the clock arrival in its port delays must fail the check
HANDOFF_FAULT := $(HANDOFF_DIR)/base/work/fault
handoff-fault: $(HANDOFF_DIR)/base/work/vrc_bank_func_slow.check
	@mkdir -p $(HANDOFF_FAULT)
	HANDOFF_SDC_FAULT=1 tclsh flow/handoff/sdc.tcl constraints/vrc_bank.sdc vrc_bank func slow \
	  $(HANDOFF_DIR)/base/work/vrc_bank_slow.arrival $(HANDOFF_FAULT)/vrc_bank_func_slow.sdc
	DESIGN=vrc_bank CORNER=slow HANDOFF_SOURCE=$(HANDOFF_BASE_BANK) HANDOFF_SDC=$(HANDOFF_FAULT)/vrc_bank_func_slow.sdc \
	  HANDOFF_OUTPUT=$(HANDOFF_FAULT)/vrc_bank_func_slow.slacks $(HANDOFF_OPENROAD) flow/handoff/slacks.tcl \
	  > $(HANDOFF_FAULT)/slacks.log 2>&1 || { tail -20 $(HANDOFF_FAULT)/slacks.log; exit 1; }
	@if tclsh flow/handoff/compare.tcl fault $(HANDOFF_DIR)/base/work/vrc_bank_func_slow.project.slacks \
	  $(HANDOFF_FAULT)/vrc_bank_func_slow.slacks > $(HANDOFF_FAULT)/compare.log; then \
	  echo "handoff-fault: the SDC without the clock arrival passed"; exit 1; fi
	@grep -q "^FAIL sdc fault: [0-9]* port slacks differ" $(HANDOFF_FAULT)/compare.log \
	  || { echo "handoff-fault: the check failed for another reason"; cat $(HANDOFF_FAULT)/compare.log; exit 1; }
	@echo "handoff-fault: $$(cut -c1-100 $(HANDOFF_FAULT)/compare.log)"

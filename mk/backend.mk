# Clock tree, routing, final views and GDS of both levels, and the partition's abstract
#
# The stages follow mk/flow.mk: build/LEVEL/inputs/ keeps a checksum list per stage, and a stage
# runs again only when the content of one of its inputs changes. The top's stages also read the
# partition's routed abstract, whose views are listed with their checksums in
# build/vrc_bank/abstract.sha256.

ABSTRACT_CORNERS := slow fast typical
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: cts global_route route repair finish abstract gds congestion

.PRECIOUS: build/%/inputs/4_cts build/%/inputs/5_1_global_route build/%/inputs/5_route build/%/inputs/5_2_repair \
  build/%/inputs/6_final build/%/inputs/6_gds \
  build/%/4_cts.odb build/%/5_1_global_route.odb build/%/5_route.odb build/%/5_2_repair.odb build/%/6_final.odb \
  build/%/6_final.gds

cts: $(foreach level,$(DESIGN),build/$(level)/4_cts.odb)
global_route: $(foreach level,$(DESIGN),build/$(level)/5_1_global_route.odb)
route: $(foreach level,$(DESIGN),build/$(level)/5_route.odb)
repair: $(foreach level,$(DESIGN),build/$(level)/5_2_repair.odb)
finish: $(foreach level,$(DESIGN),build/$(level)/6_final.odb)
gds: $(foreach level,$(DESIGN),build/$(level)/6_final.gds build/$(level)/reports/6_final.png)
abstract: build/vrc_bank/abstract.sha256
congestion: $(foreach level,$(DESIGN),build/$(level)/reports/5_route_congestion.png)

# The top reads the routed partition's abstract, or with BANK_VIEWS set, trial views and the
# placed partition's LEF
ifneq ($(BANK_VIEWS),)
export BANK_VIEWS
bank_views := $(BANK_VIEWS)/views.done build/vrc_bank/vrc_bank.lef
else
bank_views := build/vrc_bank/abstract.sha256
endif
backend_inputs = flow/common.tcl constraints/$(1).sdc $(if $(filter batna_vrc,$(1)),$(bank_views))

build/%/inputs/4_cts: build/%/3_3_place.odb flow/cts.tcl $$(call backend_inputs,$$*) FORCE
	$(record_inputs)
build/%/4_cts.odb: build/%/inputs/4_cts
	$(call run_stage,cts)

build/%/inputs/5_1_global_route: build/%/4_cts.odb flow/global_route.tcl flow/budgets.tcl $$(call backend_inputs,$$*) FORCE
	$(record_inputs)
build/%/5_1_global_route.odb: build/%/inputs/5_1_global_route
	$(call run_stage,global_route)

build/%/inputs/5_route: build/%/5_1_global_route.odb flow/route.tcl $$(call backend_inputs,$$*) FORCE
	$(record_inputs)
build/%/5_route.odb: build/%/inputs/5_route
	$(call run_stage,route)

# Slew and hold repair on the extracted routed database, an incremental global route of the nets
# that it changed, and detailed routing again
# The top strikes its clock balance on the flat-timing check's reading of both levels.
build/%/inputs/5_2_repair: build/%/5_route.odb flow/repair.tcl flow/budgets.tcl $$(call backend_inputs,$$*) \
  $$(if $$(filter batna_vrc,$$*),tests/timing/flat_timing.tcl flow/clock_gates.tcl) FORCE
	$(record_inputs)
build/%/5_2_repair.odb: build/%/inputs/5_2_repair
	$(call run_stage,repair)

# Writes 6_final.def, 6_final.v and 6_final.spef beside the database
build/%/inputs/6_final: build/%/5_2_repair.odb flow/finish.tcl flow/budgets.tcl $$(call backend_inputs,$$*) \
  $$(if $$(filter batna_vrc,$$*),flow/flavours.tcl eco/wires.tcl) FORCE
	$(record_inputs)
build/%/6_final.odb: build/%/inputs/6_final
	$(call run_stage,finish)

# Abstract and timing views of the routed partition, one OpenROAD run a corner
build/vrc_bank/inputs/abstract: build/vrc_bank/6_final.odb flow/abstract.tcl $(call backend_inputs,vrc_bank) FORCE
	$(record_inputs)
build/vrc_bank/abstract.sha256: build/vrc_bank/inputs/abstract
	@for corner in $(ABSTRACT_CORNERS); do \
	  echo "vrc_bank abstract $$corner"; \
	  CORNER=$$corner DESIGN=vrc_bank $(OPENROAD) flow/abstract.tcl > build/vrc_bank/logs/abstract_$$corner.log 2>&1 \
	    || { rm -f $@; tail -30 build/vrc_bank/logs/abstract_$$corner.log; exit 1; }; \
	done
	@sha256sum build/vrc_bank/vrc_bank.lef $(foreach corner,$(ABSTRACT_CORNERS),build/vrc_bank/vrc_bank_$(corner).lib) > $@

# GDS: the DEF with the cells' and the partition's layout
gds_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x28 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(if $(filter batna_vrc,$(1)),$(abspath build/vrc_bank/vrc_bank.lef))
gds_libraries = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(if $(filter batna_vrc,$(1)),build/vrc_bank/6_final.gds)

# Static pattern rules, because the top's GDS needs the partition's, and make applies a pattern
# rule only once in a chain
gds_files := $(foreach level,$(FLOW_LEVELS),build/$(level)/6_final.gds)
$(gds_files:6_final.gds=inputs/6_gds): build/%/inputs/6_gds: build/%/6_final.odb flow/stream.py \
  $$(if $$(filter batna_vrc,$$*),build/vrc_bank/6_final.gds) FORCE
	$(record_inputs)
$(gds_files): build/%/6_final.gds: build/%/inputs/6_gds
	@echo "$* gds"
	@$(PYTHON_EXE) flow/stream.py $(KLAYOUT_TECH) build/$*/6_final.def $@ $* $(call gds_lefs,$*) \
	  -- $(call gds_libraries,$*) > build/$*/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -30 build/$*/logs/gds.log; exit 1; }

# Pictures of the routed level by unit, and of its global-route congestion
build/%/reports/6_final.png: build/%/6_final.odb flow/boxes.tcl flow/routed_picture.py
	@mkdir -p $(@D)
	DESIGN=$* STAGE=6_final $(OPENROAD) flow/boxes.tcl > build/$*/logs/boxes_6_final.log 2>&1 \
	  || { tail -20 build/$*/logs/boxes_6_final.log; exit 1; }
	$(PYTHON_EXE) flow/routed_picture.py build/$*/reports/6_final.boxes $@ --title "$*, 6_final" \
	  --table build/$*/reports/6_final_legend.md

build/%/reports/5_route_congestion.png: build/%/4_cts.odb flow/congestion.tcl flow/heatmap.py
	@mkdir -p $(@D)
	DESIGN=$* QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads $(THREADS) flow/congestion.tcl \
	  > build/$*/logs/congestion.log 2>&1 \
	  || { tail -20 build/$*/logs/congestion.log; exit 1; }
	$(PYTHON_EXE) flow/heatmap.py build/$*/reports/5_route_congestion.csv $@

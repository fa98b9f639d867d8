# Clock tree, routing, final views and GDS of both levels, and the partition's abstract
#
# The stages follow mk/flow.mk: build/LEVEL/inputs/ keeps a checksum list per stage, and a stage
# runs again only when the content of one of its inputs changes. The top's stages also read the
# partition's routed abstract, whose views are listed with their checksums in
# build/vrc_bank/abstract.sha256.

ABSTRACT_CORNERS := slow fast typical
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: cts route finish abstract gds
.PRECIOUS: build/%/inputs/4_cts build/%/inputs/5_route build/%/inputs/6_final build/%/inputs/6_gds \
  build/%/4_cts.odb build/%/5_route.odb build/%/6_final.odb build/%/6_final.gds

cts: $(foreach level,$(DESIGN),build/$(level)/4_cts.odb)
route: $(foreach level,$(DESIGN),build/$(level)/5_route.odb build/$(level)/reports/5_route.png)
finish: $(foreach level,$(DESIGN),build/$(level)/6_final.odb)
gds: $(foreach level,$(DESIGN),build/$(level)/6_final.gds)
abstract: build/vrc_bank/abstract.sha256

backend_inputs = flow/common.tcl constraints/$(1).sdc \
  $(if $(filter batna_vrc,$(1)),build/vrc_bank/abstract.sha256)

build/%/inputs/4_cts: build/%/3_3_place.odb flow/cts.tcl $$(call backend_inputs,$$*) FORCE
	$(record_inputs)
build/%/4_cts.odb: build/%/inputs/4_cts
	$(call run_stage,cts)

build/%/inputs/5_route: build/%/4_cts.odb flow/route.tcl $$(call backend_inputs,$$*) FORCE
	$(record_inputs)
build/%/5_route.odb: build/%/inputs/5_route
	$(call run_stage,route)

# Writes 6_final.def, 6_final.v and 6_final.spef beside the database
build/%/inputs/6_final: build/%/5_route.odb flow/finish.tcl $$(call backend_inputs,$$*) FORCE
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

# Picture of the routed level
build/%/reports/5_route.png: build/%/5_route.odb flow/picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/picture.py build/$*/5_route.def $@ $(call picture_lefs,$*)

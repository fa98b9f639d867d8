# ECOs: each one's RTL and test changes are patches in eco/, applied to a copy of the checkout under build/

# ECO 1: read age in vrc_bank_data

ECO1_DIR := build/eco1
ECO1_SOURCE := $(ECO1_DIR)/src
ECO1_BASE := $(ECO1_DIR)/base
ECO1_FILES := rtl tb model doc sim tests mk Makefile signoff constraints designs
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch eco/eco1/doc.patch eco/eco1/signoff.patch

.PHONY: eco1-source eco1-bench eco1-bench-fault eco1-base-read-age

eco1-source:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r $(ECO1_FILES) $(ECO1_SOURCE)/
	@for file in $(ECO1_PATCHES); do \
	  echo "patch $$file"; \
	  patch -s -p1 -d $(ECO1_SOURCE) < $$file || exit 1; \
	done

eco1-bench: eco1-source
	$(MAKE) -C $(ECO1_SOURCE) bench bank-data-test bank-vertex-test BENCH_DIR=$(CURDIR)/$(ECO1_DIR)/bench \
	  BANK_DATA_DIR=$(CURDIR)/$(ECO1_DIR)/bank_data BANK_VERTEX_DIR=$(CURDIR)/$(ECO1_DIR)/bank_vertex

eco1-bench-fault: eco1-source
	$(MAKE) -C $(ECO1_SOURCE) bank-data-fault bank-vertex-fault BANK_DATA_DIR=$(CURDIR)/$(ECO1_DIR)/bank_data \
	  BANK_VERTEX_DIR=$(CURDIR)/$(ECO1_DIR)/bank_vertex

# The base RTL under the ECO's bench and model: its read_age run must fail on the read-latency bound
eco1-base-read-age:
	rm -rf $(ECO1_BASE)
	mkdir -p $(ECO1_BASE)
	cp -r $(ECO1_FILES) $(ECO1_BASE)/
	@for file in $(filter-out eco/eco1/rtl.patch,$(ECO1_PATCHES)); do \
	  patch -s -p1 -d $(ECO1_BASE) < $$file || exit 1; \
	done
	$(MAKE) -s -C $(ECO1_BASE) bench-build BENCH_DIR=$(CURDIR)/$(ECO1_BASE)/bench
	@log=$(ECO1_BASE)/bench/read_age.log; \
	$(ECO1_BASE)/bench/obj/Vbatna_vrc_tb +test=read_age +period_ns=1 > $$log 2>&1; \
	grep "^BENCH FAIL\|^longest fetch\|^FIGURE" $$log; \
	if grep -v '^- ' $$log | tail -n 1 | grep -q "^BENCH PASS"; then \
	  echo "read_age passed on the base RTL"; \
	  exit 1; \
	fi; \
	grep -q "^BENCH FAIL cycle [0-9]*: fetch of index .* took .* bound" $$log || exit 1; \
	echo "read_age misses the read-latency bound on the base RTL, as expected"

# Layout of ECO 1: a script on the base's routed partition. Its stages read the base's files and
# write only under build/eco1, so the base's own stages build as before.
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/build/vrc_bank/1_synth.v
ECO1_LAYOUT := $(ECO1_DIR)/layout
# The base's files that the layout reads. The name differs from ECO1_BASE, the base RTL's copy,
# which eco1-base-read-age removes and refills.
ECO1_BASE_FILES := build/vrc_bank/1_synth.v build/vrc_bank/6_final.odb build/vrc_bank/6_final.spef \
  build/vrc_bank/scan_chains.txt
ECO1_STAGE_INPUTS := flow/common.tcl flow/budgets.tcl constraints/vrc_bank.sdc
ECO1_VIEW_CORNERS := slow fast typical

.PHONY: eco1 eco1-design eco1-signoff eco1-patch-fault

eco1: $(ECO1_LAYOUT)/6_final.gds $(ECO1_LAYOUT)/views.sha256

# One OpenROAD stage of the ECO, logged; a failed stage leaves no output behind
define eco1_stage
@mkdir -p $(ECO1_LAYOUT)/logs
@echo "eco1 $(1)"
@DESIGN=vrc_bank $(OPENROAD) eco/eco1/$(1).tcl > $(ECO1_LAYOUT)/logs/$(1).log 2>&1 \
  || { rm -f $@; tail -30 $(ECO1_LAYOUT)/logs/$(1).log; exit 1; }
endef

# The changed RTL, synthesized as the base is, on a copy of rtl/ with the ECO's RTL patch
$(ECO1_NETLIST): eco/eco1/rtl.patch flow/synth.tcl $(sort $(wildcard rtl/*.sv))
	rm -rf $(ECO1_SYNTH)
	mkdir -p $(ECO1_SYNTH)
	cp -r rtl $(ECO1_SYNTH)/
	patch -s -p1 -d $(ECO1_SYNTH) < eco/eco1/rtl.patch
	cd $(ECO1_SYNTH) && DESIGN=vrc_bank CORNER=slow yosys -c $(CURDIR)/flow/synth.tcl > synth.log 2>&1 \
	  || { rm -f $(CURDIR)/$@; tail -30 synth.log; exit 1; }

# The patch: changed points proved against the base's netlist, and their logic
$(ECO1_LAYOUT)/patch.txt: build/vrc_bank/1_synth.v $(ECO1_NETLIST) eco/eco1/patch.tcl
	@mkdir -p $(ECO1_LAYOUT)/logs
	@echo "eco1 patch"
	@BASE_NETLIST=build/vrc_bank/1_synth.v ECO_NETLIST=$(ECO1_NETLIST) ECO_UNITS=u_data PATCH_FILE=$@ \
	  yosys -c eco/eco1/patch.tcl > $(ECO1_LAYOUT)/logs/patch.log 2>&1 \
	  || { rm -f $@; tail -30 $(ECO1_LAYOUT)/logs/patch.log; exit 1; }
	@grep "points proved equal\|cells to copy" $(ECO1_LAYOUT)/logs/patch.log

# A changed netlist with one wrong gate in another unit must stop the patch
ECO1_FAULT := $(ECO1_DIR)/patch_fault
eco1-patch-fault: $(ECO1_NETLIST)
	@mkdir -p $(ECO1_FAULT)
	sed -f tests/cases/eco1_patch_wrong_gate.sed $(ECO1_NETLIST) > $(ECO1_FAULT)/1_synth.v
	@if cmp -s $(ECO1_NETLIST) $(ECO1_FAULT)/1_synth.v; then \
	  echo "eco1-patch-fault: the fault case changed nothing"; exit 1; fi
	@if BASE_NETLIST=build/vrc_bank/1_synth.v ECO_NETLIST=$(ECO1_FAULT)/1_synth.v ECO_UNITS=u_data \
	  PATCH_FILE=$(ECO1_FAULT)/patch.txt yosys -c eco/eco1/patch.tcl > $(ECO1_FAULT)/patch.log 2>&1; then \
	  echo "eco1-patch-fault: the wrong gate passed"; exit 1; fi
	@grep -q "u_lookup changed (.*), outside the ECO's units" $(ECO1_FAULT)/patch.log \
	  || { echo "eco1-patch-fault: the patch failed for another reason"; tail -5 $(ECO1_FAULT)/patch.log; exit 1; }
	@echo "eco1-patch-fault: $$(grep -o 'u_lookup changed (.*' $(ECO1_FAULT)/patch.log | head -1)"

# Patch, scan, clock, placement, repair and global route; then the detailed route of the nets that
# changed; then the final database, DEF, netlist and parasitics
$(ECO1_LAYOUT)/eco1_placed.odb: $(ECO1_LAYOUT)/patch.txt $(ECO1_BASE_FILES) eco/eco1/layout.tcl eco/wires.tcl \
  $(ECO1_STAGE_INPUTS)
	$(call eco1_stage,layout)

# The route runs in passes. After each, the router's check in a session of its own names the
# held nets beside which the route left a marker, and the next pass routes them again, up to three
# passes or the number given. A marker left after the last fails the stage. The virtual memory
# limit, in kB, stops a run that grows past the machine's share before the kernel must. ECO 2's
# check also reads the base top's database and leaves out the markers that it finds there too,
# and sends back the neighbours of a marker that names one net, with a fourth pass for them
# (eco/check.tcl). Where restore settings are given, the nets of the base that the route moved
# but the ECO did not change then take the base's wires again, but where the check finds a marker
# beside them (eco/restore.tcl).
# $(call eco_route,name,layout folder,level,memory limit,check settings,passes,restore settings)
define eco_route
@mkdir -p $(2)/logs
@rm -f $(2)/$(1)_route_*.odb $(2)/$(1)_restore*.odb $(2)/reports/$(1)_check_* $(2)/reports/$(1)_restore*
@for pass in $(wordlist 1,$(or $(6),3),1 2 3 4); do \
  echo "$(1) route, pass $$pass"; \
  (ulimit -v $(4); ROUTE_PASS=$$pass ROUTE_DIR=$(2) ROUTE_NAME=$(1) DESIGN=$(3) $(OPENROAD) eco/route.tcl) \
    > $(2)/logs/route_$$pass.log 2>&1 || { tail -30 $(2)/logs/route_$$pass.log; exit 1; }; \
  (ulimit -v $(4); $(5) CHECK_DB=$(2)/$(1)_route_$$pass.odb CHECK_BASE_WIRES=$(2)/base_wires.txt \
    CHECK_OUTPUT=$(2)/reports/$(1)_check_$$pass CHECK_SQUARE=40 CHECK_THREADS=4 DESIGN=$(3) \
    $(OPENROAD) eco/check.tcl) > $(2)/logs/check_$$pass.log 2>&1 \
    || { tail -30 $(2)/logs/check_$$pass.log; exit 1; }; \
  grep "^check:" $(2)/logs/check_$$pass.log; \
  test -s $(2)/reports/$(1)_check_$$pass.txt || break; \
done; \
if test -s $(2)/reports/$(1)_check_$$pass.txt; then echo "$(1) route: markers left after pass $$pass"; exit 1; fi; \
if test -n "$(7)"; then \
  echo "$(1) route, base wires restored"; \
  (ulimit -v $(4); $(7) RESTORE_DIR=$(2) RESTORE_NAME=$(1) RESTORE_DB=$(2)/$(1)_route_$$pass.odb \
    RESTORE_REPORT=$(2)/reports/$(1)_route_$$pass.rpt RESTORE_OUTPUT=$(2)/$(1)_restored.odb DESIGN=$(3) \
    $(OPENROAD) eco/restore.tcl) > $(2)/logs/restore.log 2>&1 || { tail -30 $(2)/logs/restore.log; exit 1; }; \
  grep "^restore:" $(2)/logs/restore.log; \
  cp $(2)/reports/$(1)_route_restored.rpt $(2)/reports/$(1)_route.rpt; \
  cp $(2)/$(1)_restored.odb $@; \
else \
  cp $(2)/reports/$(1)_route_$$pass.rpt $(2)/reports/$(1)_route.rpt; \
  cp $(2)/$(1)_route_$$pass.odb $@; \
fi
@head -5 $(2)/reports/$(1)_route.rpt
@grep -q "^detailed route: 0 violations" $(2)/reports/$(1)_route.rpt \
  || { rm -f $@; echo "$(1) route: violations left"; exit 1; }
endef

$(ECO1_LAYOUT)/eco1_routed.odb: $(ECO1_LAYOUT)/eco1_placed.odb eco/route.tcl eco/check.tcl eco/wires.tcl \
  build/vrc_bank/vrc_bank.lef $(ECO1_STAGE_INPUTS)
	$(call eco_route,eco1,$(ECO1_LAYOUT),vrc_bank,20000000)

$(ECO1_LAYOUT)/6_final.odb: $(ECO1_LAYOUT)/eco1_routed.odb eco/eco1/finish.tcl $(ECO1_STAGE_INPUTS)
	$(call eco1_stage,finish)

$(ECO1_LAYOUT)/6_final.gds: $(ECO1_LAYOUT)/6_final.odb flow/stream.py
	@echo "eco1 gds"
	@$(PYTHON_EXE) flow/stream.py $(KLAYOUT_TECH) $(ECO1_LAYOUT)/6_final.def $@ vrc_bank $(call gds_lefs,vrc_bank) \
	  -- $(call gds_libraries,vrc_bank) > $(ECO1_LAYOUT)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -30 $(ECO1_LAYOUT)/logs/gds.log; exit 1; }

# The ECO partition's abstract and timing views, one OpenROAD run a corner
$(ECO1_LAYOUT)/views.sha256: $(ECO1_LAYOUT)/6_final.odb eco/eco1/views.tcl $(ECO1_STAGE_INPUTS)
	@for corner in $(ECO1_VIEW_CORNERS); do \
	  echo "eco1 views $$corner"; \
	  CORNER=$$corner DESIGN=vrc_bank $(OPENROAD) eco/eco1/views.tcl > $(ECO1_LAYOUT)/logs/views_$$corner.log 2>&1 \
	    || { rm -f $@; tail -30 $(ECO1_LAYOUT)/logs/views_$$corner.log; exit 1; }; \
	done
	@sha256sum $(ECO1_LAYOUT)/vrc_bank.lef $(foreach corner,$(ECO1_VIEW_CORNERS),$(ECO1_LAYOUT)/vrc_bank_$(corner).lib) > $@

# The 20 worst setup paths at SS that the ECO leaves alone, timed on the ECO and on the base
.PHONY: eco1-paths
eco1-paths: $(ECO1_LAYOUT)/6_final.odb
	PATHS_MODE=eco PATHS_LIST=$(ECO1_LAYOUT)/reports/eco1_paths.list PATHS_DB=$(ECO1_LAYOUT)/6_final.odb \
	  PATHS_SPEF=$(ECO1_LAYOUT)/6_final.spef PATHS_BASE_WIRES=$(ECO1_LAYOUT)/base_wires.txt DESIGN=vrc_bank \
	  $(OPENROAD) eco/paths.tcl > $(ECO1_LAYOUT)/logs/paths_eco.log 2>&1 || { tail -30 $(ECO1_LAYOUT)/logs/paths_eco.log; exit 1; }
	PATHS_MODE=base PATHS_LIST=$(ECO1_LAYOUT)/reports/eco1_paths.list PATHS_TABLE=$(ECO1_LAYOUT)/reports/eco1_paths.rpt \
	  PATHS_DB=build/vrc_bank/6_final.odb PATHS_SPEF=build/vrc_bank/6_final.spef DESIGN=vrc_bank \
	  $(OPENROAD) eco/paths.tcl > $(ECO1_LAYOUT)/logs/paths_base.log 2>&1 || { tail -30 $(ECO1_LAYOUT)/logs/paths_base.log; exit 1; }
	cat $(ECO1_LAYOUT)/reports/eco1_paths.rpt

# Sign-off reads the bench, RTL, model and documents from the patched copy
eco1-design: eco1-source
	sed -E 's#"(rtl|tb|model|doc|mk|constraints|sim|tests)/#"$(ECO1_SOURCE)/\1/#' \
	  $(ECO1_SOURCE)/designs/vrc_bank.json > $(ECO1_DIR)/vrc_bank.json

# ECO1_SIGNOFF_FLAGS=--record on the run that renews the ECO's row in runs/signoff.csv
ECO1_SIGNOFF_FLAGS ?=
eco1-signoff: eco1 eco1-design
	signoff run signoff/vrc_bank_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO1_DIR)/signoff/vrc_bank_eco1 $(ECO1_SIGNOFF_FLAGS)

# ECO 1 at the top: the base top's routed database as it is, with ECO 1's partition in place of the
# base's. ECO1_TOP_BASE names the folder of the base top's final files.
ECO1_TOP_DIR := build/eco1-top
ECO1_TOP_BASE ?= build/batna_vrc
ECO1_TOP_SIGNOFF := $(ECO1_TOP_DIR)/signoff/batna_vrc-eco1
ECO1_TOP_CHECKS := flat-timing scan-shift ir-sum slvt

.PHONY: eco1-top eco1-top-signoff eco1-top-design

# The base top's routed database with ECO 1's partition abstract, read from the base's DEF
$(ECO1_TOP_DIR)/6_final.odb: $(ECO1_TOP_BASE)/6_final.def $(ECO1_LAYOUT)/views.sha256 eco/eco1/top.tcl
	@mkdir -p $(ECO1_TOP_DIR)/logs
	@echo "eco1-top database"
	@BASE_DEF=$(ECO1_TOP_BASE)/6_final.def BANK_LEF=$(ECO1_LAYOUT)/vrc_bank.lef OUTPUT=$@ \
	  $(OPENROAD) eco/eco1/top.tcl > $(ECO1_TOP_DIR)/logs/database.log 2>&1 \
	  || { rm -f $@; tail -30 $(ECO1_TOP_DIR)/logs/database.log; exit 1; }

# The base top's DEF, with ECO 1's partition read by its abstract and filled in from its GDS
$(ECO1_TOP_DIR)/6_final.gds: $(ECO1_TOP_BASE)/6_final.def $(ECO1_LAYOUT)/views.sha256 $(ECO1_LAYOUT)/6_final.gds \
  flow/stream.py
	@mkdir -p $(ECO1_TOP_DIR)/logs
	@echo "eco1-top gds"
	@$(PYTHON_EXE) flow/stream.py $(KLAYOUT_TECH) $(ECO1_TOP_BASE)/6_final.def $@ batna_vrc \
	  $(filter-out %/vrc_bank.lef,$(call gds_lefs,batna_vrc)) $(abspath $(ECO1_LAYOUT)/vrc_bank.lef) \
	  -- $(call gds_libraries,vrc_bank) $(ECO1_LAYOUT)/6_final.gds > $(ECO1_TOP_DIR)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -30 $(ECO1_TOP_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(ECO1_TOP_DIR)/logs/gds.log

# The top's bench, RTL, model and documents from ECO 1's patched copy
eco1-top-design: eco1-source
	@mkdir -p $(ECO1_TOP_DIR)
	sed -E 's#"(rtl|tb|model|doc|mk|constraints|sim|tests)/#"$(ECO1_SOURCE)/\1/#' \
	  $(ECO1_SOURCE)/designs/batna_vrc.json > $(ECO1_TOP_DIR)/batna_vrc.json

# The own checks read ECO 1's partition and its sign-off run beside the top's, and write under
# the revision's folder
ECO1_TOP_CHECK_SETTINGS = CHECKS_BUILD=$(ECO1_TOP_DIR)/checks CHECKS_BANK_LAYOUT=$(ECO1_LAYOUT) \
  CHECKS_TOP_LAYOUT=$(ECO1_TOP_BASE) CHECKS_BANK_SIGNOFF=$(ECO1_DIR)/signoff/vrc_bank_eco1 \
  CHECKS_TOP_SIGNOFF=$(ECO1_TOP_SIGNOFF)

# Sign-off, then the own checks. Every step runs even when an earlier one failed, and the
# verdicts go to $(ECO1_TOP_DIR)/verdicts.txt.
# ECO1_TOP_SIGNOFF_FLAGS=--record on the run that renews the revision's row in runs/signoff.csv
ECO1_TOP_SIGNOFF_FLAGS ?=
eco1-top:
	@status=0; \
	$(MAKE) --no-print-directory eco1-top-signoff || status=1; \
	for check in $(ECO1_TOP_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO1_TOP_CHECK_SETTINGS) > $(ECO1_TOP_DIR)/$$check.log 2>&1; \
	  then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$check: $$verdict" | tee -a $(ECO1_TOP_DIR)/verdicts.txt; \
	done; \
	exit $$status

# The sign-off run alone, which make signoff runs as one of its steps
eco1-top-signoff: $(ECO1_TOP_DIR)/6_final.odb $(ECO1_TOP_DIR)/6_final.gds eco1-top-design
	@rm -f $(ECO1_TOP_DIR)/verdicts.txt
	@status=0; signoff run signoff/batna_vrc_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO1_TOP_SIGNOFF) \
	  -D top_layout=$(ECO1_TOP_BASE) $(ECO1_TOP_SIGNOFF_FLAGS) > $(ECO1_TOP_DIR)/signoff.log 2>&1 || status=1; \
	echo "batna_vrc-eco1: $$(tail -1 $(ECO1_TOP_DIR)/signoff.log)" >> $(ECO1_TOP_DIR)/verdicts.txt; \
	tail -1 $(ECO1_TOP_DIR)/signoff.log; \
	exit $$status

# ECO 2: round bit in vrc_ingress

ECO2_DIR := build/eco2
ECO2_SOURCE := $(ECO2_DIR)/src
ECO2_PATCHES = $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch))
ECO2_FAULTS := eco2_round_ignored:flush eco2_round_config:flush eco2_round_reset:flush

.PHONY: eco2-source eco2-bench eco2-bench-fault

# The copy takes the checkout's files as they stand, then the first ECO's patches and the second's
eco2-source:
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	git ls-files -z --cached --others --exclude-standard | tar --null -T - -c -f - | tar -x -f - -C $(ECO2_SOURCE)
	@for file in $(ECO2_PATCHES); do \
	  echo "patch $$file"; \
	  patch -s -p1 -d $(ECO2_SOURCE) < $$file || exit 1; \
	done

eco2-bench: eco2-source
	$(MAKE) -C $(ECO2_SOURCE) bench BENCH_DIR=$(CURDIR)/$(ECO2_DIR)/bench

eco2-bench-fault: eco2-source
	$(MAKE) -C $(ECO2_SOURCE) bench-fault BENCH_DIR=$(CURDIR)/$(ECO2_DIR)/bench BENCH_FAULTS="$(ECO2_FAULTS)"

# The layout ECO starts from the base top's final database, its parasitics, netlist and scan
# chains, and takes the partition's views from ECO 1
ECO2_BASE_ODB ?= build/batna_vrc/6_final.odb
ECO2_BASE_SPEF ?= build/batna_vrc/6_final.spef
ECO2_BASE_NETLIST ?= build/batna_vrc/1_synth.v
ECO2_BASE_CHAINS ?= build/batna_vrc/scan_chains.txt
ECO2_BANK_VIEWS ?= $(ECO1_DIR)/layout
ECO2_SYNTH := $(ECO2_DIR)/synth
ECO2_PATCH := $(ECO2_DIR)/patch
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_UNIT := u_ingress
ECO2_PROVE = BASE_NETLIST=$(ECO2_BASE_NETLIST) ECO_NETLIST=$(ECO2_SYNTH)/1_synth.v UNIT=$(ECO2_UNIT) \
  BANK_LIB=$(ECO2_BANK_VIEWS)/vrc_bank_typical.lib yosys -c eco/eco2/prove.tcl
ECO2_RUN = DESIGN=batna_vrc BANK_VIEWS=$(ECO2_BANK_VIEWS) ECO_BASE=$(ECO2_BASE_ODB) ECO_SPEF=$(ECO2_BASE_SPEF) \
  ECO_PATCH=$(ECO2_PATCH)/patch.tcl ECO_CHAINS=$(ECO2_BASE_CHAINS) ECO_OUTPUT=$(ECO2_LAYOUT) \
  $(OPENROAD) eco/eco2/layout.tcl

.PHONY: eco2 eco2-route eco2-global-route eco2-synth eco2-patch eco2-patch-fault eco2-signoff

# The changed top RTL, synthesized in the copy as the flow synthesizes the base
eco2-synth: eco2-source
	@mkdir -p $(ECO2_SYNTH)
	cd $(ECO2_SOURCE) && DESIGN=batna_vrc yosys -c flow/synth.tcl > $(CURDIR)/$(ECO2_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(CURDIR)/$(ECO2_SYNTH)/synth.log; exit 1; }
	cp $(ECO2_SOURCE)/build/batna_vrc/1_synth.v $(ECO2_SOURCE)/build/batna_vrc/1_synth.stat $(ECO2_SYNTH)/

# The functional patch, and its proof: the patched unit equals the changed netlist's, and every other
# unit its base
eco2-patch: eco2-synth
	python3 eco/eco2/patch.py $(ECO2_BASE_NETLIST) $(ECO2_SYNTH)/1_synth.v $(ECO2_UNIT) $(ECO2_PATCH)
	PATCHED_UNIT=$(ECO2_PATCH)/patched_unit.v $(ECO2_PROVE) > $(ECO2_PATCH)/prove.log 2>&1 \
	  || { grep "^PROOF\|ERROR" $(ECO2_PATCH)/prove.log; exit 1; }
	grep "^PROOF" $(ECO2_PATCH)/prove.log

# A patch with one wrong gate must fail the proof
eco2-patch-fault: eco2-patch
	@mkdir -p $(ECO2_PATCH)/fault
	sed -f tests/cases/eco2_patch_wrong_gate.sed $(ECO2_PATCH)/patched_unit.v > $(ECO2_PATCH)/fault/patched_unit.v
	@if cmp -s $(ECO2_PATCH)/patched_unit.v $(ECO2_PATCH)/fault/patched_unit.v; then \
	  echo "eco2-patch-fault: the fault case changed nothing"; exit 1; fi
	@if PATCHED_UNIT=$(ECO2_PATCH)/fault/patched_unit.v $(ECO2_PROVE) > $(ECO2_PATCH)/fault/prove.log 2>&1; then \
	  echo "eco2-patch-fault: the wrong gate passed the proof"; exit 1; fi
	@grep -q "^PROOF $(ECO2_UNIT): [0-9]* points differ" $(ECO2_PATCH)/fault/prove.log \
	  || { echo "eco2-patch-fault: the proof failed for another reason"; tail -5 $(ECO2_PATCH)/fault/prove.log; exit 1; }
	@echo "eco2-patch-fault: $$(grep '^PROOF $(ECO2_UNIT)' $(ECO2_PATCH)/fault/prove.log)"

# The ECO database, its flavour swaps, final views and GDS, with the partition of ECO 1. Each stage
# is a file that make keeps, so a stopped run goes on from the stage whose inputs changed: the
# proof of the patch, the layout to its global route, the route passes, the routed views, the
# final database, and the GDS.
ECO2_PROVED := $(ECO2_PATCH)/proved
ECO2_PLACED := $(ECO2_LAYOUT)/eco2_placed.odb
ECO2_ROUTED := $(ECO2_LAYOUT)/eco2_routed.odb
ECO2_STAGE_INPUTS := flow/common.tcl flow/budgets.tcl constraints/batna_vrc.sdc $(ECO1_LAYOUT)/views.sha256

$(ECO2_PROVED): $(ECO2_PATCHES) $(sort $(wildcard rtl/*.sv)) flow/synth.tcl eco/eco2/patch.py eco/eco2/prove.tcl \
  $(ECO2_BASE_NETLIST) $(ECO1_LAYOUT)/views.sha256
	rm -f $@
	$(MAKE) --no-print-directory eco2-patch
	touch $@

$(ECO2_PLACED): $(ECO2_PROVED) $(ECO2_BASE_ODB) $(ECO2_BASE_SPEF) $(ECO2_BASE_CHAINS) eco/eco2/layout.tcl \
  eco/eco2/figures.tcl eco/wires.tcl $(ECO2_STAGE_INPUTS)
	@mkdir -p $(ECO2_LAYOUT)
	$(ECO2_RUN) > $(ECO2_LAYOUT)/eco2.log 2>&1 || { rm -f $@; tail -30 $(ECO2_LAYOUT)/eco2.log; exit 1; }
	grep "^cells\|^fill" $(ECO2_LAYOUT)/reports/eco2_placed.rpt

# The route passes as in ECO 1, at 8 threads; a pass on the top took 21 GB (eco-2f)
$(ECO2_LAYOUT)/eco2_route.odb: export BANK_VIEWS = $(ECO2_BANK_VIEWS)
$(ECO2_LAYOUT)/eco2_route.odb: $(ECO2_PLACED) eco/route.tcl eco/check.tcl eco/check_base.tcl eco/wires.tcl \
  eco/restore.tcl eco/base_paths.tcl $(ECO2_STAGE_INPUTS)
	$(call eco_route,eco2,$(ECO2_LAYOUT),batna_vrc,38000000,CHECK_BASE_DB=$(ECO2_BASE_ODB) CHECK_NEIGHBOURS=1,4,\
	  RESTORE_BASE_DB=$(ECO2_BASE_ODB) CHECK_BASE_DB=$(ECO2_BASE_ODB))

$(ECO2_ROUTED): $(ECO2_LAYOUT)/eco2_route.odb eco/eco2/routed.tcl eco/eco2/figures.tcl $(ECO2_STAGE_INPUTS)
	DESIGN=batna_vrc BANK_VIEWS=$(ECO2_BANK_VIEWS) ECO_OUTPUT=$(ECO2_LAYOUT) $(OPENROAD) eco/eco2/routed.tcl \
	  > $(ECO2_LAYOUT)/routed.log 2>&1 || { rm -f $@; tail -30 $(ECO2_LAYOUT)/routed.log; exit 1; }

$(ECO2_LAYOUT)/6_final.odb: $(ECO2_ROUTED) eco/eco2/finish.tcl flow/flavours.tcl eco/wires.tcl $(ECO2_STAGE_INPUTS)
	DESIGN=batna_vrc BANK_VIEWS=$(ECO2_BANK_VIEWS) ECO_OUTPUT=$(ECO2_LAYOUT) $(OPENROAD) eco/eco2/finish.tcl \
	  > $(ECO2_LAYOUT)/finish.log 2>&1 || { rm -f $@; tail -30 $(ECO2_LAYOUT)/finish.log; exit 1; }

$(ECO2_LAYOUT)/6_final.gds: $(ECO2_LAYOUT)/6_final.odb flow/stream.py $(ECO1_LAYOUT)/6_final.gds
	$(PYTHON_EXE) flow/stream.py $(KLAYOUT_TECH) $(ECO2_LAYOUT)/6_final.def $@ batna_vrc \
	  $(filter-out %/vrc_bank.lef,$(call gds_lefs,batna_vrc)) $(abspath $(ECO2_BANK_VIEWS)/vrc_bank.lef) \
	  -- $(call gds_libraries,vrc_bank) $(ECO2_BANK_VIEWS)/6_final.gds > $(ECO2_LAYOUT)/gds.log 2>&1 \
	  || { rm -f $@; tail -30 $(ECO2_LAYOUT)/gds.log; exit 1; }

eco2-route: $(ECO2_ROUTED)

eco2: $(ECO2_LAYOUT)/6_final.gds
	head -3 $(ECO2_LAYOUT)/reports/6_final.rpt

# The same up to the incremental global route, for a trial on another routed database: detailed
# routing the top takes 24 GB
eco2-global-route: $(ECO2_PLACED)

# Sign-off runs in a fresh copy, whose RTL, bench and design file carry both ECOs, with the
# checkout's build folder linked in for the views. Outside the checkout there is no lock to
# compare, so the lock check runs from the checkout. Where the checkout has no lock either, a run
# of the lock alone judges nothing and fails, so that run judges the size as well, which reads only
# the build's netlist and database, the same from either folder.
# ECO2_SIGNOFF_FLAGS=--record renews the revision's rows in the copy's runs/signoff.csv
ECO2_SIGNOFF_FLAGS ?=
eco2-signoff: eco2-source
	signoff run signoff/batna_vrc_eco2.toml --only lock,size --out build/signoff/batna_vrc-eco2.lock
	ln -s $(CURDIR)/build $(ECO2_SOURCE)/build
	cd $(ECO2_SOURCE) && signoff run signoff/batna_vrc_eco2.toml -j $(SIGNOFF_JOBS) --out build/signoff/batna_vrc-eco2 \
	  $(ECO2_SIGNOFF_FLAGS)

# The own checks on the final revision, ECO 1's partition under ECO 2's top, each level with its
# sign-off run. Every check runs even when an earlier one failed, and the verdicts go to
# $(ECO2_DIR)/verdicts.txt.
ECO2_CHECKS := flat-timing scan-shift ir-sum slvt
ECO2_CHECK_SETTINGS = CHECKS_BUILD=$(ECO2_DIR)/checks CHECKS_BANK_LAYOUT=$(ECO1_LAYOUT) \
  CHECKS_TOP_LAYOUT=$(ECO2_LAYOUT) CHECKS_BANK_SIGNOFF=$(ECO1_DIR)/signoff/vrc_bank_eco1 \
  CHECKS_TOP_SIGNOFF=build/signoff/batna_vrc-eco2

.PHONY: eco2-checks
eco2-checks:
	@rm -f $(ECO2_DIR)/verdicts.txt; status=0; \
	for check in $(ECO2_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO2_CHECK_SETTINGS) > $(ECO2_DIR)/$$check.log 2>&1; \
	  then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$check: $$verdict" | tee -a $(ECO2_DIR)/verdicts.txt; \
	done; \
	exit $$status

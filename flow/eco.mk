# Avignon-AEC ECO stage

# An ECO on a signed-off level keeps that level's RTL and scripts. Its RTL and
# testbench changes are patches in eco/, applied to a copy under build/eco, and the
# ECO has its own sign-off configuration, signoff/avignon_aec_eco.toml, with the same
# limits and a [frozen] table. Release 2.3 is a metal-only ECO on release 2.2. The
# functional ECO of release 1.1 and its files stay at that release's commit (make
# release-build RELEASE=1.1).

# A functional ECO: a copy of the RTL, the testbench and the design description with
# the patches of eco/ applied, and its synthesis with the frozen settings
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SYNTH := $(ECO)/synth

.PHONY: eco-source eco-synth
eco-source: $(ECO_DESIGN)
$(ECO)/stamps/source.inputs: FORCE
	$(call record_inputs,$(DESIGN) $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES) scripts/eco_design.py)
$(ECO_DESIGN): $(ECO)/stamps/source.inputs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(DESIGN) $@ --source $(ECO_SOURCE)

eco-synth: $(ECO_SYNTH)/$(TOP).v
$(ECO)/stamps/synth.inputs: $(ECO_DESIGN) FORCE
	$(call record_inputs,$(ECO_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS),$(SYNTH_DONT_USE) $(SYNTH_THREADS))
$(ECO_SYNTH)/$(TOP).v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH)/$(TOP).v: $(ECO)/stamps/synth.inputs
	$(call synthesize,$(ECO_SYNTH),$(CURDIR)/constraints/avignon_aec.sdc)
	cat $(ECO_SYNTH)/units.rpt

# ECO layout: the spare gates of eco/spares.tcl joined on the final database of the
# frozen level in metal alone, then the flow's report and GDS steps. The stage changes
# connections only, reroutes the nets that it touches around the other nets' wires and
# the metal fill, and keeps both.
# The stage starts from the routed database in ECO_START, timed on the views in
# ECO_START_VIEWS.
ECO_VARIANT := eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_PLAN := eco/spares.tcl
ECO_ROUTE := $(ECO)/route
ECO_FINAL := $(ECO)/final
ECO_START := $(RESULTS)
ECO_START_VIEWS := $(BUILD)/views
FROZEN_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(ECO_START_VIEWS)/$(TOP)_$(corner).spef)

.PHONY: eco-route eco-gds
eco-route: $(ECO_RESULTS)/6_1_fill.odb
$(ECO)/stamps/route.inputs: $(ECO_START)/6_final.gds $(FROZEN_SPEFS) FORCE
	$(call record_inputs,$(ECO_PLAN) $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc $(RESULTS)/route.guide $(FROZEN_SPEFS) \
	  flow/eco_metal.tcl $(FLOW_SCRIPTS) $(ROUTE_SCRIPTS))
$(ECO_RESULTS)/6_1_fill.odb: $(ECO)/stamps/route.inputs
	rm -rf $(@D) && mkdir -p $(@D) $(ECO_ROUTE)
	cp $(ECO_START)/6_final.odb $(@D)/5_0_start.odb
	cp $(ECO_START)/6_final.sdc $(@D)/5_0_start.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_PLAN=$(abspath $(ECO_PLAN)) ECO_GUIDES=$(abspath $(RESULTS)/route.guide) \
	  SPEF_SLOW=$(abspath $(word 1,$(FROZEN_SPEFS))) SPEF_FAST=$(abspath $(word 3,$(FROZEN_SPEFS))) \
	  > $(ECO_ROUTE)/route.log 2>&1 || { tail -20 $(ECO_ROUTE)/route.log; exit 1; }
	grep "^eco:" $(ECO_ROUTE)/route.log
	grep -q "^eco: done" $(ECO_ROUTE)/route.log

eco-gds: $(ECO_FINAL)/$(TOP).gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
$(ECO_FINAL)/$(TOP).gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $(@D)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.v $(@D)/$(TOP).v
	cp $< $@

# Views, sign-off and own checks of the ECO level: the targets of the frozen level,
# run on the ECO layout. Its abstract and Liberty files are committed under views/2.3/.
# The frozen level's views come first, since the ECO stage reads their parasitics.
ECO_LEVEL = LAYOUT_RESULTS=$(ECO_RESULTS) LAYOUT=$(ECO_FINAL) SIGNOFF_OUT=$(ECO)/signoff OWN=$(ECO)/own \
  VIEWS=$(ECO)/views VIEW_SIGNOFF_CONFIG=$(ECO_CONFIG_FILE) NO_X_RTL="$(ECO_RTL_FILES)" \
  CASES=$(ECO)/own/cases GATING_BUILD=$(ECO)/own/gating
.PHONY: eco-views eco-views-update eco-signoff eco-own-checks eco-own-fails
eco-views: $(ECO_DESIGN) views
	$(MAKE) --no-print-directory views $(ECO_LEVEL)
ECO_VIEWS_COMMITTED := views/2.3
eco-views-update: eco-views
	mkdir -p $(ECO_VIEWS_COMMITTED)
	cp $(ECO)/views/$(TOP).lef $(ECO)/views/$(TOP)_*.lib $(ECO_VIEWS_COMMITTED)/
ECO_SIGNOFF_ARGS ?=
ECO_CHECKS := eco-own-checks eco-spare-paths eco-masks eco-abstract
ECO_FAILS := eco-masks-fails eco-abstract-fails
.PHONY: signoff-eco
eco-signoff: eco-views eco-synth
	$(MAKE) --no-print-directory signoff-eco
signoff-eco:
	signoff run $(ECO_CONFIG_FILE) -j 4 $(ECO_SIGNOFF_ARGS) --out $(ECO)/signoff
	@failed=; for check in $(ECO_CHECKS) $(ECO_FAILS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "ECO checks failed:$$failed"; exit 1; fi; echo "ECO checks: all passed"
eco-own-checks: $(ECO_DESIGN) views
	$(MAKE) --no-print-directory own-checks $(ECO_LEVEL)
eco-own-fails: $(ECO_DESIGN) views
	$(MAKE) --no-print-directory own-fails $(ECO_LEVEL)

# the routed layout picture of the ECO level, drawn from its DEF
.PHONY: eco-picture
ECO_PICTURE := doc/images/$(TOP)_eco_routed.png
eco-picture: $(ECO_FINAL)/$(TOP).gds
	LEF_FILES="$(SYNTH_LEFS) $(SRAM_LEFS)" DEF_FILE=$(ECO_FINAL)/$(TOP).def IMAGE_FILE=$(ECO_PICTURE) \
	  IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init flow/picture.tcl > $(ECO_FINAL)/picture.log 2>&1
	@echo "picture: $(ECO_PICTURE)"

# The worst path through each joined spare gate on sign-off's extraction of the ECO
# layout: setup at the slow corner, hold at the fast one
ECO_SPARES = $(shell sed -n 's/^eco: spare \([^ ]*\) for .*/\1/p' $(ECO_ROUTE)/route.log)
spare_paths = LIB_FILES="$(1)" ODB_FILE=$(ECO_RESULTS)/6_final.odb SDC_FILE=constraints/func.sdc \
  SPEF_FILE=$(ECO)/views/$(TOP)_$(2).spef CHECK=$(3) SPARE_CELLS="$(ECO_SPARES)" \
  timeout 1200 $(OPENROAD_EXE) -exit -no_init -threads 4 flow/spare_paths.tcl > $(ECO_ROUTE)/spare_$(3).log 2>&1 \
  || { tail $(ECO_ROUTE)/spare_$(3).log; false; }
.PHONY: eco-spare-paths
eco-spare-paths: eco-views
	test -n "$(ECO_SPARES)"
	$(call spare_paths,$(SLOW_CORNER_LIBS),slow_1p08V_125C,max)
	$(call spare_paths,$(FAST_CORNER_LIBS),fast_1p32V_m40C,min)
	grep -h "^spare paths: .* slack" $(ECO_ROUTE)/spare_max.log $(ECO_ROUTE)/spare_min.log

# Release 2.4: a second metal-only ECO, on the routed layout and views of release 2.3,
# with the patches of both releases. make eco24-NAME runs eco-NAME on that level, once
# the level of 2.3 has its layout and views.
ECO24 := build/eco24
ECO24_SIGNOFF_ARGS ?=
ECO24_LEVEL = ECO=$(ECO24) ECO_PATCHES="$(ECO_PATCHES) $(sort $(wildcard eco/2.4/*.patch))" \
  ECO_PLAN=eco/2.4/spares.tcl ECO_VARIANT=eco24 ECO_START=$(ECO_RESULTS) ECO_START_VIEWS=$(ECO)/views \
  ECO_CONFIG_FILE=signoff/$(TOP)_2.4.toml ECO_VIEWS_COMMITTED=views/2.4 ECO_PREVIOUS_GDS=$(ECO_GDS) \
  ECO_PICTURE=doc/images/$(TOP)_2.4_routed.png \
  ECO_SIGNOFF_ARGS="$(ECO24_SIGNOFF_ARGS)"
.PHONY: signoff-eco24
eco24-source eco24-synth:
	$(MAKE) --no-print-directory $(patsubst eco24-%,eco-%,$@) $(ECO24_LEVEL)
eco24-%: eco-views
	$(MAKE) --no-print-directory eco-$* $(ECO24_LEVEL)
signoff-eco24:
	$(MAKE) --no-print-directory signoff-eco $(ECO24_LEVEL)

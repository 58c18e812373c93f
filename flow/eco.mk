# Avignon-AEC functional ECO stage

# An ECO on a signed-off level keeps that level's RTL and scripts. Its RTL and
# testbench changes are patches in eco/, applied to a copy under build/eco, and the
# ECO has its own sign-off configuration, signoff/avignon_aec_eco.toml, with the same
# limits and a [frozen] table. The ECO of release 1.1 and its files stay at that
# release's commit (make release-build RELEASE=1.1).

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

# ECO layout: the patch from the routed netlist to the resynthesized one, applied to
# the routed database of the frozen level, then the flow's fill, report and GDS steps
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ECO_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(TOP)/eco
ECO_LOGS := $(ORFS_DIR)/logs/ihp-sg13g2/$(TOP)/eco
ECO_PATCH := $(ECO)/patch
ECO_FINAL := $(ECO)/final
FROZEN_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).spef)

.PHONY: eco-patch eco-route eco-gds
eco-patch: $(ECO_PATCH)/patch.tcl
$(ECO)/stamps/patch.inputs: $(ECO_SYNTH)/$(TOP).v $(BUILD)/final/$(TOP).gds FORCE
	$(call record_inputs,$(ECO_SYNTH)/$(TOP).v $(BUILD)/final/$(TOP).v scripts/eco_patch.py $(word 1,$(SYNTH_LIBS)))
$(ECO_PATCH)/patch.tcl: $(ECO)/stamps/patch.inputs
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(BUILD)/final/$(TOP).v --new $(ECO_SYNTH)/$(TOP).v \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --out $(@D)/patch.json --tcl $@.new \
	  > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	grep "^eco patch:" $(@D)/patch.log
	mv $@.new $@

eco-route: $(ECO_RESULTS)/5_route.odb
$(ECO)/stamps/route.inputs: $(ECO_PATCH)/patch.tcl $(RESULTS)/6_final.gds $(FROZEN_SPEFS) FORCE
	$(call record_inputs,$(ECO_PATCH)/patch.tcl $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FROZEN_SPEFS) \
	  flow/eco.tcl $(FLOW_SCRIPTS) $(ROUTE_SCRIPTS) $(FINISH_SCRIPTS))
$(ECO_RESULTS)/5_route.odb: $(ECO)/stamps/route.inputs
	mkdir -p $(@D)
	cp $(RESULTS)/5_route.odb $(@D)/5_0_start.odb
	cp $(RESULTS)/5_route.sdc $(@D)/5_0_start.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_PATCH=$(abspath $(ECO_PATCH)/patch.tcl) ECO_GUIDES=$(abspath $(RESULTS)/route.guide) \
	  SPEF_SLOW=$(abspath $(word 1,$(FROZEN_SPEFS))) SPEF_FAST=$(abspath $(word 3,$(FROZEN_SPEFS))) \
	  > $(ECO_PATCH)/route.log 2>&1
	grep "^eco:" $(ECO_PATCH)/route.log | grep -v "^eco: placed"
	grep -q "^eco: done" $(ECO_PATCH)/route.log

eco-gds: $(ECO_FINAL)/$(TOP).gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish do-gds
$(ECO_FINAL)/$(TOP).gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $(@D)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.v $(@D)/$(TOP).v
	cp $< $@

# The ECO's sign-off configuration lists the gates that the patch removes and the
# planned cell and net counts; make eco-config writes them, eco-config-check compares
.PHONY: eco-config eco-config-check eco-config-check-fails
ECO_CONFIG_LIST = python3 scripts/eco_frozen_list.py $(ECO_PATCH)/patch.json --route-log $(ECO_PATCH)/route.log
eco-config: $(ECO_RESULTS)/5_route.odb
	$(ECO_CONFIG_LIST) signoff/$(TOP)_eco.toml
eco-config-check: $(ECO_RESULTS)/5_route.odb
	$(ECO_CONFIG_LIST) signoff/$(TOP)_eco.toml --check
eco-config-check-fails: $(ECO_RESULTS)/5_route.odb
	sed 's/^max = \([0-9]*\)$$/max = 1\1/' signoff/$(TOP)_eco.toml > $(ECO_PATCH)/bad_config.toml
	! $(ECO_CONFIG_LIST) $(ECO_PATCH)/bad_config.toml --check > $(ECO_PATCH)/bad_config.log
	grep -q "differs from the patch" $(ECO_PATCH)/bad_config.log
	@echo "eco-config-check-fails: the configuration check failed on changed targets, as it must"

# Views, sign-off and own checks of the ECO level: the targets of the frozen level,
# run on the ECO layout. Its abstract and Liberty files are committed under views/eco/.
# The frozen level's views come first, since the ECO stage reads their parasitics.
ECO_LEVEL = LAYOUT_RESULTS=$(ECO_RESULTS) LAYOUT=$(ECO_FINAL) SIGNOFF_OUT=$(ECO)/signoff OWN=$(ECO)/own \
  VIEWS=$(ECO)/views VIEW_SIGNOFF_CONFIG=signoff/$(TOP)_eco.toml NO_X_RTL="$(ECO_RTL_FILES)"
.PHONY: eco-views eco-views-update eco-signoff eco-own-checks eco-own-fails
eco-views: $(ECO_DESIGN) views
	$(MAKE) --no-print-directory views $(ECO_LEVEL)
eco-views-update: eco-views
	mkdir -p views/eco
	cp $(ECO)/views/$(TOP).lef $(ECO)/views/$(TOP)_*.lib views/eco/
eco-signoff: eco-views eco-config-check
	signoff run signoff/$(TOP)_eco.toml -j 4 --out $(ECO)/signoff
	$(MAKE) --no-print-directory eco-own-checks
eco-own-checks: $(ECO_DESIGN) views
	$(MAKE) --no-print-directory own-checks $(ECO_LEVEL)
eco-own-fails: $(ECO_DESIGN) views
	$(MAKE) --no-print-directory own-fails $(ECO_LEVEL)

# the routed layout picture of the ECO level, drawn from its DEF
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/$(TOP).gds
	LEF_FILES="$(SYNTH_LEFS) $(SRAM_LEFS)" DEF_FILE=$(ECO_FINAL)/$(TOP).def IMAGE_FILE=doc/images/$(TOP)_eco_routed.png \
	  IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init flow/picture.tcl > $(ECO_FINAL)/picture.log 2>&1
	@echo "picture: doc/images/$(TOP)_eco_routed.png"

# Avignon-AEC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := avignon_aec
DESIGN := design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include tools/tools.mk
include flow/srams.mk

# build folders
BUILD ?= build/flow/$(TOP)
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
ORFS_DIR := $(BUILD)/orfs
RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(TOP)/base
REPORTS := $(ORFS_DIR)/reports/ihp-sg13g2/$(TOP)/base
MEMORY_LIST := $(BUILD)/memory/export.yml

# The testbench that sign-off runs: a copy of the locked testbench with the project's
# patch for the shipped level, and a design description that names it
BENCH := build/bench
BENCH_PATCH := tb/avignon_aec_tb.patch
BENCH_TB := $(BENCH)/tb/avignon_aec_tb.sv
BENCH_DESIGN := $(BENCH)/design.json

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ORFS_DIR)) SYNTH_DIR=$(abspath $(SYNTH_DIR))

# synthesis inputs
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
CONSTRAINTS := constraints/avignon_aec.sdc constraints/ports.sdc constraints/interfaces.sdc

FLOW_SCRIPTS := flow/config.mk flow/srams.mk flow/sdc_guard.tcl flow/endpoint_check.tcl tools/parasitics.tcl
FLOORPLAN_SCRIPTS := flow/outline.tcl flow/floorplan.tcl flow/kept_pins.tcl flow/tracks.tcl flow/fastroute.tcl \
  flow/scan_swap.tcl flow/pdn.tcl flow/supply_check.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/spare_cells.tcl
CTS_SCRIPTS := flow/cts.tcl tools/tools.mk
ROUTE_SCRIPTS := flow/fastroute.tcl flow/decap.tcl flow/port_diodes.tcl
FINISH_SCRIPTS := flow/top_fill.tcl

.PHONY: all memory synth floorplan place timing timing-repaired prove cts route gds views views-update picture picture-final test signoff clean FORCE
all: place

# Record a stage's inputs by content. The record is rewritten, and so the stage
# redone, only when some input's content changes, never for a newer date alone. The
# scratch file is the shell's own, since the sign-off of both levels runs two makes.
define record_inputs
	@mkdir -p $(@D)
	@scratch=$@.$$$$.new; sha256sum $(sort $(1)) > $$scratch && echo '$(2)' >> $$scratch && \
	  if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# memory list without the withdrawn shape, and no reference to that shape anywhere
memory:
	python3 scripts/memory_list.py --list $(MEMORY_LIST) rtl constraints flow $(DESIGN) \
	  $(wildcard $(SYNTH_DIR)/$(TOP).v $(BUILD)/placed/$(TOP).v $(RESULTS)/*.v)

# patched testbench and its design description
.PHONY: bench-source
bench-source: $(BENCH_DESIGN)
$(BENCH)/stamps/source.inputs: FORCE
	$(call record_inputs,$(DESIGN) tb/avignon_aec_tb.sv $(BENCH_PATCH) scripts/eco_design.py)
$(BENCH_DESIGN): $(BENCH)/stamps/source.inputs
	rm -rf $(BENCH)/tb && mkdir -p $(BENCH)/tb
	cp tb/avignon_aec_tb.sv $(BENCH)/tb/
	patch -p1 --no-backup-if-mismatch -s -d $(BENCH) < $(BENCH_PATCH)
	python3 scripts/eco_design.py $(DESIGN) $@ --source $(BENCH) --moved tb/

# synthesis
synth: $(RESULTS)/1_synth.odb
$(STAMPS)/synth.inputs: FORCE
	$(call record_inputs,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS),$(SYNTH_DONT_USE) $(SYNTH_THREADS))
$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.inputs | memory
	$(call synthesize,$(SYNTH_DIR),$(CURDIR)/constraints/avignon_aec.sdc)
	echo 'source $(CURDIR)/constraints/avignon_aec.sdc' > $(SYNTH_DIR)/$(TOP).sdc
	cat $(SYNTH_DIR)/units.rpt

$(STAMPS)/netlist.inputs: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call record_inputs,$(SYNTH_DIR)/$(TOP).v $(CONSTRAINTS) $(FLOW_SCRIPTS) $(SRAM_LEFS) $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS))
$(RESULTS)/1_synth.odb: $(STAMPS)/netlist.inputs
	$(ORFS) do-yosys do-1_synth

# floorplan, macros, pins, scan flops and power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(STAMPS)/floorplan.inputs: $(RESULTS)/1_synth.odb FORCE
	$(call record_inputs,$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(FLOW_SCRIPTS) $(FLOORPLAN_SCRIPTS))
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.inputs
	$(ORFS) do-floorplan

# global placement and scan stitching; CI stops here
place: $(BUILD)/placed/$(TOP).def
$(STAMPS)/place.inputs: $(RESULTS)/2_floorplan.odb FORCE
	$(call record_inputs,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(FLOW_SCRIPTS) $(PLACE_SCRIPTS))
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.inputs
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
$(BUILD)/placed/$(TOP).def: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ VERILOG_FILE=$(@D)/$(TOP).v $(OPENROAD_EXE) -exit -no_init -threads 4 flow/export.tcl > $(@D)/export.log 2>&1
	cp $(REPORTS)/scan_chains.rpt $(@D)/

# timing at the first placement
timing: $(BUILD)/placed/$(TOP).def
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_3_timing TIMING_STAGE=3_3_place_gp \
	  > $(BUILD)/placed/timing.rpt 2>&1
	grep -A2 "worst slack\|^tns" $(BUILD)/placed/timing.rpt

# the same after setup repair at the placement (sizing and buffers, no clock tree)
timing-repaired: $(BUILD)/placed/$(TOP).def
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_3_timing_repaired \
	  TIMING_STAGE=3_3_place_gp TIMING_REPAIR=1 > $(BUILD)/placed/timing_repaired.rpt 2>&1
	grep -A2 "worst slack\|^tns" $(BUILD)/placed/timing_repaired.rpt

# the placed netlist, scan held off, against the RTL
prove: $(BUILD)/placed/$(TOP).def
	$(call prove,$(BUILD)/prove,$(BUILD)/placed/$(TOP).v,$(SYNTH_DIR)/stages)

# clock tree: resizing and detailed placement first
cts: $(RESULTS)/4_cts.odb
$(STAMPS)/cts.inputs: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call record_inputs,$(RESULTS)/3_3_place_gp.odb $(FLOW_SCRIPTS) $(CTS_SCRIPTS))
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.inputs
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

# routing and the final layout
route: $(RESULTS)/5_route.odb
$(STAMPS)/route.inputs: $(RESULTS)/4_cts.odb FORCE
	$(call record_inputs,$(RESULTS)/4_cts.odb $(FLOW_SCRIPTS) $(ROUTE_SCRIPTS))
$(RESULTS)/5_route.odb: $(STAMPS)/route.inputs
	$(ORFS) do-route

gds: $(BUILD)/final/$(TOP).gds
$(STAMPS)/gds.inputs: $(RESULTS)/5_route.odb FORCE
	$(call record_inputs,$(RESULTS)/5_route.odb $(FLOW_SCRIPTS) $(FINISH_SCRIPTS) $(SRAM_GDS))
$(RESULTS)/6_final.gds: $(STAMPS)/gds.inputs
	$(ORFS) do-finish do-gds
$(BUILD)/final/$(TOP).gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.def $(@D)/$(TOP).def
	cp $(RESULTS)/6_final.v $(@D)/$(TOP).v
	cp $< $@

# Hand-off views: GDS, abstract, Liberty and SPEF by corner, netlists and SDC by mode.
# The abstract and the Liberty files are committed under views/ (make views-update).
# The views and own checks read the layout that these four name
LAYOUT_RESULTS := $(RESULTS)
LAYOUT := $(BUILD)/final
SIGNOFF_OUT := $(BUILD)/signoff
VIEWS := $(BUILD)/views
VIEW_WORK := $(VIEWS)/work
VIEW_LEF := $(VIEWS)/$(TOP).lef
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_SDCS := $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc $(VIEWS)/$(TOP)_capture.sdc
VIEW_LAYOUT := $(LAYOUT)/$(TOP).gds
VIEW_RUN = $(OPENROAD_EXE) -exit -no_init -threads 4

# The kit has no SRAM view at -40 C: the fast corner takes the SRAMs at -55 C.
CORNER_LIBS_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
CORNER_LIBS_typ_1p20V_25C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS)
CORNER_LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)

# The SPEF views are sign-off's own extraction of the layout at each corner, from a
# run of the sign-off command with its parasitics alone, so that the views and the
# Liberty arcs written from them time the block as sign-off does. The flow's own
# extraction reads the wires' resistance two to three times lower (run clock_01).
VIEW_SIGNOFF_CONFIG := signoff/$(TOP).toml
VIEW_EXTRACTION := $(VIEW_WORK)/signoff

views: $(VIEWS)/$(TOP).gds $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)
	ls -l $(VIEWS)

$(VIEWS)/$(TOP).gds: $(VIEW_LAYOUT)
	mkdir -p $(@D)
	cp $< $@

# abstract, antenna areas by pin and both netlists
$(VIEW_LEF): $(VIEW_LAYOUT) flow/view_abstract.tcl scripts/finish_views.py
	mkdir -p $(VIEW_WORK)
	ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb LEF_FILE=$(VIEW_WORK)/abstract.lef ANTENNA_FILE=$(VIEW_WORK)/antenna.txt \
	  NETLIST_FILE=$(VIEWS)/$(TOP).v POWER_NETLIST_FILE=$(VIEWS)/$(TOP)_pg.v \
	  $(VIEW_RUN) flow/view_abstract.tcl > $(VIEW_WORK)/abstract.log 2>&1 || { tail $(VIEW_WORK)/abstract.log; exit 1; }
	grep "^views:" $(VIEW_WORK)/abstract.log
	python3 scripts/finish_views.py lef $(VIEW_WORK)/abstract.lef $(VIEW_WORK)/antenna.txt $@ \
	  --obstruction-layers Metal1 Metal2 Metal3 Metal4 Metal5

$(VIEW_WORK)/extraction.stamp: $(VIEW_LAYOUT) $(VIEW_SIGNOFF_CONFIG) $(BENCH_DESIGN)
	mkdir -p $(VIEW_WORK)
	signoff run $(VIEW_SIGNOFF_CONFIG) --only parasitics -j 4 --out $(VIEW_EXTRACTION) > $(VIEW_WORK)/extraction.log 2>&1 \
	  || { tail $(VIEW_WORK)/extraction.log; exit 1; }
	grep "^PASS  parasitics " $(VIEW_WORK)/extraction.log
	$(foreach corner,$(VIEW_CORNERS),test -s $(VIEW_EXTRACTION)/parasitics/$(corner).spef && ) touch $@
$(VIEWS)/$(TOP)_%.spef: $(VIEW_WORK)/extraction.stamp
	mkdir -p $(@D)
	cp $(VIEW_EXTRACTION)/parasitics/$*.spef $@

# Liberty, one corner a session, from the flow's constraints without driving cells
# and uncertainty, which the chip sets itself and which would count into every arc
$(VIEW_WORK)/timing.sdc: $(VIEW_LAYOUT)
	mkdir -p $(@D)
	grep -v -E "^set_(driving_cell|clock_uncertainty) " $(LAYOUT_RESULTS)/6_final.sdc > $@
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEW_WORK)/timing.sdc flow/view_timing.tcl scripts/finish_views.py
	LIB_FILES="$(CORNER_LIBS_$*)" ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb SDC_FILE=$(VIEW_WORK)/timing.sdc SPEF_FILE=$< \
	  LIBRARY_NAME=$(TOP)_$* LIBERTY_FILE=$(VIEW_WORK)/$(TOP)_$*.lib \
	  $(VIEW_RUN) flow/view_timing.tcl > $(VIEW_WORK)/timing_$*.log 2>&1 || { tail $(VIEW_WORK)/timing_$*.log; exit 1; }
	grep "^views:\|unannotated" $(VIEW_WORK)/timing_$*.log
	python3 scripts/finish_views.py liberty $(VIEW_WORK)/$(TOP)_$*.lib $@ --corner $* --sdc $(VIEW_WORK)/timing.sdc

# sign-off constraints of each mode, with the reference registers of the built tree
$(VIEWS)/$(TOP)_%.sdc: constraints/%.sdc $(CONSTRAINTS) $(VIEW_SPEFS) flow/view_constraints.tcl
	mkdir -p $(VIEW_WORK)
	CORNERS="$(VIEW_CORNERS)" ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb MODE_SDC=$< SDC_OUT=$@ \
	  $(foreach corner,$(VIEW_CORNERS),LIB_FILES_$(corner)="$(CORNER_LIBS_$(corner))" SPEF_FILE_$(corner)=$(VIEWS)/$(TOP)_$(corner).spef) \
	  $(VIEW_RUN) flow/view_constraints.tcl > $(VIEW_WORK)/constraints_$*.log 2>&1 || { tail $(VIEW_WORK)/constraints_$*.log; exit 1; }
	grep "^views:" $(VIEW_WORK)/constraints_$*.log

# take the abstract and the Liberty files into views/ after a change of the layout
views-update: views
	mkdir -p views
	cp $(VIEW_LEF) $(VIEW_LIBS) views/

# the layout picture, drawn from the DEF
picture: $(BUILD)/placed/$(TOP).def
	LEF_FILES="$(SYNTH_LEFS) $(SRAM_LEFS)" DEF_FILE=$< IMAGE_FILE=$(BUILD)/placed/$(TOP).png IMAGE_WIDTH=1600 \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init flow/picture.tcl > $(BUILD)/placed/picture.log 2>&1
	@echo "picture: $(BUILD)/placed/$(TOP).png"

# the routed layout picture of the README, drawn from the final DEF
picture-final: $(BUILD)/final/$(TOP).gds
	LEF_FILES="$(SYNTH_LEFS) $(SRAM_LEFS)" DEF_FILE=$(BUILD)/final/$(TOP).def IMAGE_FILE=doc/images/$(TOP)_routed.png \
	  IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
	@echo "picture: doc/images/$(TOP)_routed.png"

# CI: the RTL and bench, the flow through global placement, its proof, the early
# sign-off run and the layout check, and the own checks seen to fail on bad inputs
LAYOUT_CHECK = python3 scripts/check_layout.py --config flow/config.mk \
  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
TEST_STEPS := test-rtl test-engine test-place test-prove test-early test-layout test-layout-fails \
  test-memory-fails test-resets test-resets-fails own-no-x own-no-x-fails
.PHONY: $(TEST_STEPS)

test-rtl: $(BENCH_DESIGN)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff-rtl
# the engine unit bench: the decoder against the model, one cycle for every slot of a
# slice in the block, and its checks on bad inputs
test-engine:
	BUILD=$(abspath $(BUILD))/engine bash tests/unit/engine/run.sh
test-place: place
test-prove: prove
test-early: place $(BENCH_DESIGN)
	signoff run signoff/$(TOP).toml --early $(BUILD)/placed/$(TOP).def -j 4 --out $(BUILD)/signoff-early
test-layout: place
	$(LAYOUT_CHECK) --global-placement --def $(BUILD)/placed/$(TOP).def
test-layout-fails: place
	python3 scripts/bad_layout.py $(BUILD)/placed/$(TOP).def $(BUILD)/placed/bad.def
	! $(LAYOUT_CHECK) --global-placement --def $(BUILD)/placed/bad.def > $(BUILD)/placed/bad.log
	grep -q "is placed E" $(BUILD)/placed/bad.log
	grep -q "bs_valid is on the north edge" $(BUILD)/placed/bad.log
	grep -q "chain 3 does not end" $(BUILD)/placed/bad.log
	grep -q "spares: spare_00_nand2 is PLACED, not fixed" $(BUILD)/placed/bad.log
	@echo "test-layout-fails: the layout check failed on the damaged copy, as it must"
test-memory-fails:
	mkdir -p $(BUILD)/memory/bad
	echo 'RM_IHPSG13_1P_''512x64_c2_bm_bist u_line_store ();' > $(BUILD)/memory/bad/line_store.sv
	! python3 scripts/memory_list.py $(BUILD)/memory/bad > $(BUILD)/memory/bad.log
	grep -q "withdrawn shape referenced" $(BUILD)/memory/bad.log
	@echo "test-memory-fails: the memory check failed on a reference to the withdrawn shape, as it must"

# no flip-flop of the placed netlist is cleared or set through its asynchronous pin
test-resets: place
	python3 scripts/check_resets.py $(BUILD)/placed/$(TOP).v
test-resets-fails:
	mkdir -p $(BUILD)
	! python3 scripts/check_resets.py tests/cases/reset_check/async_clear.v > $(BUILD)/reset_check.log
	grep -q "cleared (sg13g2_dfrbpq_1) RESET_B on rst_n" $(BUILD)/reset_check.log
	@echo "test-resets-fails: the reset check failed on a flip-flop with an asynchronous clear, as it must"

test:
	@passed=0; failed=0; failures=; \
	for step in $(TEST_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "== $$step FAILED"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# sign-off: the whole flow to GDS and the views, then the sign-off command and the own
# checks. SIGNOFF_ARGS=--record has the run write its figures into runs/signoff.csv.
# A run of this block takes up to 12 GB beside its DRC decks of 1 to 4 GB each, so run
# nothing else large beside it (run route_18).
SIGNOFF_ARGS ?=
SIGNOFF_JOBS := 8
signoff: views
	$(MAKE) --no-print-directory signoff-run
.PHONY: signoff-run
signoff-run: $(BENCH_DESIGN)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff
	$(MAKE) --no-print-directory own-checks

# Own checks on the final layout: scan shift through every chain, clock tree balance
# at the slow and fast corners, and the four-state reset run. Each has a target
# that runs it on a bad input and must see it fail.
OWN := $(BUILD)/own
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OWN_CHECKS := own-scan own-clocks own-no-x own-cases own-layout own-gating gating-compare test-views own-liberty
OWN_FAILS := own-scan-fails own-clocks-fails own-no-x-fails own-cases-fails own-layout-fails own-gating-fails gating-compare-fails test-views-fails own-liberty-fails
.PHONY: own-checks own-fails $(OWN_CHECKS) $(OWN_FAILS)
# Every check runs, and the list of those that failed ends the output.
own-checks:
	@failed=; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: all passed"
own-fails: $(OWN_FAILS)

# scan shift through every chain of the final netlist, every SRAM filled beforehand
# and compared afterwards
SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(REPORTS)/scan_chains.rpt $(CELL_MODELS)
own-scan:
	$(SCAN_SHIFT) --netlist $(LAYOUT)/$(TOP).v --work $(OWN)/scan
own-scan-fails:
	mkdir -p $(OWN)
	python3 scripts/cut_scan_chain.py $(LAYOUT)/$(TOP).v $(OWN)/cut_chain.v --chains $(REPORTS)/scan_chains.rpt --chain 3
	! $(SCAN_SHIFT) --netlist $(OWN)/cut_chain.v --work $(OWN)/scan_cut > $(OWN)/scan_cut.log
	grep -q "scan shift: chain 3 bit" $(OWN)/scan_cut.log
	! grep -q "scan shift: chain [0124-7] bit" $(OWN)/scan_cut.log
	python3 scripts/free_sram_enable.py $(LAYOUT)/$(TOP).v $(OWN)/free_sram.v --macro u_motion_predictor.u_line_store.u_vector0.u_macro
	! $(SCAN_SHIFT) --netlist $(OWN)/free_sram.v --work $(OWN)/scan_sram > $(OWN)/scan_sram.log
	grep -q "scan shift: macro u_motion_predictor.u_line_store.u_vector0.u_macro: [1-9][0-9]* of 512 words changed" $(OWN)/scan_sram.log
	! grep -q "scan shift: chain [0-7] bit" $(OWN)/scan_sram.log
	@echo "own-scan-fails: the scan shift failed on chain 3 alone of the cut netlist, and on the SRAM whose enables were freed, as it must"

# the first placement against the floorplan and scan targets, and its spare cells
# unchanged in the routed layout
own-layout: $(BUILD)/placed/$(TOP).def
	$(LAYOUT_CHECK) --global-placement --def $(BUILD)/placed/$(TOP).def --final-def $(LAYOUT)/$(TOP).def
own-layout-fails: $(BUILD)/placed/$(TOP).def
	mkdir -p $(OWN)
	python3 scripts/bad_layout.py $(LAYOUT)/$(TOP).def $(OWN)/moved_spare.def --routed
	! $(LAYOUT_CHECK) --global-placement --def $(BUILD)/placed/$(TOP).def --final-def $(OWN)/moved_spare.def \
	  > $(OWN)/moved_spare.log
	grep -q "spares: 1 spare cells differ in the routed layout, first \['spare_00_flop'\]" $(OWN)/moved_spare.log
	@echo "own-layout-fails: the layout check failed on a routed layout with a spare flop moved, as it must"

# the share of flops behind a clock gate in the final netlist, against the goal that the
# configuration's vars give (gated_flop_share_min)
own-gating:
	python3 scripts/gated_share.py $(LAYOUT)/$(TOP).v --config signoff/$(TOP).toml
own-gating-fails:
	mkdir -p $(OWN)
	sed 's/^gated_flop_share_min = .*/gated_flop_share_min = "0.95"/' signoff/$(TOP).toml > $(OWN)/share_goal.toml
	! python3 scripts/gated_share.py $(LAYOUT)/$(TOP).v --config $(OWN)/share_goal.toml > $(OWN)/share_goal.log
	grep -q "is below the least share 0.95000" $(OWN)/share_goal.log
	awk 'NR == 5000 {print "garbage here;"} {print}' $(LAYOUT)/$(TOP).v > $(OWN)/share_unparsed.v
	! python3 scripts/gated_share.py $(OWN)/share_unparsed.v --config signoff/$(TOP).toml > $(OWN)/share_unparsed.log
	grep -q "FAIL" $(OWN)/share_unparsed.log
	@echo "own-gating-fails: the gated-share check failed on a goal of 95% and on an unreadable netlist line, as it must"

# every register of the gated motion units against the ungated RTL of release 1.1, cycle
# by cycle in the twelve runs of the testbench (tests/unit/gating/README.rst). The gated
# copy is the RTL of 2.2, the last whose function is that of 1.1, since the mends of 2.3
# to 2.5 change what the motion predictor does.
GATING_BUILD = $(BUILD)/gating
GATING_COMPARE = GATECMP_BUILD=$(abspath $(GATING_BUILD)) python3 tests/unit/gating/run.py --gated 2.2
gating-compare:
	$(GATING_COMPARE)
gating-compare-fails:
	$(GATING_COMPARE) --faults

# clock tree balance: $(call clock_balance,CORNER,LIBRARIES,SPEF,LIMIT,LOG)
CLOCK_BALANCE_LIMIT := 0.150
CLOCK_SKEW_TARGET_slow := 0.250
CLOCK_SKEW_TARGET_fast := 0.150
SLOW_CORNER_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
FAST_CORNER_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
PARASITICS := $(SIGNOFF_OUT)/parasitics
clock_balance = LEF_FILES="$(SYNTH_LEFS) $(SRAM_LEFS)" LIB_FILES="$(2)" DEF_FILE=$(LAYOUT)/$(TOP).def \
  SDC_FILE=constraints/func.sdc SPEF_FILE=$(3) CORNER=$(1) BALANCE_LIMIT=$(4) SKEW_LIMIT=$(CLOCK_SKEW_TARGET_$(1)) \
  timeout 1800 openroad -exit -no_init -threads 2 flow/clock_balance.tcl > $(5) 2>&1
own-clocks:
	mkdir -p $(OWN)
	$(call clock_balance,slow,$(SLOW_CORNER_LIBS),$(PARASITICS)/slow_1p08V_125C.spef,$(CLOCK_BALANCE_LIMIT),$(OWN)/clocks_slow.log); \
	  slow=$$?; grep "^clock balance" $(OWN)/clocks_slow.log; \
	  $(call clock_balance,fast,$(FAST_CORNER_LIBS),$(PARASITICS)/fast_1p32V_m40C.spef,$(CLOCK_BALANCE_LIMIT),$(OWN)/clocks_fast.log); \
	  fast=$$?; grep "^clock balance" $(OWN)/clocks_fast.log; [ $$slow -eq 0 ] && [ $$fast -eq 0 ]
# The clock path to the earliest and latest flip-flops of core_clk, stage by stage, on
# the routed layout at the slow corner: on the placement and global-route estimates
# and on sign-off's extraction (run clock_01). TRACE_FLOPS names more clock pins.
TRACE := $(BUILD)/clock_trace
TRACE_FLOPS ?=
clock_trace = LIB_FILES="$(SLOW_CORNER_LIBS)" ODB_FILE=$(1) SDC_FILE=constraints/func.sdc \
  RC_FILE=tools/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  PARASITICS=$(2) FLOPS='$(TRACE_FLOPS)' ARRIVALS_FILE=$(TRACE)/$(3).arr \
  timeout 1800 $(OPENROAD_EXE) -exit -no_init -threads 4 flow/clock_trace.tcl > $(TRACE)/$(3).log 2>&1
.PHONY: clock-trace
clock-trace:
	mkdir -p $(TRACE)
	$(call clock_trace,$(RESULTS)/6_final.odb,placement,placement)
	$(call clock_trace,$(RESULTS)/5_1_grt.odb,global_route,global_route)
	$(call clock_trace,$(RESULTS)/6_final.odb,$(PARASITICS)/slow_1p08V_125C.spef,signoff)
	grep -h "^clock trace: core_clk" $(TRACE)/placement.log $(TRACE)/global_route.log $(TRACE)/signoff.log

# The worst register-to-register setup (slow) and hold (fast) path in capture mode,
# on sign-off's extraction (run capture_01)
capture_paths = LIB_FILES="$(1)" ODB_FILE=$(RESULTS)/6_final.odb SDC_FILE=constraints/capture.sdc \
  SPEF_FILE=$(PARASITICS)/$(2).spef CHECK=$(3) \
  timeout 1200 $(OPENROAD_EXE) -exit -no_init -threads 4 flow/capture_paths.tcl > $(TRACE)/capture_$(3).log 2>&1
.PHONY: capture-paths
capture-paths:
	mkdir -p $(TRACE)
	$(call capture_paths,$(SLOW_CORNER_LIBS),slow_1p08V_125C,max)
	$(call capture_paths,$(FAST_CORNER_LIBS),fast_1p32V_m40C,min)
	grep -h "^Startpoint\|^Endpoint\|slack (" $(TRACE)/capture_max.log $(TRACE)/capture_min.log

own-clocks-fails:
	mkdir -p $(OWN)
	python3 scripts/delay_clock_spef.py $(PARASITICS)/slow_1p08V_125C.spef $(OWN)/delayed_clock.spef --port axi_clk
	! $(call clock_balance,slow,$(SLOW_CORNER_LIBS),$(OWN)/delayed_clock.spef,$(CLOCK_BALANCE_LIMIT),$(OWN)/clocks_delayed.log)
	grep "^clock balance" $(OWN)/clocks_delayed.log
	grep -q "clock balance: FAIL: slow axi_clk to core_clk" $(OWN)/clocks_delayed.log
	python3 scripts/delay_clock_spef.py $(PARASITICS)/slow_1p08V_125C.spef $(OWN)/delayed_leaf.spef \
	  --net $$(grep -m1 -o "clknet_leaf_[0-9]*_clk\b" $(PARASITICS)/slow_1p08V_125C.spef) --ohms 20000
	! $(call clock_balance,slow,$(SLOW_CORNER_LIBS),$(OWN)/delayed_leaf.spef,$(CLOCK_BALANCE_LIMIT),$(OWN)/clocks_leaf.log)
	grep "^clock balance" $(OWN)/clocks_leaf.log
	grep -q "clock balance: FAIL: slow core_clk skew" $(OWN)/clocks_leaf.log
	@echo "own-clocks-fails: the clock balance failed on a delayed axi_clk root and on a delayed core_clk leaf, as it must"

# Hand-off views: the abstract against the pin table, grid and antenna rule, the
# timing views in the order of their corners, and all four read back in OpenROAD
VIEWS_CHECK = python3 scripts/check_views.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef
test-views: views
	$(VIEWS_CHECK) --lef $(VIEW_LEF) --liberty $(VIEW_LIBS)
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef ABSTRACT_LEF=$(VIEW_LEF) LIBERTY_FILES="$(VIEW_LIBS)" \
	  timeout 600 openroad -exit -no_init flow/views_load.tcl > $(VIEW_WORK)/load.log 2>&1 || { tail $(VIEW_WORK)/load.log; exit 1; }
	grep "^views:" $(VIEW_WORK)/load.log
test-views-fails: views
	python3 scripts/bad_views.py $(VIEW_LEF) $(VIEW_WORK)/bad.lef
	! $(VIEWS_CHECK) --lef $(VIEW_WORK)/bad.lef --liberty $(word 1,$(VIEW_LIBS)) $(word 2,$(VIEW_LIBS)) $(word 1,$(VIEW_LIBS)) \
	  > $(VIEW_WORK)/bad.log
	grep -q "bs_valid is on the north edge, not the west" $(VIEW_WORK)/bad.log
	grep -q "cmd_ready has no gate area" $(VIEW_WORK)/bad.log
	grep -q "bs_data\[0\] has 0.[0-9]* um2 of gate and no diode" $(VIEW_WORK)/bad.log
	grep -q "supply pin VDD has [0-9]* shapes on Metal5" $(VIEW_WORK)/bad.log
	grep -q "an obstruction on TopMetal2" $(VIEW_WORK)/bad.log
	grep -q "clock-to-output arcs are out of the order fast, typical, slow" $(VIEW_WORK)/bad.log
	@echo "test-views-fails: the views check failed on the damaged abstract and on the slow view as the fast one, as it must"

# Liberty views against the routed block, port by port: $(call liberty_check,CORNER,LIBERTY,WORK)
# The view may show up to 2 ps more slack than the block and 10 ps less.
LIBERTY_OPTIMISM := 0.002
LIBERTY_PESSIMISM := 0.010
liberty_check = mkdir -p $(3) && python3 scripts/compare_liberty.py slews $(2) $(3)/slews.txt && \
  SESSION=block CORNER=$(1) LIB_FILES="$(CORNER_LIBS_$(1))" ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb SDC_FILE=$(VIEW_WORK)/timing.sdc \
  SPEF_FILE=$(VIEWS)/$(TOP)_$(1).spef VIEW_SLEWS=$(3)/slews.txt \
  SLACK_FILE=$(3)/block.txt WRAPPER_FILE=$(3)/wrapper.v WRAPPER_SDC=$(3)/wrapper.sdc \
  timeout 900 $(VIEW_RUN) flow/liberty_check.tcl > $(3)/block.log 2>&1 || { tail $(3)/block.log; false; } && grep "^liberty check:" $(3)/block.log && \
  SESSION=wrapper CORNER=$(1) LIBERTY_FILE=$(2) SLACK_FILE=$(3)/wrapper.txt WRAPPER_FILE=$(3)/wrapper.v WRAPPER_SDC=$(3)/wrapper.sdc \
  timeout 300 $(VIEW_RUN) flow/liberty_check.tcl > $(3)/wrapper.log 2>&1 || { tail $(3)/wrapper.log; false; } && grep "^liberty check:" $(3)/wrapper.log && \
  python3 scripts/compare_liberty.py compare $(3)/block.txt $(3)/wrapper.txt --corner $(1) --table $(3)/table.txt \
    --optimism $(LIBERTY_OPTIMISM) --pessimism $(LIBERTY_PESSIMISM)
LIBERTY_CHECKS := $(foreach corner,$(VIEW_CORNERS),own-liberty-$(corner))
.PHONY: $(LIBERTY_CHECKS)
own-liberty: $(LIBERTY_CHECKS)
$(LIBERTY_CHECKS): own-liberty-%: views
	$(call liberty_check,$*,$(VIEWS)/$(TOP)_$*.lib,$(OWN)/liberty/$*)
own-liberty-fails: views
	rm -rf $(OWN)/liberty/bad
	mkdir -p $(OWN)/liberty
	python3 scripts/bad_liberty.py $(VIEWS)/$(TOP)_slow_1p08V_125C.lib $(OWN)/liberty/bad.lib \
	  --pin bs_valid --related-pin clk --timing-type setup_rising --scale 1.1
	! { $(call liberty_check,slow_1p08V_125C,$(OWN)/liberty/bad.lib,$(OWN)/liberty/bad); } > $(OWN)/liberty/bad.log 2>&1
	grep "liberty check: slow_1p08V_125C: [0-9]* ports" $(OWN)/liberty/bad.log
	grep "^bs_valid  *input  *setup .* -[0-9.]*  FAIL$$" $(OWN)/liberty/bad/table.txt
	@echo "own-liberty-fails: the Liberty check failed on bs_valid with its setup arc scaled, as it must"

# no control output unknown after reset, in a four-state simulation of the RTL
NO_X_RTL = $(RTL_FILES)
NO_X_FILES = $(NO_X_RTL) tests/unit/infra/tb_top_reset.sv $(CELL_MODELS)
own-no-x:
	mkdir -p $(OWN)
	$(call four_state,tb_top_reset,$(NO_X_FILES) +test=no_x) > $(OWN)/no_x.log 2>&1 || { tail -20 $(OWN)/no_x.log; exit 1; }
	grep "^PASS tb_top_reset no_x" $(OWN)/no_x.log
own-no-x-fails:
	mkdir -p $(OWN)
	! $(call four_state,tb_top_reset,$(NO_X_FILES) +test=no_x +fault=top_no_x) > $(OWN)/no_x_fault.log 2>&1
	grep -q "^FAIL top_no_x " $(OWN)/no_x_fault.log
	@echo "own-no-x-fails: the reset run found unknown outputs with a reset left out, as it must"

# Directed cases of the motion predictor's dead-neighbour rules, played alone in the
# four-state simulator. The case corner_dead can fail only where the predictor's own
# sink holds the second CTU command, which the command queue never does, so a
# white-box module beside the testbench holds it there.
CASES = $(BUILD)/cases
CORE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')
DIRECTED_CASES := left_2nxn left_2nxnd corner_dead
play_cases = mkdir -p $(2) && failed=0; for name in $(DIRECTED_CASES); do \
  tops=; extra=; [ $$name = corner_dead ] && { tops="--top predictor_hold"; extra=tests/unit/eco/predictor_hold.sv; }; \
  status=0; timeout 300 $(call four_state,avignon_aec_tb $$tops,$(1) $(BENCH_TB) $(CELL_MODELS) $$extra \
    +test=derived +case=$$name +period_ns=$(CORE_PERIOD)) > $(2)/$$name.log 2>&1 || status=$$?; \
  python3 scripts/known_miss.py --case $$name --log $(2)/$$name.log --status $$status || failed=$$((failed + 1)); \
  done; echo "directed cases: $$failed of $(words $(DIRECTED_CASES)) cases differ from the model"; [ $$failed -eq 0 ]
own-cases: $(BENCH_DESIGN)
	@$(call play_cases,$(RTL_FILES),$(CASES))
# the dead-neighbour rule of release 1.0, put back into a copy of the RTL
own-cases-fails: $(BENCH_DESIGN)
	rm -rf $(CASES)/frozen && mkdir -p $(CASES)/frozen
	sed 's/assign loads_free = state == ST_CTU & ~ctu_entered;/assign loads_free = state == ST_CTU;/' \
	  rtl/motion_predictor.sv > $(CASES)/frozen/motion_predictor.sv
	! cmp -s rtl/motion_predictor.sv $(CASES)/frozen/motion_predictor.sv
	! { $(call play_cases,$(subst rtl/motion_predictor.sv,$(CASES)/frozen/motion_predictor.sv,$(RTL_FILES)),$(CASES)/frozen); } \
	  > $(CASES)/frozen.log 2>&1
	grep "differ from the model" $(CASES)/frozen.log
	grep -q "directed cases: 3 of 3 cases differ" $(CASES)/frozen.log
	@echo "own-cases-fails: every directed case failed on the dead-neighbour rule of release 1.0, as it must"

# the pin places that 2.0 keeps from release 1.1, from the routed DEF of its rebuild
.PHONY: kept-pins
kept-pins:
	test -f build/release/1.1/build/eco/final/$(TOP).def || $(MAKE) --no-print-directory release-build RELEASE=1.1
	python3 scripts/kept_pins.py build/release/1.1/build/eco/final/$(TOP).def flow/kept_pins.tcl --release 1.1

# Releases rebuilt from their commits in a folder of build/, with their files
# compared to the checksums of their release notes: make release-build RELEASE=1.1
# (or 1.0, 2.0, 2.1, 2.2, 2.3, 2.4, 2.5, 2.6)
RELEASE ?= 1.1
RELEASE_DIR = build/release/$(RELEASE)
RELEASE_COMMIT_1.0 := 574ce48
RELEASE_TARGET_1.0 := views
RELEASE_FILES_1.0 := build/flow/$(TOP)/views build/flow/$(TOP)/final/$(TOP).def
RELEASE_COMMIT_1.1 := 1cae620
RELEASE_TARGET_1.1 := eco-views
RELEASE_FILES_1.1 := build/eco/views build/eco/final/$(TOP).def
RELEASE_COMMIT_2.0 := 4745042
RELEASE_TARGET_2.0 := views
RELEASE_FILES_2.0 := build/flow/$(TOP)/views build/flow/$(TOP)/final/$(TOP).def
RELEASE_COMMIT_2.1 := f3c8daa
RELEASE_TARGET_2.1 := views
RELEASE_FILES_2.1 := build/flow/$(TOP)/views build/flow/$(TOP)/final/$(TOP).def
RELEASE_COMMIT_2.2 := 327bdc5
RELEASE_TARGET_2.2 := views
RELEASE_FILES_2.2 := build/flow/$(TOP)/views build/flow/$(TOP)/final/$(TOP).def
RELEASE_COMMIT_2.3 := 8ca824f
RELEASE_TARGET_2.3 := eco-views
RELEASE_FILES_2.3 := build/eco/views build/eco/final/$(TOP).def
RELEASE_COMMIT_2.4 := 340fbcd
RELEASE_TARGET_2.4 := eco24-views
RELEASE_FILES_2.4 := build/eco24/views build/eco24/final/$(TOP).def
RELEASE_COMMIT_2.5 := c3dfc0b
RELEASE_TARGET_2.5 := views
RELEASE_FILES_2.5 := build/flow/$(TOP)/views build/flow/$(TOP)/final/$(TOP).def
RELEASE_COMMIT_2.6 := 13e44b3
RELEASE_TARGET_2.6 := views
RELEASE_FILES_2.6 := build/flow/$(TOP)/views build/flow/$(TOP)/final/$(TOP).def
.PHONY: release-build
release-build:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release-build: RELEASE must be 1.0, 1.1, 2.0, 2.1, 2.2, 2.3, 2.4, 2.5 or 2.6"; exit 1; }
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C $(RELEASE_DIR)
	$(MAKE) -C $(RELEASE_DIR) $(RELEASE_TARGET_$(RELEASE)) > $(RELEASE_DIR)/build.log 2>&1 \
	  || { tail -20 $(RELEASE_DIR)/build.log; exit 1; }
	python3 scripts/release_compare.py doc/release_$(RELEASE).rst $(addprefix $(RELEASE_DIR)/,$(RELEASE_FILES_$(RELEASE)))

clean:
	rm -rf $(BUILD) $(BENCH)

FORCE:

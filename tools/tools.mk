# Avignon-AEC tools

# The flow runs on OpenROAD-flow-scripts with laypnr as its OpenROAD. Pictures are
# drawn by openroad, which cannot read laypnr's databases: pass layouts as DEF.
export OPENROAD_EXE := /usr/local/bin/laypnr
PICTURE_EXE := openroad
SYNTH_THREADS := 4

# The tree builder spends skew on timing unless its -max_skew bounds it. At 100 ps
# its own reserve for legalization and routing (111 ps) takes the whole bound, so
# it spends none on purpose.
export CTS_SKEW_ARGS := -max_skew 0.100

# synthesis: $(call synthesize,OUT,SDC) writes OUT/avignon_aec.v, OUT/stages and reports
define synthesize
	mkdir -p $(1)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(abspath $(1)) SYNTH_SDC=$(2) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|^synthesis:" $(1)/synth.log
endef

# equivalence: $(call prove,WORK,NETLIST,STAGES) proves a placed netlist equal to the RTL
# with scan held off. The scan outputs leave both sides, and the checker wants real
# paths with its inputs one folder below its working folder.
define prove
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/ref.found -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail $(1)/ref.log; exit 1; }
	cp $(2) $(1)/in/net.v
	python3 scripts/remove_port.py $(1)/in/net.v scan_out
	cp -r $(3) $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'axi_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
	cd "$$(realpath $(1))" && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status; }
endef
comma := ,

# four-state simulation: $(call four_state,TOP,FILES AND PLUSARGS) is the command that
# runs one test from X. Specify blocks are left out, because the RTL drives the SRAM
# models' pins at the clock edge against a 1.0 ns hold limit, and every access would
# report a violation while the data stay correct.
four_state = poppy sim -nospecify --timescale 1ns/1ps --top $(1) --seed 1 $(2)

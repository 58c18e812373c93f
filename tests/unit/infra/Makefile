# Infrastructure unit benches

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/infra
RTL := $(ROOT)/rtl
HERE := $(ROOT)/tests/unit/infra

ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set, and the PDK's SRAM and cell models are needed)
endif
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# PDK simulation models, read where they lie
KIT_MODELS := \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Liberty views give the parser the macro and cell ports
KIT_LIBS := \
  $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib

WRAPPERS := $(RTL)/sram_2p_512x32.sv $(RTL)/sram_2p_256x32.sv $(RTL)/sram_1p_256x32.sv \
  $(RTL)/sram_1p_512x32.sv $(RTL)/clock_gate.sv $(RTL)/reset_sync.sv
REGISTER_FILE := $(RTL)/aec_pkg.sv $(RTL)/register_file.sv $(RTL)/regs_axi.sv \
  $(RTL)/regs_core.sv $(RTL)/regs_snapshot.sv $(RTL)/perf_counters.sv
DESIGN := $(RTL)/aec_pkg.sv $(RTL)/parser_pkg.sv \
  $(filter-out $(RTL)/aec_pkg.sv $(RTL)/parser_pkg.sv,$(sort $(wildcard $(RTL)/*.sv)))
LINT_TOPS := sram_2p_512x32 sram_2p_256x32 sram_1p_256x32 sram_1p_512x32 clock_gate \
  reset_sync register_file

VERILATOR := verilator --timescale 1ns/1ps -j 2
SIM_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique
TESTS := registers go status counters reset_core reset_axi reset_ready

# Faults, as test:fault:check. Each must make its check fail.
FAULTS := \
  registers:id:id registers:unmapped_read:unmapped_read registers:write_error:write_error \
  registers:readback:readback registers:strobe:strobe registers:cfg_params:cfg_params \
  registers:program:program \
  go:go_latency:go_latency go:go_refuse:go_refuse go:go_taken:go_taken \
  go:single_start:single_start go:go_abort:go_abort go:abort_count:abort_count \
  go:abort_width:abort_width go:latch:latch \
  status:status_set:status_set status:status_clear:status_clear \
  status:status_set_wins:status_set_wins status:irq:irq status:busy:busy \
  counters:counters_exact:counters_exact counters:counters_total:counters_total \
  counters:counters_clear:counters_clear counters:snapshot_stable:snapshot_stable \
  counters:setup_write:setup_write \
  reset_core:core_reset_keeps:core_reset_keeps reset_core:core_reset_clears:core_reset_clears \
  reset_core:go_in_core_reset:go_in_core_reset reset_core:go_after_core_reset:go_after_core_reset \
  reset_core:core_reset_sweep:core_reset_sweep reset_core:core_reset_event:core_reset_event \
  reset_core:abort_reset:abort_reset reset_axi:axi_reset_event:axi_reset_event \
  reset_axi:axi_reset_core_unchanged:axi_reset_core_unchanged \
  reset_axi:axi_reset_clears:axi_reset_clears reset_axi:axi_first_access:axi_first_access \
  reset_axi:axi_reset_sweep:axi_reset_sweep reset_axi:go_in_axi_reset:go_in_axi_reset \
  reset_axi:ready_in_reset:ready_in_reset reset_ready:ready_edges:ready_edges \
  reset_both:both_clean:both_clean reset_both:reset_both:reset_both
TOP_FAULTS := top_ready_in_reset top_ready_after_reset
WRAPPER_FAULTS := 1 2 3 4 5 6

.PHONY: all lint lint_design parse parse_design wrappers register_file top faults
all: lint parse wrappers register_file top

# The macro models declare unused wires outside FUNCTIONAL, which a lint_off by file
# does not reach, so lint reads them with FUNCTIONAL defined
lint:
	@mkdir -p $(BUILD)
	@for top in $(LINT_TOPS); do \
	  echo "lint: $$top"; \
	  $(VERILATOR) --lint-only -Wall -DFUNCTIONAL --top-module $$top $(HERE)/lint.vlt \
	    $(REGISTER_FILE) $(WRAPPERS) $(KIT_MODELS) || exit 1; \
	done

parse:
	@echo "parse: wrappers and register file"
	@yosys -q -p "read_liberty -lib $(KIT_LIBS); read_slang $(REGISTER_FILE) $(WRAPPERS); hierarchy -check -top register_file"

# The whole design, with every unit
lint_design:
	@echo "lint: avignon_aec"
	@$(VERILATOR) --lint-only -Wall -DFUNCTIONAL --top-module avignon_aec $(HERE)/lint.vlt \
	  $(DESIGN) $(KIT_MODELS)

parse_design:
	@echo "parse: avignon_aec"
	@yosys -q -p "read_liberty -lib $(KIT_LIBS); read_slang $(DESIGN); hierarchy -check -top avignon_aec"

$(BUILD)/wrappers/Vtb_wrappers: $(WRAPPERS) $(HERE)/tb_wrappers.sv
	@echo "build: tb_wrappers"
	@$(VERILATOR) $(SIM_FLAGS) --top-module tb_wrappers -Mdir $(BUILD)/wrappers \
	  $(WRAPPERS) $(HERE)/tb_wrappers.sv $(KIT_MODELS) > $(BUILD)/wrappers.build.log 2>&1 \
	  || { tail -20 $(BUILD)/wrappers.build.log; exit 1; }

$(BUILD)/register_file/Vtb_register_file: $(REGISTER_FILE) $(WRAPPERS) $(HERE)/tb_register_file.sv
	@echo "build: tb_register_file"
	@$(VERILATOR) $(SIM_FLAGS) --top-module tb_register_file -Mdir $(BUILD)/register_file \
	  $(REGISTER_FILE) $(WRAPPERS) $(HERE)/tb_register_file.sv $(KIT_MODELS) \
	  > $(BUILD)/register_file.build.log 2>&1 \
	  || { tail -20 $(BUILD)/register_file.build.log; exit 1; }

$(BUILD)/top/Vtb_top_reset: $(DESIGN) $(HERE)/tb_top_reset.sv
	@echo "build: tb_top_reset"
	@$(VERILATOR) $(SIM_FLAGS) --top-module tb_top_reset -Mdir $(BUILD)/top \
	  $(DESIGN) $(HERE)/tb_top_reset.sv $(KIT_MODELS) > $(BUILD)/top.build.log 2>&1 \
	  || { tail -20 $(BUILD)/top.build.log; exit 1; }

wrappers: $(BUILD)/wrappers/Vtb_wrappers
	@echo "run: tb_wrappers"
	@$< +seed=1 > $(BUILD)/wrappers.log 2>&1 || { cat $(BUILD)/wrappers.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(BUILD)/wrappers.log

# The reset_both run starts every flop from a random value
register_file: $(BUILD)/register_file/Vtb_register_file
	@status=0; \
	for test in $(TESTS); do \
	  $< +test=$$test +seed=1 > $(BUILD)/rf_$$test.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(BUILD)/rf_$$test.log | head -5; \
	done; \
	for seed in 1 2 3; do \
	  $< +test=reset_both +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $(BUILD)/rf_reset_both_$$seed.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(BUILD)/rf_reset_both_$$seed.log | head -5; \
	done; \
	exit $$status

# The no_x runs of both benches need a four-state simulator and fail here
top: $(BUILD)/top/Vtb_top_reset
	@echo "run: tb_top_reset"
	@$< +test=ready +verilator+rand+reset+2 +verilator+seed+1 > $(BUILD)/top.log 2>&1 \
	  || { grep -E "^FAIL" $(BUILD)/top.log | head -20; exit 1; }
	@grep -E "^(PASS|FAIL)" $(BUILD)/top.log

faults: $(BUILD)/register_file/Vtb_register_file $(BUILD)/wrappers/Vtb_wrappers $(BUILD)/top/Vtb_top_reset
	@status=0; \
	for entry in $(FAULTS); do \
	  test=$${entry%%:*}; rest=$${entry#*:}; fault=$${rest%%:*}; name=$${rest#*:}; \
	  log=$(BUILD)/fault_$$fault.log; \
	  $(BUILD)/register_file/Vtb_register_file +test=$$test +fault=$$fault +seed=1 \
	    +verilator+rand+reset+2 +verilator+seed+1 > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "^FAIL $$name " $$log; then \
	    echo "fault $$fault: check $$name failed as intended"; \
	  else \
	    echo "fault $$fault: check $$name did not fail"; status=1; \
	  fi; \
	done; \
	for fault in $(TOP_FAULTS); do \
	  log=$(BUILD)/fault_$$fault.log; \
	  $(BUILD)/top/Vtb_top_reset +test=ready +fault=$$fault +verilator+rand+reset+2 \
	    +verilator+seed+1 > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "^FAIL $$fault " $$log; then \
	    echo "fault $$fault: check $$fault failed as intended"; \
	  else \
	    echo "fault $$fault: check $$fault did not fail"; status=1; \
	  fi; \
	done; \
	for fault in $(WRAPPER_FAULTS); do \
	  log=$(BUILD)/fault_wrappers_$$fault.log; \
	  $(BUILD)/wrappers/Vtb_wrappers +fault=$$fault +seed=1 > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "^FAIL" $$log; then \
	    echo "wrapper fault $$fault: failed as intended ($$(grep -m1 '^FAIL' $$log | cut -d: -f1))"; \
	  else \
	    echo "wrapper fault $$fault: did not fail"; status=1; \
	  fi; \
	done; \
	exit $$status

#!/usr/bin/env python3
"""Lint and parse the motion RTL."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
RTL = os.path.normpath(os.path.join(HERE, "..", "..", "..", "rtl"))
KIT = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELLS = ["/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
         "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
CELL_LIBERTY = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
FILES = ["aec_pkg", "clock_gate", "sram_1p_512x32", "sram_2p_256x32", "motion_reciprocal", "motion_mvp", "mv_scaler",
         "motion_neighbour_store", "motion_line_store", "motion_predictor", "collocated_input",
         "command_queue"]
TOPS = ["mv_scaler", "motion_reciprocal", "motion_mvp", "motion_neighbour_store", "motion_line_store",
        "motion_predictor", "collocated_input", "command_queue"]
MODELS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
          "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

CONFIG = """`verilator_config
lint_off -rule SPECIFYIGN
lint_off -file "/opt/pdk/*"
lint_off -rule UNUSEDPARAM -file "*/rtl/aec_pkg.sv"
"""


def negative(folder, config):
    """Lint a module with an unused signal, which must fail."""
    path = os.path.join(folder, "motion_lint_probe.sv")
    with open(path, "w") as handle:
        handle.write("module motion_lint_probe (input logic a, output logic b);\n"
                     "  logic spare;\n  assign b = a;\nendmodule\n")
    result = subprocess.run(["verilator", "--lint-only", "-Wall", config, path], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    failed = result.returncode != 0 and "UNUSEDSIGNAL" in result.stdout
    print("lint  %-24s %s" % ("negative probe", "fails as it must" if failed else "MISS"), flush=True)
    return 0 if failed else 1


def main():
    sources = [os.path.join(RTL, name + ".sv") for name in FILES]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        config = os.path.join(folder, "lint.vlt")
        with open(config, "w") as handle:
            handle.write(CONFIG)
        for top in TOPS:
            command = ["verilator", "--lint-only", "-Wall", "-DFUNCTIONAL", config]
            command += CELLS + ["--timescale", "1ns/1ps"] + [os.path.join(KIT, name) for name in MODELS]
            command += sources + ["--top-module", top]
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            clean = result.returncode == 0 and "%Warning" not in result.stdout
            print("lint  %-24s %s" % (top, "clean" if clean else "FAIL"), flush=True)
            if not clean:
                print(result.stdout)
            failures += not clean

            # The macros and the clock gate's cell are read as black boxes from the kit's Liberty views
            liberty = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
            reads = " ".join("read_liberty -lib %s/%s_slow_1p08V_125C.lib;" % (liberty, macro)
                             for macro in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"))
            reads += " read_liberty -lib %s;" % CELL_LIBERTY
            script = "%s read_slang %s --top %s" % (reads, " ".join(sources), top)
            result = subprocess.run(["yosys", "-q", "-p", script], stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True)
            parsed = result.returncode == 0
            print("parse %-24s %s" % (top, "clean" if parsed else "FAIL"), flush=True)
            if not parsed:
                print(result.stdout[-2000:])
            failures += not parsed
        failures += negative(folder, config)
    print("motion lint: %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env bash
# Motion unit load counts in the workload run
#
# Usage: run.sh              build the testbench with the counters and run it
#        run.sh --check LOG  check the counts of an earlier run's log

set -u

HERE="$(cd "$(dirname "$0")" && pwd)"
TOP="$(cd "$HERE/../../.." && pwd)"
BUILD="${BUILD:-/var/cache/avignon_build/power/loads}"
RTL="${RTL:-$TOP/rtl}"
TEST="${TEST:-workload}"
KIT="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"

# Check that the bench passed and that the counters saw every command of the case
check_log() {
  local log="$1"
  local expected counted takes
  if ! grep -q '^BENCH PASS' "$log"; then
    echo "FAIL the bench did not pass (see $log)"
    return 1
  fi
  expected=$(sed -n 's/^case [a-z_]*: .* \([0-9]*\) commands,.*/\1/p' "$log")
  counted=$(sed -n 's/^LOADS cycles [0-9]* commands \([0-9]*\) takes [0-9]*$/\1/p' "$log")
  takes=$(sed -n 's/^LOADS cycles [0-9]* commands [0-9]* takes \([0-9]*\)$/\1/p' "$log")
  if [ -z "$expected" ] || [ -z "$counted" ] || [ -z "$takes" ]; then
    echo "FAIL no command count from the bench or from the counters (see $log)"
    return 1
  fi
  if [ "$counted" != "$expected" ] || [ "$takes" != "$expected" ]; then
    echo "FAIL the case has $expected commands, the counters saw $counted at the port and $takes taken into the queue"
    return 1
  fi
  if [ "$(grep -c '^LOADS [a-z_]* elements' "$log")" -ne 17 ]; then
    echo "FAIL expected 17 group lines in $log"
    return 1
  fi
  echo "counts: $expected commands seen at the port and at the queue"
  grep '^LOADS' "$log"
  return 0
}

if [ "${1:-}" = "--check" ]; then
  check_log "$2"
  exit $?
fi

mkdir -p "$BUILD"

# List the design files of design.json from the chosen RTL folder
echo "files: RTL from $RTL"
python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name.replace("rtl/", sys.argv[2] + "/", 1))
' "$TOP/design.json" "$RTL" > "$BUILD/files.f" || exit 1
{
  for sram in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
    echo "$KIT/sg13g2_sram/verilog/$sram.v"
  done
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$TOP/tb/avignon_aec_tb.sv"
  echo "$HERE/motion_loads.sv"
} >> "$BUILD/files.f"

# Build the testbench with the counters bound into it
echo "build: Verilator in $BUILD/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    --top-module avignon_aec_tb --Mdir "$BUILD/obj" -j 4 -o sim -f "$BUILD/files.f" \
    > "$BUILD/build.log" 2>&1; then
  echo "FAIL the build failed (see $BUILD/build.log)"
  exit 1
fi

# Run from the repository root, where the testbench finds its cases
echo "run: +test=$TEST"
(cd "$TOP" && "$BUILD/obj/sim" +test="$TEST" +period_ns=8.695) > "$BUILD/$TEST.log" 2>&1
check_log "$BUILD/$TEST.log"

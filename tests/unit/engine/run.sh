#!/usr/bin/env bash
# Engine unit checks: lint, model checks, exhaustive log-to-linear, engine testbench

set -u

HERE="$(cd "$(dirname "$0")" && pwd)"
TOP="$(cd "$HERE/../../.." && pwd)"
BUILD="${BUILD:-/var/cache/avignon_build/engine}"
SEEDS="${SEEDS:-1 2 3 4}"
CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
CELL_LIB="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
RTL_FILES=(stream_buffer bit_aligner arith_decoder arith_normalizer log_to_linear context_unit context_update)

passed=0
failed=0
misses=()

mkdir -p "$BUILD"
cd "$BUILD" || exit 1

# record one check that must pass
expect_pass() {
  local name="$1"
  shift
  if "$@" > "$BUILD/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    misses+=("$name")
    echo "FAIL $name (see $BUILD/$name.log)"
  fi
}

# record one check run on a deliberately wrong input, which must fail
expect_fail() {
  local name="$1"
  shift
  if "$@" > "$BUILD/$name.log" 2>&1; then
    failed=$((failed + 1))
    misses+=("$name")
    echo "FAIL $name (passed on a wrong input)"
  else
    passed=$((passed + 1))
    echo "PASS $name (failed on a wrong input, as it must)"
  fi
}

# the simulator prints PASS or FAIL; only PASS counts
sim_passes() {
  "$@" | tee /dev/stderr | grep -q "^PASS "
}

lint_one() {
  verilator --lint-only -Wall -Wno-DECLFILENAME -DFUNCTIONAL --timescale 1ns/1ps "$TOP/tests/unit/infra/lint.vlt" "$@" "$TOP/rtl/clock_gate.sv" $CELLS "$HERE"/models/sram_2p_256x32.sv \
    "$HERE"/models/sram_2p_512x32.sv
}

parse_one() {
  yosys -q -p "read_liberty -lib $CELL_LIB; read_slang --ignore-initial $* $TOP/rtl/clock_gate.sv $HERE/models/sram_2p_256x32.sv $HERE/models/sram_2p_512x32.sv"
}

echo "engine unit checks in $BUILD"

# lint and parse every file
for name in "${RTL_FILES[@]}"; do
  deps=("$TOP/rtl/$name.sv")
  case "$name" in
    arith_decoder) deps+=("$TOP/rtl/arith_normalizer.sv" "$TOP/rtl/log_to_linear.sv") ;;
    context_unit) deps+=("$TOP/rtl/context_update.sv") ;;
  esac
  expect_pass "lint_$name" lint_one --top-module "$name" "${deps[@]}"
  expect_pass "parse_$name" parse_one "${deps[@]}"
done
printf 'module lint_probe(input logic a, output logic b);\n  assign b = {a, a};\nendmodule\n' \
  > "$BUILD/lint_probe.sv"
expect_fail "lint_wrong_input" verilator --lint-only -Wall "$BUILD/lint_probe.sv"

# model checks
expect_pass "model" python3 "$HERE/check_model.py"
expect_fail "model_wrong_input" python3 "$HERE/check_model.py" --wrong --seeds 40

# log-to-linear: model against plain arithmetic, RTL against model
expect_pass "log_to_linear_model" python3 "$HERE/check_log_to_linear.py" --expected "$BUILD/log_to_linear.hex"
expect_fail "log_to_linear_model_wrong_input" python3 "$HERE/check_log_to_linear.py" --wrong-definition
python3 "$HERE/check_log_to_linear.py" --expected "$BUILD/log_to_linear_wrong.hex" --corrupt > /dev/null
expect_pass "build_tb_log_to_linear" verilator --binary --timing -j 2 -Wno-fatal --top-module tb_log_to_linear \
  -Mdir "$BUILD/obj_log_to_linear" -o tb_log_to_linear "$HERE/tb_log_to_linear.sv" "$TOP/rtl/log_to_linear.sv"
expect_pass "tb_log_to_linear" sim_passes "$BUILD/obj_log_to_linear/tb_log_to_linear" \
  +expected="$BUILD/log_to_linear.hex"
expect_fail "tb_log_to_linear_wrong_input" sim_passes "$BUILD/obj_log_to_linear/tb_log_to_linear" \
  +expected="$BUILD/log_to_linear_wrong.hex"

# engine against the model
expect_pass "build_tb_engine" verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module tb_engine -Mdir "$BUILD/obj_engine" -o tb_engine "$HERE/tb_engine.sv" "$TOP/rtl/clock_gate.sv" $CELLS \
  "$HERE"/models/sram_2p_256x32.sv "$HERE"/models/sram_2p_512x32.sv \
  $(for name in "${RTL_FILES[@]}"; do echo "$TOP/rtl/$name.sv"; done)
for seed in $SEEDS; do
  for style in mixed bypass zeros; do
    cases="$BUILD/cases/${style}_$seed"
    python3 "$HERE/gen_engine_cases.py" "$cases" --seed "$seed" --slices 120 --style "$style" > /dev/null
    for gap in 0 60 95; do
      expect_pass "tb_engine_${style}_${seed}_gap$gap" sim_passes "$BUILD/obj_engine/tb_engine" \
        +cases="$cases" +gap="$gap" +slot_limit=1
    done
  done
done
python3 "$HERE/gen_engine_cases.py" "$BUILD/cases/wrong" --seed 1 --slices 40 --corrupt > /dev/null
expect_fail "tb_engine_wrong_input" sim_passes "$BUILD/obj_engine/tb_engine" +cases="$BUILD/cases/wrong"

# A decoder that cannot look ahead waits for its long normalizations, so the slot
# check must fail
first_seed=${SEEDS%% *}
expect_fail "tb_engine_slots_wrong_input" sim_passes "$BUILD/obj_engine/tb_engine" \
  +cases="$BUILD/cases/zeros_$first_seed" +gap=0 +slot_limit=1 +no_ahead

if [ "${#misses[@]}" -gt 0 ]; then
  echo "misses: ${misses[*]}"
fi
echo "engine: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

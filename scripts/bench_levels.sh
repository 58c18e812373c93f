#!/bin/bash
# Testbench runs on an RTL level

set -o pipefail
usage="usage: scripts/bench_levels.sh LEVEL OUT [PLUSARGS]
  LEVEL  shipped: rtl/ as it stands, with the testbench of tb/avignon_aec_tb.patch
         REV: the rtl/ folder of git revision REV with the same testbench, for
         example the RTL of an earlier release
  OUT    folder of the copy, its build and the run logs
  PLUSARGS  one run, for example '+test=abort_go +sweep_before=30'; without it the
         default runs of design.json, four at a time"
[ $# -ge 2 ] || { echo "$usage"; exit 2; }
level=$1
out=$2
shift 2
cd "$(dirname "$0")/.." || exit 1

# Make the copy: the level's RTL and the patched testbench
mkdir -p "$out"
rm -rf "$out/source.new"
mkdir -p "$out/source.new"
if [ "$level" = shipped ]; then
  cp -r rtl "$out/source.new/"
else
  git archive "$level" rtl | tar -x -C "$out/source.new" || { echo "bench: no rtl/ at $level"; exit 1; }
fi
cp -r tb "$out/source.new/"
patch -p1 --no-backup-if-mismatch -s -d "$out/source.new" < tb/avignon_aec_tb.patch || exit 1
rm "$out/source.new/tb/avignon_aec_tb.patch"
echo "bench: RTL of $level, testbench tb/avignon_aec_tb.patch"

# Build the simulator again only when the copy changed
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sums=$(cd "$out/source.new" && find . -type f | sort | xargs sha256sum | sha256sum)
if [ -x "$out/obj/sim" ] && [ "$sums" = "$(cat "$out/source.sum" 2>/dev/null)" ]; then
  rm -rf "$out/source.new"
  echo "bench: build up to date"
else
  rm -rf "$out/source" "$out/obj"
  mv "$out/source.new" "$out/source"
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$out/source/rtl/#g")
  models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
    models="$models $kit/sg13g2_sram/verilog/$macro.v"
  done
  models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "bench: building, log in $out/build.log"
  start=$(date +%s)

  # Build without C++ optimization, since the main process takes the compiler
  # 20 minutes at the default level and a few at -O0
  verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
    --timescale 1ns/1ps --output-split 20000 --output-split-cfuncs 1000 \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 --top-module avignon_aec_tb --Mdir "$out/obj" -o sim \
    $models $files "$out/source/tb/avignon_aec_tb.sv" > "$out/build.log" 2>&1 \
    || { grep "%Error" "$out/build.log" | head; echo "bench: build failed"; exit 1; }
  echo "$sums" > "$out/source.sum"
  echo "bench: built in $(( $(date +%s) - start )) s"
fi

# Run from the repository root, which holds tests/cases
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
run_one() {
  name=$(echo "$1" | tr -d '+' | tr ' =' ',_')
  start=$(date +%s.%N)
  "$out/obj/sim" $1 +period_ns="$period" > "$out/$name.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -m1 "^BENCH" "$out/$name.log" || echo "BENCH NONE")
  printf "bench: %-52s %6.1f s  %s\n" "$1" "$seconds" "$verdict"
}
export -f run_one
export out period
printf "%s\n" "${runs[@]}" | xargs -P 4 -I{} bash -c 'run_one "{}"'

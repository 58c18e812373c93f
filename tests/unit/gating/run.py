#!/usr/bin/env python3
"""Gating comparison runs"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

import generate  # noqa: E402

ROOT = generate.ROOT
BUILD = generate.BUILD
JOBS = 4
RUN_SECONDS = 900

# The testbench's main process becomes one coroutine of about 190,000 lines of C++,
# which takes the compiler 20 minutes at the default -Os and about one at -O0.
VERILATE = ["verilator", "--binary", "--timing", "--assert", "-j", str(JOBS), "-Wno-fatal", "-Wno-lint",
            "-Wno-style", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
            "--x-initial", "unique", "--x-assign", "unique", "--output-split", "20000", "--output-split-cfuncs", "1000",
            "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O1"]


def bench_settings():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    return design, bench, period


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def build(label, gated_source, plants, strict_stages):
    """Generate the sources of one configuration and build its simulator."""
    folder = os.path.join(BUILD, label)
    start = time.time()
    manifest = generate.generate(os.path.join(folder, "sources"), gated_source, plants, strict_stages)
    _, bench, _ = bench_settings()
    binary = os.path.join(folder, "obj", "bench")
    command = VERILATE + ["--top-module", bench["top"], "--Mdir", os.path.join(folder, "obj"), "-o", "bench"]
    command += manifest["models"] + manifest["files"] + [os.path.join(ROOT, path) for path in bench["files"]]
    print("build: %s" % label, flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0 or not os.path.exists(binary):
        errors = [line for line in result.stdout.splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:10]) or result.stdout[-3000:])
        raise generate.Failure("build of %s failed, see %s/build.log" % (label, folder))
    print("build: %s done in %.0f s" % (label, time.time() - start), flush=True)
    return folder, binary, manifest


def run_one(folder, binary, plusargs, period):
    """Run one bench run from a folder that holds the test cases."""
    place = os.path.join(folder, "run")
    os.makedirs(os.path.join(place, "tests"), exist_ok=True)
    link = os.path.join(place, "tests", "cases")
    # runs start side by side, so another one may have made the link first
    try:
        os.symlink(os.path.join(ROOT, "tests", "cases"), link)
    except FileExistsError:
        pass
    command = [binary, "+verilator+seed+1"] + plusargs.split() + ["+period_ns=%s" % period]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=place, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=RUN_SECONDS)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntimed out after %d s\n" % RUN_SECONDS
        code = -1
    seconds = time.time() - start
    with open(os.path.join(folder, "run.%s.log" % run_name(plusargs)), "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    return judge(output, code, seconds)


def judge(output, code, seconds):
    lines = output.splitlines()
    compared = re.search(r"gating compare: PASS, (\d+) cycles compared", output)
    count = re.search(r"gating compare: (\d+) registers, (\d+) bits", output)
    difference = next((line for line in lines if "gating compare:" in line and "differs at cycle" in line), None)
    errors = [line for line in lines if "%Error" in line or "Assertion failed" in line]
    bench_pass = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    return {
        "passed": code == 0 and bench_pass and compared is not None and not errors,
        "bench_pass": bench_pass,
        "cycles": int(compared.group(1)) if compared else None,
        "registers": (int(count.group(1)), int(count.group(2))) if count else None,
        "difference": difference,
        "errors": errors,
        "failure": next((line for line in lines if line.startswith("ERROR run=") or line.startswith("BENCH FAIL")),
                        None),
        "seconds": seconds,
        "code": code,
    }


def run_all(folder, binary, runs, period):
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = {pool.submit(run_one, folder, binary, plusargs, period): plusargs for plusargs in runs}
        results = {}
        for future in concurrent.futures.as_completed(futures):
            plusargs = futures[future]
            results[plusargs] = outcome = future.result()
            print("  %-42s %-4s %9s cycles compared  %6.1f s%s"
                  % (run_name(plusargs), "pass" if outcome["passed"] else "FAIL",
                     outcome["cycles"] if outcome["cycles"] is not None else "-", outcome["seconds"],
                     "" if outcome["passed"] else "  " + describe(outcome)), flush=True)
    return [results[plusargs] for plusargs in runs]


def describe(outcome):
    if outcome["difference"]:
        return outcome["difference"].strip()
    if outcome["errors"]:
        return outcome["errors"][0].strip()
    if outcome["failure"]:
        return outcome["failure"].strip()
    if outcome["code"] == -1:
        return "timed out"
    return "no BENCH PASS or no compare summary (exit %d)" % outcome["code"]


def select_runs(bench, names):
    runs = bench["plusargs"]
    if not names:
        return runs
    chosen = [plusargs for plusargs in runs if run_name(plusargs).split(",")[0].removeprefix("test=") in names]
    if len(chosen) != len(names):
        raise generate.Failure("unknown run among %s" % ", ".join(names))
    return chosen


def comparison(args):
    """Compare the gated copy against 1.1 in the chosen runs; all must pass."""
    _, bench, period = bench_settings()
    runs = select_runs(bench, args.runs)
    label = {"rtl": "compare_rtl", "2.2": "compare_2.2", "1.1": "compare_release"}[args.gated] \
        + ("_strict" if args.strict_stages else "")
    folder, binary, manifest = build(label, args.gated, [], args.strict_stages)
    start = time.time()
    print("runs: %d, gated copy from %s" % (len(runs), generate.SOURCE_NAMES[args.gated]), flush=True)
    outcomes = run_all(folder, binary, runs, period)
    passed = sum(outcome["passed"] for outcome in outcomes)
    registers = next((outcome["registers"] for outcome in outcomes if outcome["registers"]), None)
    cycles = sum(outcome["cycles"] or 0 for outcome in outcomes)
    print("gating comparison: %d of %d runs passed, %d cycles compared, %s, %.0f s of runs"
          % (passed, len(runs), cycles,
             "%d registers and %d bits each cycle" % registers if registers else "no register count seen",
             time.time() - start), flush=True)
    if manifest["gated_only"]:
        print("not compared: %d registers that exist only in the gated copy" % len(manifest["gated_only"]))
    return passed == len(runs) and len(runs) == len(args.runs or bench["plusargs"])


def faults(args):
    """Plant faults in the gated copy; each must be caught by the compare."""
    _, bench, period = bench_settings()
    runs = select_runs(bench, args.runs or ["workload"])
    base = generate.generate(os.path.join(BUILD, "probe"), args.gated, [], False)
    plants = [("register:motion_predictor.in_stamp", False, True),
              ("register:mv_scaler.product_x", False, True)]
    if base["gates"]:
        plants.append(("gate:" + base["gates"][0], False, True))
        scaler = [gate for gate in base["gates"] if ".u_scaler." in gate and "product" in gate]
        if scaler:
            plants.append(("gate:" + scaler[0], False, True))
    elif base["all_gates"]:
        print("faults: no clock gate in the motion units of this copy, so the gate plant takes %s "
              "of another unit" % base["all_gates"][0], flush=True)
        plants.append(("gate:" + base["all_gates"][0], False, True))
    else:
        print("faults: no clock gate in this copy, the gate plant is not run", flush=True)
    if args.gated == "1.1":
        plants.append(("scaler-hold", False, False))
        plants.append(("scaler-hold", True, True))
    caught = 0
    rows = []
    for plant, strict, expect_fail in plants:
        label = "fault_%s%s_%s" % (re.sub(r"[^A-Za-z0-9]+", "_", plant), "_strict" if strict else "",
                                   "rtl" if args.gated == "rtl" else "release")
        folder, binary, _ = build(label, args.gated, [plant], strict)
        outcomes = run_all(folder, binary, runs, period)
        if expect_fail:
            ok = all(not outcome["passed"] and outcome["difference"] for outcome in outcomes)
        else:
            ok = all(outcome["passed"] for outcome in outcomes)
        caught += ok
        rows.append((plant + (" (strict stages)" if strict else ""), "fail" if expect_fail else "pass", ok,
                     next((o["difference"] for o in outcomes if o["difference"]), None)))
    print("planted faults:")
    for name, expected, ok, difference in rows:
        print("  %-52s expected %-4s %-4s %s" % (name, expected, "ok" if ok else "MISS",
                                                 (difference or "").split("%Error: ")[-1].strip()))
    complete = bool(base["all_gates"])
    print("faults: %d of %d as expected%s" % (caught, len(rows), "" if complete else ", gate plant not run"))
    return caught == len(rows) and complete


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gated", default="rtl", choices=["rtl", "2.2", "1.1"],
                        help="source of the gated copy: the current rtl/, the RTL of 2.2 or release 1.1 itself")
    parser.add_argument("--runs", nargs="*", default=[], help="test names, default all twelve")
    parser.add_argument("--strict-stages", action="store_true",
                        help="compare the scaling units' stage registers in every cycle")
    parser.add_argument("--faults", action="store_true", help="plant faults and check that each is caught")
    args = parser.parse_args()
    start = time.time()
    try:
        ok = faults(args) if args.faults else comparison(args)
    except generate.Failure as failure:
        print("FAIL: %s" % failure, flush=True)
        ok = False
    print("gating compare %s: %s in %.0f s" % ("faults" if args.faults else "runs", "PASS" if ok else "FAIL",
                                              time.time() - start), flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

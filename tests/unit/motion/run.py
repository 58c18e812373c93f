#!/usr/bin/env python3
"""Motion unit testbench: build, generate cases from the model, run, check."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

import motion  # noqa: E402
import records  # noqa: E402

BUILD = os.environ.get("MOTION_BUILD", "/var/cache/avignon_build/motion")
KIT = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELLS = ["/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
         "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
RTL = ["aec_pkg", "clock_gate", "sram_1p_512x32", "sram_2p_256x32", "motion_reciprocal", "motion_mvp",
       "mv_scaler", "motion_neighbour_store", "motion_line_store", "motion_predictor",
       "collocated_input", "command_queue"]
KIT_MODELS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
              "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

EVENT_RECORD = 0
EVENT_SLICE = 1
EVENT_ABORT = 2
EVENT_STOP = 3


# packing of the aec_pkg structures, most significant field first

def pack(fields):
    value = 0
    for width, field_value in fields:
        value = (value << width) | (field_value & ((1 << width) - 1))
    return value


def pack_params(params):
    fields = [(1, params["parity"]), (2, params["pic_type"]), (8, params["width8"]),
              (8, params["height8"]), (9, params["slice_ctu"]), (1, params["sao_luma"]),
              (1, params["sao_chroma"]), (3, params["alf_enable"]), (2, params["num_ref_minus1"])]
    fields += [(8, params["ref_dist"][i]) for i in (3, 2, 1, 0)]
    fields.append((8, params["bwd_dist"]))
    return pack(fields)


def pack_record(record):
    fields = [(2, record["kind"]), (9, record["ctu"]), (8, record["x8"]), (8, record["y8"]),
              (2, record["size"]), (4, record["cu_type"]), (2, record["skip_index"])]
    fields += [(2, record["dir"][i]) for i in (1, 0)]
    fields += [(2, record["ref_idx"][i]) for i in (1, 0)]
    for pu in (1, 0):
        for lst in (1, 0):
            for comp in (1, 0):
                fields.append((16, record["mvd"][pu][lst][comp]))
    fields += [(6, record["intra_luma"][i]) for i in (3, 2, 1, 0)]
    fields += [(3, record["intra_chroma"]), (6, record["cbp"]), (72, record["ctu_payload"])]
    return pack(fields)


class Case:
    """Events, collocated words and expected commands of one run."""

    def __init__(self, name):
        self.name = name
        self.events = []
        self.words = []
        self.expected = []
        self.cus = 0
        self.state = motion.MotionState()
        self.mismatch_base = 0

    def offer(self, words):
        self.words.extend(words)
        self.state.collocated.offer(words)

    def slice(self, params, recs, gaps=None, abort_after=None):
        """Add one slice; abort_after cuts it after that many records and aborts it."""
        unchecked = 1 if abort_after is not None else 0
        self.events.append((EVENT_SLICE, 0, pack_params(params) | (len(self.expected) << 256)
                            | (unchecked << 255)))
        cut = recs if abort_after is None else recs[:abort_after]
        for index, record in enumerate(cut):
            gap = 0 if gaps is None else gaps[index]
            self.events.append((EVENT_RECORD, gap, pack_record(record)))
        if abort_after is not None:
            self.events.append((EVENT_ABORT, 0, 0))
            tail = records.blank_record(motion.REC_END)
            tail.update(ctu=recs[-1]["ctu"], cu_type=2)
            self.events.append((EVENT_RECORD, 0, pack_record(tail)))
            return
        commands = motion.predict(params, recs, [], self.state)
        if self.state.stalled:
            raise RuntimeError("%s: the model stalled for want of collocated data" % self.name)
        self.expected.extend(c["word"] for c in commands)
        self.cus += sum(1 for c in commands if c["cu_last"])

    def write(self, folder, corrupt=None, mismatch_offset=0, cu_offset=0, drop_last=False, slice_offset=0):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "events.hex"), "w") as handle:
            for kind, gap, payload in self.events + [(EVENT_STOP, 0, 0)]:
                handle.write("%072x\n" % ((kind << 284) | (min(gap, 255) << 276) | payload))
        with open(os.path.join(folder, "words.hex"), "w") as handle:
            for tag, data, last in self.words or [(0, 0, 0)]:
                handle.write("%020x\n" % ((int(last) << 76) | (tag << 64) | data))
        expected = list(self.expected)
        if corrupt is not None:
            expected[corrupt] ^= 1 << 7
        if drop_last:
            expected = expected[:-1]
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for word in expected or [0]:
                handle.write("%016x\n" % word)
        mismatches = self.state.col_mismatch_count + mismatch_offset
        with open(os.path.join(folder, "limits.hex"), "w") as handle:
            slices = sum(1 for event in self.events if event[0] == EVENT_SLICE) + slice_offset
            handle.write("%08x\n%08x\n%08x\n%08x\n%08x\n" % (len(self.events) + 1, len(self.words),
                                                             len(expected), (mismatches << 16) | (self.cus + cu_offset),
                                                             slices))


# gaps in cycles before a CU's last bin, roughly its mode and motion bins

def gaps_for(rng, recs, scale=1.0):
    gaps = []
    for record in recs:
        if record["kind"] != motion.REC_CU:
            gaps.append(rng.randint(0, 3))
        elif record["cu_type"] in (motion.CU_SKIP, motion.CU_DIRECT):
            gaps.append(int(rng.randint(2, 5) * scale))
        else:
            gaps.append(int(rng.randint(6, 30) * scale))
    return gaps


def picture_slices(rng, case, pic_type, parity, width8, height8, slices=1, mix=None, scale=1.0,
                   words=None):
    """Add a picture cut into slices, with its collocated words offered first."""
    width_ctu = (width8 + 7) // 8
    total = width_ctu * ((height8 + 7) // 8)
    starts = sorted(rng.sample(range(1, total), slices - 1)) if slices > 1 else []
    bounds = [0] + starts + [total]
    base = records.make_params(rng, pic_type, width8, height8, 0, parity)
    if words is None:
        words = motion.make_collocated(base, range(total), rng)
    case.offer(words)
    for first, stop in zip(bounds, bounds[1:]):
        params = dict(base, slice_ctu=first)
        recs, _ = records.make_slice(rng, params, stop - first, mix)
        case.slice(params, recs, gaps_for(rng, recs, scale))


def case_mixed(seed):
    rng = random.Random(seed)
    case = Case("mixed")
    parity = 0
    for pic_type in (motion.PIC_I, motion.PIC_P, motion.PIC_B, motion.PIC_F, motion.PIC_B, motion.PIC_P):
        picture_slices(rng, case, pic_type, parity, 44, 18, slices=rng.randint(1, 3))
        parity ^= 1
    return case


def case_worst(seed, gap=10):
    """2NxN-type symmetric B and dual-hypothesis F CUs whose second PU has no MVD.

    Such a CU has at least ten mode and motion bins, hence the default gap.
    """
    rng = random.Random(seed)
    case = Case("worst")
    parity = 0
    for pic_type in (motion.PIC_B, motion.PIC_F, motion.PIC_B, motion.PIC_F):
        params = records.make_params(rng, pic_type, 40, 24, 0, parity)
        params["num_ref_minus1"] = 3
        total = 15
        case.offer(motion.make_collocated(params, range(total), rng))
        mix = {"intra": 0.02, "skip": 0.05, "two_pu": 0.95, "split": 0.55}
        recs, _ = records.make_slice(rng, params, None, mix)
        for record in recs:
            if record["kind"] == motion.REC_CU and record["cu_type"] in records.INTER_TYPES[1:]:
                direction = motion.DIR_SYM if pic_type == motion.PIC_B else motion.DIR_BI
                record["dir"] = [direction, direction]
                record["mvd"][1] = [[0, 0], [0, 0]]
        gaps = [rng.randint(0, 2) if r["kind"] != motion.REC_CU else gap for r in recs]
        case.slice(params, recs, gaps)
        parity ^= 1
    return case


def case_skip(seed):
    """Runs of skip and direct CUs, with intra collocated blocks for the B fallback."""
    rng = random.Random(seed)
    case = Case("skip")
    parity = 0
    for pic_type in (motion.PIC_B, motion.PIC_P, motion.PIC_F, motion.PIC_B):
        mix = {"intra": 0.05, "skip": 0.9, "split": 0.3}
        picture_slices(rng, case, pic_type, parity, 40, 24, slices=2, mix=mix, scale=0.6)
        parity ^= 1
    return case


def case_collocated(seed):
    """Short and long CTUs, words of other tags, and a CTU sent twice."""
    rng = random.Random(seed)
    case = Case("collocated")
    params = records.make_params(rng, motion.PIC_B, 40, 24, 0, 1)
    words = motion.make_collocated(params, range(15), rng)
    junk = motion.make_collocated(dict(params, parity=0), [3, 4], rng)[:20]
    edited = []
    for index in range(15):
        ctu_words = words[index * 16:(index + 1) * 16]
        if index == 2:
            ctu_words = ctu_words[:11] + [ctu_words[-1]]
        elif index == 5:
            extra = [(ctu_words[0][0], ctu_words[3][1], False)] * 3
            ctu_words = ctu_words[:15] + extra + [ctu_words[-1]]
        elif index == 7:
            ctu_words = ctu_words[:9]
        elif index == 9:
            edited.extend(junk)
        elif index == 11:
            edited.extend(ctu_words[:16])
        edited.extend(ctu_words)
    case.offer(edited)
    recs, _ = records.make_slice(rng, params, None, {"skip": 0.5})
    case.slice(params, recs, gaps_for(rng, recs))
    params2 = records.make_params(rng, motion.PIC_P, 40, 24, 0, 0)
    case.offer(motion.make_collocated(params2, range(15), rng))
    recs, _ = records.make_slice(rng, params2, None, {"skip": 0.5})
    case.slice(params2, recs, gaps_for(rng, recs))
    return case


def case_abort(seed):
    """A slice aborted in its middle, then the next picture."""
    rng = random.Random(seed)
    case = Case("abort")
    params = records.make_params(rng, motion.PIC_B, 40, 24, 0, 0)
    case.offer(motion.make_collocated(params, range(15), rng))
    recs, _ = records.make_slice(rng, params, None, None)
    case.slice(params, recs, gaps_for(rng, recs), abort_after=len(recs) // 2)
    case.state = motion.MotionState()
    case.state.collocated.offer(case.words)
    case.state.collocated.position = len(case.words)
    params2 = records.make_params(rng, motion.PIC_F, 40, 24, 0, 1)
    case.offer(motion.make_collocated(params2, range(15), rng))
    recs, _ = records.make_slice(rng, params2, None, None)
    case.slice(params2, recs, gaps_for(rng, recs))
    case.cus = 0xFFFF
    return case


def case_wide(seed):
    """A 1920-pixel wide picture, so that every line store column is used."""
    rng = random.Random(seed)
    case = Case("wide")
    parity = 0
    for pic_type in (motion.PIC_P, motion.PIC_B):
        picture_slices(rng, case, pic_type, parity, 240, 17, slices=2, mix={"split": 0.35})
        parity ^= 1
    return case


def case_parser(seed, names=("workload", "derived", "wide_skip", "edges", "truncated")):
    """Records of the parser's model for the slices of the project's test cases."""
    import contextlib
    import io
    import make_cases
    case = Case("parser")
    for writer in make_cases.build_cases():
        if writer.name not in names:
            continue
        with contextlib.redirect_stdout(io.StringIO()):
            for spec in writer.specs:
                writer.add(spec)
        words = writer.collocated
        case.offer(words)
        for result in writer.block.results:
            recs = [dict(records.blank_record(r["kind"]), **r) for r in result.walk.records]
            gaps = [0] * len(recs)
            case.slice(result.params, recs, gaps)
            if [c["word"] for c in result.commands] != case.expected[-len(result.commands):]:
                raise RuntimeError("parser case %s: the block model disagrees" % writer.name)
    return case


def case_back_to_back(seed):
    """The worst CUs with one cycle between their last bins."""
    return case_worst(seed, gap=1)


CASES = {"mixed": case_mixed, "wide": case_wide, "worst": case_worst, "back_to_back": case_back_to_back,
         "skip": case_skip, "parser": case_parser,
         "collocated": case_collocated, "abort": case_abort}


def interesting_value(rng):
    roll = rng.random()
    if roll < 0.1:
        return rng.choice([motion.MV_MIN, motion.MV_MAX, 0, 1, -1, motion.MV_MIN + 1, motion.MV_MAX - 1])
    if roll < 0.5:
        return rng.randint(-300, 300)
    return rng.randint(motion.MV_MIN, motion.MV_MAX)


def write_scaler_vectors(folder, seed, count=6000, corrupt=False):
    """Scaler and predictor vectors with their expected results from the model."""
    rng = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    modes = ["neighbour", "skip", "biskip"]
    vectors = []
    for _ in range(count):
        mode = rng.randint(0, 2)
        dist_dst = rng.choice([rng.randint(0, 255), 2 * rng.randint(1, 8), 255, 1, 0])
        dist_src = rng.choice([rng.randint(0, 255), 2 * rng.randint(1, 8), 255, 1, 0])
        recip = motion.reciprocal(dist_src)
        factor = dist_dst * recip
        vector = (interesting_value(rng), interesting_value(rng))
        result = motion.scale_vector(vector, modes[mode], dist_dst, dist_src)
        vectors.append(mode << 126 | recip << 101 | factor << 79
                       | (vector[0] & 0xFFFF) << 63 | (vector[1] & 0xFFFF) << 47
                       | (result[0] & 0xFFFF) << 16 | (result[1] & 0xFFFF))
    if corrupt == "scaler":
        vectors[len(vectors) // 3] ^= 1
    predictors = []
    for _ in range(count):
        choice = rng.randint(0, 3)
        left, above, corner = (interesting_value(rng) for _ in range(3))
        if rng.random() < 0.3:
            left, above, corner = (rng.choice([0, rng.randint(-5, 5)]) for _ in range(3))
        mvd = interesting_value(rng)
        pred = [motion.median_component(left, above, corner), left, above, corner][choice]
        expected = motion.clip_mv(pred + mvd)
        predictors.append(choice << 80 | (left & 0xFFFF) << 64 | (above & 0xFFFF) << 48
                          | (corner & 0xFFFF) << 32 | (mvd & 0xFFFF) << 16 | (expected & 0xFFFF))
    if corrupt == "predictor":
        predictors[len(predictors) // 2] ^= 1
    with open(os.path.join(folder, "scaler.hex"), "w") as handle:
        handle.writelines("%032x\n" % word for word in vectors)
    with open(os.path.join(folder, "mvp.hex"), "w") as handle:
        handle.writelines("%021x\n" % word for word in predictors)
    with open(os.path.join(folder, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n" % (len(vectors), len(predictors)))


def run_scaler_bench(seed, corrupt=None):
    """Run the scaler bench; corrupt names the vector file that a negative run spoils."""
    folder = os.path.join(BUILD, "obj_tb_scaler")
    binary = os.path.join(folder, "Vtb_scaler")
    sources = [os.path.join(ROOT, "rtl", name + ".sv") for name in ("clock_gate", "mv_scaler", "motion_mvp")]
    sources += sorted(glob.glob(os.path.join(HERE, "gate_checks_mv_scaler*.sv")))
    sources.append(os.path.join(HERE, "tb_scaler.sv"))
    if not os.path.exists(binary) or os.path.getmtime(binary) < max(map(os.path.getmtime, sources)):
        print("build: scaler bench in %s" % folder, flush=True)
        command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "tb_scaler", "--Mdir", folder]
        command += CELLS + sources
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            print(result.stdout[-4000:])
            raise SystemExit("build: failed")
    label = "scaler" if corrupt is None else "negative_%s" % corrupt
    data = os.path.join(BUILD, "case_%s" % label)
    write_scaler_vectors(data, seed, corrupt=corrupt)
    result = subprocess.run([binary, "+scaler=%s/scaler.hex" % data, "+mvp=%s/mvp.hex" % data,
                             "+counts=%s/counts.hex" % data], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(data, "run.log"), "w") as handle:
        handle.write(result.stdout)
    passed = result.returncode == 0 and "tb_scaler: PASS" in result.stdout and "%Error" not in result.stdout
    if corrupt is None:
        ok = passed
    else:
        ok = not passed and ("%s vector" % corrupt) in result.stdout
    print("%-34s %-4s (%s)" % (label, "ok" if ok else "MISS", "pass" if passed else "fail"), flush=True)
    return ok


def build(scalers):
    folder = os.path.join(BUILD, "obj_tb_%d" % scalers)
    binary = os.path.join(folder, "Vtb_motion")
    sources = [os.path.join(ROOT, "rtl", name + ".sv") for name in RTL]
    sources += sorted(glob.glob(os.path.join(HERE, "gate_checks_*.sv")))
    sources += [os.path.join(HERE, "tb_motion.sv")]
    newest = max(os.path.getmtime(path) for path in sources)
    if os.path.exists(binary) and os.path.getmtime(binary) > newest:
        return binary
    print("build: MV_SCALERS=%d in %s" % (scalers, folder), flush=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "-GMV_SCALERS=%d" % scalers, "--top-module", "tb_motion", "--Mdir", folder]
    command += CELLS + [os.path.join(KIT, name) for name in KIT_MODELS] + sources
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        raise SystemExit("build: failed")
    return binary


def run(binary, case, scalers, label, ready=100, colrate=100, ignore_hold=0, stray_start=0, corrupt=None,
        mismatch_offset=0, cu_offset=0, drop_last=False, slice_offset=0, expect_fail=None):
    """Run one case. expect_fail names the message that a negative run must give."""
    folder = os.path.join(BUILD, "case_%s" % label)
    case.write(folder, corrupt, mismatch_offset, cu_offset, drop_last, slice_offset)
    command = [binary, "+events=%s/events.hex" % folder, "+words=%s/words.hex" % folder,
               "+expected=%s/expected.hex" % folder, "+limits=%s/limits.hex" % folder,
               "+ready=%d" % ready, "+colrate=%d" % colrate, "+ignore_hold=%d" % ignore_hold,
               "+stray_start=%d" % stray_start]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(result.stdout)
    passed = (result.returncode == 0 and "tb_motion: PASS" in result.stdout
              and "Assertion failed" not in result.stdout and "%Error" not in result.stdout)
    latency = re.search(r"FIGURE cmd_latency_max (\d+)", result.stdout)
    latency = int(latency.group(1)) if latency else None
    cycles = re.search(r"FIGURE cycles (\d+)", result.stdout)
    cycles = int(cycles.group(1)) if cycles else None
    histogram = re.findall(r"latency (\d+) cycles: (\d+) CUs", result.stdout)
    if expect_fail is None:
        ok = passed
    else:
        ok = not passed and re.search(expect_fail, result.stdout) is not None
    verdict = "ok" if ok else "MISS"
    detail = "pass" if passed else "fail"
    print("%-34s %-4s (%s, %d commands, %d CUs, latency max %s, %s cycles)"
          % (label, verdict, detail, len(case.expected), case.cus, latency, cycles), flush=True)
    if not ok:
        for line in result.stdout.splitlines():
            if "rror" in line or "FAIL" in line:
                print("    " + line)
                break
    return ok, latency, histogram


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scalers", type=int, nargs="*", default=[3, 4, 6, 2])
    parser.add_argument("--case", nargs="*", default=list(CASES))
    parser.add_argument("--no-negative", action="store_true")
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)

    misses = 0
    worst = {}
    misses += not run_scaler_bench(args.seed)
    if not args.no_negative:
        misses += not run_scaler_bench(args.seed, corrupt="scaler")
        misses += not run_scaler_bench(args.seed, corrupt="predictor")
    for scalers in args.scalers:
        binary = build(scalers)
        for name in args.case:
            case = CASES[name](args.seed)
            ok, latency, _ = run(binary, case, scalers, "%s_s%d" % (name, scalers))
            misses += not ok
            worst[(name, scalers)] = latency
            if name == "mixed":
                ok, _, _ = run(binary, CASES[name](args.seed), scalers, "%s_stall_s%d" % (name, scalers),
                               ready=60, colrate=50)
                misses += not ok

        if args.no_negative:
            continue
        # each check must be seen to fail once on a wrong input
        negatives = [
            ("command", "mixed", dict(corrupt=len(CASES["mixed"](args.seed).expected) // 2),
             r"command \d+ is [0-9a-f]+, expected"),
            ("command_count", "mixed", dict(drop_last=True), r"beyond the \d+ expected"),
            ("cu_count", "worst", dict(cu_offset=1), r"CUs reported done, expected"),
            ("mismatch_count", "collocated", dict(mismatch_offset=1), r"collocated mismatches, expected"),
            ("slice_done", "abort", dict(slice_offset=1), r"slices done, expected"),
            ("latency", "skip", dict(ready=30, ignore_hold=1), r"CU latency \d+ exceeds 13"),
            ("slice_start", "mixed", dict(stray_start=100), r"slice_start while the predictor is busy"),
        ]
        for label, name, options, message in negatives:
            ok, _, _ = run(binary, CASES[name](args.seed), scalers, "negative_%s_s%d" % (label, scalers),
                           expect_fail=message, **options)
            misses += not ok

    print("worst latency by case: " + ", ".join("%s/%d=%s" % (n, s, l) for (n, s), l in worst.items()))
    print("motion unit bench: %s (%d misses)" % ("PASS" if misses == 0 else "FAIL", misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

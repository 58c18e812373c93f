#!/usr/bin/env python3
"""Write the test cases of tests/cases/ from fixed seeds."""

import argparse
import os
import random
import sys

import avignon_model
import encoder
import motion
import syntax
from syntax import PIC_I, PIC_P, PIC_F, PIC_B, CU_2NXN, CU_2NXNU, CU_2NXND, CU_NLX2N, CU_NRX2N

# register byte addresses
REG_CTRL = 0x004
REG_PIC_SIZE = 0x010
REG_PIC_CTRL = 0x014
REG_SLICE = 0x018
REG_REF_DIST = 0x01C
REG_BWD_DIST = 0x020

OP_WRITE = 0
OP_POLL = 1
OP_END = 2

CTRL_GO = 1
CTRL_ABORT = 2

HD_WIDTH8 = 240
HD_HEIGHT8 = 135
HD_CTUS_WIDE = 30


def params_for(pic_type, slice_ctu, width8=HD_WIDTH8, height8=HD_HEIGHT8, **options):
    return encoder.make_params(pic_type, width8, height8, slice_ctu=slice_ctu, **options)


def parameter_writes(params):
    pic_ctrl = (params["pic_type"] | params["parity"] << 2 | params["num_ref_minus1"] << 3
                | params["sao_luma"] << 5 | params["sao_chroma"] << 6
                | params["alf_enable"] << 7)
    ref_dist = 0
    for index, distance in enumerate(params["ref_dist"]):
        ref_dist |= (distance & 0xFF) << (8 * index)
    return [
        (OP_WRITE, REG_PIC_SIZE, params["width8"] | params["height8"] << 8),
        (OP_WRITE, REG_PIC_CTRL, pic_ctrl),
        (OP_WRITE, REG_SLICE, params["slice_ctu"]),
        (OP_WRITE, REG_REF_DIST, ref_dist),
        (OP_WRITE, REG_BWD_DIST, params["bwd_dist"]),
        (OP_WRITE, REG_CTRL, CTRL_GO),
        (OP_POLL, REG_CTRL, 0),
    ]


class SliceSpec:
    """One slice of a case and how to produce it."""

    def __init__(self, params, ctu_count, mix=None, forced=None, cut=None, abort=False,
                 col_edit=None, min_grants=0, tight=False, run_cut=None):
        self.params = params
        self.ctu_count = ctu_count
        self.mix = mix
        self.forced = forced
        self.cut = cut
        self.run_cut = run_cut
        self.abort = abort
        self.col_edit = col_edit
        self.min_grants = min_grants
        self.tight = tight


def truncation_point(params, data, residual, rng, in_grant):
    """Return a byte count at which decoding stops inside a grant or outside one."""
    for _ in range(400):
        length = rng.randint(len(data) // 3, len(data) * 2 // 3)
        walk = syntax.decode_slice(params, data[:length], residual)
        if walk.end_reason == syntax.END_TRUNCATED and (walk.in_grant is not None) == in_grant:
            return length
    raise RuntimeError("no truncation point found")


def zero_run_cut(params, data, residual, distance, after):
    """Return a byte count that cuts the slice at least distance bits after an LPS of
    its first grant, inside the zero run behind it.

    after is the index in the grant of the request after the LPS. That request must be
    the one that truncates, and every bit from the decoder's position after the LPS to
    the cut must be 0.
    """
    def truncated_after_lps(length):
        walk = syntax.decode_slice(params, data[:length], residual)
        cut_here = (walk.end_reason == syntax.END_TRUNCATED and len(walk.grants) == 1
                    and walk.grants[0]["truncated"]
                    and len(walk.grants[0]["ops"]) == after + 1)
        return cut_here, walk.coder.engine.decoder.position

    # Find the decoder's position after the LPS from the shortest such cut
    for length in range(1, len(data)):
        cut_here, position = truncated_after_lps(length)
        if cut_here:
            break
    else:
        raise RuntimeError("no cut after the LPS of the first grant")

    length = (position + distance + 7) // 8
    cut_here, _ = truncated_after_lps(length)
    bits = int.from_bytes(data[:length], "big") & ((1 << (8 * length - position)) - 1)
    if not cut_here or bits != 0:
        raise RuntimeError(f"the cut {distance} bits after the LPS is not inside its zero run")
    print(f"  cut {8 * length - position} bits after the LPS, at bit {position} of the slice")
    return length


def tight_end(params, data, residual):
    """Cut the slice after the last bit that the decoder reads, with the rest of that byte 0."""
    full = syntax.decode_slice(params, data, residual)
    bits = full.coder.engine.decoder.position
    cut = bytearray(data[:(bits + 7) // 8])
    if bits % 8:
        cut[-1] &= (0xFF << (8 - bits % 8)) & 0xFF
    cut = bytes(cut)
    walk = syntax.decode_slice(params, cut, residual)
    if walk.end_reason != syntax.END_NORMAL or walk.records != full.records:
        raise RuntimeError("the cut slice decodes differently")
    return cut


class CaseWriter:
    """Collects the streams and expected outputs of one case."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.block = avignon_model.Block()
        self.regs = []
        self.beats = []
        self.collocated = []
        self.commands = []
        self.grants = []
        self.binport = []
        self.slices = []
        self.mode_bins = 0
        self.coef_bins = 0
        self.cus = 0
        self.estimate = 0

    def add(self, spec):
        params = spec.params
        # draw the slice again until it has the grants that the case needs
        for _ in range(100):
            data, written = encoder.write_slice(params, self.rng, spec.ctu_count, spec.mix,
                                                spec.forced)
            if len(written.grants) >= spec.min_grants:
                break
        else:
            raise RuntimeError(f"{self.name}: no slice with {spec.min_grants} grants")
        residual = encoder.residual_of(written)
        if spec.cut is not None:
            data = data[:truncation_point(params, data, residual, self.rng,
                                          spec.cut == "grant")]
        if spec.run_cut is not None:
            data = data[:zero_run_cut(params, data, residual, *spec.run_cut)]
        if spec.tight:
            data = tight_end(params, data, residual)
        ctus = range(params["slice_ctu"], written.ctu + 1)
        words = motion.make_collocated(params, ctus, self.rng)
        if spec.col_edit is not None:
            words = spec.col_edit(words)
        start = (len(self.regs), len(self.beats), len(self.collocated), len(self.commands),
                 len(self.grants), len(self.binport))

        result = self.block.run_slice({"params": params, "data": data,
                                       "residual": residual, "collocated": words})
        self.regs.extend(parameter_writes(params))
        if spec.abort:
            self.regs.append((OP_WRITE, REG_CTRL, CTRL_ABORT))
        self.beats.extend(avignon_model.beats_of(data))
        self.collocated.extend(words)
        self.commands.extend(command["word"] for command in result.commands)
        for grant in result.grants:
            self.grants.append(grant["descriptor"])
            self.binport.extend(avignon_model.binport_lines(grant))
            self.estimate += sum(6 + op[2] // 2 for op in grant["ops"])
        self.slices.append(start + (result.mode_bins,))
        self.mode_bins += result.mode_bins
        self.coef_bins += result.coef_bins
        self.cus += result.cus
        self.estimate += result.walk.slots + 2 * (written.ctu - params["slice_ctu"] + 1) + 20
        reason = ("", " truncated", " aborted")[result.end_reason]
        print(f"  slice at CTU {params['slice_ctu']}: pic type {params['pic_type']}, "
              f"{result.walk.ctu - params['slice_ctu'] + 1} CTUs, {result.cus} CUs, "
              f"{result.mode_bins} bins, {len(result.grants)} grants{reason}")

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        self.regs.append((OP_END, 0, 0))

        def put(file, lines):
            with open(os.path.join(folder, file), "w") as handle:
                for line in lines:
                    handle.write(line + "\n")

        put("regs.hex", (f"{op:01x}{address:03x}{data:08x}" for op, address, data in self.regs))
        put("bitstream.hex", (f"{last:01x}{keep:02x}0{data:016x}"
                              for last, keep, data in self.beats))
        put("collocated.hex", (f"{int(last):01x}{tag:03x}{data:016x}"
                               for tag, data, last in self.collocated))
        put("commands.hex", (f"{word:016x}" for word in self.commands))
        put("grants.hex", (f"{value:08x}" for value in self.grants))
        put("binport.hex", (f"0{op:01x}{ctx:02x}{arg:02x}{value:02x}"
                            for op, ctx, arg, value in self.binport))
        counts = [len(self.regs), len(self.beats), len(self.collocated), len(self.commands),
                  len(self.grants), len(self.binport), self.mode_bins, self.coef_bins,
                  self.cus, len(self.slices)]
        put("counts.hex", (f"{value:08x}" for value in counts))
        put("slices.hex", ("".join(f"{field:08x}" for field in fields)
                           for fields in self.slices))
        header = ["// Generated by model/make_cases.py from the reference model, do not edit.",
                  "// One line per line of commands.hex: where an aborted slice's END may stand,",
                  "// by avignon_model.end_places."]
        put("ends.hex", header + [avignon_model.end_place_line(place)
                                  for place in avignon_model.end_places(self.commands)])
        print(f"{self.name}: {len(self.slices)} slices, {self.cus} CUs, {self.mode_bins} "
              f"bins, {len(self.grants)} grants, {self.coef_bins} coefficient bins, "
              f"about {self.estimate} cycles")


# forced choices of the derived case

def derived_forced(pic_type):
    def cu_type(cu):
        return 3 if cu["size"] >= 16 else 2

    def amp(cu, family):
        return family

    def direction(cu):
        count = syntax.pu_count(cu["cu_type"])
        if pic_type == PIC_B:
            return [syntax.DIR_SYM] * count
        return [syntax.DIR_BI] * count

    def mvd(cu, pu, lst, comp):
        return 0 if pu == 1 else 40 - 80 * comp

    def split(size):
        return int(size > 16)

    forced = {"cu_type": cu_type, "amp": amp, "mvd": mvd, "split": split}
    forced["b_dir" if pic_type == PIC_B else "f_dir"] = direction
    return forced


def wide_skip_forced():
    return {"split": lambda size: 0, "cu_type": lambda cu: 0}


def long_slice_forced(rng, plain, mix):
    """64x64 skip CUs for the first CTUs of a slice, then random large CUs."""
    ctus = [0]

    def split(size):
        if size == 64:
            ctus[0] += 1
        if ctus[0] <= plain:
            return 0
        return int(rng.random() < mix[size])

    def cu_type(cu):
        if ctus[0] <= plain:
            return 0
        return rng.choices(range(len(encoder.WORKLOAD["cu_type"])),
                           weights=encoder.WORKLOAD["cu_type"])[0]

    return {"split": split, "cu_type": cu_type}


def corner_forced(rng, mix, weights, mvd_limit):
    """Top 32x32 CUs of every CTU shaped for the neighbour store's diagonal ranges.

    The top-right CU is 2NxN, 2NxnU, Nx2N or nRx2N, so that one PU writes back a
    range of diagonals from 21, 22 or 23 to 31. The top-left CU is 2NxN, so that its
    PU 1 takes the left neighbour of the CTU's fourth cell row as its corner. MVDs
    stay within mvd_limit, which keeps the vectors small.
    """
    def top_quadrant(cu):
        return cu["size"] == 32 and cu["y8"] % 8 == 0

    def split_at(x8, y8, size):
        if size == 64:
            return 1
        if size == 32 and y8 % 8 == 0:
            return 0
        return int(rng.random() < mix[size])

    def cu_type(cu):
        if top_quadrant(cu):
            return 3 if cu["x8"] % 8 == 0 else rng.choice((3, 4))
        return rng.choices(range(len(weights)), weights=weights)[0]

    def amp(cu, family):
        if top_quadrant(cu):
            if cu["x8"] % 8 == 0:
                return family
            return rng.choice((family, CU_2NXNU if family == CU_2NXN else CU_NRX2N))
        if rng.random() < 0.5:
            return family
        if family == CU_2NXN:
            return rng.choice((CU_2NXNU, CU_2NXND))
        return rng.choice((CU_NLX2N, CU_NRX2N))

    def mvd(cu, pu, lst, comp):
        return rng.randint(-mvd_limit, mvd_limit)

    return {"split_at": split_at, "cu_type": cu_type, "amp": amp, "mvd": mvd}


def left_2nxn_forced(rng):
    """8x8 CUs in the bottom-left and bottom-right 16x16 blocks of every CTU.

    The bottom-left 8x8 CU is 2NxN, so that its PU 1 takes cell (-1, 15) of the left
    CTU as its left neighbour. The bottom-right one is 2Nx2N, so that this cell is
    inter for the next CTU. The other CUs are random.
    """
    def split_at(x8, y8, size):
        x_in, y_in = x8 % 8, y8 % 8
        if size == 64:
            return 1
        if size == 32:
            return int(y_in == 4)
        if size == 16:
            return int((x_in, y_in) in ((0, 6), (6, 6)))
        return 0

    def cu_type(cu):
        corner = (cu["x8"] % 8, cu["y8"] % 8)
        if cu["size"] == 8 and corner == (0, 7):
            return 3
        if cu["size"] == 8 and corner == (7, 7):
            return 2
        return rng.choices(range(len(encoder.WORKLOAD["cu_type"])),
                           weights=encoder.WORKLOAD["cu_type"])[0]

    return {"split_at": split_at, "cu_type": cu_type}


def left_2nxnd_forced(rng):
    """A 16x16 2NxnD CU in the bottom-left 16x16 block of every CTU.

    PU 1 of that CU covers cells (0, 15) to (3, 15) and takes cell (-1, 15) of the
    left CTU as its left neighbour. The bottom-right 16x16 block is split, and its
    last 8x8 CU is 2Nx2N, so that this cell is inter for the next CTU. The other CUs
    are random.
    """
    def split_at(x8, y8, size):
        x_in, y_in = x8 % 8, y8 % 8
        if size == 64:
            return 1
        if size == 32:
            return int(y_in == 4)
        if size == 16:
            return int((x_in, y_in) == (6, 6))
        return 0

    def place(cu):
        return cu["size"], cu["x8"] % 8, cu["y8"] % 8

    def cu_type(cu):
        if place(cu) == (16, 0, 6):
            return 3
        if place(cu) == (8, 7, 7):
            return 2
        return rng.choices(range(len(encoder.WORKLOAD["cu_type"])),
                           weights=encoder.WORKLOAD["cu_type"])[0]

    def amp(cu, family):
        if place(cu) == (16, 0, 6):
            return CU_2NXND
        if rng.random() < 0.5:
            return family
        if family == CU_2NXN:
            return rng.choice((CU_2NXNU, CU_2NXND))
        return rng.choice((CU_NLX2N, CU_NRX2N))

    return {"split_at": split_at, "cu_type": cu_type, "amp": amp}


def corner_dead_forced(rng):
    """Distinct inter cells above the right edge of every CTU of the second CTU row.

    In the first CTU row the bottom row is made of 8x8 2Nx2N CUs with large MVDs, so
    that the cells above and above right of each right CTU edge (entries 32 and 33 of
    the CTU below) differ from those of the next CTU. In the second row the top-right
    8x8 CU is Nx2N with zero MVDs and an intra CU on its left. Its PU 0 takes entry 32
    as its corner, and PU 1 takes entry 32 as its above neighbour and entry 33 as its
    corner, so that the vectors of both PUs are their predictors. Both rows use list 0
    alone in those CUs. No PU starts on the last cell row at x = 0, so that the early
    step 0 of left_2nxn does not show here.
    """
    def split_at(x8, y8, size):
        x_in, y_in, row = x8 % 8, y8 % 8, y8 // 8
        if size == 64:
            return 1
        if size == 32:
            if row == 0:
                return int(y_in == 4 or rng.random() < 0.5)
            return int((x_in, y_in) == (4, 0) or rng.random() < 0.5)
        if size == 16:
            if row == 0:
                return int(y_in == 6 or rng.random() < 0.4)
            return int((x_in, y_in) == (6, 0) or rng.random() < 0.4)
        return 0

    def place(cu):
        return cu["size"], cu["x8"] % 8, cu["y8"] % 8, cu["y8"] // 8

    def edge_cell(cu):
        size, _, y_in, row = place(cu)
        return (size == 8 and row == 0 and y_in == 7) or place(cu) == (8, 7, 0, 1)

    def cu_type(cu):
        size, x_in, y_in, row = place(cu)
        if size == 8 and row == 0 and y_in == 7:
            return 2
        if place(cu) == (8, 7, 0, 1):
            return 4
        if place(cu) == (8, 6, 0, 1):
            return 5
        choice = rng.choices(range(len(encoder.WORKLOAD["cu_type"])),
                             weights=encoder.WORKLOAD["cu_type"])[0]
        if x_in == 0 and y_in + size // 8 == 8 and choice == 3:
            return 2
        return choice

    def amp(cu, family):
        if rng.random() < 0.5:
            return family
        if family == CU_2NXN:
            return rng.choice((CU_2NXNU, CU_2NXND))
        return rng.choice((CU_NLX2N, CU_NRX2N))

    def b_dir(cu):
        count = syntax.pu_count(cu["cu_type"])
        if edge_cell(cu):
            return [syntax.DIR_FWD] * count
        if count == 2 and cu["size"] == 8:
            return [rng.choice((syntax.DIR_FWD, syntax.DIR_BWD)) for _ in range(2)]
        return [rng.choice((syntax.DIR_FWD, syntax.DIR_BWD, syntax.DIR_SYM, syntax.DIR_BI))
                for _ in range(count)]

    def f_dir(cu):
        count = syntax.pu_count(cu["cu_type"])
        if edge_cell(cu):
            return [syntax.DIR_FWD] * count
        return [rng.choice((syntax.DIR_FWD, syntax.DIR_BI)) for _ in range(count)]

    def mvd(cu, pu, lst, comp):
        if place(cu) == (8, 7, 0, 1):
            return 0
        if edge_cell(cu):
            return rng.choice((-1, 1)) * rng.randint(40, 400)
        if rng.random() < 0.25:
            return 0
        return rng.choice((-1, 1)) * min(int(rng.expovariate(1 / 12.0)), 2000)

    return {"split_at": split_at, "cu_type": cu_type, "amp": amp, "b_dir": b_dir,
            "f_dir": f_dir, "mvd": mvd}


# CU kinds of the order table, for the slices that end on each of them: the
# cu_type codes of the writer and the skip_index of skip and direct CUs
LAST_CU_KINDS = {
    "intra": {"codes": (5,), "size": 8},
    "2nx2n": {"codes": (2,), "size": 16},
    "two_pus": {"codes": (3, 4), "size": 16},
    "spatial": {"codes": (0, 1), "size": 16, "skip_index": (1, 2, 3)},
    "temporal_8x8": {"codes": (0, 1), "size": 8, "skip_index": (0,)},
    "temporal_four": {"codes": (0, 1), "size": 16, "skip_index": (0,)},
}


def last_cus_forced(rng, kind):
    """A one-CTU slice whose last two CUs are of one kind of the order table.

    The CTU holds three 32x32 CUs and a split bottom-right quadrant. For an 8x8 kind
    the last 16x16 block of that quadrant is split too, and its last two 8x8 CUs are
    of the kind. Otherwise the last two 16x16 CUs are. The other CUs are random.
    """
    rule = LAST_CU_KINDS[kind]
    if rule["size"] == 8:
        last_two = ((8, 6, 7), (8, 7, 7))
    else:
        last_two = ((16, 4, 6), (16, 6, 6))

    def place(cu):
        return cu["size"], cu["x8"] % 8, cu["y8"] % 8

    def split_at(x8, y8, size):
        if size == 64:
            return 1
        if size == 32:
            return int((x8 % 8, y8 % 8) == (4, 4))
        return int((x8 % 8, y8 % 8) == (6, 6) and rule["size"] == 8)

    def cu_type(cu):
        if place(cu) in last_two:
            return rng.choice(rule["codes"])
        return rng.choices(range(len(encoder.WORKLOAD["cu_type"])),
                           weights=encoder.WORKLOAD["cu_type"])[0]

    def skip_index(cu):
        if place(cu) in last_two and "skip_index" in rule:
            return rng.choice(rule["skip_index"])
        return rng.randint(0, 3)

    return {"split_at": split_at, "cu_type": cu_type, "skip_index": skip_index}


def bypass_run(ctx, value, count):
    """Bin port ops for count bypass bins of one value, at most eight a request."""
    ops = []
    while count > 0:
        bins = min(count, 8)
        ops.append((syntax.OP_BYPASS, ctx, bins, ((1 << bins) - 1) if value else 0))
        count -= bins
    return ops


def long_run_forced(rng, zeros):
    """The first grants hold bypass zero runs after an LPS, of the lengths in zeros.

    Runs of 213 to 253 zeros bring the decoder's renormalization past valueS 212
    and stop it before the bound of 254. Short runs after a pair whose second bin
    is the LPS renormalize that pair within the bit window. Later grants are random.
    """
    turn = [0]

    def residual(descriptor):
        if turn[0] >= len(zeros):
            return None
        length = zeros[turn[0]]
        turn[0] += 1
        ctx = rng.randint(0, 180)
        ops = [(syntax.OP_DECODE, rng.randint(0, 180), 0, rng.randint(0, 1))
               for _ in range(rng.randint(0, 3))]

        # A short run follows the pair (0, 1), a long one a single LPS bin
        if length < 64:
            ops.append((syntax.OP_BYPASS, ctx, 2, 1))
        else:
            ops.append((syntax.OP_BYPASS, ctx, 1, 1))
        ops += bypass_run(ctx, 0, length)
        ops.append((syntax.OP_BYPASS, ctx, 8, rng.randint(1, 255)))
        ops.append((syntax.OP_RELEASE, 0, 0, 0))
        return ops

    return {"residual": residual}


def bound_forced(rng, pattern):
    """8x8 CUs of one kind, all with residual, whose grants hold the ops of pattern.

    pattern maps the grant's turn to its ops, or to None for a random grant.
    """
    turn = [0]

    def residual(descriptor):
        ops = pattern(turn[0])
        turn[0] += 1
        return ops

    return {"split": lambda size: 1, "cu_type": lambda cu: 2, "residual": residual}


def bypass_lps_pairs(turn):
    """Bypass bins 11001100 after pairs of two LPS bins, four requests a grant."""
    ops = [(syntax.OP_BYPASS, 17, 8, 0xCC) for _ in range(4)]
    ops.append((syntax.OP_BYPASS, 17, 8, 0x33))
    return ops + [(syntax.OP_RELEASE, 0, 0, 0)]


def zero_run_after_lps(turn):
    """Eight bins of value 1 of context 9, one of value 0, then 2,048 more of value 1.

    The first grant asks for the bins after the 0 as single DECODE requests, the
    second mostly as UNARY requests of 255. Later grants are random.
    """
    if turn > 1:
        return None
    ops = [(syntax.OP_DECODE, 9, 0, 1) for _ in range(8)]
    ops.append((syntax.OP_DECODE, 9, 0, 0))
    if turn == 0:
        ops += [(syntax.OP_DECODE, 9, 0, 1) for _ in range(2048)]
    else:
        ops += [(syntax.OP_UNARY, 9, 255, 255) for _ in range(8)]
        ops += [(syntax.OP_DECODE, 9, 0, 1) for _ in range(8)]
    return ops + [(syntax.OP_RELEASE, 0, 0, 0)]


def ones_then_lps(ctx):
    """Eight DECODE bins of value 1 of a fresh context, then one of value 0, its LPS."""
    return [(syntax.OP_DECODE, ctx, 0, 1) for _ in range(8)] + [(syntax.OP_DECODE, ctx, 0, 0)]


def bound_state_decode(turn):
    """An LPS followed by 7,000 DECODE bins of value 1 in the first grant.

    The run of 1s codes as more than 254 zero bits, so the DECODE after the LPS
    normalizes up to the valueS bound, and a later DECODE of the run meets rS1 at
    the bound and normalizes again. Later grants are random.
    """
    if turn > 0:
        return None
    ops = ones_then_lps(9) + [(syntax.OP_DECODE, 9, 0, 1) for _ in range(7000)]
    return ops + [(syntax.OP_RELEASE, 0, 0, 0)]


def bound_state_bypass(turn):
    """An LPS followed by 320 bypass zeros in each of the first three grants.

    The first BYPASS normalizes up to the valueS bound and the next ones decide in
    the bound state. Bin 255 of the run, where rS1 reaches the bound, is the first
    bin of a pair in grant 0, the second bin of a pair in grant 1 (a BYPASS of 7
    leads) and a single bypass bin in grant 2. Later grants are random.
    """
    if turn > 2:
        return None
    ctx = 9 + turn
    ops = ones_then_lps(ctx)
    if turn == 0:
        ops += bypass_run(ctx, 0, 320)
    elif turn == 1:
        ops += [(syntax.OP_BYPASS, ctx, 7, 0)] + bypass_run(ctx, 0, 313)
    else:
        ops += bypass_run(ctx, 0, 254) + [(syntax.OP_BYPASS, ctx, 1, 0)] + bypass_run(ctx, 0, 65)
    ops.append((syntax.OP_DECODE, ctx, 0, 1))
    return ops + [(syntax.OP_RELEASE, 0, 0, 0)]


def zero_runs_in_requests(turn):
    """Long zero runs read inside a UNARY or a bypass pair, and right after an LPS.

    Each UNARY of 255 starts a fresh context, so its first bin is an LPS and its
    second reads a run of 33 bits, longer with bypass zeros behind it, up to the
    valueS bound. A BYPASS of 8 then has an LPS as the first bin of a pair, and a
    DECODE follows a single LPS bypass bin with runs of 42 to 98 bits. Later grants
    are random.
    """
    if turn > 0:
        return None
    ops = []
    ctx = 30
    for zeros in (0, 32, 96, 224):
        ops.append((syntax.OP_UNARY, ctx, 255, 255))
        ctx += 1
        ops += bypass_run(ctx, 0, zeros)
    for lead, zeros in ((0x80, 96), (0x20, 192)):
        ops.append((syntax.OP_BYPASS, ctx, 8, lead))
        ops += bypass_run(ctx, 0, zeros)
    for zeros in (40, 64, 96):
        ops.append((syntax.OP_BYPASS, ctx, 1, 1))
        ops.append((syntax.OP_DECODE, ctx, 0, 0))
        ctx += 1
        ops += bypass_run(ctx, 0, zeros)
    ops.append((syntax.OP_UNARY, ctx, 255, 255))
    return ops + [(syntax.OP_RELEASE, 0, 0, 0)]


def lps_then_zeros(lps, lead):
    """The ops lps that end with an LPS, the request lead and 320 bypass zeros, then
    more requests.

    The first grant holds them, so the request after the LPS normalizes into a zero
    run of more than 300 bits. Later grants are random.
    """
    def pattern(turn):
        if turn > 0:
            return None
        ops = lps + [lead]
        ops += bypass_run(40, 0, 320)
        ops += [(syntax.OP_BYPASS, 40, 8, 0xA5), (syntax.OP_DECODE, 41, 0, 1),
                (syntax.OP_UNARY, 42, 255, 3)]
        return ops + [(syntax.OP_RELEASE, 0, 0, 0)]

    return pattern


def drop_word(words, ctu_index):
    """Remove the last word of one CTU and mark the word before it last."""
    position = 16 * ctu_index + 15
    edited = list(words)
    del edited[position]
    tag, data, _ = edited[position - 1]
    edited[position - 1] = (tag, data, True)
    return edited


def extra_word(words, ctu_index):
    """Repeat the last word of one CTU."""
    position = 16 * ctu_index + 15
    edited = list(words)
    tag, data, last = edited[position]
    edited[position] = (tag, data, False)
    edited.insert(position + 1, (tag, data, last))
    return edited


def top_left_split(size, x8, y8):
    """Split the CTU and its top-left 32x32 and 16x16 blocks, so that the CTU starts
    with four 8x8 CUs and goes on with 16x16 and 32x32 ones."""
    if size == 64:
        return 1
    return int(size in (32, 16) and x8 % 8 == 0 and y8 % 8 == 0)


def mvd_limit_forced(rng):
    """2Nx2N and two-PU CUs with MVD components at and next to +-16384.

    The slice's first CU is an 8x8 2Nx2N CU with no neighbour, so its predictor is 0
    and its list 0 MVD (16384, -16384) gives its vector.
    """
    edges = (16384, -16384, 16383, -16383, 16382, -16382)

    def first_cu(cu):
        return cu["size"] == 8 and cu["x8"] % 8 == 0 and cu["y8"] % 8 == 0

    def cu_type(cu):
        return 2 if first_cu(cu) else rng.choice((2, 3, 4))

    def mvd(cu, pu, lst, comp):
        if first_cu(cu) and pu == 0:
            return (16384, -16384)[comp]
        return rng.choice(edges)

    return {"split_at": lambda x8, y8, size: top_left_split(size, x8, y8),
            "cu_type": cu_type, "mvd": mvd}


def zero_distance_forced(rng, pic_type):
    """Temporal skip and direct CUs and inter CUs for a distance of 0 as the target.

    The slice's first CU is an 8x8 temporal skip CU. F PUs are dual hypothesis, and
    half of the B PUs are symmetric.
    """
    def first_cu(cu):
        return cu["size"] == 8 and cu["x8"] % 8 == 0 and cu["y8"] % 8 == 0

    def cu_type(cu):
        return 0 if first_cu(cu) else rng.choice((0, 1, 2, 2, 3, 4))

    def skip_index(cu):
        return 0 if first_cu(cu) else rng.choice((0, 0, 1, 2, 3))

    def direction(cu):
        count = syntax.pu_count(cu["cu_type"])
        if pic_type == PIC_F:
            return [syntax.DIR_BI] * count
        if count == 2 and cu["size"] == 8:
            return [rng.choice((syntax.DIR_FWD, syntax.DIR_BWD)) for _ in range(2)]
        return [rng.choice((syntax.DIR_SYM, syntax.DIR_SYM, syntax.DIR_FWD, syntax.DIR_BWD,
                            syntax.DIR_BI)) for _ in range(count)]

    forced = {"split_at": lambda x8, y8, size: top_left_split(size, x8, y8),
              "cu_type": cu_type, "skip_index": skip_index}
    forced["b_dir" if pic_type == PIC_B else "f_dir"] = direction
    return forced


def temporal_8x8_forced():
    """Every CU an 8x8 temporal skip CU."""
    return {"split": lambda size: int(size > 8), "cu_type": lambda cu: 0,
            "skip_index": lambda cu: 0}


def set_word(words, index, data):
    """Give one collocated word fixed data."""
    edited = list(words)
    tag, _, last = edited[index]
    edited[index] = (tag, data, last)
    return edited


def build_cases():
    cases = []

    # sustained mix over several slices
    case = CaseWriter("workload", 101)
    case.specs = [
        SliceSpec(params_for(PIC_P, 31, num_ref_minus1=1, sao_luma=1, sao_chroma=1), 3),
        SliceSpec(params_for(PIC_F, 92, num_ref_minus1=1, alf_enable=7), 3),
        SliceSpec(params_for(PIC_B, 153, sao_luma=1, sao_chroma=1, alf_enable=5), 3),
        SliceSpec(params_for(PIC_F, 214, num_ref_minus1=3), 2),
        SliceSpec(params_for(PIC_B, 275, parity=1), 3),
    ]
    cases.append(case)

    case = CaseWriter("stalls", 202)
    port_edges = {"port_edges": True}
    case.specs = [
        SliceSpec(params_for(PIC_B, 40, sao_luma=1, alf_enable=1), 2, mix=port_edges),
        SliceSpec(params_for(PIC_P, 100, num_ref_minus1=2), 2, mix=port_edges),
    ]
    cases.append(case)

    case = CaseWriter("registers", 303)
    case.specs = [SliceSpec(params_for(PIC_P, 61), 1)]
    cases.append(case)

    large_cus = {"split": {64: 0.9, 32: 0.5, 16: 0.3}}
    for name, seed in (("reset_core", 404), ("reset_axi", 405), ("reset_both", 406)):
        case = CaseWriter(name, seed)
        case.specs = [
            SliceSpec(params_for(PIC_B, 65, sao_chroma=1), 1, mix=large_cus, min_grants=2),
            SliceSpec(params_for(PIC_P, 66, alf_enable=2), 1, mix=large_cus, min_grants=2),
        ]
        cases.append(case)

    case = CaseWriter("derived", 505)
    case.specs = [
        SliceSpec(params_for(PIC_B, 70), 2, forced=derived_forced(PIC_B)),
        SliceSpec(params_for(PIC_F, 130, num_ref_minus1=1), 2, forced=derived_forced(PIC_F)),
    ]
    cases.append(case)

    case = CaseWriter("sao_alf", 606)
    sao_mix = {"sao": 0.9, "split": {64: 0.9, 32: 0.5, 16: 0.4}}
    case.specs = [
        SliceSpec(params_for(PIC_B, 200, sao_luma=1, sao_chroma=1, alf_enable=7), 3,
                  mix=sao_mix),
        SliceSpec(params_for(PIC_I, 230, sao_luma=1, sao_chroma=0, alf_enable=3), 2,
                  mix=sao_mix),
    ]
    cases.append(case)

    case = CaseWriter("short_slices", 707)
    short_mix = {"split": {64: 0.7, 32: 0.4, 16: 0.3}, "residual": 0.3}
    case.specs = [SliceSpec(params_for(pic, 300 + index, sao_luma=index & 1,
                                       alf_enable=index % 3), 1, mix=short_mix)
                  for index, pic in enumerate((PIC_P, PIC_B, PIC_F, PIC_I, PIC_B, PIC_P,
                                               PIC_F, PIC_B))]
    cases.append(case)

    case = CaseWriter("wide_skip", 808)
    case.specs = [SliceSpec(params_for(PIC_B, 360), 24, forced=wide_skip_forced()),
                  SliceSpec(params_for(PIC_P, 390, sao_luma=1), 12, forced=wide_skip_forced())]
    cases.append(case)

    case = CaseWriter("edges", 909)
    case.specs = [
        SliceSpec(params_for(PIC_B, 16 * HD_CTUS_WIDE + 28), 2, mix=large_cus),
        SliceSpec(params_for(PIC_I, 16 * HD_CTUS_WIDE + 10, sao_luma=1), 1, mix=large_cus),
        SliceSpec(params_for(PIC_P, 29, width8=237, height8=44, alf_enable=1), 2,
                  mix=large_cus),
    ]
    cases.append(case)

    # slices that run over CTU rows, so that the above row is read back
    case = CaseWriter("rows", 1313)
    case.specs = [
        SliceSpec(params_for(PIC_B, 0, width8=32, height8=24, ref_dist=(3, 7, 13, 29),
                             bwd_dist=5), 12, mix=large_cus),
        SliceSpec(params_for(PIC_F, 0, width8=24, height8=24, num_ref_minus1=2,
                             ref_dist=(1, 5, 11, 23)), 9),
    ]
    # the CTU count passes 255 below a row of random CUs
    case.specs.append(SliceSpec(params_for(PIC_P, 0, num_ref_minus1=1), 263,
                                forced=long_slice_forced(case.rng, 225,
                                                         {64: 0.8, 32: 0.4, 16: 0.2})))
    cases.append(case)

    # Neighbour scaling from twice the target distance puts every odd vector on the
    # rounding boundary, and the top CUs of each CTU cover the store's diagonal ranges
    case = CaseWriter("neighbours", 1424)
    case.specs = [SliceSpec(params_for(PIC_P, 3 * HD_CTUS_WIDE + 4, num_ref_minus1=3,
                                       ref_dist=(3, 6, 12, 24)), 6,
                            forced=corner_forced(case.rng, {64: 0.9, 32: 0.5, 16: 0.4},
                                                 (0, 0, 60, 15, 15, 10), 5))]
    cases.append(case)

    # Zero runs that take the renormalization near the valueS bound, and pairs whose
    # second bin is an LPS followed by zeros. Both slices end at the last bit read,
    # and the second ends at the picture's last CTU with end_of_slice 0, so its last
    # bins read no bits.
    case = CaseWriter("decoder_limits", 1515)
    runs = [244, 248, 252] + list(range(14, 21))
    case.specs = [
        SliceSpec(params_for(PIC_P, 100), 2, forced=long_run_forced(case.rng, runs),
                  tight=True),
        SliceSpec(params_for(PIC_B, 16 * HD_CTUS_WIDE + 29, sao_luma=1), 2, tight=True),
    ]
    cases.append(case)

    case = CaseWriter("truncated", 1010)
    case.specs = [
        SliceSpec(params_for(PIC_B, 120), 3, cut="syntax"),
        SliceSpec(params_for(PIC_P, 150), 2, cut="grant"),
        SliceSpec(params_for(PIC_P, 180), 1),
    ]
    cases.append(case)

    case = CaseWriter("abort", 1111)
    case.specs = [
        SliceSpec(params_for(PIC_F, 240, num_ref_minus1=1), 4, abort=True),
        SliceSpec(params_for(PIC_B, 250), 1),
    ]
    cases.append(case)

    case = CaseWriter("col_mismatch", 1212)
    case.specs = [
        SliceSpec(params_for(PIC_P, 270), 2, col_edit=lambda words: drop_word(words, 0)),
        SliceSpec(params_for(PIC_B, 272), 2, col_edit=lambda words: extra_word(words, 1)),
    ]
    cases.append(case)

    # One-CTU slices that end on two CUs of each kind of the order table, for the
    # ABORT placed in every core cycle of their end
    pictures = (PIC_P, PIC_B, PIC_F, PIC_B, PIC_P, PIC_F)
    for index, kind in enumerate(LAST_CU_KINDS):
        case = CaseWriter(f"ends_{kind}", 1919 + index)
        case.specs = [SliceSpec(params_for(pictures[index], 35 + index, num_ref_minus1=1), 1,
                                forced=last_cus_forced(case.rng, kind))]
        cases.append(case)

    # Requests whose bits are all in the buffer and that the decoder answers after a
    # long renormalization: bypass pairs of two LPS bins, and a run of zero bits after
    # an LPS. I slices of one CTU in a picture three CTUs wide.
    case = CaseWriter("decoder_bounds", 2525)
    narrow = {"width8": 24, "height8": 8}
    case.specs = [
        SliceSpec(params_for(PIC_I, 0, **narrow), 1, mix={"residual": 1.0},
                  forced=bound_forced(case.rng, bypass_lps_pairs)),
        SliceSpec(params_for(PIC_I, 0, **narrow), 1, mix={"residual": 1.0},
                  forced=bound_forced(case.rng, zero_run_after_lps)),
    ]
    cases.append(case)

    # 8x8 2Nx2N CUs with residual in a P slice, for an ABORT after the first RELEASE
    # while the collocated source holds its words back
    case = CaseWriter("abort_released", 2526)
    case.specs = [SliceSpec(params_for(PIC_P, 0, **narrow), 1, mix={"residual": 1.0},
                            forced=bound_forced(case.rng, lambda turn: None))]
    cases.append(case)

    # An I slice that ends normally, for core resets around the take of its END
    case = CaseWriter("reset_end", 2527)
    case.specs = [SliceSpec(params_for(PIC_I, 0, **narrow), 1)]
    cases.append(case)

    # A slice cut inside the parser's syntax, for a GO waiting behind its END
    case = CaseWriter("truncated_end", 1929)
    case.specs = [SliceSpec(params_for(PIC_P, 45), 2, cut="syntax", min_grants=2)]
    cases.append(case)

    # PU 1 of a 2NxN CU at the bottom-left 8x8 of a CTU whose left CTU is in the
    # slice, in P, F and B slices of a picture three CTUs wide and two high. The I
    # slice goes first and writes every column of the line store, so that a wrong
    # read of it returns the same written cell in every simulator.
    case = CaseWriter("left_2nxn", 1616)
    small = {"width8": 24, "height8": 16}
    case.specs = [SliceSpec(params_for(PIC_I, 0, **small), 6, forced={"split": lambda size: 0})]
    case.specs += [SliceSpec(params_for(pic, 0, **small), 6, forced=left_2nxn_forced(case.rng))
                   for pic in (PIC_P, PIC_F, PIC_B)]
    cases.append(case)

    # PU 1 of a 16x16 2NxnD CU at the bottom left of a CTU, on the same row 15 as in
    # left_2nxn and in the same picture
    case = CaseWriter("left_2nxnd", 1717)
    case.specs = [SliceSpec(params_for(PIC_I, 0, **small), 6, forced={"split": lambda size: 0})]
    case.specs += [SliceSpec(params_for(pic, 0, **small), 6, forced=left_2nxnd_forced(case.rng))
                   for pic in (PIC_P, PIC_F, PIC_B)]
    cases.append(case)

    # Top-right CUs of the second CTU row that read entries 32 and 33, below distinct
    # inter cells of the first row, for the predictor hold
    case = CaseWriter("corner_dead", 1818)
    wide = {"width8": 40, "height8": 16}
    case.specs = [SliceSpec(params_for(PIC_I, 0, **wide), 10, forced={"split": lambda size: 0})]
    case.specs += [SliceSpec(params_for(pic, 0, **wide), 10, forced=corner_dead_forced(case.rng))
                   for pic in (PIC_P, PIC_F, PIC_B)]
    cases.append(case)

    # MVDs at the limit of +-16384, in a P and a B slice
    case = CaseWriter("mvd_limit", 2001)
    narrow = {"width8": 24, "height8": 8}
    case.specs = [SliceSpec(params_for(PIC_P, 0, **narrow), 1, forced=mvd_limit_forced(case.rng)),
                  SliceSpec(params_for(PIC_B, 1, **narrow), 1, forced=mvd_limit_forced(case.rng))]
    cases.append(case)

    # A distance of 0 where it is the target of a scaling: ref_dist[0] in P, F and B
    # slices and bwd_dist in a B slice. The first collocated word of the P slice's CTU
    # is valid with distance 8 and vector (142, -122).
    case = CaseWriter("zero_distance", 2002)
    five_wide = {"width8": 40, "height8": 8}
    first_word = 0x108FF86008E
    case.specs = [
        SliceSpec(params_for(PIC_P, 0, num_ref_minus1=3, ref_dist=(0, 2, 3, 4), **five_wide), 1,
                  forced=zero_distance_forced(case.rng, PIC_P),
                  col_edit=lambda words: set_word(words, 0, first_word)),
        SliceSpec(params_for(PIC_F, 1, num_ref_minus1=1, ref_dist=(0, 5, 3, 4), **five_wide), 1,
                  forced=zero_distance_forced(case.rng, PIC_F)),
        SliceSpec(params_for(PIC_B, 2, ref_dist=(3, 2, 2, 2), bwd_dist=0, **five_wide), 1,
                  forced=zero_distance_forced(case.rng, PIC_B)),
        SliceSpec(params_for(PIC_B, 3, ref_dist=(0, 2, 2, 2), bwd_dist=4, **five_wide), 1,
                  forced=zero_distance_forced(case.rng, PIC_B)),
    ]
    cases.append(case)

    # Two P pictures of parity 0 whose slices both hold CTU 1, so that the tag of
    # CTU 1 cannot tell the pictures apart
    case = CaseWriter("col_same_parity", 2003)
    case.specs = [SliceSpec(params_for(PIC_P, 0, **five_wide), 2, forced=temporal_8x8_forced()),
                  SliceSpec(params_for(PIC_P, 1, **five_wide), 1, forced=temporal_8x8_forced())]
    cases.append(case)

    # Pictures of parity 1, 0 and 1. The testbench aborts the second before any of its
    # collocated words are sent, and the third starts at CTU 1 of the first.
    case = CaseWriter("col_after_abort", 2004)
    case.specs = [
        SliceSpec(params_for(PIC_P, 0, parity=1, **five_wide), 2, forced=temporal_8x8_forced()),
        SliceSpec(params_for(PIC_P, 2, **five_wide), 3, forced=temporal_8x8_forced(), abort=True),
        SliceSpec(params_for(PIC_P, 1, parity=1, **five_wide), 1, forced=temporal_8x8_forced()),
    ]
    cases.append(case)

    # Pictures of parity 0, 1 and 0, the first two aborted. The testbench aborts the
    # second before its demand reaches the words that the first left queued, and the
    # third needs a CTU whose tag those words carry too: CTU 3, or CTU 2, which the
    # first loaded ahead.
    for name, seed, last_ctu in (("col_two_aborts", 2005, 3), ("col_two_aborts_ahead", 2006, 2)):
        case = CaseWriter(name, seed)
        case.specs = [
            SliceSpec(params_for(PIC_P, 0, **five_wide), 4, forced=temporal_8x8_forced(),
                      abort=True),
            SliceSpec(params_for(PIC_P, 0, parity=1, **five_wide), 2,
                      forced=temporal_8x8_forced(), abort=True),
            SliceSpec(params_for(PIC_P, last_ctu, **five_wide), 1, forced=temporal_8x8_forced()),
        ]
        cases.append(case)

    # Zero runs up to the valueS bound after an LPS, in I slices of one CTU whose
    # bytes are all in the block before GO
    for name, seed, pattern in (("bound_decode", 2601, bound_state_decode),
                                ("bound_bypass", 2602, bound_state_bypass),
                                ("zero_runs", 2603, zero_runs_in_requests)):
        case = CaseWriter(name, seed)
        case.specs = [SliceSpec(params_for(PIC_I, 0, **narrow), 1, mix={"residual": 1.0},
                                forced=bound_forced(case.rng, pattern))]
        cases.append(case)

    # I slices of one CTU cut 100 to 250 bits into the zero run after an LPS of their
    # first grant, whose next request is a DECODE, a BYPASS of 8 or 2 or a UNARY of 255
    # that answer 0, then a clean slice. The LPS is a bypass bin, or once a DECODE.
    bypass_lps = [(syntax.OP_BYPASS, 40, 1, 1)]
    decode = (syntax.OP_DECODE, 44, 0, 0)
    bypass = (syntax.OP_BYPASS, 44, 8, 0)
    pair = (syntax.OP_BYPASS, 44, 2, 0)
    unary = (syntax.OP_UNARY, 44, 255, 0)
    variants = (
        (bypass_lps, decode, 100),
        (bypass_lps, decode, 150),
        (bypass_lps, decode, 230),
        (ones_then_lps(40), (syntax.OP_DECODE, 40, 0, 1), 230),
        (bypass_lps, bypass, 150),
        (bypass_lps, bypass, 230),
        (bypass_lps, bypass, 250),
        (bypass_lps, pair, 230),
        (bypass_lps, unary, 150),
        (bypass_lps, unary, 230),
    )
    case = CaseWriter("truncated_runs", 2701)
    case.specs = [SliceSpec(params_for(PIC_I, 0, **narrow), 1, mix={"residual": 1.0},
                            forced=bound_forced(case.rng, lps_then_zeros(lps, lead)),
                            run_cut=(bits, len(lps)))
                  for lps, lead, bits in variants]
    case.specs.append(SliceSpec(params_for(PIC_I, 1, **narrow), 1, mix={"residual": 1.0}))
    cases.append(case)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..",
                                                      "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="write only these cases")
    args = parser.parse_args()
    for case in build_cases():
        if args.only and case.name not in args.only:
            continue
        print(f"writing {case.name}")
        for spec in case.specs:
            case.add(spec)
        case.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())

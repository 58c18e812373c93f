"""Random legal slice writer."""

import random

import engine
from engine import KIND_NONE, KIND_BYPASS_PAIR
import syntax
from syntax import (PIC_I, PIC_P, PIC_F, PIC_B, CU_SKIP, CU_DIRECT, CU_2NX2N, CU_2NXN,
                    CU_NX2N, CU_2NXNU, CU_2NXND, CU_NLX2N, CU_NRX2N, CU_INTRA_NXN,
                    DIR_FWD, DIR_BWD, DIR_BI, DIR_SYM, OP_DECODE, OP_BYPASS,
                    OP_TERMINATE, OP_UNARY, OP_RELEASE, EDGE_OFFSET_MAP, EDGE_LIMITS,
                    MVD_PREFIX_MAX)

# the workload mix: cu_type codes skip, direct, 2Nx2N, 2NxN, Nx2N, intra
WORKLOAD = {
    "cu_type": (20, 10, 20, 15, 15, 20),
    "split": {64: 0.95, 32: 0.75, 16: 0.55},
    "amp": 0.5,
    "intra_nxn": 0.5,
    "residual": 0.5,
    "mvd_zero": 0.25,
    "mvd_large": 0.02,
    "coef_bins": (4, 24),
    "sao": 0.5,
}


def unary_bins(value, limit):
    """Unary, 1 stops, truncated at limit."""
    return [0] * value + ([1] if value < limit else [])


def mvd_bins(value):
    magnitude = abs(value)
    if magnitude == 0:
        return [0]
    sign = [1 if value < 0 else 0]
    if magnitude == 1:
        return [1, 0] + sign
    if magnitude == 2:
        return [1, 1, 0] + sign
    rest = magnitude - 3
    parity = rest & 1
    level = rest >> 1
    length = 0
    while length < MVD_PREFIX_MAX and level >= (1 << (length + 1)) - 1:
        length += 1
    suffix = level - ((1 << length) - 1)
    if suffix >= (1 << length):
        raise ValueError(f"MVD {value} out of range")
    prefix = [0] * length + ([1] if length < MVD_PREFIX_MAX else [])
    bits = [(suffix >> (length - 1 - i)) & 1 for i in range(length)]
    return [1, 1, 1, parity] + prefix + bits + sign


def edge_count(index, value):
    if index == 0:
        return EDGE_OFFSET_MAP.index(value)
    if index == 1:
        return value
    if index == 2:
        return -value
    return EDGE_OFFSET_MAP.index(-value)


class PlanCoder:
    """Slot sink: each slot encodes the next planned bins."""

    def __init__(self):
        self.engine = engine.SliceEncoder()
        self.queue = []

    def push(self, bins):
        self.queue.extend(bins)

    def slot(self, kind, ctx):
        if kind == KIND_NONE:
            return 0
        count = 2 if kind == KIND_BYPASS_PAIR else 1
        if len(self.queue) < count:
            raise AssertionError("slot without a planned bin")
        value = 0
        for _ in range(count):
            value = (value << 1) | self.queue.pop(0)
        self.engine.encode(kind, ctx, value)
        return value

    def finish(self):
        if self.queue:
            raise AssertionError(f"{len(self.queue)} planned bins left over")
        return self.engine.finish()


class Planner:
    """Random choices of a legal slice and their bins."""

    def __init__(self, rng, coder, mix=None, ctu_count=1, forced=None):
        self.rng = rng
        self.coder = coder
        self.mix = dict(WORKLOAD)
        if mix:
            self.mix.update(mix)
        self.ctu_count = ctu_count
        self.ctus_done = 0
        self.forced = forced or {}

    def choose_weighted(self, weights):
        return self.rng.choices(range(len(weights)), weights=weights)[0]

    def plan(self, name, walk, **info):
        value = getattr(self, "choose_" + name)(walk, **info)
        bins = getattr(self, "bins_" + name)(walk, value, **info)
        self.coder.push(bins)
        return value

    # CTU level

    def choose_sao_merge(self, walk, left, up):
        if not (left or up) or self.rng.random() > 0.3:
            return 0
        if left and up:
            return self.rng.choice((1, 2))
        return 1 if left else 2

    def bins_sao_merge(self, walk, value, left, up):
        if left and up:
            return {0: [0, 0], 1: [1], 2: [0, 1]}[value]
        if left or up:
            return [1 if value else 0]
        return []

    def choose_sao_mode(self, walk, component):
        if self.rng.random() > self.mix["sao"]:
            return 0
        return self.rng.choice((1, 2))

    def bins_sao_mode(self, walk, value, component):
        return {0: [1], 1: [0, 0], 2: [0, 1]}[value]

    def choose_sao_band_offset(self, walk, component):
        return self.rng.randint(-7, 7)

    def bins_sao_band_offset(self, walk, value, component):
        count = abs(value)
        return [0] * count + ([1] if count < 7 else []) + ([int(value < 0)] if count else [])

    def choose_sao_edge_offset(self, walk, component, index):
        count = self.rng.randint(0, EDGE_LIMITS[index])
        if index == 0:
            return EDGE_OFFSET_MAP[count]
        if index == 1:
            return count
        if index == 2:
            return -count
        return -EDGE_OFFSET_MAP[count]

    def bins_sao_edge_offset(self, walk, value, component, index):
        count = edge_count(index, value)
        limit = EDGE_LIMITS[index]
        return [0] * count + ([1] if count < limit else [])

    def choose_sao_band_position(self, walk, component):
        return self.rng.randint(0, 31)

    def bins_sao_band_position(self, walk, value, component):
        return [(value >> i) & 1 for i in range(5)]

    def choose_sao_edge_class(self, walk, component):
        return self.rng.randint(0, 3)

    def bins_sao_edge_class(self, walk, value, component):
        return [(value >> i) & 1 for i in range(2)]

    def choose_alf_flag(self, walk, component):
        return self.rng.randint(0, 1)

    def bins_alf_flag(self, walk, value, component):
        return [value]

    def choose_end_of_slice(self, walk, ctu):
        self.ctus_done += 1
        return int(self.ctus_done >= self.ctu_count)

    def bins_end_of_slice(self, walk, value, ctu):
        return [value]

    # quadtree and CU type

    def choose_split(self, walk, x8, y8, size):
        if "split_at" in self.forced:
            return self.forced["split_at"](x8, y8, size)
        if "split" in self.forced:
            return self.forced["split"](size)
        return int(self.rng.random() < self.mix["split"][size])

    def bins_split(self, walk, value, x8, y8, size):
        return [value]

    def choose_cu_type(self, walk, cu):
        if "cu_type" in self.forced:
            return self.forced["cu_type"](cu)
        return self.choose_weighted(self.mix["cu_type"])

    def bins_cu_type(self, walk, value, cu):
        return unary_bins(value, 5)

    def choose_amp(self, walk, cu, family):
        if "amp" in self.forced:
            return self.forced["amp"](cu, family)
        if self.rng.random() > self.mix["amp"]:
            return family
        if family == CU_2NXN:
            return self.rng.choice((CU_2NXNU, CU_2NXND))
        return self.rng.choice((CU_NLX2N, CU_NRX2N))

    def bins_amp(self, walk, value, cu, family):
        if value == family:
            return [1]
        return [0, 1] if value in (CU_2NXNU, CU_NLX2N) else [0, 0]

    def choose_skip_index(self, walk, cu):
        if "skip_index" in self.forced:
            return self.forced["skip_index"](cu)
        return self.rng.randint(0, 3)

    def bins_skip_index(self, walk, value, cu):
        return unary_bins(value, 3)

    def choose_intra_nxn(self, walk, cu):
        return int(self.rng.random() < self.mix["intra_nxn"])

    def bins_intra_nxn(self, walk, value, cu):
        return [value]

    # inter

    def choose_b_dir(self, walk, cu):
        if "b_dir" in self.forced:
            return self.forced["b_dir"](cu)
        count = syntax.pu_count(cu["cu_type"])
        if count == 2 and cu["size"] == 8:
            return [self.rng.choice((DIR_FWD, DIR_BWD)) for _ in range(2)]
        return [self.rng.choice((DIR_FWD, DIR_BWD, DIR_SYM, DIR_BI)) for _ in range(count)]

    def bins_b_dir(self, walk, value, cu):
        order = (DIR_FWD, DIR_BWD, DIR_SYM, DIR_BI)
        if len(value) == 1:
            return unary_bins(order.index(value[0]), 3)
        if cu["size"] == 8:
            return [int(value[0] == DIR_FWD), int(value[1] == value[0])]
        code0 = order.index(value[0])
        code1 = order.index(value[1])
        bins = unary_bins(code0, 3)
        if code1 == code0:
            return bins + [1]
        others = [code for code in range(4) if code != code0]
        return bins + [0] + {0: [1], 1: [0, 1], 2: [0, 0]}[others.index(code1)]

    def choose_f_dir(self, walk, cu):
        if "f_dir" in self.forced:
            return self.forced["f_dir"](cu)
        count = syntax.pu_count(cu["cu_type"])
        return [self.rng.choice((DIR_FWD, DIR_BI)) for _ in range(count)]

    def bins_f_dir(self, walk, value, cu):
        if len(value) == 1:
            return [int(value[0] == DIR_BI)]
        return [int(value[0] == DIR_BI), int(value[1] == value[0])]

    def choose_ref_idx(self, walk, cu, pu):
        return self.rng.randint(0, syntax.num_refs(walk.params) - 1)

    def bins_ref_idx(self, walk, value, cu, pu):
        return unary_bins(value, syntax.num_refs(walk.params) - 1)

    def choose_mvd(self, walk, cu, pu, lst, comp):
        if "mvd" in self.forced:
            return self.forced["mvd"](cu, pu, lst, comp)
        roll = self.rng.random()
        if roll < self.mix["mvd_zero"]:
            return 0
        if roll < self.mix["mvd_zero"] + self.mix["mvd_large"]:
            return self.rng.randint(-syntax.MVD_LIMIT, syntax.MVD_LIMIT)
        magnitude = int(self.rng.expovariate(1 / 12.0))
        return self.rng.choice((-1, 1)) * min(magnitude, 2000)

    def bins_mvd(self, walk, value, cu, pu, lst, comp):
        return mvd_bins(value)

    # intra

    def choose_luma_mode(self, walk, cu, pu, mpm):
        if self.rng.random() < 0.3:
            return self.rng.choice(mpm)
        return self.rng.randint(0, 32)

    def bins_luma_mode(self, walk, value, cu, pu, mpm):
        mpm0, mpm1 = mpm
        if value == mpm0:
            return [1, 0]
        if value == mpm1:
            return [1, 1]
        rest = syntax.rest_from_mode(value, mpm0, mpm1)
        return [0] + [(rest >> (4 - i)) & 1 for i in range(5)]

    def choose_chroma_mode(self, walk, cu, luma):
        equivalent = syntax.LUMA_TO_CHROMA.get(luma)
        allowed = [mode for mode in range(5) if mode != equivalent]
        return self.rng.choice(allowed)

    def bins_chroma_mode(self, walk, value, cu, luma):
        code = syntax.code_from_chroma(value, luma)
        if code == 0:
            return [1]
        return [0] + unary_bins(code - 1, 3)

    # coded block pattern

    def residual_wanted(self, cu):
        if "residual" not in cu:
            cu["residual"] = self.rng.random() < self.mix["residual"]
        return cu["residual"]

    def choose_cbp_zero(self, walk, cu):
        return int(not self.residual_wanted(cu))

    def bins_cbp_zero(self, walk, value, cu):
        return [value]

    def choose_tu_split(self, walk, cu):
        return self.rng.randint(0, 1)

    def bins_tu_split(self, walk, value, cu):
        return [value]

    def choose_cbp_chroma(self, walk, cu):
        if not self.residual_wanted(cu) and cu["cu_type"] != CU_DIRECT:
            return 0
        return self.rng.randint(0, 3)

    def bins_cbp_chroma(self, walk, value, cu):
        return {0: [0], 1: [1, 0, 0], 2: [1, 0, 1], 3: [1, 1]}[value]

    def choose_cbp_luma(self, walk, cu, tb):
        if not self.residual_wanted(cu) and cu["cu_type"] != CU_DIRECT:
            return 0
        return self.rng.randint(0, 1)

    def bins_cbp_luma(self, walk, value, cu, tb):
        return [value]

    # residual

    def residual(self, walk, descriptor):
        if "residual" in self.forced:
            ops = self.forced["residual"](descriptor)
            if ops is not None:
                return ops
        low, high = self.mix["coef_bins"]
        target = self.rng.randint(low, high)
        ops = []
        bins = 0
        while bins < target:
            roll = self.rng.random()
            ctx = self.rng.randint(0, 180)
            if self.mix.get("port_edges") and self.rng.random() < 0.15:
                # reserved and out-of-range requests, answered as the bin port defines
                choice = self.rng.randrange(4)
                if choice == 0:
                    ops.append((OP_DECODE, self.rng.randint(181, 255), 0, self.rng.randint(0, 1)))
                    bins += 1
                elif choice == 1:
                    arg = self.rng.choice((0, 9, 200, 255))
                    ops.append((OP_BYPASS, ctx, arg, self.rng.randint(0, 255)))
                    bins += 8
                elif choice == 2:
                    ops.append((OP_UNARY, ctx, 0, 0))
                else:
                    ops.append((self.rng.randint(5, 7), ctx, self.rng.randint(0, 255), 0))
                continue
            if roll < 0.45:
                ops.append((OP_DECODE, ctx, 0, self.rng.randint(0, 1)))
                bins += 1
            elif roll < 0.70:
                count = self.rng.randint(1, 8)
                ops.append((OP_BYPASS, ctx, count, self.rng.randint(0, (1 << count) - 1)))
                bins += count
            elif roll < 0.95:
                limit = self.rng.randint(1, 12)
                ones = min(limit, int(self.rng.expovariate(0.5)))
                ops.append((OP_UNARY, ctx, limit, ones))
                bins += ones + (ones < limit)
            else:
                ops.append((OP_TERMINATE, 0, 0, int(self.rng.random() < 0.1)))
                bins += 1
        ops.append((OP_RELEASE, 0, 0, 0))
        return ops

    def plan_op(self, walk, op, ctx, arg, value):
        if op in (OP_DECODE, OP_TERMINATE):
            self.coder.push([value])
        elif op == OP_BYPASS:
            count = arg if 1 <= arg <= 8 else 8
            self.coder.push([(value >> (count - 1 - i)) & 1 for i in range(count)])
        elif op == OP_UNARY:
            self.coder.push([1] * value + ([0] if value < arg else []))


def write_slice(params, rng, ctu_count, mix=None, forced=None):
    """Write one random slice of ctu_count CTUs (fewer at the picture end).

    Returns (data, walk): the slice bytes and the walk with its records,
    grants and counts as the writer produced them.
    """
    coder = PlanCoder()
    planner = Planner(rng, coder, mix, ctu_count, forced)
    walk = syntax.SyntaxWalk(params, coder, planner=planner)
    walk.run()
    data = coder.finish()
    return data, walk


def residual_of(walk):
    """Bin port ops of every grant, with their values, for the decoder."""
    return [[tuple(op) for op in grant["ops"]] for grant in walk.grants]


def make_params(pic_type, width8=240, height8=135, slice_ctu=0, num_ref_minus1=1,
                sao_luma=0, sao_chroma=0, alf_enable=0, parity=0, ref_dist=(2, 4, 6, 8),
                bwd_dist=2):
    return {
        "parity": parity, "pic_type": pic_type, "width8": width8, "height8": height8,
        "slice_ctu": slice_ctu, "sao_luma": sao_luma, "sao_chroma": sao_chroma,
        "alf_enable": alf_enable, "num_ref_minus1": num_ref_minus1,
        "ref_dist": list(ref_dist), "bwd_dist": bwd_dist,
    }


def round_trip(seed, count):
    """Write random slices, decode them, and compare the records and bins."""
    rng = random.Random(seed)
    failures = 0
    for index in range(count):
        pic_type = rng.choice((PIC_I, PIC_P, PIC_F, PIC_B))
        width8 = rng.choice((9, 16, 17, 40, 240))
        height8 = rng.choice((7, 8, 9, 15, 135))
        ctus_wide, ctus_high = syntax.picture_ctus({"width8": width8, "height8": height8})
        total = ctus_wide * ctus_high
        params = make_params(pic_type, width8, height8,
                             slice_ctu=rng.randrange(total),
                             num_ref_minus1=rng.randint(0, 3),
                             sao_luma=rng.randint(0, 1), sao_chroma=rng.randint(0, 1),
                             alf_enable=rng.randint(0, 7))
        data, written = write_slice(params, rng, rng.randint(1, 6))
        read = syntax.decode_slice(params, data, residual_of(written))
        same = (read.records == written.records
                and [g["descriptor"] for g in read.grants]
                == [g["descriptor"] for g in written.grants]
                and read.mode_bins == written.mode_bins
                and read.coef_bins == written.coef_bins)
        if not same:
            failures += 1
            print(f"slice {index}: MISMATCH (seed {seed})")
    return failures

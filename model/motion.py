"""Motion prediction and command model."""

# record kinds
REC_CTU = 0
REC_CU = 1
REC_END = 2

# picture types
PIC_I = 0
PIC_P = 1
PIC_F = 2
PIC_B = 3

# CU types
CU_SKIP = 0
CU_DIRECT = 1
CU_2NX2N = 2
CU_2NXN = 3
CU_NX2N = 4
CU_2NXNU = 5
CU_2NXND = 6
CU_NLX2N = 7
CU_NRX2N = 8
CU_INTRA_2NX2N = 9
CU_INTRA_NXN = 10

# PU directions
DIR_FWD = 0
DIR_BWD = 1
DIR_BI = 2
DIR_SYM = 3

# command opcodes in bits 63:61
OP_CTU = 1
OP_CU = 2
OP_END = 3

SCALE_SHIFT = 14
SCALE_ONE = 1 << SCALE_SHIFT
MV_MIN = -32768
MV_MAX = 32767
COL_WORDS = 16
CTU_CELLS = 16

# order in which spatial skip scans the neighbours
SKIP_SCAN = ("above_left", "above", "left", "above_right")


def reciprocal(distance):
    """Return floor(16384 / distance), reading a distance of 0 as 1."""
    return SCALE_ONE // (distance if distance > 0 else 1)


def clip_mv(value):
    """Clip one vector component to the 16-bit range."""
    return max(MV_MIN, min(MV_MAX, value))


def negate_mv(vector):
    """Negate a vector with saturation, so -(-32768) gives 32767."""
    return (clip_mv(-vector[0]), clip_mv(-vector[1]))


def scale_component(value, mode, dist_dst, dist_src):
    """Scale one component by dist_dst / dist_src in the fixed-point form.

    The factor is dist_dst * floor(16384 / dist_src). Mode "neighbour" rounds
    the magnitude half up and restores the sign, "skip" rounds the signed
    product half up (toward plus infinity), and "biskip" is the temporal
    direct rule of B pictures, sign(v) * ((r * (1 + |v| * dist_dst) - 1) >> 14)
    with r = floor(16384 / dist_src). Every result is clipped to 16 bits.
    """
    recip = reciprocal(dist_src)
    factor = dist_dst * recip
    if mode == "skip":
        return clip_mv((value * factor + SCALE_ONE // 2) >> SCALE_SHIFT)
    magnitude = abs(value)
    if mode == "neighbour":
        scaled = (magnitude * factor + SCALE_ONE // 2) >> SCALE_SHIFT
    elif mode == "biskip":
        scaled = (magnitude * factor + recip - 1) >> SCALE_SHIFT
    else:
        raise ValueError("unknown scaling mode %r" % mode)
    return clip_mv(-scaled if value < 0 else scaled)


def scale_vector(vector, mode, dist_dst, dist_src):
    """Scale both components of a vector."""
    return (scale_component(vector[0], mode, dist_dst, dist_src),
            scale_component(vector[1], mode, dist_dst, dist_src))


def median_component(a, b, c):
    """Return the predictor component of three candidates.

    Where one candidate has the opposite sign of the other two (zero has no
    sign), the other two are averaged. Otherwise the pair with the smallest
    absolute difference is averaged, ties going to (a, b), then (b, c).
    Averages truncate toward zero.
    """
    def average(x, y):
        total = x + y
        half = abs(total) >> 1
        return -half if total < 0 else half

    if (a < 0 < b and c > 0) or (a > 0 > b and c < 0):
        return average(b, c)
    if (b < 0 < a and c > 0) or (b > 0 > a and c < 0):
        return average(c, a)
    if (c < 0 < a and b > 0) or (c > 0 > a and b < 0):
        return average(a, b)
    diff_ab = abs(a - b)
    diff_bc = abs(b - c)
    diff_ca = abs(c - a)
    smallest = min(diff_ab, diff_bc, diff_ca)
    if smallest == diff_ab:
        return average(a, b)
    if smallest == diff_bc:
        return average(b, c)
    return average(c, a)


class Motion:
    """Motion of one 4x4 cell: reference index per list (-1 unused), vectors, symmetric flag."""

    __slots__ = ("ref", "mv", "sym")

    def __init__(self, ref=(-1, -1), mv=((0, 0), (0, 0)), sym=False):
        self.ref = tuple(ref)
        self.mv = tuple(tuple(v) for v in mv)
        self.sym = bool(sym)

    def pdir(self):
        """Return the class used by spatial skip: fwd, bwd, sym, bi or None."""
        if self.ref[0] >= 0 and self.ref[1] >= 0:
            return "sym" if self.sym else "bi"
        if self.ref[0] >= 0:
            return "fwd"
        if self.ref[1] >= 0:
            return "bwd"
        return None

    def __eq__(self, other):
        return (self.ref, self.mv, self.sym) == (other.ref, other.mv, other.sym)

    def __repr__(self):
        return "Motion(ref=%r, mv=%r, sym=%r)" % (self.ref, self.mv, self.sym)


INTRA = Motion()


def field(record, name, default=0):
    value = record.get(name, default)
    return default if value is None else value


def pu_layout(cu_type, size4):
    """Return the PUs of an inter CU as (x, y, width, height) in 4x4 units, relative to the CU."""
    half = size4 // 2
    quarter = size4 // 4
    if cu_type == CU_2NXN:
        return [(0, 0, size4, half), (0, half, size4, half)]
    if cu_type == CU_NX2N:
        return [(0, 0, half, size4), (half, 0, half, size4)]
    if cu_type == CU_2NXNU:
        return [(0, 0, size4, quarter), (0, quarter, size4, size4 - quarter)]
    if cu_type == CU_2NXND:
        return [(0, 0, size4, size4 - quarter), (0, size4 - quarter, size4, quarter)]
    if cu_type == CU_NLX2N:
        return [(0, 0, quarter, size4), (quarter, 0, size4 - quarter, size4)]
    if cu_type == CU_NRX2N:
        return [(0, 0, size4 - quarter, size4), (size4 - quarter, 0, quarter, size4)]
    return [(0, 0, size4, size4)]


def pu_shape_class(width, height, offset_x, offset_y):
    """Return the PU class that picks a preferred candidate in the predictor rule."""
    if width < height:
        return "left_pu" if offset_x == 0 else "right_pu"
    if width > height:
        return "top_pu" if offset_y == 0 else "bottom_pu"
    return "square"


def decode_collocated_word(data):
    """Split a collocated word into (mv_x, mv_y, distance, valid)."""
    def signed16(v):
        return v - 0x10000 if v & 0x8000 else v
    return (signed16(data & 0xFFFF), signed16((data >> 16) & 0xFFFF),
            (data >> 32) & 0xFF, bool((data >> 40) & 1))


class CollocatedInput:
    """Collocated stream with the tag rule.

    The stream carries over from slice to slice, the CTU in use does not: a
    slice takes only words that follow those of the slices before it, since two
    pictures of one parity carry the same tags. Words are only discarded on
    demand, when the predictor needs a CTU and the word at the head of the stream
    carries another tag. A word with another tag that ends a CTU early stays at
    the head.
    """

    def __init__(self):
        self.words = []
        self.position = 0
        self.in_use = None

    def offer(self, words):
        """Append words that the port offers."""
        self.words.extend(words)

    def start_slice(self):
        """Forget the CTU in use, which belongs to the slice before."""
        self.in_use = None

    def take(self, tag):
        """Return (words, mismatch) of the CTU with this tag, or None if the stream runs dry."""
        if self.in_use is not None and self.in_use[0] == tag:
            return self.in_use[1], self.in_use[2]
        self.in_use = None
        while self.position < len(self.words) and self.words[self.position][0] != tag:
            self.position += 1
        start = self.position
        entries = []
        mismatch = False
        while self.position < len(self.words):
            word_tag, data, last = self.words[self.position]
            if word_tag != tag:
                mismatch = True
                break
            self.position += 1
            if len(entries) < COL_WORDS:
                entries.append(decode_collocated_word(data))
            else:
                mismatch = True
            if last:
                if len(entries) != COL_WORDS:
                    mismatch = True
                break
        else:
            self.position = start
            return None
        while len(entries) < COL_WORDS:
            entries.append((0, 0, 1, False))
        self.in_use = (tag, entries, mismatch)
        return entries, mismatch


class Slice:
    """State of one slice: parameters, decoded motion map and command list."""

    def __init__(self, params):
        self.params = params
        self.pic_type = field(params, "pic_type")
        self.width4 = field(params, "width8") * 2
        self.height4 = field(params, "height8") * 2
        self.cells = {}
        self.commands = []
        self.col_words = None

    # distances and availability

    def distance(self, list_index, ref):
        """Return the distance of a list and reference index, reading 0 as 1."""
        if self.pic_type == PIC_B:
            value = field(self.params, "bwd_dist") if list_index else self.params["ref_dist"][0]
        else:
            value = self.params["ref_dist"][ref]
        return value if value > 0 else 1

    def cell(self, x, y):
        """Return the motion of a decoded cell of this slice, or None if not available."""
        if x < 0 or y < 0 or x >= self.width4 or y >= self.height4:
            return None
        return self.cells.get((x, y))

    def store(self, x, y, width, height, motion):
        for j in range(height):
            for i in range(width):
                self.cells[(x + i, y + j)] = motion

    def neighbours(self, x, y, width):
        return {
            "left": self.cell(x - 1, y),
            "above": self.cell(x, y - 1),
            "above_left": self.cell(x - 1, y - 1),
            "above_right": self.cell(x + width, y - 1),
        }

    # motion vector predictor

    def predictor(self, x, y, width, height, offset_x, offset_y, list_index, ref):
        """Return the predictor of one PU and list for reference index ref."""
        near = self.neighbours(x, y, width)

        def candidate(motion):
            if motion is None or motion.ref[list_index] < 0:
                return -1, (0, 0)
            return motion.ref[list_index], motion.mv[list_index]

        ref_left, mv_left = candidate(near["left"])
        ref_above, mv_above = candidate(near["above"])
        if near["above_right"] is not None:
            ref_corner, mv_corner = candidate(near["above_right"])
        else:
            ref_corner, mv_corner = candidate(near["above_left"])

        valid = (ref_left >= 0, ref_above >= 0, ref_corner >= 0)
        shape = pu_shape_class(width, height, offset_x, offset_y)
        if valid == (True, False, False):
            choice = "left"
        elif valid == (False, True, False):
            choice = "above"
        elif valid == (False, False, True):
            choice = "corner"
        elif shape in ("left_pu", "bottom_pu") and ref_left == ref:
            choice = "left"
        elif shape == "right_pu" and ref_corner == ref:
            choice = "corner"
        elif shape == "top_pu" and ref_above == ref:
            choice = "above"
        else:
            choice = "median"

        target = self.distance(list_index, ref)

        def scaled(ref_near, mv):
            if ref_near < 0:
                return (0, 0)
            return scale_vector(mv, "neighbour", target, self.distance(list_index, ref_near))

        left = scaled(ref_left, mv_left)
        above = scaled(ref_above, mv_above)
        corner = scaled(ref_corner, mv_corner)
        if choice == "left":
            return left
        if choice == "above":
            return above
        if choice == "corner":
            return corner
        return (median_component(left[0], above[0], corner[0]),
                median_component(left[1], above[1], corner[1]))

    # inter PUs with MVDs

    def inter_pu(self, record, index, x, y, width, height, offset_x, offset_y):
        direction = record["dir"][index]
        mvd = record["mvd"][index]
        if self.pic_type == PIC_B:
            ref0 = ref1 = -1
            vector0 = vector1 = (0, 0)
            if direction in (DIR_FWD, DIR_BI, DIR_SYM):
                ref0 = 0
                mvp = self.predictor(x, y, width, height, offset_x, offset_y, 0, 0)
                vector0 = (clip_mv(mvp[0] + mvd[0][0]), clip_mv(mvp[1] + mvd[0][1]))
            if direction in (DIR_BWD, DIR_BI):
                ref1 = 0
                mvp = self.predictor(x, y, width, height, offset_x, offset_y, 1, 0)
                vector1 = (clip_mv(mvp[0] + mvd[1][0]), clip_mv(mvp[1] + mvd[1][1]))
            if direction == DIR_SYM:
                ref1 = 0
                vector1 = negate_mv(scale_vector(vector0, "skip", self.distance(1, 0),
                                                 self.distance(0, 0)))
            return Motion((ref0, ref1), (vector0, vector1), direction == DIR_SYM)

        ref0 = record["ref_idx"][index]
        mvp = self.predictor(x, y, width, height, offset_x, offset_y, 0, ref0)
        vector0 = (clip_mv(mvp[0] + mvd[0][0]), clip_mv(mvp[1] + mvd[0][1]))
        if self.pic_type == PIC_F and direction == DIR_BI:
            ref1 = 1 if ref0 == 0 else 0
            vector1 = scale_vector(vector0, "skip", self.distance(0, ref1), self.distance(0, ref0))
            return Motion((ref0, ref1), (vector0, vector1))
        return Motion((ref0, -1), (vector0, (0, 0)))

    # skip and direct

    def temporal(self, x, y, size4):
        """Return the PUs of a temporal skip or direct CU as (x, y, size, motion)."""
        part = size4 if size4 == 2 else size4 // 2
        positions = [(x, y)] if size4 == 2 else [
            (x, y), (x + part, y), (x, y + part), (x + part, y + part)]
        fallback = None
        result = []
        for px, py in positions:
            word = self.col_words[((py % CTU_CELLS) // 4) * 4 + (px % CTU_CELLS) // 4]
            col_mv = (word[0], word[1])
            col_dist = word[2]
            valid = word[3]
            if self.pic_type == PIC_B:
                if valid:
                    forward = scale_vector(col_mv, "biskip", self.distance(0, 0), col_dist)
                    backward = negate_mv(scale_vector(col_mv, "biskip", self.distance(1, 0), col_dist))
                else:
                    if fallback is None:
                        fallback = (self.predictor(x, y, size4, size4, 0, 0, 0, 0),
                                    self.predictor(x, y, size4, size4, 0, 0, 1, 0))
                    forward, backward = fallback
                motion = Motion((0, 0), (forward, backward), True)
            else:
                vector = (0, 0)
                if valid:
                    vector = scale_vector(col_mv, "skip", self.distance(0, 0), col_dist)
                motion = Motion((0, -1), (vector, (0, 0)))
            result.append((px, py, part, motion))
        return result

    def spatial_b(self, x, y, size4, mode):
        near = self.neighbours(x, y, size4)
        scan = [near[name] for name in SKIP_SCAN]
        first = {"bi": (0, 0), "sym": (0, 0), "bwd": (0, 0), "fwd": (0, 0)}
        second = {"bi": (0, 0), "sym": (0, 0), "bwd": (0, 0), "fwd": (0, 0)}
        count = {"bi": 0, "sym": 0, "bwd": 0, "fwd": 0}
        first_bi = None
        for motion in scan:
            kind = motion.pdir() if motion is not None else None
            if kind is None:
                continue
            count[kind] += 1
            if kind in ("bi", "sym"):
                first[kind] = motion.mv[0]
                second[kind] = motion.mv[1]
                if kind == "bi" and first_bi is None:
                    first_bi = motion
            elif kind == "bwd":
                second["bwd"] = motion.mv[1]
            else:
                first["fwd"] = motion.mv[0]

        if count["bi"] == 0 and count["fwd"] and count["bwd"]:
            second["bi"] = second["bwd"]
            first["bi"] = first["fwd"]
        if count["sym"] == 0 and count["bi"] > 1:
            first["sym"] = first_bi.mv[0]
            second["sym"] = first_bi.mv[1]
        elif count["sym"] == 0 and count["bwd"]:
            second["sym"] = second["bwd"]
            first["sym"] = negate_mv(second["bwd"])
        elif count["sym"] == 0 and count["fwd"]:
            second["sym"] = negate_mv(first["fwd"])
            first["sym"] = first["fwd"]
        if count["bwd"] == 0 and count["bi"] > 1:
            second["bwd"] = first_bi.mv[1]
        elif count["bwd"] == 0 and count["bi"]:
            second["bwd"] = second["bi"]

        if mode == 1:
            return Motion((0, 0), (first["bi"], second["bi"]))
        if mode == 2:
            return Motion((-1, 0), ((0, 0), second["bwd"]))
        return Motion((0, 0), (first["sym"], second["sym"]), True)

    def spatial_pf(self, x, y, size4, mode):
        near = self.neighbours(x, y, size4)
        scan = [near[name] for name in SKIP_SCAN]
        dual = [0, 0, (0, 0), (0, 0)]
        single = [0, -1, (0, 0), (0, 0)]
        second_single = [0, -1, (0, 0), (0, 0)]
        duals = singles = 0
        first_dual = first_single = None
        for motion in scan:
            if motion is None or motion.ref[0] < 0:
                continue
            if motion.ref[1] >= 0:
                dual = [motion.ref[0], motion.ref[1], motion.mv[0], motion.mv[1]]
                duals += 1
                if first_dual is None:
                    first_dual = motion
            else:
                single[0] = motion.ref[0]
                single[2] = motion.mv[0]
                singles += 1
                if first_single is None:
                    first_single = motion

        if duals == 0 and singles > 1:
            dual = [single[0], first_single.ref[0], single[2], first_single.mv[0]]
        if singles == 0 and duals > 1:
            single[0] = first_dual.ref[0]
            single[2] = first_dual.mv[0]
        elif singles == 0 and duals == 1:
            single[0] = dual[0]
            single[2] = dual[2]
        if singles > 1:
            second_single[0] = first_single.ref[0]
            second_single[2] = first_single.mv[0]
        elif duals > 1:
            second_single[0] = first_dual.ref[1]
            second_single[2] = first_dual.mv[1]
        elif duals == 1:
            second_single[0] = dual[1]
            second_single[2] = dual[3]

        chosen = {1: dual, 2: single, 3: second_single}[mode]
        return Motion((chosen[0], chosen[1]), (chosen[2], chosen[3] if chosen[1] >= 0 else (0, 0)))

    # commands

    def emit(self, word, cu_last=False):
        self.commands.append({"word": word & ((1 << 64) - 1), "cu_last": cu_last})

    def pu_field(self, motion):
        use0 = motion.ref[0] >= 0
        use1 = motion.ref[1] >= 0
        return ((int(use1) << 5) | (int(use0) << 4) | ((max(motion.ref[1], 0) & 3) << 2)
                | (max(motion.ref[0], 0) & 3))

    def pu_command(self, motion, cu_last):
        word = 0
        for list_index in (0, 1):
            if motion.ref[list_index] >= 0:
                vx, vy = motion.mv[list_index]
                word |= ((vy & 0xFFFF) << 16 | (vx & 0xFFFF)) << (32 * list_index)
        self.emit(word, cu_last)

    def cu_command(self, record, pu_code, mode_fields, cu_last):
        cu_type = field(record, "cu_type")
        skip_index = field(record, "skip_index") if cu_type in (CU_SKIP, CU_DIRECT) else 0
        word = (OP_CU << 61 | (field(record, "x8") & 0xFF) << 53 | (field(record, "y8") & 0xFF) << 45
                | (field(record, "size") & 3) << 43 | (cu_type & 0xF) << 39 | skip_index << 37
                | pu_code << 35 | (field(record, "cbp") & 0x3F) << 29 | mode_fields)
        self.emit(word, cu_last)

    def coding_unit(self, record):
        x = field(record, "x8") * 2
        y = field(record, "y8") * 2
        size4 = 2 << field(record, "size")
        cu_type = field(record, "cu_type")

        if cu_type in (CU_INTRA_2NX2N, CU_INTRA_NXN) or self.pic_type == PIC_I:
            modes = (field(record, "intra_chroma") & 7) << 24
            for index, mode in enumerate(record.get("intra_luma", [0, 0, 0, 0])):
                modes |= (mode & 0x3F) << (6 * index)
            self.cu_command(record, 0, modes, True)
            self.store(x, y, size4, size4, INTRA)
            return

        if cu_type in (CU_SKIP, CU_DIRECT):
            mode = field(record, "skip_index")
            if mode == 0:
                parts = self.temporal(x, y, size4)
            elif self.pic_type == PIC_B:
                parts = [(x, y, size4, self.spatial_b(x, y, size4, mode))]
            else:
                parts = [(x, y, size4, self.spatial_pf(x, y, size4, mode))]
            pu_code = 3 if len(parts) == 4 else 1
            self.cu_command(record, pu_code, self.pu_field(parts[0][3]), False)
            for index, (px, py, part, motion) in enumerate(parts):
                self.store(px, py, part, part, motion)
                self.pu_command(motion, index == len(parts) - 1)
            return

        layout = pu_layout(cu_type, size4)
        motions = []
        for index, (offset_x, offset_y, width, height) in enumerate(layout):
            motion = self.inter_pu(record, index, x + offset_x, y + offset_y, width, height,
                                   offset_x, offset_y)
            self.store(x + offset_x, y + offset_y, width, height, motion)
            motions.append(motion)
        fields = 0
        for index, motion in enumerate(motions):
            fields |= self.pu_field(motion) << (6 * index)
        self.cu_command(record, len(motions), fields, False)
        for index, motion in enumerate(motions):
            self.pu_command(motion, index == len(motions) - 1)


def make_collocated(params, ctus, rng):
    """Return collocated words (tag, data, last) for the CTU addresses in ctus.

    Each CTU gets 16 words, one per 16x16 block in raster order. About one block
    in eight is intra. Vectors are mostly small, with an occasional large one so
    that clipping is exercised, and distances are mostly small even numbers as
    AVS2 produces them.
    """
    if field(params, "pic_type") == PIC_I:
        return []
    parity = field(params, "parity") & 1
    words = []
    for ctu in ctus:
        tag = (parity << 9) | (ctu & 0x1FF)
        for index in range(COL_WORDS):
            valid = rng.random() >= 0.125
            if rng.random() < 0.05:
                mv_x = rng.randint(MV_MIN, MV_MAX)
                mv_y = rng.randint(MV_MIN, MV_MAX)
            else:
                mv_x = rng.randint(-256, 256)
                mv_y = rng.randint(-128, 128)
            if rng.random() < 0.8:
                distance = 2 * rng.randint(1, 16)
            else:
                distance = rng.randint(0, 255)
            data = 0
            if valid:
                data = (1 << 40) | (distance << 32) | ((mv_y & 0xFFFF) << 16) | (mv_x & 0xFFFF)
            words.append((tag, data, index == COL_WORDS - 1))
    return words


class MotionState:
    """State that outlives a slice: the collocated stream and the sticky mismatch flag."""

    def __init__(self):
        self.collocated = CollocatedInput()
        self.col_mismatch = False
        self.col_mismatch_count = 0
        self.stalled = False


def predict(params, records, collocated, state=None):
    """Run one slice and return its commands as dicts {word, cu_last}.

    records are the slice's records in order. collocated is the list of words
    (tag, data, last) that the port offers during this slice. Pass a MotionState
    as state to carry the collocated stream from slice to slice; it also
    receives the COL_MISMATCH flag and whether the slice stalled for want of
    collocated data (its commands then stop at that CTU).
    """
    if state is None:
        state = MotionState()
    state.stalled = False
    state.collocated.start_slice()
    work = Slice(params)
    inter = work.pic_type != PIC_I
    if inter:
        state.collocated.offer(collocated)
    parity = field(params, "parity") & 1

    for record in records:
        kind = field(record, "kind")
        if kind == REC_CTU:
            ctu = field(record, "ctu")
            payload = field(record, "ctu_payload")
            for part in (0, 1):
                half = (payload >> (36 * part)) & ((1 << 36) - 1)
                work.emit(OP_CTU << 61 | part << 60 | (ctu & 0x1FF) << 51 | half)
            work.col_words = None
            if inter:
                taken = state.collocated.take((parity << 9) | ctu)
                if taken is None:
                    state.stalled = True
                    break
                work.col_words, mismatch = taken
                if mismatch:
                    state.col_mismatch = True
                    state.col_mismatch_count += 1
        elif kind == REC_CU:
            work.coding_unit(record)
        elif kind == REC_END:
            reason = field(record, "cu_type") & 3
            work.emit(OP_END << 61 | reason << 9 | (field(record, "ctu") & 0x1FF))
            break
    return work.commands

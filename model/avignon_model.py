"""Whole-block reference model of Avignon-AEC."""

import motion
import syntax


def beats_of(data):
    """Split slice bytes into bitstream beats (last, keep, data)."""
    beats = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        word = 0
        for index, byte in enumerate(chunk):
            word |= byte << (8 * index)
        keep = (1 << len(chunk)) - 1
        beats.append((int(start + 8 >= len(data)), keep, word))
    return beats


class SliceResult:
    """Expected outputs of one slice."""

    def __init__(self, params, walk, commands):
        self.params = params
        self.walk = walk
        self.records = walk.records
        self.commands = commands
        self.grants = walk.grants
        self.mode_bins = walk.mode_bins
        self.coef_bins = walk.coef_bins
        self.cus = walk.cus
        self.end_reason = walk.end_reason


class Block:
    """The block from its ports: slices in, commands, grants and bins out.

    Each slice is a dict with its parameters, its bytes, the bin port ops of
    its grants and the collocated words that the port offers while it runs.
    """

    def __init__(self):
        self.motion_state = motion.MotionState()
        self.results = []

    def run_slice(self, entry):
        params = entry["params"]
        walk = syntax.decode_slice(params, entry["data"], entry["residual"])
        commands = motion.predict(params, walk.records, entry["collocated"],
                                  self.motion_state)
        result = SliceResult(params, walk, commands)
        self.results.append(result)
        return result

    def run(self, entries):
        for entry in entries:
            self.run_slice(entry)
        return self.results


def binport_lines(grant):
    """Requests of one grant as (op, ctx, arg, value), ending with its RELEASE."""
    lines = []
    for op, ctx, arg, value in grant["ops"]:
        lines.append((op, ctx, arg, 0 if value is None else value))
    if not lines or lines[-1][0] != syntax.OP_RELEASE:
        lines.append((syntax.OP_RELEASE, 0, 0, 0))
    return lines


# Releases whose rule end_places gives
RULE_2_3 = "2.3"
RULE_2_4 = "2.4"


def pu_commands_of(word):
    """PU commands that follow a CU command."""
    code = (word >> 35) & 3
    return 4 if code == 3 else code


def end_places(words):
    """Where the END command of an aborted slice may stand among a run's commands.

    Entry i describes an END in place of command i, so that the slice keeps the
    commands of its own before i. Each entry is a dict with the releases whose rule
    allows that place, and the CTU that the END must name: ctu, or ctu + 1 as well
    when next is set. From release 2.4 on the prefix ends at a CTU or CU boundary.
    Release 2.3 allows every place. The END in place of a slice's own END always
    follows a boundary.
    """
    places = []
    boundary = True
    pu_left = 0
    last_ctu = None
    for word in words:
        opcode = word >> 61
        rules = [RULE_2_3] + ([RULE_2_4] if boundary else [])
        if pu_left == 0 and opcode == motion.OP_END and last_ctu is None:
            places.append({"rules": rules, "ctu": word & 0x1FF, "next": False})
        elif last_ctu is None:
            places.append({"rules": rules, "ctu": (word >> 51) & 0x1FF, "next": False})
        else:
            places.append({"rules": rules, "ctu": last_ctu, "next": True})

        # Step past the command
        if pu_left > 0:
            pu_left -= 1
            boundary = pu_left == 0
        elif opcode == motion.OP_CTU:
            last_ctu = (word >> 51) & 0x1FF
            boundary = bool((word >> 60) & 1)
        elif opcode == motion.OP_CU:
            pu_left = pu_commands_of(word)
            boundary = pu_left == 0
        elif opcode == motion.OP_END:
            last_ctu = None
            boundary = True
    return places


def end_place_line(place):
    """ends.hex line: bit 13 the 2.3 rule allows the place, bit 12 the 2.4 rule,
    bit 9 the END may name the next CTU too, bits 8:0 the CTU."""
    value = place["ctu"] | int(place["next"]) << 9
    value |= int(RULE_2_4 in place["rules"]) << 12 | int(RULE_2_3 in place["rules"]) << 13
    return f"{value:08x}"

#!/usr/bin/env python3
import argparse
import random
from pathlib import Path

import fp32
import trsm
from trsm import LOWER, UPPER

ROOT = Path(__file__).resolve().parents[1]
SHAPE_NAMES = {LOWER: "lower", UPPER: "upper"}
STATUS_REQUEST = trsm.pack_beat(trsm.STATUS_REQ, [0, 0, 0, 0])

PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
FIRST_SEED = 1000

# The output group closes two cycles after its last wake term falls, and the
# idle benches count the block idle 64 cycles after its last event.
IDLE_CYCLES = 400


def codeword_bit(word, position):
    """Beat bit of codeword bit position (0 to 31 data, 32 to 38 check) of a word."""
    if position < 32:
        return 32 * word + position
    return 128 + 7 * word + position - 32


def damage(beat, word, positions):
    for position in positions:
        beat ^= 1 << codeword_bit(word, position)
    return beat


def factor_position(shape, nb, row, column):
    """(beat, word) of factor element [row][column] inside its packet."""
    blocks = trsm.factor_blocks(shape, nb)
    b = blocks.index((row // 8, column // 8))
    return 16 * b + 2 * (column % 8) + (row % 8) // 4, row % 4


def rhs_position(row, column):
    return 4 * row + column % 4, column // 4


def in_triangle(shape, row, column):
    return column <= row if shape == LOWER else column >= row


def first_solved_block(shape, nb):
    return 0 if shape == LOWER else nb - 1


# CASE RECORD

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = trsm.TrsmTile()
        self.shape = LOWER
        self.nb = 0
        self.input_lines = []
        self.output_lines = []
        self.beat_count = 0
        self.cycles = 0

    def send(self, label, beats, cycles=None):
        """Push beats into the model and record them with the events they cause."""
        self.input_lines.append(f"// {label}")
        first = len(self.model.events)
        for beat in beats:
            self.input_lines.append(f"{beat:040x}")
            self.model.push(beat)
        self.beat_count += len(beats)
        self.cycles += len(beats) if cycles is None else cycles

        events = self.model.events[first:]
        if events:
            self.output_lines.append(f"// {label}")
            for kind, value in events:
                self.output_lines.append(f"{kind:x}{value:040x}")
        return [kind for kind, _ in events if kind != trsm.BEAT]

    # RANDOM OPERANDS

    def value(self, low, high):
        return fp32.from_float(self.rng.choice((-1, 1)) * self.rng.uniform(low, high))

    def random_factor(self, shape, nb, spread=None):
        """Diagonal 1 to 4 in magnitude, other triangle words small, garbage elsewhere."""
        n = 8 * nb
        spread = 1 / n if spread is None else spread
        matrix = [[0] * n for _ in range(n)]
        for r in range(n):
            for k in range(n):
                if r == k:
                    matrix[r][k] = self.value(1, 4)
                elif in_triangle(shape, r, k):
                    matrix[r][k] = self.value(0, spread)
                elif r // 8 == k // 8:
                    matrix[r][k] = self.rng.getrandbits(32)
        return matrix

    def random_rhs(self, nb):
        return [[self.value(0, 2) for _ in range(16)] for _ in range(8 * nb)]

    # STEPS

    def config(self, shape, nb, injection=None, errors=(), label=None):
        """Send a CONFIG; errors lists (word, codeword positions) to flip."""
        beat = trsm.config_beat(shape, nb, injection)
        for word, positions in errors:
            beat = damage(beat, word, positions)
        text = label or f"config {SHAPE_NAMES[shape]} NB={nb}"
        done = self.send(text, [beat])
        if not done:
            self.shape, self.nb = shape, nb
        return done

    def factor(self, matrix=None, errors=(), label="factor", spread=None):
        """Send a FACTOR; errors lists ((row, column), codeword positions)."""
        shape, nb = self.shape, self.nb
        if matrix is None:
            matrix = self.random_factor(shape, nb, spread)
        beats = trsm.factor_packet(shape, nb, matrix)
        for (row, column), positions in errors:
            index, word = factor_position(shape, nb, row, column)
            beats[index] = damage(beats[index], word, positions)
        cycles = trsm.factor_beats(nb) + 1600 * nb
        return self.send(label, beats, cycles)

    def tile(self, rhs=None, errors=(), label="tile", insert=()):
        """Send an RHS packet; insert lists (index, beat) of foreign beats."""
        nb = self.nb
        if rhs is None:
            rhs = self.random_rhs(nb)
        beats = trsm.rhs_packet(rhs)
        for (row, column), positions in errors:
            index, word = rhs_position(row, column)
            beats[index] = damage(beats[index], word, positions)
        for index, beat in sorted(insert, reverse=True):
            beats.insert(index, beat)
        triangle = nb * (nb + 1) // 2
        cycles = 32 * triangle * 4 + 60 * nb + 32 * nb + len(insert)
        return self.send(label, beats, cycles)

    def status(self, label="status request"):
        return self.send(label, [STATUS_REQUEST])

    def idle(self, cycles=IDLE_CYCLES):
        """Hold the next beat back until every event so far is out, then for cycles more."""
        self.input_lines.append(f"//idle {cycles} {len(self.model.events)}")
        self.cycles += cycles

    def counts(self):
        """(error count, corrected count) of the last STATUS beat."""
        beat = [value for kind, value in self.model.events
                if kind == trsm.BEAT and value >> 156 == trsm.STATUS][-1]
        _, words, _ = trsm.unpack_beat(beat)
        return words[1] >> 16, words[1] & 0xFFFF

    # OUTPUT

    def write(self, folder, generator="model/gen_cases.py"):
        header = f"// generated by {generator}; do not edit; seed {self.seed}\n"
        for suffix, lines in (("in", self.input_lines), ("exp", self.output_lines)):
            with open(folder / f"{self.name}.{suffix}.hex", "w") as out:
                out.write(header)
                out.write("\n".join(lines) + "\n")


# CASES

def nb_sweep(case, shape):
    for nb in range(1, 8):
        case.config(shape, nb)
        case.factor()
        assert case.tile() == [trsm.DONE]
    case.status()


def nb_lower(case):
    nb_sweep(case, LOWER)


def nb_upper(case):
    nb_sweep(case, UPPER)


def r1_t_register(case):
    # Large off-diagonal words make T differ clearly from B, and the diagonal
    # block is far from the identity, so X differs from T.
    for shape in (LOWER, UPPER):
        case.config(shape, 3)
        case.factor(spread=0.5)
        assert case.tile(label="tile 1") == [trsm.DONE]
        assert case.tile(label="tile 2") == [trsm.DONE]
    case.status()


def r2_infinities(case):
    for nb in (1, 2):
        for shape in (LOWER, UPPER):
            case.config(shape, nb)
            n = 8 * nb
            matrix = case.random_factor(shape, nb)
            rhs = case.random_rhs(nb)
            last_row = n - 1 if shape == LOWER else 0
            rhs[last_row][0] = PLUS_INF
            rhs[last_row][5] = MINUS_INF
            rhs[3 if shape == LOWER else n - 4][11] = 0x7FE5A5A5

            if nb == 2:
                # Column 2 carries an infinity into every row of the second
                # block row with one sign. Its diagonal block gets a positive
                # diagonal and negative words elsewhere in the triangle, which
                # makes the inverse positive and avoids inf - inf.
                first = first_solved_block(shape, nb)
                second = 1 - first
                source = 8 * first + (7 if shape == LOWER else 0)
                rhs[source][2] = PLUS_INF
                matrix[source][source] = fp32.from_float(case.rng.uniform(1, 4))
                for r in range(8 * second, 8 * second + 8):
                    matrix[r][source] = fp32.from_float(case.rng.uniform(0.01, 0.1))
                    for k in range(8 * second, 8 * second + 8):
                        if r == k:
                            matrix[r][k] = fp32.from_float(case.rng.uniform(1, 4))
                        elif in_triangle(shape, r, k):
                            matrix[r][k] = fp32.from_float(-case.rng.uniform(0.01, 0.1))

            case.factor(matrix)
            assert case.tile(rhs, label="tile with infinities and a NaN") == [trsm.DONE]
            case.status()


def r4_slot_flags(case):
    case.config(LOWER, 2)
    case.factor()
    assert case.tile(label="tile A, clean") == [trsm.DONE]
    done = case.tile(errors=[((9, 6), (3, 17))], label="tile B, double error in an RHS word")
    assert done == [trsm.DONE_ERROR]

    assert case.config(LOWER, 2, errors=[(0, (1, 2))],
                       label="config with a double error in word 0") == [trsm.DONE_ERROR]
    dropped = trsm.factor_packet(LOWER, 2, case.random_factor(LOWER, 2))[:3]
    dropped += trsm.rhs_packet(case.random_rhs(2))[:5]
    assert case.send("factor and RHS beats, dropped one by one", dropped) == []
    case.status()

    case.config(LOWER, 2)
    assert case.tile(label="RHS packet before a factor, dropped") == [trsm.DONE_ERROR]
    case.factor(label="factor 1")
    assert case.tile(label="tile C") == [trsm.DONE]
    assert case.tile(label="tile D") == [trsm.DONE]
    case.factor(label="factor 2, behind tiles C and D")
    assert case.tile(label="tile E") == [trsm.DONE]
    case.status()


def r5_factor_damaged(case):
    case.config(LOWER, 2)
    case.factor(errors=[((12, 9), (5, 20))], label="factor with a double error in diagonal block 1")
    assert case.tile(label="tile 1") == [trsm.DONE_ERROR]
    assert case.tile(label="tile 2") == [trsm.DONE_ERROR]
    case.status()

    case.factor(errors=[((10, 3), (0, 36))], label="factor with a double error in block (1,0)")
    assert case.tile(label="tile 3") == [trsm.DONE_ERROR]
    assert case.tile(label="tile 4") == [trsm.DONE_ERROR]
    case.status()


def r7_zero_pivot(case):
    pivots = [
        (LOWER, 0, 0x00000000, "0.0", True),
        (UPPER, 6, 0x80000000, "-0.0", True),
        (LOWER, 4, 0x00012345, "a subnormal", True),
        (UPPER, 2, fp32.from_float(1.0e38), "1.0e38", True),
        (LOWER, 3, fp32.from_float(2.0 ** 127), "2^127", True),
        (LOWER, 7, PLUS_INF, "inf", True),
    ]
    for shape, position, value, text, flagged in pivots:
        case.config(shape, 1)
        matrix = case.random_factor(shape, 1)
        matrix[position][position] = value
        case.factor(matrix, label=f"factor with {text} at diagonal {position}")
        rhs = case.random_rhs(1)
        if value == fp32.from_float(2.0 ** 127):
            rhs[3][0] = value
        expected = [trsm.DONE_ERROR if flagged else trsm.DONE]
        assert case.tile(rhs, label="tile 1") == expected
        assert case.tile(label="tile 2") == expected
        case.status()


def errors(case):
    injections = {
        LOWER: {"held": (6, 1, 3), "drain": (12, 2, 0)},
        UPPER: {"held": (9, 3, 1), "drain": (2, 0, 2)},
    }
    for shape in (LOWER, UPPER):
        name = SHAPE_NAMES[shape]
        nb = 2
        n = 8 * nb

        # configuration words
        case.config(shape, nb, errors=[(0, (0,)), (1, (7,)), (2, (31,)), (3, (36,))],
                    label=f"config {name} with a single error in every word")
        case.status()
        for word in (1, 3):
            done = case.config(shape, nb, errors=[(word, (4, 33))],
                               label=f"config with a double error in word {word}")
            assert done == [trsm.DONE_ERROR]
        case.status()

        # factor broadcast and inversion, single errors
        case.config(shape, nb)
        matrix = case.random_factor(shape, nb)
        broadcast = [(12, 2), (13, 3), (15, 7)] if shape == LOWER else [(3, 13), (4, 14), (0, 8)]
        singles = [(broadcast[0], (21,)), (broadcast[1], (33,)), (broadcast[2], (38,)),
                   ((5, 5), (30,)), ((11, 11), (35,))]
        singles.append(((6, 2) if shape == LOWER else (2, 6), (9,)))
        outside = (1, 6) if shape == LOWER else (6, 1)
        singles.append((outside, (2, 12)))
        case.factor(matrix, errors=singles,
                    label="factor with single errors in broadcast and inversion words")

        # initial addend
        assert case.tile(label="tile, clean") == [trsm.DONE]
        done = case.tile(errors=[((0, 0), (0,)), ((7, 9), (31,)), ((n - 1, 15), (34,))],
                         label="tile with single errors in RHS words")
        assert done == [trsm.DONE]
        done = case.tile(errors=[((4, 10), (8, 9))], label="tile with a double error in an RHS word")
        assert done == [trsm.DONE_ERROR]
        case.status()

        # factor broadcast, double error
        case.factor(errors=[(broadcast[0], (1, 37))],
                    label="factor with a double error in an off-diagonal word")
        assert case.tile() == [trsm.DONE_ERROR]
        case.status()

        # inversion, double error
        inside = (13, 10) if shape == LOWER else (10, 13)
        case.factor(errors=[(inside, (14, 15))],
                    label="factor with a double error in a diagonal-block word")
        assert case.tile() == [trsm.DONE_ERROR]
        case.status()

        # injected errors at the held operand and the drain
        masks = {"single": [(1 << 22, 0), (0, 1 << 4)],
                 "double": [(1 << 22 | 1 << 29, 0), (1 << 3, 1 << 6)]}
        for place in ("held", "drain"):
            row, pass_index, word = injections[shape][place]
            for strength in ("single", "double"):
                data_mask, check_mask = masks[strength][place == "drain"]
                injection = (data_mask, check_mask, 4 * row + pass_index, word)
                case.config(shape, nb, injection,
                            label=f"config {name}, {strength} error injected at RHS row "
                                  f"{4 * row + pass_index} word {word} ({place} read)")
                case.factor()
                expected = [trsm.DONE] if strength == "single" else [trsm.DONE_ERROR]
                assert case.tile() == expected
                case.status()


def protocol(case):
    case.status("status request before anything")
    unexpected = [trsm.pack_beat(kind, [kind, 0, 0, 0]) for kind in (0x0, 0x5, 0x6, 0x7, 0x8, 0x9,
                                                                      0xA, 0xB, 0xC, 0xD, 0xE, 0xF)]
    case.send("unexpected types", unexpected)
    early = trsm.rhs_packet(case.random_rhs(1))[:5]
    early += trsm.factor_packet(LOWER, 1, case.random_factor(LOWER, 1))[:3]
    assert case.send("RHS and factor beats before any configuration", early) == []
    case.status()

    assert case.config(LOWER, 0, label="config with NB = 0") == [trsm.DONE_ERROR]
    case.status()

    case.config(LOWER, 1)
    assert case.tile(label="RHS packet before a factor, dropped") == [trsm.DONE_ERROR]
    case.status()

    foreign = [STATUS_REQUEST, trsm.rhs_packet(case.random_rhs(1))[0],
               trsm.pack_beat(0xC, [1, 2, 3, 4]), trsm.config_beat(UPPER, 3)]
    shape, nb = case.shape, case.nb
    matrix = case.random_factor(shape, nb)
    beats = trsm.factor_packet(shape, nb, matrix)
    for index, beat in zip((12, 9, 5, 1), foreign):
        beats.insert(index, beat)
    case.send("factor with beats of other types inside", beats, trsm.factor_beats(nb) + 1600 * nb)

    intruders = [(3, trsm.factor_packet(shape, nb, matrix)[0]), (10, STATUS_REQUEST),
                 (17, trsm.config_beat(UPPER, 2)), (30, trsm.pack_beat(0x0, [0] * 4))]
    assert case.tile(insert=intruders, label="tile with beats of other types inside") == [trsm.DONE]
    case.status()

    # Dinv near 4 and B near 1e38 give results beyond the largest finite value.
    matrix = case.random_factor(shape, nb)
    for r in range(8):
        matrix[r][r] = fp32.from_float(0.25)
    case.factor(matrix, label="factor with a diagonal of 0.25")
    rhs = case.random_rhs(nb)
    rhs[2][6] = fp32.from_float(2.0e38)
    assert case.tile(rhs, label="tile that overflows") == [trsm.DONE_ERROR]
    case.status("status request directly behind the tile")


def overflow_stall(case):
    case.config(LOWER, 2)
    matrix = case.random_factor(LOWER, 2)
    matrix[0][0] = fp32.from_float(0.5)
    case.factor(matrix)
    rhs = case.random_rhs(2)
    rhs[0][3] = fp32.from_float(-3.0e38)
    assert case.tile(rhs, label="tile A, overflows") == [trsm.DONE_ERROR]
    assert case.tile(label="tile B") == [trsm.DONE]
    assert case.tile(label="tile C") == [trsm.DONE]


def workload(case):
    case.config(LOWER, 7)
    case.factor()
    for number in range(1, 5):
        assert case.tile(label=f"tile {number}") == [trsm.DONE]


def fma_corners(case):
    case.config(LOWER, 1)
    matrix = case.random_factor(LOWER, 1)
    for r in range(8):
        for k in range(4):
            matrix[r][k] = fp32.from_float(1.0) if r == k else 0
    matrix[1][0] = fp32.from_float(1.0)
    matrix[3][2] = fp32.from_float(-2.0 ** -60)
    matrix[3][3] = fp32.from_float(2.0 ** -60)
    case.factor(matrix, label="factor with Dinv[1][0] = -1, Dinv[3][2] = 1 and Dinv[3][3] = 2^60")

    # Row 1 adds 1.0 to -(2^25 + 4). The exact sum lies three quarters of an
    # ulp above an even value, so only the sticky bit keeps it from a tie.
    # Row 3 adds 2^60 x 2^60 to 2^-126, near the widest exponent gap between
    # a finite product and a normal addend.
    rhs = case.random_rhs(1)
    rhs[0] = [fp32.from_float(2.0 ** 25 + 4)] * 16
    rhs[1] = [fp32.from_float(1.0)] * 16
    rhs[2] = [fp32.from_float(2.0 ** -126)] * 16
    rhs[3] = [fp32.from_float(2.0 ** 60)] * 16
    assert case.tile(rhs, label="tile with a sticky-only rounding and a 2^246 exponent gap") == [trsm.DONE]


def factor_reset(case):
    # The dropped beats hold the first status back until a reciprocal that a
    # reset left running would have finished. Every pivot below flushes its
    # reciprocal to zero, so such a reciprocal shows there as zero_pivot.
    unexpected = [trsm.pack_beat(0x0, [0] * 4)] * 48
    case.send("unexpected beats", unexpected)
    case.status()

    case.config(LOWER, 1)
    matrix = case.random_factor(LOWER, 1)
    pivots = [1.0e38, -2.0 ** 127, 3.0e38, -1.5e38, 2.0 ** 126 * 1.25, -2.5e38, 1.7e38, -3.3e38]
    for r, pivot in enumerate(pivots):
        matrix[r][r] = fp32.from_float(pivot)
    case.factor(matrix, label="factor with every diagonal word above 2^126")
    assert case.tile() == [trsm.DONE_ERROR]
    case.status()


def tile_counts(case):
    case.status("status request after reset")
    assert case.counts() == (0, 0)

    # injected errors
    single = (1 << 9, 0, 4 * 5 + 2, 1)
    case.config(LOWER, 1, single, label="config lower NB=1, single error injected at RHS row 22 word 1")
    case.factor()
    assert case.tile(label="tile 1, corrected at the drain") == [trsm.DONE]
    assert case.tile(label="tile 2, corrected at the drain") == [trsm.DONE]
    case.status("status request with tiles 1 and 2 in flight")
    assert case.counts() == (0, 2)
    assert case.tile(label="tile 3, right behind the status request") == [trsm.DONE]
    case.status()
    assert case.counts() == (0, 1)

    double = (1 << 4 | 1 << 27, 0, 4 * 1 + 3, 2)
    case.config(UPPER, 1, double, label="config upper NB=1, double error injected at RHS row 7 word 2")
    case.status("status request behind the config")
    assert case.counts() == (0, 0)
    case.factor()
    assert case.tile(label="tile 4, uncorrectable at the drain") == [trsm.DONE_ERROR]
    assert case.tile(label="tile 5, uncorrectable at the drain") == [trsm.DONE_ERROR]
    case.status("status request with tiles 4 and 5 in flight")
    assert case.counts() == (2, 0)

    # errors in RHS words
    case.config(LOWER, 1)
    case.factor()
    assert case.tile(errors=[((2, 5), (11,))], label="tile 6, single error in an RHS word") == [trsm.DONE]
    assert case.tile(errors=[((6, 12), (3, 30))],
                     label="tile 7, double error in an RHS word") == [trsm.DONE_ERROR]
    assert case.tile(errors=[((0, 1), (35,)), ((7, 14), (8, 38))],
                     label="tile 8, a single and a double error in RHS words") == [trsm.DONE_ERROR]
    assert case.tile(label="tile 9, clean") == [trsm.DONE]
    case.status()
    assert case.counts() == (2, 2)

    # corrected factor flags
    case.factor(errors=[((4, 2), (17,))], label="factor with a single error in a diagonal-block word")
    assert case.tile(label="tile 10, clean, behind the corrected factor") == [trsm.DONE]
    case.status()
    assert case.counts() == (0, 1)

    # discarded configurations
    case.status("status request ahead of a discarded config")
    assert case.config(LOWER, 1, errors=[(1, (6, 20))],
                       label="config with a double error in word 1, discarded") == [trsm.DONE_ERROR]
    assert case.counts() == (0, 0)
    case.status()
    assert case.counts() == (1, 0)
    assert case.config(LOWER, 0, label="config with NB = 0, discarded") == [trsm.DONE_ERROR]
    dropped = trsm.rhs_packet(case.random_rhs(1))[:6]
    assert case.send("RHS beats, dropped one by one", dropped) == []
    case.status()
    assert case.counts() == (1, 0)

    # dropped RHS packets
    assert case.config(LOWER, 1, errors=[(2, (13,))],
                       label="config lower NB=1 with a single error in word 2") == []
    case.status()
    assert case.counts() == (0, 0)
    assert case.tile(label="RHS packet before a factor, dropped") == [trsm.DONE_ERROR]
    case.status("status request ahead of a dropped RHS packet")
    assert case.tile(label="RHS packet before a factor, dropped") == [trsm.DONE_ERROR]
    assert case.counts() == (1, 0)
    case.status()
    assert case.counts() == (1, 0)

    # clear behind a status request
    case.factor()
    assert case.tile(errors=[((3, 9), (22,))], label="tile 11, single error in an RHS word") == [trsm.DONE]
    case.status("status request ahead of a config")
    case.config(UPPER, 1)
    assert case.counts() == (0, 1)
    case.status()
    assert case.counts() == (0, 0)


def tile_counts_reset(case):
    # The reset run offers the first beat in the cycle in which rst_n rises,
    # so every reset is followed at once by this request.
    case.status("status request in the first cycle after reset")
    assert case.counts() == (0, 0)
    case.config(LOWER, 1)
    assert case.tile(label="RHS packet before the factor, dropped") == [trsm.DONE_ERROR]
    case.factor(label="factor 1")
    assert case.tile(errors=[((1, 7), (25,))], label="tile 1, single error in an RHS word") == [trsm.DONE]
    assert case.tile(errors=[((5, 0), (9, 33))],
                     label="tile 2, double error in an RHS word") == [trsm.DONE_ERROR]
    case.status()
    assert case.counts() == (2, 1)
    case.factor(label="factor 2")
    assert case.tile(errors=[((4, 3), (0,)), ((6, 10), (15, 16))],
                     label="tile 3, a single and a double error in RHS words") == [trsm.DONE_ERROR]
    assert case.tile(label="tile 4, clean") == [trsm.DONE]
    case.status("status request with tiles 3 and 4 in flight")
    assert case.counts() == (1, 1)


def idle_opening(case):
    """A resident factor and one tile of each count, then a quiet block."""
    case.config(LOWER, 1)
    case.factor()
    assert case.tile(errors=[((2, 4), (12, 31))],
                     label="tile 1, double error in an RHS word") == [trsm.DONE_ERROR]
    assert case.tile(errors=[((6, 13), (37,))], label="tile 2, single error in an RHS word") == [trsm.DONE]
    case.status()
    assert case.counts() == (1, 1)
    case.idle()


def idle_discarded_config(case):
    idle_opening(case)
    assert case.config(UPPER, 2, errors=[(0, (2, 5))],
                       label="config with a double error in word 0, discarded in the idle state") == [trsm.DONE_ERROR]
    case.idle()
    case.status()
    assert case.counts() == (1, 0)


def idle_valid_config(case):
    idle_opening(case)
    assert case.config(UPPER, 2, label="config upper NB=2 in the idle state") == []
    case.idle()
    case.status()
    assert case.counts() == (0, 0)


def idle_config_unread(case):
    # Since release 1.6 the STATUS beat of idle_opening clears the counts,
    # so a CONFIG after it has nothing left to clear. Here the counts of two
    # tiles are still unread when the block goes quiet, and only the valid
    # CONFIG in the idle state can return them to zero.
    case.config(LOWER, 1)
    case.factor()
    assert case.tile(errors=[((2, 4), (12, 31))],
                     label="tile 1, double error in an RHS word") == [trsm.DONE_ERROR]
    assert case.tile(errors=[((6, 13), (37,))], label="tile 2, single error in an RHS word") == [trsm.DONE]
    case.idle()
    assert case.config(UPPER, 2, label="config upper NB=2 in the idle state, counts unread") == []
    case.idle()
    case.status()
    assert case.counts() == (0, 0)


def idle_dropped_rhs(case):
    # An RHS packet is dropped whole only while no factor is resident, so
    # this one meets a block that has lost its factor to a CONFIG. The tile
    # before is clean, so that the CONFIG's clear leaves the counts as they
    # were and only the drop can move them.
    case.config(LOWER, 1)
    case.factor()
    assert case.tile(label="tile 1, clean") == [trsm.DONE]
    case.status()
    case.config(LOWER, 1)
    case.idle()
    assert case.tile(label="RHS packet in the idle state, dropped") == [trsm.DONE_ERROR]
    case.idle()
    case.status()
    assert case.counts() == (1, 0)


# COUNT SPANS
# Since release 1.6 each STATUS beat returns both counts to zero at its
# snapshot, so a beat carries the events since the previous beat, or since
# the last reset or valid CONFIG if that came later. Every case below has
# events between two requests that no reset or valid CONFIG clears, so a
# block that does not clear at the snapshot fails each of them.

def status_spans(case):
    case.config(LOWER, 1)
    case.factor(errors=[((3, 1), (26,))], label="factor with a single error in a diagonal-block word")

    # two requests
    assert case.tile(label="tile 1, clean, behind the corrected factor") == [trsm.DONE]
    assert case.tile(errors=[((5, 8), (2, 29))],
                     label="tile 2, double error in an RHS word") == [trsm.DONE_ERROR]
    case.status("request 1 of 2, with tiles 1 and 2 in flight")
    assert case.counts() == (1, 2)
    assert case.tile(label="tile 3, clean, behind the corrected factor") == [trsm.DONE]
    case.status("request 2 of 2, with tile 3 in flight")
    assert case.counts() == (0, 1)

    # three requests, the first right behind the last
    case.status("request 1 of 3, right behind request 2 of 2")
    assert case.counts() == (0, 0)
    assert case.tile(errors=[((0, 4), (3, 38))],
                     label="tile 4, double error in an RHS word") == [trsm.DONE_ERROR]
    assert case.config(LOWER, 1, errors=[(3, (10, 34))],
                       label="config with a double error in word 3, discarded") == [trsm.DONE_ERROR]
    case.status("request 2 of 3, behind tile 4 and the discarded config")
    assert case.counts() == (2, 1)
    case.config(LOWER, 1)
    assert case.tile(label="RHS packet before a factor, dropped") == [trsm.DONE_ERROR]
    case.factor()
    assert case.tile(errors=[((6, 15), (0,))], label="tile 5, single error in an RHS word") == [trsm.DONE]
    case.status("request 3 of 3, behind a valid config, a dropped RHS packet and tile 5")
    assert case.counts() == (1, 1)

    # a valid config between two requests, with events on either side
    assert case.tile(errors=[((2, 2), (7, 8))],
                     label="tile 6, double error in an RHS word") == [trsm.DONE_ERROR]
    assert case.config(LOWER, 0, label="config with NB = 0, discarded") == [trsm.DONE_ERROR]
    case.config(UPPER, 1, label="config upper NB=1, ahead of the next request's events")
    assert case.tile(label="RHS packet before a factor, dropped") == [trsm.DONE_ERROR]
    case.status("request behind a config with events on either side")
    assert case.counts() == (1, 0)
    assert case.tile(label="RHS packet before a factor, dropped") == [trsm.DONE_ERROR]
    case.status("request behind a dropped RHS packet")
    assert case.counts() == (1, 0)
    case.status("request right behind it")
    assert case.counts() == (0, 0)


def status_first(case):
    case.status("status request as the first packet after reset")
    assert case.counts() == (0, 0)
    assert case.config(LOWER, 0, label="config with NB = 0, discarded") == [trsm.DONE_ERROR]
    case.status()
    assert case.counts() == (1, 0)

    case.config(LOWER, 1)
    case.factor()
    assert case.tile(errors=[((4, 6), (1, 30))],
                     label="tile 1, double error in an RHS word") == [trsm.DONE_ERROR]
    assert case.tile(errors=[((7, 0), (33,))], label="tile 2, single error in an RHS word") == [trsm.DONE]
    case.config(UPPER, 1, label="config upper NB=1 behind tiles 1 and 2")
    case.status("status request as the first packet after a valid config")
    assert case.counts() == (0, 0)

    case.factor(errors=[((2, 5), (14,))], label="factor with a single error in a diagonal-block word")
    assert case.tile(label="tile 3, clean, behind the corrected factor") == [trsm.DONE]
    assert case.tile(errors=[((1, 9), (11, 35))],
                     label="tile 4, double error in an RHS word") == [trsm.DONE_ERROR]
    case.status()
    assert case.counts() == (1, 2)
    assert case.tile(label="tile 5, clean, behind the corrected factor") == [trsm.DONE]
    case.status()
    assert case.counts() == (0, 1)

    assert case.tile(label="tile 6, clean, behind the corrected factor") == [trsm.DONE]
    case.config(LOWER, 1, label="config lower NB=1 behind tile 6")
    case.status("status request as the first packet after a valid config")
    assert case.counts() == (0, 0)
    case.status()
    assert case.counts() == (0, 0)


def status_inside_drop(case):
    # A STATUS_REQ beat inside a packet is a dropped beat of that packet: it
    # gives no STATUS beat, and the packet's drop counts once.
    case.config(LOWER, 1)
    case.status()
    assert case.counts() == (0, 0)

    first = len(case.model.events)
    assert case.tile(insert=[(7, STATUS_REQUEST)],
                     label="RHS packet before a factor with a status request inside, dropped") == [trsm.DONE_ERROR]
    assert len(case.model.events) == first + 1
    case.status()
    assert case.counts() == (1, 0)

    first = len(case.model.events)
    assert case.tile(insert=[(1, STATUS_REQUEST), (31, STATUS_REQUEST)],
                     label="RHS packet before a factor with status requests behind its first "
                           "and ahead of its last beat, dropped") == [trsm.DONE_ERROR]
    assert len(case.model.events) == first + 1
    assert case.tile(insert=[(16, STATUS_REQUEST)],
                     label="RHS packet before a factor with a status request inside, dropped") == [trsm.DONE_ERROR]
    assert len(case.model.events) == first + 2
    case.status()
    assert case.counts() == (2, 0)
    case.status()
    assert case.counts() == (0, 0)

    case.factor()
    first = len(case.model.events)
    assert case.tile(errors=[((3, 13), (19,))], insert=[(20, STATUS_REQUEST)],
                     label="tile 1, single error in an RHS word and a status request inside") == [trsm.DONE]
    assert len(case.model.events) == first + trsm.rhs_beats(1) + 1
    case.status()
    assert case.counts() == (0, 1)


def idle_status_discard(case):
    idle_opening(case)
    assert case.config(UPPER, 2, errors=[(2, (4, 23))],
                       label="config with a double error in word 2, discarded in the idle state") == [trsm.DONE_ERROR]
    case.idle()
    case.status("status request in the idle state behind the discarded config")
    assert case.counts() == (1, 0)
    case.idle()
    case.status("status request in the idle state behind the last")
    assert case.counts() == (0, 0)
    case.idle()
    assert case.config(LOWER, 0, label="config with NB = 0, discarded in the idle state") == [trsm.DONE_ERROR]
    case.idle()
    case.status("status request in the idle state behind the second discarded config")
    assert case.counts() == (1, 0)


def idle_status_drop(case):
    # As in idle_dropped_rhs, the RHS packets meet a block that has lost its
    # factor to a CONFIG.
    case.config(LOWER, 1)
    case.factor()
    assert case.tile(errors=[((4, 1), (28,))], label="tile 1, single error in an RHS word") == [trsm.DONE]
    case.status()
    assert case.counts() == (0, 1)
    case.config(LOWER, 1)
    case.idle()
    assert case.tile(label="RHS packet in the idle state, dropped") == [trsm.DONE_ERROR]
    case.idle()
    case.status("status request in the idle state behind the dropped RHS packet")
    assert case.counts() == (1, 0)
    case.idle()
    assert case.tile(label="RHS packet in the idle state, dropped") == [trsm.DONE_ERROR]
    case.idle()
    case.status("status request in the idle state behind the second dropped RHS packet")
    assert case.counts() == (1, 0)
    case.idle()
    case.status("status request in the idle state behind the last")
    assert case.counts() == (0, 0)


def status_reset(case):
    # For the reset run, which restarts the case after each reset, so that
    # resets fall between requests. A count event follows each request but
    # the last, so that a reset mostly drops events that no beat has carried
    # yet (in the run of seed 34 all four resets do). The first request
    # follows every reset in the cycle in which rst_n rises.
    case.status("status request in the first cycle after reset")
    assert case.counts() == (0, 0)
    case.config(LOWER, 1)
    assert case.tile(label="RHS packet before the factor, dropped") == [trsm.DONE_ERROR]
    case.status()
    assert case.counts() == (1, 0)
    assert case.tile(label="RHS packet before the factor, dropped") == [trsm.DONE_ERROR]
    case.factor(label="factor 1")
    assert case.tile(errors=[((2, 12), (31,))], label="tile 1, single error in an RHS word") == [trsm.DONE]
    assert case.tile(errors=[((6, 3), (5, 6))],
                     label="tile 2, double error in an RHS word") == [trsm.DONE_ERROR]
    case.status("status request with tiles 1 and 2 in flight")
    assert case.counts() == (2, 1)
    assert case.tile(errors=[((0, 7), (21, 37))],
                     label="tile 3, double error in an RHS word") == [trsm.DONE_ERROR]
    case.factor(errors=[((6, 4), (3,))], label="factor 2, single error in a diagonal-block word")
    assert case.tile(label="tile 4, clean, behind the corrected factor 2") == [trsm.DONE]
    case.status()
    assert case.counts() == (1, 1)
    assert case.tile(label="tile 5, clean, behind the corrected factor 2") == [trsm.DONE]
    case.status("status request with tile 5 in flight")
    assert case.counts() == (0, 1)


# SIGNALLING NANS
# Of a, b and c, a is a factor word (the broadcast word of an off-diagonal
# block, or -D[r][k] in the inversion), b a held operand (T[k] of the block
# row solved first, which is B itself) and c an initial addend (B of a later
# block row). A pass slot's held operand T[k] is also read by row k's own
# diagonal term, so the tile flags cannot show a pass slot apart.

def signalling_nans(case):
    def tile_results(first):
        beats = [value for kind, value in case.model.events[first:]
                 if kind == trsm.BEAT and value >> 156 == trsm.RESULT]
        return trsm.tile_matrix(beats)

    def status_words():
        beat = [value for kind, value in case.model.events
                if kind == trsm.BEAT and value >> 156 == trsm.STATUS][-1]
        return trsm.unpack_beat(beat)[1]

    def expect_status(union, factor_flags, counts):
        words = status_words()
        assert words[0] == union and words[3] == factor_flags, words
        assert case.counts() == counts, case.counts()

    def nan_places(results):
        return {(r, c) for r, row in enumerate(results) for c, word in enumerate(row)
                if fp32.is_nan(word)}

    # The rule itself: a signalling NaN as the held operand of a lower NB = 1
    # tile gives the canonical NaN in its column from its row down.
    case.config(LOWER, 1, label="config lower NB=1")
    matrix = case.random_factor(LOWER, 1)
    for r in range(8):
        matrix[r][r] = fp32.from_float(case.rng.uniform(1, 4))
    case.factor(matrix, label="factor with a diagonal in 1..4 and words below it in -1..1")
    rhs = case.random_rhs(1)
    rhs[2][12] = 0x7F812345
    first = len(case.model.events)
    assert case.tile(rhs, label="tile with B[2][12] = 0x7F812345 (held operand)") == [trsm.DONE_ERROR]
    results = tile_results(first)
    assert nan_places(results) == {(r, 12) for r in range(2, 8)}
    assert all(results[r][12] == fp32.CANONICAL_NAN for r in range(2, 8))
    case.status("status request: invalid, one error completion")
    expect_status(trsm.INVALID, 0, (1, 0))

    # The same factor: signalling NaNs of either sign and the extreme
    # signalling fractions as held operands, then a tile of quiet NaNs only.
    rhs = case.random_rhs(1)
    rhs[0][3] = 0x7F800001
    rhs[7][9] = 0xFFBFFFFF
    first = len(case.model.events)
    assert case.tile(rhs, label="tile with B[0][3] = 0x7F800001 and B[7][9] = 0xFFBFFFFF "
                                "(held operands)") == [trsm.DONE_ERROR]
    assert nan_places(tile_results(first)) == {(r, 3) for r in range(8)} | {(7, 9)}
    rhs = case.random_rhs(1)
    rhs[1][6] = 0x7FC00000
    rhs[5][0] = 0x7FFFFFFF
    rhs[6][15] = 0xFFC12345
    first = len(case.model.events)
    assert case.tile(rhs, label="tile with quiet NaNs 0x7FC00000, 0x7FFFFFFF and 0xFFC12345 "
                                "(held operands)") == [trsm.DONE]
    assert nan_places(tile_results(first)) == ({(r, 6) for r in range(1, 8)}
                                               | {(5, 0), (6, 0), (7, 0), (6, 15), (7, 15)})
    case.status("status request: invalid, one error completion since the last request")
    expect_status(trsm.INVALID, 0, (1, 0))

    # Reciprocal of a signalling NaN: the factor flags hold invalid, and
    # every tile on the factor reports it.
    matrix = case.random_factor(LOWER, 1)
    matrix[2][2] = 0xFF812345
    case.factor(matrix, label="factor with D[2][2] = 0xFF812345 (reciprocal)")
    assert case.tile(label="tile 1 on the factor") == [trsm.DONE_ERROR]
    assert case.tile(label="tile 2 on the factor") == [trsm.DONE_ERROR]
    case.status("status request: factor flags invalid, two error completions")
    expect_status(trsm.INVALID, trsm.INVALID, (2, 0))

    # A signalling NaN inside the triangle of an upper diagonal block, off
    # its diagonal: -D[1][5] is the a operand of the inversion.
    case.config(UPPER, 1, label="config upper NB=1")
    matrix = case.random_factor(UPPER, 1)
    matrix[1][5] = 0x7FA00000
    case.factor(matrix, label="factor with D[1][5] = 0x7FA00000 (inversion multiply-add)")
    assert case.tile(label="tile on the factor") == [trsm.DONE_ERROR]
    case.status("status request: factor flags invalid, one error completion")
    expect_status(trsm.INVALID, trsm.INVALID, (1, 0))

    # Quiet NaNs inside the triangle (a diagonal word, a triangle word of a
    # diagonal block and a word of block (1,0)) and in the RHS, and
    # signalling NaNs outside the triangle, which are never read: no flag.
    case.config(LOWER, 2, label="config lower NB=2")
    matrix = case.random_factor(LOWER, 2)
    matrix[15][15] = 0x7FC12345
    matrix[12][9] = 0xFFC00000
    matrix[13][4] = 0x7FC00001
    matrix[1][6] = 0x7F812345
    matrix[9][14] = 0xFF800001
    case.factor(matrix, label="factor with quiet NaNs at D[15][15], D[12][9] and L[13][4], "
                              "signalling NaNs at D[1][6] and D[9][14] outside the triangle")
    rhs = case.random_rhs(2)
    rhs[4][7] = 0x7FC12345
    rhs[10][0] = 0xFFFFFFFF
    assert case.tile(rhs, label="tile with quiet NaNs at B[4][7] and B[10][0]") == [trsm.DONE]
    case.status("status request: no flag, no count")
    expect_status(0, 0, (0, 0))

    # A signalling NaN as the initial addend of the block row solved second.
    rhs = case.random_rhs(2)
    rhs[11][5] = 0xFF812345
    first = len(case.model.events)
    assert case.tile(rhs, label="tile with B[11][5] = 0xFF812345 (initial addend)") == [trsm.DONE_ERROR]
    assert tile_results(first)[11][5] == fp32.CANONICAL_NAN
    case.status("status request: invalid, factor flags clear, one error completion")
    expect_status(trsm.INVALID, 0, (1, 0))

    # A signalling NaN as a broadcast word of block (1,0): every tile reads
    # it, the inversion does not.
    matrix = case.random_factor(LOWER, 2)
    matrix[12][2] = 0xFFA00001
    case.factor(matrix, label="factor with L[12][2] = 0xFFA00001 (broadcast word)")
    first = len(case.model.events)
    assert case.tile(label="tile on the factor") == [trsm.DONE_ERROR]
    assert {r for r, _ in nan_places(tile_results(first))} == set(range(12, 16))
    case.status("status request: invalid, factor flags clear, one error completion")
    expect_status(trsm.INVALID, 0, (1, 0))

    # Upper NB = 2: the block row solved first is block row 1, so B of rows
    # 8 to 15 are held operands and B of rows 0 to 7 initial addends.
    case.config(UPPER, 2, label="config upper NB=2")
    case.factor(label="factor")
    rhs = case.random_rhs(2)
    rhs[3][5] = 0xFF812345
    first = len(case.model.events)
    assert case.tile(rhs, label="tile with B[3][5] = 0xFF812345 (initial addend)") == [trsm.DONE_ERROR]
    assert tile_results(first)[3][5] == fp32.CANONICAL_NAN
    rhs = case.random_rhs(2)
    rhs[12][14] = 0x7FBFFFFF
    first = len(case.model.events)
    assert case.tile(rhs, label="tile with B[12][14] = 0x7FBFFFFF (held operand)") == [trsm.DONE_ERROR]
    assert nan_places(tile_results(first)) == {(r, 14) for r in range(13)}
    case.status("status request: invalid, factor flags clear, two error completions")
    expect_status(trsm.INVALID, 0, (2, 0))


CASES = [nb_lower, nb_upper, r1_t_register, r2_infinities, r4_slot_flags, r5_factor_damaged,
         r7_zero_pivot, errors, protocol, overflow_stall, workload, fma_corners, factor_reset,
         tile_counts, tile_counts_reset, idle_discarded_config, idle_valid_config, idle_dropped_rhs,
         status_spans, status_first, status_inside_drop, idle_status_discard,
         idle_status_drop, status_reset, idle_config_unread, signalling_nans]


def main():
    parser = argparse.ArgumentParser(description="Write the block-level test cases.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--seed", type=int, default=FIRST_SEED, help="seed of the first case")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    total = 0
    print(f"{'case':20} {'beats in':>9} {'lines out':>10} {'cycles':>9}")
    for index, build in enumerate(CASES):
        case = Case(build.__name__, args.seed + index)
        build(case)
        case.write(args.out)
        total += case.cycles
        lines = sum(1 for line in case.output_lines if not line.startswith("//"))
        print(f"{case.name:20} {case.beat_count:9} {lines:10} {case.cycles:9}")
    print(f"{'total':20} {'':9} {'':10} {total:9}")


if __name__ == "__main__":
    main()

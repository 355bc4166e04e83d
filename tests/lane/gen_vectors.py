#!/usr/bin/env python3
"""Write the cycle-by-cycle stimulus and expected outputs of the lane testbench."""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--model", type=Path, default=ROOT / "model",
                    help="folder that holds fp32.py")
parser.add_argument("--out", type=Path, default=ROOT / "build" / "lane" / "vectors")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--random", type=int, default=12000, help="random independent terms")
parser.add_argument("--rows", type=int, default=120, help="blocks of eight accumulator rows")
args = parser.parse_args()

sys.path.insert(0, str(args.model))
import fp32     # noqa: E402

rng = random.Random(args.seed)
LOOP = 8

FIELDS = ("rst term a b_load b_from_t b_index b_data c_init c_from_t c_index c_data "
          "t_capture t_index result t_load t_load_index t_load_data").split()


# WORDS

def word(sign, exponent, fraction):
    return sign << 31 | exponent << 23 | fraction


def exact(value):
    """Bits of a value that binary32 holds exactly as a normal number, else None."""
    if value == 0:
        return 0
    bits, overflow = fp32.round_fraction(Fraction(value))
    if overflow or fp32.exponent_field(bits) == 0 or fp32.to_fraction(bits) != value:
        return None
    return bits


def random_word(low=1, high=254):
    return word(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def moderate():
    """A normal number near one, so that long rows stay finite."""
    return random_word(117, 137)


def odd(bits):
    return rng.getrandbits(bits - 1) << 1 | 1 | 1 << (bits - 1)


MIN_NORMAL = 0x0080_0000
MAX_NORMAL = 0x7F7F_FFFF

CORNERS = [
    0x0000_0000, 0x8000_0000,                              # zeros
    0x0000_0001, 0x807F_FFFF, 0x0040_0000, 0x8000_0200,    # subnormals
    0x7F80_0000, 0xFF80_0000,                              # infinities
    0x7FC0_0000, 0x7F80_0001, 0xFFFF_FFFF, 0x7FBF_FFFF,    # NaNs
    0x3F80_0000, 0xBF80_0000, 0x4000_0000, 0x3F00_0000,
    0x3FC0_0000, 0x3F80_0001, 0x3FFF_FFFF, 0xBFFF_FFFF,
    MIN_NORMAL, MIN_NORMAL | 1 << 31, 0x0080_0001, 0x0100_0000,
    MAX_NORMAL, MAX_NORMAL | 1 << 31, 0x7F00_0000, 0x7EFF_FFFF,
    0x4B80_0000, 0x3380_0000, 0x3400_0000, 0x1F80_0000, 0x5F80_0000,
]


# DIRECTED CASES
# Each with the result that the model must give, so that a change of the
# model shows here too. The cases reach the places where the lane's
# register cuts lie: the sticky of an addend wholly below the window, the
# rounding carry into the exponent and past the largest normal, the flush
# boundary, exact cancellation and special values.
DIRECTED = [
    # A tie of the product, and an addend wholly below the window that
    # decides it: up with a positive addend, to even with a negative one.
    (0x3F80_0800, 0x3F80_0800, 0x0D80_0000, 0x3F80_1001),
    (0x3F80_0800, 0x3F80_0800, 0x8D80_0000, 0x3F80_1000),
    (0xBF80_0800, 0x3F80_0800, 0x8D80_0000, 0xBF80_1001),
    (0x3F80_0800, 0x3F80_0800, 0x0000_0000, 0x3F80_1000),
    # The rounding carry runs through the fraction into the exponent, and
    # past the largest normal into overflow.
    (0x3FFF_FFFF, 0x3F80_0000, 0x3380_0000, 0x4000_0000),
    (0x7F7F_FFFF, 0x3F80_0000, 0x7300_0000, 0x7F80_0000),
    (0xFF7F_FFFF, 0x3F80_0000, 0xF300_0000, 0xFF80_0000),
    (0x7F7F_FFFF, 0x3F80_0001, 0x0000_0000, 0x7F80_0000),
    (0x7F7F_FFFF, 0x3F80_0000, 0x7280_0000, 0x7F7F_FFFF),
    # At the flush boundary: the smallest normal stays, a result below it
    # becomes zero of its sign.
    (0x0080_0000, 0x3F80_0000, 0x0000_0000, 0x0080_0000),
    (0x0080_0000, 0x3F7F_FFFF, 0x0000_0000, 0x0000_0000),
    (0x0100_0000, 0x3F00_0000, 0x8000_0000, 0x0080_0000),
    (0x0100_0000, 0x3F00_0000, 0x8080_0000, 0x0000_0000),
    (0x0100_0001, 0x3F00_0000, 0x8080_0000, 0x0000_0000),
    (0x8180_0000, 0x3F00_0000, 0x0140_0000, 0x0080_0000),
    # Exact cancellation gives +0 in either order of signs.
    (0x3FC0_0000, 0x4000_0000, 0xC040_0000, 0x0000_0000),
    (0xBFC0_0000, 0x4000_0000, 0x4040_0000, 0x0000_0000),
    (0x4B7F_FFFF, 0x3F80_0000, 0xCB7F_FFFF, 0x0000_0000),
    # Cancellation to a single place far below the operands.
    (0x3F80_0001, 0x3F80_0001, 0xBF80_0002, 0x2880_0000),
    # Special values.
    (0x7F80_0000, 0x0000_0000, 0x3F80_0000, 0x7FC0_0000),
    (0x7F80_0000, 0x3F80_0000, 0xFF80_0000, 0x7FC0_0000),
    (0x7F80_0000, 0x3F80_0000, 0x7F80_0000, 0x7F80_0000),
    (0x3F80_0000, 0x3F80_0000, 0xFF80_0000, 0xFF80_0000),
    (0x7FC0_0000, 0x3F80_0000, 0x3F80_0000, 0x7FC0_0000),
]
for a, b, c, want in DIRECTED:
    got = fp32.fma(a, b, c)[0]
    if got != want:
        raise SystemExit(f"model gives {got:08x} for {a:08x} * {b:08x} + {c:08x}, the directed case wants {want:08x}")


def triples():
    """Operand triples for independent terms, directed and targeted cases first."""
    out = [(a, b, c) for a, b, c, _ in DIRECTED]

    # CORNERS
    for a in CORNERS:
        for b in CORNERS:
            out.append((a, b, rng.choice(CORNERS)))
            out.append((a, b, random_word()))
    for c in CORNERS:
        for _ in range(12):
            out.append((random_word(), random_word(), c))
            out.append((rng.choice(CORNERS), random_word(), c))

    # TIES
    # The product is an odd multiple of half a unit of the addend's last
    # place, so the exact sum lies halfway between two neighbours.
    for _ in range(600):
        c = random_word(40, 200)
        exponent = fp32.exponent_field(c) - 150
        k1, k2 = odd(rng.randint(1, 10)), odd(rng.randint(1, 10))
        shift = exponent - 1
        split = rng.randint(-20, 20)
        a = exact(Fraction(k1) * Fraction(2) ** split)
        b = exact(Fraction(k2) * Fraction(2) ** (shift - split))
        if a is not None and b is not None:
            out.append((a, b | rng.getrandbits(1) << 31, c))

    # FLUSH BOUNDARY
    # Sums just above and below 2^-126, rounding either side of it.
    for _ in range(600):
        sign = rng.getrandbits(1)
        c = word(sign, 1, rng.choice([0, 0, 1, 2, 3, rng.getrandbits(23)]))
        k1, k2 = odd(rng.randint(1, 13)), odd(rng.randint(1, 13))
        scale = -149 - (k1 * k2).bit_length() + rng.randint(-2, 6)
        split = rng.randint(-40, 40)
        a = exact(Fraction(k1) * Fraction(2) ** split)
        b = exact(Fraction(k2) * Fraction(2) ** (scale - split))
        if a is not None and b is not None:
            out.append((a, b | rng.getrandbits(1) << 31, c))
    for _ in range(300):
        k1, k2 = odd(rng.randint(10, 13)), odd(rng.randint(10, 13))
        scale = -126 - (k1 * k2).bit_length() + rng.choice([0, 0, 1, -1])
        split = rng.randint(-40, 40)
        a = exact(Fraction(k1) * Fraction(2) ** split)
        b = exact(Fraction(k2) * Fraction(2) ** (scale - split))
        c = rng.choice([0, 1 << 31, 1, 0x8000_0001, word(rng.getrandbits(1), 1, 0)])
        if a is not None and b is not None:
            out.append((a | rng.getrandbits(1) << 31, b, c))

    # ADDEND BELOW THE WINDOW
    # A product of 24 or 25 significant bits, exact or a tie, against an
    # addend so small that it only moves the sticky bit.
    for _ in range(800):
        bits = rng.choice([24, 25, 25, 26])
        k1 = odd(rng.randint(8, bits - 8))
        k2 = odd(bits - k1.bit_length() + rng.choice([0, 1]))
        split = rng.randint(-30, 30)
        a = exact(Fraction(k1) * Fraction(2) ** split)
        b = exact(Fraction(k2) * Fraction(2) ** (rng.randint(-40, 20) - split))
        if a is None or b is None:
            continue
        product_exponent = fp32.exponent_field(a) + fp32.exponent_field(b) - 127
        ec = product_exponent - rng.randint(24, 60)
        if 1 <= ec <= 254:
            out.append((a, b | rng.getrandbits(1) << 31, random_word(ec, ec)))

    # OVERFLOW
    for _ in range(300):
        a = word(rng.getrandbits(1), rng.randint(190, 254), rng.getrandbits(23))
        b = word(rng.getrandbits(1), rng.randint(60, 140), rng.getrandbits(23))
        c = rng.choice([random_word(200, 254), 0, MAX_NORMAL, MAX_NORMAL | 1 << 31])
        out.append((a, b, c))
    for shift in (101, 102, 103, 104):
        for sign in (0, 1):
            c = exact(Fraction(2) ** shift) | sign << 31
            out.append((MAX_NORMAL | sign << 31, 0x3F80_0000, c))
            out.append((0x3F80_0000, MAX_NORMAL, c ^ 1 << 31))

    # CANCELLATION
    # The addend is the rounded product negated, moved by a few places.
    for _ in range(1500):
        a, b = random_word(60, 190), random_word(60, 190)
        product, _, _ = fp32.fma(a, b, 0)
        if fp32.exponent_field(product) in (0, 0xFF):
            continue
        c = (product ^ 1 << 31) + rng.randint(-3, 3)
        out.append((a, b, c))
    for _ in range(300):
        k1, k2 = rng.getrandbits(12) | 1, rng.getrandbits(12) | 1
        split = rng.randint(-30, 30)
        a = exact(Fraction(k1) * Fraction(2) ** split)
        b = exact(Fraction(k2) * Fraction(2) ** -split)
        out.append((a, b, exact(-Fraction(k1 * k2))))
        out.append((a ^ 1 << 31, b, exact(Fraction(k1 * k2))))

    # CLOSE EXPONENTS AND WIDE GAPS
    for _ in range(args.random):
        ea, eb = rng.randint(1, 254), rng.randint(1, 254)
        gap = rng.choice([0, 1, -1, 2, -2, rng.randint(-30, 30), rng.randint(-80, 80)])
        ec = min(254, max(1, ea + eb - 127 + gap))
        out.append((random_word(ea, ea), random_word(eb, eb), random_word(ec, ec)))
    for _ in range(args.random // 4):
        out.append((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)))
    return out


# SCHEDULE

class Schedule:
    """Issue slots of the lane, one a cycle."""

    def __init__(self):
        self.cycles = []
        self.held_rows = 0

    def slot(self, **fields):
        entry = {name: 0 for name in FIELDS}
        for name, value in fields.items():
            assert name in entry, name
            entry[name] = value
        entry["held_rows"] = self.held_rows
        self.cycles.append(entry)
        return len(self.cycles) - 1

    def landing(self, index):
        """True when a capture into T[index] lands at the end of the next cycle."""
        leaving = len(self.cycles) - LOOP
        if leaving < 0:
            return False
        slot = self.cycles[leaving]
        return bool(slot["t_capture"] and not slot["rst"] and slot["t_index"] == index)

    def load(self, index, data):
        # A load never meets a capture, and a read never meets either.
        while any(self.landing(i) for i in range(8)):
            self.idle()
        self.slot(t_load=1, t_load_index=index, t_load_data=data)

    def idle(self, count=1):
        for _ in range(count):
            self.slot(a=rng.getrandbits(32))

    def reset(self, count):
        # Garbage on every issue input, none of which may act.
        for _ in range(count):
            self.slot(rst=1, term=rng.getrandbits(1), a=rng.getrandbits(32),
                      b_data=rng.getrandbits(32), c_data=rng.getrandbits(32),
                      c_init=rng.getrandbits(1), t_capture=rng.getrandbits(1),
                      t_index=rng.getrandbits(3), result=rng.getrandbits(1))


def simulate(cycles):
    """Expected outputs and loop addends, cycle by cycle."""
    t_word = [None] * 8
    hold = None
    value = []
    invalid = []
    overflow = []
    killed = []
    t_busy = {}   # cycle -> index written at its end

    for t, cycle in enumerate(cycles):
        # Slots of this cycle read T before this cycle's writes land.
        if cycle["b_load"]:
            if cycle["b_from_t"]:
                assert t_busy.get(t) != cycle["b_index"], f"cycle {t}: b read of a T word being written"
                hold = t_word[cycle["b_index"]]
            else:
                hold = cycle["b_data"]
        b = hold

        if cycle["c_init"]:
            if cycle["c_from_t"]:
                assert t_busy.get(t) != cycle["c_index"], f"cycle {t}: c read of a T word being written"
                c = t_word[cycle["c_index"]]
            else:
                c = cycle["c_data"]
        else:
            c = value[t - LOOP] if t >= LOOP else None

        term = cycle["term"] and not cycle["rst"]
        if term:
            if b is None or c is None:
                raise SystemExit(f"cycle {t}: term uses a value that was never set")
            result, flag_invalid, flag_overflow = fp32.fma(cycle["a"], b, c)
        else:
            result, flag_invalid, flag_overflow = c, False, False
        value.append(result)
        invalid.append(flag_invalid)
        overflow.append(flag_overflow)
        killed.append(False)

        # A reset anywhere in a slot's eight cycles drops its control bits.
        if cycle["rst"]:
            for slot in range(max(0, t - LOOP), t + 1):
                killed[slot] = True
                value[slot] = None

        # WRITES AT THE END OF THE CYCLE
        if cycle["t_load"]:
            t_word[cycle["t_load_index"]] = cycle["t_load_data"]
        leaving = t - LOOP
        if leaving >= 0 and cycles[leaving]["t_capture"] and not killed[leaving]:
            assert not cycle["t_load"], f"cycle {t}: load and capture together"
            t_word[cycles[leaving]["t_index"]] = value[leaving]
        upcoming = t + 1 - LOOP
        if upcoming >= 0 and cycles[upcoming]["t_capture"] and not killed[upcoming]:
            t_busy[t + 1] = cycles[upcoming]["t_index"]

    lines = []
    for t, cycle in enumerate(cycles):
        source = t - LOOP - 1
        want = {"check": int(t > 0), "valid": 0, "word": 0, "invalid": 0, "overflow": 0}
        if source >= 0 and not killed[source] and not cycles[t - 1]["rst"]:
            slot = cycles[source]
            if slot["result"]:
                if value[source] is None:
                    raise SystemExit(f"cycle {source}: result of a value that was never set")
                want["valid"] = 1
                want["word"] = value[source]
            term = slot["term"]
            want["invalid"] = int(bool(term and invalid[source]))
            want["overflow"] = int(bool(term and overflow[source]))
        loop_known = int(not cycle["c_init"] and t >= LOOP and value[t - LOOP] is not None)
        loop_value = value[t - LOOP] if loop_known else 0
        inputs = " ".join(f"{cycle[name]:x}" for name in FIELDS)
        lines.append(f"{inputs} {want['check']:x} {want['valid']:x} {want['word']:08x} "
                     f"{want['invalid']:x} {want['overflow']:x} {loop_known:x} {loop_value:08x} "
                     f"{cycle['held_rows']:x}\n")
    return lines


# SCENARIOS

schedule = Schedule()
schedule.reset(12)

for index in range(8):
    schedule.load(index, moderate())
schedule.idle(2)

# INDEPENDENT TERMS
# One term a cycle, each with its own addend and held operand, taken from T
# now and then.
work = triples()
for position, (a, b, c) in enumerate(work):
    if position % 97 == 5:
        schedule.load(rng.getrandbits(3), rng.choice([a, b, c, moderate()]))
    schedule.slot(term=1, a=a, b_load=1, b_data=b, c_init=1, c_data=c, result=1,
                  t_capture=int(position % 13 == 0), t_index=rng.getrandbits(3))
    if position % 7 == 3:
        free = [i for i in range(8) if not schedule.landing(i)]
        schedule.slot(term=1, a=moderate(), b_load=1, b_from_t=1, b_index=rng.choice(free),
                      c_init=1, c_from_t=1, c_index=rng.choice(free), result=1)
schedule.idle(LOOP + 2)


# ROWS
# Eight accumulators come round every eight cycles, as in a block product
# (k outer, r inner, the held operand loaded at r = 0). The last term of
# each row can be captured into T[r], and a following diagonal product
# takes its held operand from T[k] and starts from -0.0, issuing only the
# terms of one triangle.
def block(terms, start_from_t, capture, result, triangle=None, t_operand=False,
          factor=moderate, initial=moderate, zero_start=False, holds=None):
    for k in range(terms):
        for r in range(8):
            fields = {"a": factor()}
            if r == 0:
                fields["b_load"] = 1
                if t_operand:
                    fields.update(b_from_t=1, b_index=k % 8)
                else:
                    fields["b_data"] = holds(k) if holds else moderate()
            if k == 0:
                fields["c_init"] = 1
                if zero_start:
                    fields["c_data"] = 0x8000_0000
                elif start_from_t:
                    fields.update(c_from_t=1, c_index=r)
                else:
                    fields["c_data"] = initial()
            issue = triangle is None or triangle(r, k)
            fields["term"] = int(issue)
            if k == terms - 1:
                fields["result"] = int(result)
                fields["t_capture"] = int(capture)
                fields["t_index"] = r
            schedule.slot(**fields)


def lower(r, k):
    return k <= r


def upper(r, k):
    return k >= r


def mixed_factor():
    roll = rng.random()
    if roll < 0.03:
        return rng.choice(CORNERS)
    if roll < 0.06:
        return random_word()
    return moderate()


for row in range(args.rows):
    kind = row % 6
    terms = rng.choice([1, 2, 3, 8, 8, 16])
    if kind == 0:
        block(terms, start_from_t=False, capture=True, result=True)
        schedule.idle(1)
        block(8, start_from_t=False, capture=False, result=True, triangle=lower,
              t_operand=True, zero_start=True)
    elif kind == 1:
        block(terms, start_from_t=True, capture=True, result=False, factor=mixed_factor)
        schedule.idle(1)
        block(8, start_from_t=False, capture=False, result=True, triangle=upper,
              t_operand=True, zero_start=True)
    elif kind == 2:
        block(terms, start_from_t=False, capture=False, result=True, factor=mixed_factor,
              initial=lambda: rng.choice(CORNERS + [moderate()] * 8))
    elif kind == 3:
        # Long rows of large factors run into overflow and NaN.
        block(terms + 8, start_from_t=False, capture=True, result=True,
              factor=lambda: random_word(130, 160), initial=lambda: random_word(120, 200))
    elif kind == 4:
        block(terms, start_from_t=True, capture=True, result=True,
              triangle=lambda r, k: (r + k) % 3 != 0)
    else:
        block(terms, start_from_t=False, capture=False, result=True,
              factor=lambda: random_word(100, 150), holds=lambda k: random_word(100, 150))
        # RESET IN FLIGHT
        schedule.reset(rng.randint(1, 10))
        schedule.idle(rng.randint(0, 3))
    schedule.idle(1)
    if row % 10 == 9:
        for index in range(8):
            schedule.load(index, moderate())

schedule.idle(LOOP + 2)

# HELD ROWS
# The special word of stages 2 to 8 loads only behind the stage's special
# flag, and the T index of stages 1 to 8 only behind the capture flag. A row
# that took the wrong enable would hand a slot the word or index of an
# earlier slot, so next to each special slot or capture stand slots whose
# word or index differs. This part comes last, so that the draws above stay
# as they were.
INFINITY = fp32.POSITIVE_INFINITY
SMALL_ADDEND = (0x0000_0000, 0x7180_0000, 0x1780_0000, 0x1780_0000)   # +0 x 2^100 + 2^-80

got = fp32.fma(*SMALL_ADDEND[:3])[0]
if got != SMALL_ADDEND[3]:
    raise SystemExit(f"model gives {got:08x} for +0 x 2^100 + 2^-80, the held rows case wants 17800000")


def signed(bits):
    return bits | rng.getrandbits(1) << 31


def finite():
    return random_word(90, 160)


def nan_word():
    return word(rng.getrandbits(1), 0xFF, rng.randint(1, (1 << 23) - 1))


def zero_word():
    # Subnormals count as zeros of their sign.
    return signed(rng.choice([0, 0, rng.randint(1, (1 << 23) - 1)]))


def either_way(x, y):
    return (x, y) if rng.getrandbits(1) else (y, x)


# SPECIAL CLASSES
def zero_times_infinity():
    c = rng.choice([random_word(), nan_word(), signed(INFINITY)])
    return dict(a=zero_word(), b=signed(INFINITY), c=c)


def infinity_times_zero():
    return dict(a=signed(INFINITY), b=zero_word(), c=rng.choice([random_word(), nan_word()]))


def infinite_product():
    a, b = either_way(signed(INFINITY), finite())
    same = INFINITY | fp32.sign_of(a ^ b) << 31
    return dict(a=a, b=b, c=rng.choice([random_word(), zero_word(), same]))


def opposite_infinities():
    a, b = either_way(signed(INFINITY), finite())
    return dict(a=a, b=b, c=INFINITY | (fp32.sign_of(a ^ b) ^ 1) << 31)


def nan_operand():
    operands = [finite(), finite(), random_word()]
    operands[rng.randrange(3)] = nan_word()
    return dict(zip("abc", operands))


def infinite_addend():
    return dict(a=finite(), b=finite(), c=signed(INFINITY))


def zero_product():
    a, b = either_way(zero_word(), finite())
    return dict(a=a, b=b, c=random_word())


def zero_sum():
    a, b = either_way(zero_word(), rng.choice([finite(), zero_word()]))
    return dict(a=a, b=b, c=zero_word())


def small_addend():
    return dict(zip("abc", SMALL_ADDEND[:3]))


def pass_data():
    return dict(term=0, a=rng.getrandbits(32), b=rng.getrandbits(32), c=rng.getrandbits(32))


def pass_loop():
    return dict(term=0, a=rng.getrandbits(32), b=rng.getrandbits(32), c=None)


def ordinary():
    return dict(a=moderate(), b=moderate(), c=moderate())


# No two NaN classes stand next to each other, also across the wrap, so that
# consecutive special slots can always differ in word.
SPECIALS = [zero_times_infinity, infinite_product, infinity_times_zero, zero_product, nan_operand,
            infinite_addend, opposite_infinities, zero_sum, pass_data, small_addend, pass_loop]
INPUT_SPECIALS = SPECIALS[:-1]

held_words = {}


def issue(operands, result=1, capture=0, index=None):
    """Issue one slot with its own held operand and return the model's word."""
    t = len(schedule.cycles)
    term = operands.get("term", 1)
    fields = dict(term=term, a=operands["a"], b_load=1, b_data=operands["b"], result=result,
                  t_capture=capture, t_index=rng.getrandbits(3) if index is None else index)
    c = operands["c"]
    if c is None:
        c = held_words[t - LOOP]
    else:
        fields.update(c_init=1, c_data=c)
    held_words[t] = fp32.fma(operands["a"], operands["b"], c)[0] if term else c
    schedule.slot(**fields)
    return held_words[t]


def special(kind, previous, **fields):
    """Issue a special slot of the given class whose word differs from the previous special's."""
    t = len(schedule.cycles)
    if kind is pass_loop:
        loop_word = held_words.get(t - LOOP)
        if loop_word is None or loop_word == previous or fp32.is_nan(loop_word):
            kind = pass_data
    for _ in range(100):
        operands = kind()
        if operands["c"] is None:
            break
        term = operands.get("term", 1)
        value = fp32.fma(operands["a"], operands["b"], operands["c"])[0] if term else operands["c"]
        if value != previous:
            break
    return issue(operands, **fields)


schedule.held_rows = 1

# SPECIALS AT EVERY GAP
# Special slot n is followed by n % 8 + 1 ordinary terms. With 11 classes
# and 8 gaps every class meets every gap once.
previous = None
for _ in range(LOOP):
    issue(ordinary())
special_words = []
for n in range(len(SPECIALS) * LOOP):
    special_words.append(special(SPECIALS[n % len(SPECIALS)], previous))
    previous = special_words[-1]
    for _ in range(n % LOOP + 1):
        issue(ordinary())
for earlier, later in zip(special_words, special_words[1:]):
    assert earlier != later, f"two special slots in a row give {later:08x}"

# PASS SLOTS IN A ROW
# Eight rows of three slots, where a pass slot carries the row's word, special
# or ordinary, from one turn of the loop to the next.
for r in range(8):
    issue(ordinary() if r % 2 else rng.choice(INPUT_SPECIALS)(), result=0)
for k in (1, 2):
    for r in range(8):
        loop_slot = pass_loop() if (r + k) % 2 else dict(a=moderate(), b=moderate(), c=None)
        issue(loop_slot, result=int(k == 2))


# T CAPTURES
# Each turn reloads T, issues a window with an ordinary capture at loop
# position `turn` right after a special slot and a special capture at
# position turn + 3 right after an ordinary slot, both among slots of other
# indices, and reads all of T back.
def read_back(indices):
    for index in indices:
        schedule.slot(c_init=1, c_from_t=1, c_index=index, result=1, a=rng.getrandbits(32),
                      t_index=rng.getrandbits(3))


def read_through_product(index):
    schedule.slot(term=1, a=0x3F80_0000, b_load=1, b_from_t=1, b_index=index,
                  c_init=1, c_data=fp32.NEGATIVE_ZERO, result=1, t_index=rng.getrandbits(3))


for turn in range(LOOP):
    for index in range(8):
        schedule.load(index, moderate())
    first, second = rng.sample(range(8), 2)
    others = [i for i in range(8) if i not in (first, second)]
    start = len(schedule.cycles)
    ordinary_capture = 1 + (turn - start - 1) % LOOP
    special_capture = LOOP + 1 + (turn + 3 - start - LOOP - 1) % LOOP
    previous = None
    for offset in range(2 * LOOP + 1):
        if offset == ordinary_capture:
            issue(ordinary(), capture=1, index=first)
        elif offset == special_capture:
            previous = special(rng.choice(INPUT_SPECIALS), previous, capture=1, index=second)
        elif offset == special_capture - 1:
            issue(ordinary(), index=rng.choice(others))
        elif offset == ordinary_capture - 1 or rng.random() < 0.3:
            previous = special(rng.choice(INPUT_SPECIALS), previous, index=rng.choice(others))
        else:
            issue(ordinary(), index=rng.choice(others))
    schedule.idle(LOOP)
    read_back(range(8))
    read_through_product(first)
    read_through_product(second)

# RESET IN FLIGHT
# A reset of eight cycles, the lane's share of the block's minimum, lands
# after two captures and on three more in flight among special and ordinary
# slots. The dropped captures leave their T words as loaded. In a plan a
# number is a capture into T[order[number]], special when odd.
def issue_plan(plan, order, ordinary_index, special_index):
    previous = None
    for entry in plan:
        if entry == "ordinary":
            issue(ordinary(), index=ordinary_index)
        elif entry == "special":
            previous = special(rng.choice(INPUT_SPECIALS), previous, index=special_index)
        elif entry % 2:
            previous = special(rng.choice(INPUT_SPECIALS), previous, capture=1, index=order[entry])
        else:
            issue(ordinary(), capture=1, index=order[entry])


for index in range(8):
    schedule.load(index, moderate())
order = rng.sample(range(8), 8)
issue_plan(["special", 0, "ordinary", 1, "special", 2, "ordinary", 3, "ordinary", "special", 4, "special"],
           order, order[7], order[6])
schedule.reset(LOOP)
issue_plan(["special", 2, "ordinary", "ordinary", 3, "special", "ordinary", "ordinary", "ordinary"],
           order, order[5], order[6])
schedule.idle(LOOP)
read_back(range(8))
read_through_product(order[4])

schedule.idle(LOOP + 2)
schedule.held_rows = 0

# WRITE
args.out.mkdir(parents=True, exist_ok=True)
lines = simulate(schedule.cycles)
with open(args.out / "lane.hex", "w") as out:
    out.write("// generated by tests/lane/gen_vectors.py\n")
    out.write(f"// {' '.join(FIELDS)} check valid word invalid overflow loop_known loop_value held_rows\n")
    out.writelines(lines)
print(f"{len(lines)} cycles, {sum(1 for c in schedule.cycles if c['term'] and not c['rst'])} terms")

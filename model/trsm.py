import fp32
import secded

# BEAT TYPES
CONFIG = 0x1
FACTOR = 0x2
RHS = 0x3
STATUS_REQ = 0x4
RESULT = 0x8
STATUS = 0x9

LOWER = 0
UPPER = 1

# EVENT KINDS
BEAT = 0
DONE = 1
DONE_ERROR = 2

# FLAGS
INVALID = 1 << 0
OVERFLOW = 1 << 1
ZERO_PIVOT = 1 << 2
CORRECTED = 1 << 3
UNCORRECTABLE = 1 << 4
FACTOR_DAMAGED = 1 << 5
PROTOCOL = 1 << 6
ERROR_FLAGS = 0x7F & ~CORRECTED

# Each tile count of STATUS word 1 stops here until it is cleared. Both
# counts are cleared by reset, by a valid CONFIG and by every STATUS beat,
# once its words are taken, so that a beat carries the events since the
# previous beat, or since the last reset or valid CONFIG if that came later.
COUNT_LIMIT = 0xFFFF


# BEATS

def pack_beat(kind, words, checks=None):
    """Build a 160-bit beat from its type and four data words.

    The checks are encoded from the words unless given.
    """
    if checks is None:
        checks = [secded.encode(word) for word in words]
    beat = kind << 156
    for w in range(4):
        beat |= (words[w] & 0xFFFFFFFF) << 32 * w
        beat |= (checks[w] & 0x7F) << 128 + 7 * w
    return beat


def unpack_beat(beat):
    """Split a beat into (type, four words, four checks)."""
    words = [beat >> 32 * w & 0xFFFFFFFF for w in range(4)]
    checks = [beat >> 128 + 7 * w & 0x7F for w in range(4)]
    return beat >> 156 & 0xF, words, checks


def factor_blocks(shape, nb):
    """Return the (i, j) blocks of a factor in packet order."""
    if shape == LOWER:
        return [(i, j) for i in range(nb) for j in range(i + 1)]
    return [(i, j) for i in range(nb) for j in range(i, nb)]


def factor_beats(nb):
    """Number of beats in a FACTOR packet."""
    return 16 * nb * (nb + 1) // 2


def rhs_beats(nb):
    """Number of beats in an RHS or RESULT packet."""
    return 32 * nb


def config_beat(shape, nb, injection=None):
    """Build a CONFIG beat.

    injection, when given, is (data_mask, check_mask, row, word) and enables
    error injection.
    """
    words = [shape & 1 | (nb & 7) << 1, 0, 0, 0]
    if injection is not None:
        data_mask, check_mask, row, word = injection
        words[1] = data_mask
        words[2] = 1 << 31 | (word & 3) << 16 | (row & 0xFF) << 8 | check_mask & 0x7F
    return pack_beat(CONFIG, words)


def factor_packet(shape, nb, matrix):
    """Build the FACTOR beats of an N x N matrix of words (rows of bits).

    Only the blocks of the triangle are sent, in packet order, each column by
    column. Words of a diagonal block outside the triangle are sent as they
    stand in the matrix.
    """
    beats = []
    for i, j in factor_blocks(shape, nb):
        for k in range(8):
            for h in range(2):
                words = [matrix[8 * i + 4 * h + w][8 * j + k] for w in range(4)]
                beats.append(pack_beat(FACTOR, words))
    return beats


def rhs_packet(matrix, kind=RHS):
    """Build the RHS beats of an N x 16 matrix of words."""
    return [pack_beat(kind, [row[p + 4 * w] for w in range(4)])
            for row in matrix for p in range(4)]


def tile_matrix(beats):
    """Rebuild the N x 16 matrix of words from RHS or RESULT beats."""
    matrix = [[0] * 16 for _ in range(len(beats) // 4)]
    for index, beat in enumerate(beats):
        r, p = divmod(index, 4)
        _, words, _ = unpack_beat(beat)
        for w in range(4):
            matrix[r][p + 4 * w] = words[w]
    return matrix


def read_word(stored):
    """Decode one stored (data, check) pair at a read.

    Returns the data to use and the flags of the read: CORRECTED for a
    single-bit error, UNCORRECTABLE for a word that is used as received.
    """
    data, single, double = secded.decode(*stored)
    return data, (CORRECTED if single else 0) | (UNCORRECTABLE if double else 0)


def fresh(data):
    """Return a (data, check) pair with a newly encoded check."""
    return data, secded.encode(data)


class TrsmTile:
    """Transaction-level model of trsm_tile.

    Input beats are given one at a time in stream order with push(). Each
    output is appended to events as a (kind, value) pair: (BEAT, beat) for a
    RESULT or STATUS beat, (DONE, 0) for tc_done with tc_error low and
    (DONE_ERROR, 0) for tc_done with tc_error high. Events are listed in the
    order in which they leave the block.
    """

    def __init__(self):
        self.factor_bank = {}
        self.block_index = {}
        self.reset()

    def reset(self):
        """Return to the state after reset. The factor bank keeps its words."""
        self.configured = False
        self.factor_resident = False
        self.shape = LOWER
        self.nb = 0
        self.injection = None
        self.factor_flags = 0
        self.status_union = 0
        self.corrected_count = 0
        self.error_count = 0
        self.packet_type = None
        self.packet_length = 0
        self.packet = []
        self.events = []

    # INPUT HANDLING

    def push(self, beat):
        """Take one input beat and append the outputs that it causes."""
        kind = beat >> 156 & 0xF

        if self.packet_type is not None:
            if kind != self.packet_type:
                self.status_union |= PROTOCOL
                return
            self.packet.append(beat)
            if len(self.packet) == self.packet_length:
                self.finish_packet()
            return

        if kind == CONFIG:
            self.apply_config(beat)
        elif kind == FACTOR and self.configured:
            self.factor_flags = 0
            self.factor_resident = False
            self.start_packet(FACTOR, factor_beats(self.nb), beat)
        elif kind == RHS and self.configured:
            self.start_packet(RHS, rhs_beats(self.nb), beat)
        elif kind == STATUS_REQ:
            self.send_status()
        else:
            self.status_union |= PROTOCOL

    def start_packet(self, kind, length, beat):
        self.packet_type = kind
        self.packet_length = length
        self.packet = []
        self.push(beat)

    def finish_packet(self):
        kind, beats = self.packet_type, self.packet
        self.packet_type = None
        self.packet = []

        if kind == FACTOR:
            self.load_factor(beats)
        elif self.factor_resident:
            self.solve_tile(beats)
        else:
            self.status_union |= PROTOCOL
            self.complete(error=True)

    # CONFIGURATION

    def apply_config(self, beat):
        _, words, checks = unpack_beat(beat)
        flags = 0
        fields = []
        for data, check in zip(words, checks):
            value, read_flags = read_word((data, check))
            fields.append(value)
            flags |= read_flags
        nb = fields[0] >> 1 & 7

        if flags & UNCORRECTABLE or nb == 0:
            self.configured = False
            self.factor_resident = False
            self.status_union |= flags & UNCORRECTABLE | PROTOCOL
            self.complete(error=True)
            return

        self.configured = True
        self.factor_resident = False
        self.shape = fields[0] & 1
        self.nb = nb
        self.injection = None
        if fields[2] >> 31 & 1:
            self.injection = {
                "data_mask": fields[1],
                "check_mask": fields[2] & 0x7F,
                "row": fields[2] >> 8 & 0xFF,
                "word": fields[2] >> 16 & 0x3,
            }
        self.factor_flags = 0
        self.status_union = flags & CORRECTED
        self.corrected_count = 0
        self.error_count = 0

    # STATUS

    def complete(self, error, corrected=False):
        """Append one tc_done and step the tile counts that it belongs to."""
        if corrected:
            self.corrected_count = min(self.corrected_count + 1, COUNT_LIMIT)
        if error:
            self.error_count = min(self.error_count + 1, COUNT_LIMIT)
        self.events.append((DONE_ERROR if error else DONE, 0))

    def send_status(self):
        state = self.shape | self.nb << 1
        state |= int(self.configured) << 4 | int(self.factor_resident) << 5
        counts = self.error_count << 16 | self.corrected_count
        words = [self.status_union | self.factor_flags, counts, state, self.factor_flags]
        self.events.append((BEAT, pack_beat(STATUS, words)))
        # The counts start again from zero at the beat's snapshot; the union
        # of word 0 runs on from the last valid CONFIG.
        self.corrected_count = 0
        self.error_count = 0

    # FACTOR LOAD AND INVERSION

    def factor_address(self, block, r, k):
        b = self.block_index[block]
        return 16 * b + 2 * k + r // 4, r % 4

    def load_factor(self, beats):
        self.block_index = {
            block: b for b, block in enumerate(factor_blocks(self.shape, self.nb))}
        for row, beat in enumerate(beats):
            _, words, checks = unpack_beat(beat)
            for w in range(4):
                self.factor_bank[row, w] = (words[w], checks[w])

        for i in range(self.nb):
            self.invert_block((i, i))
        self.factor_resident = True

    def invert_block(self, block):
        """Replace one diagonal block by its inverse, as the inversion orders it."""
        lower = self.shape == LOWER

        def read(r, k):
            data, flags = read_word(self.factor_bank[self.factor_address(block, r, k)])
            if flags & UNCORRECTABLE:
                flags = flags & ~UNCORRECTABLE | FACTOR_DAMAGED
            self.factor_flags |= flags
            return data

        def reciprocal(r):
            bits, invalid, zero_pivot = fp32.recip(read(r, r))
            self.factor_flags |= (INVALID if invalid else 0) | (ZERO_PIVOT if zero_pivot else 0)
            return bits

        def multiply_add(a, b, c):
            bits, invalid, overflow = fp32.fma(a, b, c)
            self.factor_flags |= (INVALID if invalid else 0) | (OVERFLOW if overflow else 0)
            return bits

        inverse = [[fp32.POSITIVE_ZERO] * 8 for _ in range(8)]
        for c in range(8):
            inverse[c][c] = reciprocal(c)
            rows = range(c + 1, 8) if lower else range(c - 1, -1, -1)
            for r in rows:
                terms = range(c, r) if lower else range(c, r, -1)
                t = fp32.NEGATIVE_ZERO
                for k in terms:
                    t = multiply_add(fp32.negate(read(r, k)), inverse[k][c], t)
                inverse[r][c] = multiply_add(reciprocal(r), t, fp32.NEGATIVE_ZERO)

        for r in range(8):
            for k in range(8):
                self.factor_bank[self.factor_address(block, r, k)] = fresh(inverse[r][k])

    # TILE SOLVE

    def solve_tile(self, beats):
        """Load, solve and drain one tile; append its RESULT beats and tc_done."""
        nb = self.nb
        slot = {}
        for row, beat in enumerate(beats):
            _, words, checks = unpack_beat(beat)
            for w in range(4):
                slot[row, w] = (words[w], checks[w])
        flags = 0

        def rhs_read(row, c):
            nonlocal flags
            data, read_flags = read_word(slot[4 * row + c % 4, c // 4])
            flags |= read_flags
            return data

        def factor_read(block, r, k):
            nonlocal flags
            data, read_flags = read_word(self.factor_bank[self.factor_address(block, r, k)])
            flags |= read_flags
            return data

        def result_write(row, c, value):
            address = (4 * row + c % 4, c // 4)
            data, check = fresh(value)
            injection = self.injection
            if injection and address == (injection["row"], injection["word"]):
                data ^= injection["data_mask"]
                check ^= injection["check_mask"]
            slot[address] = (data, check)

        def multiply_add(a, b, c):
            nonlocal flags
            bits, invalid, overflow = fp32.fma(a, b, c)
            flags |= (INVALID if invalid else 0) | (OVERFLOW if overflow else 0)
            return bits

        # Columns are independent and are solved one at a time.
        if self.shape == LOWER:
            block_rows = range(nb)
            inner = list(range(8))
        else:
            block_rows = range(nb - 1, -1, -1)
            inner = list(range(7, -1, -1))

        for c in range(16):
            for i in block_rows:
                earlier = range(i) if self.shape == LOWER else range(nb - 1, i, -1)
                t_register = []
                for r in range(8):
                    acc = rhs_read(8 * i + r, c)
                    for j in earlier:
                        for k in inner:
                            held = rhs_read(8 * j + k, c)
                            acc = multiply_add(fp32.negate(factor_read((i, j), r, k)), held, acc)
                    t_register.append(acc)

                for r in range(8):
                    acc = fp32.NEGATIVE_ZERO
                    for k in inner:
                        if (k <= r) if self.shape == LOWER else (k >= r):
                            acc = multiply_add(factor_read((i, i), r, k), t_register[k], acc)
                    result_write(8 * i + r, c, acc)

        # DRAIN
        results = []
        for row in range(rhs_beats(nb)):
            words = []
            for w in range(4):
                data, read_flags = read_word(slot[row, w])
                flags |= read_flags
                words.append(data)
            results.append(pack_beat(RESULT, words))

        reported = flags | self.factor_flags
        self.status_union |= reported
        self.events.extend((BEAT, beat) for beat in results)
        self.complete(bool(reported & ERROR_FLAGS), bool(reported & CORRECTED))


def run(beats):
    """Feed a list of input beats to a freshly reset model; return its events."""
    model = TrsmTile()
    for beat in beats:
        model.push(beat)
    return model.events

import random
from fractions import Fraction

import pytest

import fp32
import secded
import trsm

ONE = 0x3F800000
PLUS_INF = 0x7F800000


def random_factor(rng, shape, nb):
    n = 8 * nb
    matrix = [[0] * n for _ in range(n)]
    for r in range(n):
        for k in range(n):
            in_triangle = k <= r if shape == trsm.LOWER else k >= r
            same_block = r // 8 == k // 8
            if r == k:
                value = rng.choice((-1, 1)) * rng.uniform(1, 4)
            elif in_triangle:
                value = rng.uniform(-1, 1) / n
            elif same_block:
                matrix[r][k] = rng.getrandbits(32)
                continue
            else:
                continue
            matrix[r][k] = fp32.from_float(value)
    return matrix


def random_rhs(rng, nb):
    return [[fp32.from_float(rng.uniform(-2, 2)) for _ in range(16)] for _ in range(8 * nb)]


def identity(nb):
    n = 8 * nb
    return [[ONE if r == k else 0 for k in range(n)] for r in range(n)]


def exact_solve(shape, factor, rhs):
    n = len(factor)
    order = range(n) if shape == trsm.LOWER else range(n - 1, -1, -1)
    solution = [[None] * 16 for _ in range(n)]
    for c in range(16):
        for r in order:
            known = range(r) if shape == trsm.LOWER else range(r + 1, n)
            total = fp32.to_fraction(rhs[r][c])
            for k in known:
                total -= fp32.to_fraction(factor[r][k]) * solution[k][c]
            solution[r][c] = total / fp32.to_fraction(factor[r][r])
    return solution


def run_tile(shape, nb, factor, rhs, injection=None):
    beats = [trsm.config_beat(shape, nb, injection)]
    beats += trsm.factor_packet(shape, nb, factor)
    beats += trsm.rhs_packet(rhs)
    return trsm.run(beats)


def results_of(events):
    beats = [value for kind, value in events if kind == trsm.BEAT]
    return trsm.tile_matrix(beats)


def status_words(events):
    kind, beat = events[-1]
    assert kind == trsm.BEAT
    beat_type, words, checks = trsm.unpack_beat(beat)
    assert beat_type == trsm.STATUS
    assert checks == [secded.encode(word) for word in words]
    return words


# SOLVES

@pytest.mark.parametrize("shape", [trsm.LOWER, trsm.UPPER])
@pytest.mark.parametrize("nb", [1, 2, 4])
def test_solve_matches_exact(shape, nb):
    rng = random.Random(100 * nb + shape)
    factor = random_factor(rng, shape, nb)
    rhs = random_rhs(rng, nb)
    events = run_tile(shape, nb, factor, rhs)

    assert len(events) == 32 * nb + 1
    assert events[-1] == (trsm.DONE, 0)
    computed = results_of(events[:-1])
    exact = exact_solve(shape, factor, rhs)

    unit = Fraction(1, 1 << 23)
    for c in range(16):
        scale = max(abs(exact[r][c]) for r in range(8 * nb))
        for r in range(8 * nb):
            error = abs(fp32.to_fraction(computed[r][c]) - exact[r][c])
            assert error <= 4 * unit * scale, (r, c, float(error / (unit * scale)))


@pytest.mark.parametrize("shape", [trsm.LOWER, trsm.UPPER])
def test_identity_returns_rhs(shape):
    rng = random.Random(3)
    rhs = random_rhs(rng, 2)
    events = run_tile(shape, 2, identity(2), rhs)
    assert results_of(events[:-1]) == rhs


def test_result_beats_carry_fresh_checks():
    rng = random.Random(5)
    events = run_tile(trsm.LOWER, 1, random_factor(rng, trsm.LOWER, 1), random_rhs(rng, 1))
    for kind, beat in events[:-1]:
        beat_type, words, checks = trsm.unpack_beat(beat)
        assert beat_type == trsm.RESULT
        assert checks == [secded.encode(word) for word in words]


def test_inverted_block_is_triangular_with_fresh_checks():
    rng = random.Random(7)
    factor = random_factor(rng, trsm.UPPER, 2)
    model = trsm.TrsmTile()
    model.push(trsm.config_beat(trsm.UPPER, 2))
    for beat in trsm.factor_packet(trsm.UPPER, 2, factor):
        model.push(beat)
    assert model.factor_resident and model.factor_flags == 0

    for i in range(2):
        inverse = [[model.factor_bank[model.factor_address((i, i), r, k)] for k in range(8)]
                   for r in range(8)]
        for r in range(8):
            for k in range(8):
                data, check = inverse[r][k]
                assert check == secded.encode(data)
                if k < r:
                    assert data == 0
        for r in range(8):
            for c in range(8):
                total = sum(fp32.to_fraction(inverse[r][k][0])
                            * fp32.to_fraction(factor[8 * i + k][8 * i + c]) for k in range(r, c + 1))
                assert abs(total - (1 if r == c else 0)) < Fraction(1, 1 << 20)


# INFINITIES AND THE TRIANGLE

def test_infinity_in_last_row_stays_there():
    rng = random.Random(9)
    factor = random_factor(rng, trsm.LOWER, 1)
    rhs = random_rhs(rng, 1)
    rhs[7][0] = PLUS_INF
    events = run_tile(trsm.LOWER, 1, factor, rhs)
    results = results_of(events[:-1])
    assert events[-1] == (trsm.DONE, 0)
    assert all(not fp32.is_infinite(results[r][0]) for r in range(7))
    assert fp32.is_infinite(results[7][0])


def test_quiet_nan_in_rhs_raises_no_flag():
    rng = random.Random(11)
    factor = random_factor(rng, trsm.UPPER, 1)
    rhs = random_rhs(rng, 1)
    rhs[4][3] = 0x7FE00000
    events = run_tile(trsm.UPPER, 1, factor, rhs)
    results = results_of(events[:-1])
    assert events[-1] == (trsm.DONE, 0)
    assert [results[r][3] == fp32.CANONICAL_NAN for r in range(8)] == [True] * 5 + [False] * 3


# SIGNALLING NANS

def run_with_status(shape, nb, factor, rhs):
    beats = [trsm.config_beat(shape, nb)] + trsm.factor_packet(shape, nb, factor)
    beats += trsm.rhs_packet(rhs)
    beats.append(trsm.pack_beat(trsm.STATUS_REQ, [0] * 4))
    events = trsm.run(beats)
    return [kind for kind, _ in events if kind != trsm.BEAT], status_words(events)


def test_signalling_nan_in_rhs_raises_invalid():
    rng = random.Random(12)
    factor = random_factor(rng, trsm.LOWER, 1)
    rhs = random_rhs(rng, 1)
    rhs[2][12] = 0x7F812345
    events = run_tile(trsm.LOWER, 1, factor, rhs)
    results = results_of(events[:-1])
    assert events[-1] == (trsm.DONE_ERROR, 0)
    assert [results[r][12] == fp32.CANONICAL_NAN for r in range(8)] == [False] * 2 + [True] * 6
    done, words = run_with_status(trsm.LOWER, 1, factor, rhs)
    assert done == [trsm.DONE_ERROR]
    assert words[0] == trsm.INVALID and words[3] == 0


@pytest.mark.parametrize("shape", [trsm.LOWER, trsm.UPPER])
def test_signalling_nan_as_initial_addend_raises_invalid(shape):
    rng = random.Random(14)
    factor = random_factor(rng, shape, 2)
    rhs = random_rhs(rng, 2)
    second = 8 if shape == trsm.LOWER else 0
    rhs[second + 3][5] = 0xFF812345
    done, words = run_with_status(shape, 2, factor, rhs)
    assert done == [trsm.DONE_ERROR]
    assert words[0] == trsm.INVALID and words[3] == 0


def test_signalling_nan_in_off_diagonal_block_raises_invalid():
    rng = random.Random(16)
    factor = random_factor(rng, trsm.UPPER, 2)
    factor[2][9] = 0x7F812345
    done, words = run_with_status(trsm.UPPER, 2, factor, random_rhs(rng, 2))
    assert done == [trsm.DONE_ERROR]
    assert words[0] == trsm.INVALID and words[3] == 0


@pytest.mark.parametrize("row, column", [(2, 2), (5, 1)])
def test_signalling_nan_in_diagonal_block_raises_factor_invalid(row, column):
    rng = random.Random(18)
    factor = random_factor(rng, trsm.LOWER, 1)
    factor[row][column] = 0xFF812345
    beats = [trsm.config_beat(trsm.LOWER, 1)] + trsm.factor_packet(trsm.LOWER, 1, factor)
    beats += trsm.rhs_packet(random_rhs(rng, 1)) * 2
    beats.append(trsm.pack_beat(trsm.STATUS_REQ, [0] * 4))
    events = trsm.run(beats)
    assert [kind for kind, _ in events if kind != trsm.BEAT] == [trsm.DONE_ERROR] * 2
    words = status_words(events)
    assert words[0] == trsm.INVALID and words[3] == trsm.INVALID


@pytest.mark.parametrize("word", [0x7F812345, 0x7FC12345])
def test_nan_outside_triangle_or_quiet_raises_nothing(word):
    rng = random.Random(20)
    factor = random_factor(rng, trsm.LOWER, 1)
    if word == 0x7F812345:
        factor[1][6] = word
    else:
        factor[5][1] = word
    done, words = run_with_status(trsm.LOWER, 1, factor, random_rhs(rng, 1))
    assert done == [trsm.DONE]
    assert words[0] == 0 and words[3] == 0


# FLAGS AND ERRORS

def test_zero_pivot_reaches_every_tile():
    rng = random.Random(13)
    factor = random_factor(rng, trsm.LOWER, 1)
    factor[3][3] = fp32.from_float(2.0 ** 127)
    beats = [trsm.config_beat(trsm.LOWER, 1)] + trsm.factor_packet(trsm.LOWER, 1, factor)
    beats += trsm.rhs_packet(random_rhs(rng, 1)) * 2
    beats.append(trsm.pack_beat(trsm.STATUS_REQ, [0] * 4))
    events = trsm.run(beats)
    assert [kind for kind, _ in events if kind != trsm.BEAT] == [trsm.DONE_ERROR] * 2
    words = status_words(events)
    assert words[0] == trsm.ZERO_PIVOT and words[3] == trsm.ZERO_PIVOT


def test_double_error_in_rhs_flags_only_its_tile():
    rng = random.Random(15)
    factor = random_factor(rng, trsm.LOWER, 1)
    damaged = trsm.rhs_packet(random_rhs(rng, 1))
    damaged[5] ^= 0b11 << 40
    beats = [trsm.config_beat(trsm.LOWER, 1)] + trsm.factor_packet(trsm.LOWER, 1, factor)
    beats += damaged + trsm.rhs_packet(random_rhs(rng, 1))
    events = trsm.run(beats)
    assert [kind for kind, _ in events if kind != trsm.BEAT] == [trsm.DONE_ERROR, trsm.DONE]


def test_single_errors_are_corrected_everywhere():
    rng = random.Random(17)
    factor = random_factor(rng, trsm.UPPER, 2)
    rhs = random_rhs(rng, 2)
    clean = run_tile(trsm.UPPER, 2, factor, rhs)

    beats = [trsm.config_beat(trsm.UPPER, 2) ^ 1 << 40]
    factor_beats = trsm.factor_packet(trsm.UPPER, 2, factor)
    for index in range(0, len(factor_beats), 5):
        factor_beats[index] ^= 1 << rng.randrange(156)
    rhs_beats = trsm.rhs_packet(rhs)
    for index in range(0, len(rhs_beats), 3):
        rhs_beats[index] ^= 1 << rng.randrange(156)
    events = trsm.run(beats + factor_beats + rhs_beats + [trsm.pack_beat(trsm.STATUS_REQ, [0] * 4)])

    assert events[:-1] == clean
    assert status_words(events)[0] == trsm.CORRECTED


def test_injected_double_error_reaches_later_block_row():
    rng = random.Random(19)
    factor = random_factor(rng, trsm.LOWER, 2)
    rhs = random_rhs(rng, 2)
    clean = results_of(run_tile(trsm.LOWER, 2, factor, rhs)[:-1])

    row, pass_index, word = 5, 1, 2
    events = run_tile(trsm.LOWER, 2, factor, rhs, injection=(0x00600000, 0, 4 * row + pass_index, word))
    damaged = results_of(events[:-1])
    column = pass_index + 4 * word

    assert events[-1] == (trsm.DONE_ERROR, 0)
    assert damaged[row][column] == clean[row][column] ^ 0x00600000
    changed = {(r, c) for r in range(16) for c in range(16) if damaged[r][c] != clean[r][c]}
    assert (row, column) in changed
    assert all(c == column and (r == row or r >= 8) for r, c in changed)
    assert len(changed) > 1


def test_injected_single_error_is_corrected():
    rng = random.Random(21)
    factor = random_factor(rng, trsm.LOWER, 2)
    rhs = random_rhs(rng, 2)
    clean = run_tile(trsm.LOWER, 2, factor, rhs)
    events = run_tile(trsm.LOWER, 2, factor, rhs, injection=(0, 0b100, 4 * 3 + 2, 1))
    assert events == clean


def test_garbage_outside_triangle_is_never_read():
    rng = random.Random(23)
    factor = random_factor(rng, trsm.LOWER, 1)
    rhs = random_rhs(rng, 1)
    clean = run_tile(trsm.LOWER, 1, factor, rhs)
    for r in range(8):
        for k in range(r + 1, 8):
            factor[r][k] = PLUS_INF
    beats = [trsm.config_beat(trsm.LOWER, 1)] + trsm.factor_packet(trsm.LOWER, 1, factor)
    beats[1 + 2 * 7] ^= 0b11 << 128
    assert trsm.run(beats + trsm.rhs_packet(rhs)) == clean


# PROTOCOL

def test_status_after_reset():
    events = trsm.run([trsm.pack_beat(trsm.STATUS_REQ, [0] * 4)])
    assert len(events) == 1
    assert status_words(events) == [0, 0, 0, 0]


def test_unexpected_and_early_beats_are_dropped():
    beats = [trsm.pack_beat(kind, [1, 2, 3, 4]) for kind in (0x0, 0x2, 0x3, 0x8, 0xF)]
    events = trsm.run(beats + [trsm.pack_beat(trsm.STATUS_REQ, [0] * 4)])
    assert len(events) == 1
    assert status_words(events)[0] == trsm.PROTOCOL


def test_discarded_config_keeps_fields():
    beats = [trsm.config_beat(trsm.UPPER, 3), trsm.config_beat(trsm.LOWER, 0),
             trsm.config_beat(trsm.LOWER, 2) ^ 0b11 << 60,
             trsm.pack_beat(trsm.STATUS_REQ, [0] * 4)]
    events = trsm.run(beats)
    assert events[:2] == [(trsm.DONE_ERROR, 0)] * 2
    words = status_words(events)
    assert words[0] == trsm.PROTOCOL | trsm.UNCORRECTABLE
    assert words[2] == trsm.UPPER | 3 << 1


def test_rhs_without_factor_is_dropped_whole():
    rng = random.Random(25)
    beats = [trsm.config_beat(trsm.LOWER, 1)] + trsm.rhs_packet(random_rhs(rng, 1))
    beats.append(trsm.pack_beat(trsm.STATUS_REQ, [0] * 4))
    events = trsm.run(beats)
    assert events[0] == (trsm.DONE_ERROR, 0)
    words = status_words(events)
    assert words[0] == trsm.PROTOCOL and words[2] == 1 << 1 | 1 << 4


def test_foreign_beat_inside_tile_is_dropped():
    rng = random.Random(27)
    factor = random_factor(rng, trsm.LOWER, 1)
    rhs = random_rhs(rng, 1)
    clean = run_tile(trsm.LOWER, 1, factor, rhs)

    beats = [trsm.config_beat(trsm.LOWER, 1)] + trsm.factor_packet(trsm.LOWER, 1, factor)
    tile = trsm.rhs_packet(rhs)
    tile.insert(10, trsm.config_beat(trsm.UPPER, 1))
    events = trsm.run(beats + tile + [trsm.pack_beat(trsm.STATUS_REQ, [0] * 4)])
    assert events[:-1] == clean
    assert status_words(events)[0] == trsm.PROTOCOL


# TILE COUNTS

def test_counts_take_tiles_and_refused_packets():
    rng = random.Random(29)
    corrected = trsm.rhs_packet(random_rhs(rng, 1))
    corrected[3] ^= 1 << 7
    damaged = trsm.rhs_packet(random_rhs(rng, 1))
    damaged[9] ^= 0b101 << 64
    beats = [trsm.config_beat(trsm.LOWER, 1)] + trsm.rhs_packet(random_rhs(rng, 1))
    beats += trsm.factor_packet(trsm.LOWER, 1, random_factor(rng, trsm.LOWER, 1))
    beats += corrected + damaged + [trsm.config_beat(trsm.LOWER, 0)]
    events = trsm.run(beats + [trsm.pack_beat(trsm.STATUS_REQ, [0] * 4)])
    assert [kind for kind, _ in events if kind != trsm.BEAT] == [
        trsm.DONE_ERROR, trsm.DONE, trsm.DONE_ERROR, trsm.DONE_ERROR]
    assert status_words(events)[1] == 3 << 16 | 1


def test_corrected_factor_counts_every_tile():
    rng = random.Random(31)
    factor = trsm.factor_packet(trsm.UPPER, 1, random_factor(rng, trsm.UPPER, 1))
    factor[0] ^= 1 << 2
    beats = [trsm.config_beat(trsm.UPPER, 1)] + factor
    beats += trsm.rhs_packet(random_rhs(rng, 1)) * 2
    events = trsm.run(beats + [trsm.pack_beat(trsm.STATUS_REQ, [0] * 4)])
    assert status_words(events)[1] == 2


def test_counts_stop_at_limit_until_cleared():
    rng = random.Random(33)
    model = trsm.TrsmTile()
    for beat in [trsm.config_beat(trsm.LOWER, 1)] + trsm.factor_packet(
            trsm.LOWER, 1, random_factor(rng, trsm.LOWER, 1)):
        model.push(beat)
    model.corrected_count = model.error_count = trsm.COUNT_LIMIT - 1
    tile = trsm.rhs_packet(random_rhs(rng, 1))
    tile[0] ^= 1 << 5
    tile[4] ^= 0b11 << 96
    status = trsm.pack_beat(trsm.STATUS_REQ, [0] * 4)

    for beat in tile * 2 + [status]:
        model.push(beat)
    assert status_words(model.events)[1] == 0xFFFFFFFF

    # The STATUS beat cleared both counts.
    model.push(trsm.config_beat(trsm.LOWER, 0))
    model.push(status)
    assert status_words(model.events)[1] == 1 << 16

    model.corrected_count = model.error_count = trsm.COUNT_LIMIT
    model.push(trsm.config_beat(trsm.LOWER, 1))
    model.push(status)
    assert status_words(model.events)[1] == 0


# COUNT SPANS
# Each STATUS beat returns both counts to zero once its words are taken.

STATUS = trsm.pack_beat(trsm.STATUS_REQ, [0] * 4)


def loaded_model(rng, shape=trsm.LOWER, factor_errors=()):
    model = trsm.TrsmTile()
    factor = trsm.factor_packet(shape, 1, random_factor(rng, shape, 1))
    for index, mask in factor_errors:
        factor[index] ^= mask
    for beat in [trsm.config_beat(shape, 1)] + factor:
        model.push(beat)
    return model


def tile_beats(rng, single=False, double=False):
    beats = trsm.rhs_packet(random_rhs(rng, 1))
    if single:
        beats[2] ^= 1 << 11
    if double:
        beats[6] ^= 0b11 << 40
    return beats


def push_all(model, beats):
    for beat in beats:
        model.push(beat)


def all_status_words(events):
    found = []
    for kind, beat in events:
        beat_type, words, _ = trsm.unpack_beat(beat)
        if kind == trsm.BEAT and beat_type == trsm.STATUS:
            found.append(words)
    return found


def test_status_beat_clears_both_counts():
    rng = random.Random(35)
    model = loaded_model(rng)
    push_all(model, tile_beats(rng, single=True) + tile_beats(rng, double=True) + [STATUS])
    assert status_words(model.events)[1] == 1 << 16 | 1
    assert model.corrected_count == 0 and model.error_count == 0
    model.push(STATUS)
    assert status_words(model.events)[1] == 0
    push_all(model, tile_beats(rng, single=True) + [STATUS])
    assert status_words(model.events)[1] == 1


def test_three_requests_cover_their_own_spans():
    rng = random.Random(37)
    model = loaded_model(rng)
    push_all(model, [STATUS] + tile_beats(rng, double=True) + [STATUS])
    push_all(model, tile_beats(rng, single=True) + tile_beats(rng, double=True) + [STATUS])
    push_all(model, [trsm.config_beat(trsm.LOWER, 0), STATUS])
    assert [words[1] for words in all_status_words(model.events)] == [0, 1 << 16, 1 << 16 | 1, 1 << 16]


def test_valid_config_between_requests_clears_the_span():
    rng = random.Random(39)
    model = loaded_model(rng)
    push_all(model, [STATUS] + tile_beats(rng, single=True, double=True))
    push_all(model, [trsm.config_beat(trsm.LOWER, 1)] + tile_beats(rng) + [STATUS])
    assert [words[1] for words in all_status_words(model.events)] == [0, 1 << 16]


def test_union_and_factor_flags_run_on_across_requests():
    rng = random.Random(41)
    model = loaded_model(rng, factor_errors=[(0, 1 << 3)])
    push_all(model, tile_beats(rng, double=True) + [STATUS] + tile_beats(rng) + [STATUS])
    first, second = all_status_words(model.events)
    assert first[0] == second[0] == trsm.CORRECTED | trsm.UNCORRECTABLE
    assert first[3] == second[3] == trsm.CORRECTED
    assert first[1] == 1 << 16 | 1
    assert second[1] == 1


def test_status_request_inside_a_dropped_packet_is_a_dropped_beat():
    rng = random.Random(43)
    model = trsm.TrsmTile()
    packet = trsm.rhs_packet(random_rhs(rng, 1))
    packet.insert(9, STATUS)
    push_all(model, [trsm.config_beat(trsm.LOWER, 1)] + packet)
    assert model.events == [(trsm.DONE_ERROR, 0)]
    model.push(STATUS)
    words = status_words(model.events)
    assert words[1] == 1 << 16
    assert words[0] == trsm.PROTOCOL


def test_reset_between_requests_clears_the_counts():
    rng = random.Random(45)
    model = loaded_model(rng)
    push_all(model, [STATUS] + tile_beats(rng, single=True, double=True))
    model.reset()
    model.push(STATUS)
    assert model.events == [(trsm.BEAT, trsm.pack_beat(trsm.STATUS, [0, 0, 0, 0]))]

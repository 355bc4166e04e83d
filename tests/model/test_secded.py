import random

import pytest

import secded


def sample_words():
    rng = random.Random(29)
    words = [0, 0xFFFFFFFF, 0xAAAAAAAA, 0x55555555, 0x7FC00000, 0x3F800000]
    words += [1 << i for i in range(32)]
    words += [rng.getrandbits(32) for _ in range(40)]
    return words


def codeword(data):
    return secded.encode(data) << 32 | data


def split(pattern):
    return pattern & 0xFFFFFFFF, pattern >> 32


def test_columns():
    assert secded.COLUMNS[:8] == [3, 5, 6, 7, 9, 10, 11, 12]
    assert secded.COLUMNS[-6:] == [33, 34, 35, 36, 37, 38]
    assert len(set(secded.COLUMNS)) == 32


def test_check_bits_follow_columns():
    for data in sample_words():
        check = secded.encode(data)
        for j in range(6):
            covered = [i for i in range(32) if secded.COLUMNS[i] >> j & 1]
            assert check >> j & 1 == sum(data >> i & 1 for i in covered) % 2
        assert bin(data).count("1") % 2 == bin(check).count("1") % 2


@pytest.mark.parametrize("data", sample_words())
def test_clean_word(data):
    assert secded.decode(data, secded.encode(data)) == (data, False, False)


@pytest.mark.parametrize("data", sample_words())
def test_every_single_error_is_corrected(data):
    for position in range(39):
        received = split(codeword(data) ^ 1 << position)
        assert secded.decode(*received) == (data, True, False), position


@pytest.mark.parametrize("data", sample_words())
def test_every_double_error_is_detected(data):
    for first in range(39):
        for second in range(first + 1, 39):
            received = split(codeword(data) ^ 1 << first ^ 1 << second)
            assert secded.decode(*received) == (received[0], False, True), (first, second)


def test_syndrome_beyond_columns_is_uncorrectable():
    # Data bit 31 (column 38) with check bits 0 and 3 gives syndrome 47.
    data = 0x12345678 ^ 1 << 31
    check = secded.encode(0x12345678) ^ 0b1001
    assert secded.decode(data, check) == (data, False, True)

# Data bit i has the (i+1)-th smallest 6-bit column with two or more bits set.
COLUMNS = [value for value in range(3, 64) if bin(value).count("1") >= 2][:32]


def parity(value):
    """Return the XOR of all bits of a non-negative integer."""
    return bin(value).count("1") & 1


def encode(data):
    """Return the 7-bit check field of a 32-bit data word.

    Check bit j (0 to 5) is the XOR of the data bits whose column has bit j
    set, and bit 6 is the XOR of all data bits and check bits 0 to 5.
    """
    check = 0
    for j in range(6):
        bit = 0
        for i, column in enumerate(COLUMNS):
            if column >> j & 1:
                bit ^= data >> i & 1
        check |= bit << j
    return check | (parity(data) ^ parity(check)) << 6


def decode(data, check):
    """Return (corrected_data, single, double) for a received word and check.

    single is set when one bit was wrong and has been corrected (a data bit is
    inverted, a wrong check bit leaves the data unchanged). double is set for
    an uncorrectable word, whose data is then returned as received.
    """
    syndrome = (check ^ encode(data)) & 0x3F
    overall = parity(data) ^ parity(check & 0x7F)

    if not overall:
        return data, False, syndrome != 0
    if syndrome & (syndrome - 1) == 0:
        return data, True, False
    if syndrome in COLUMNS:
        return data ^ 1 << COLUMNS.index(syndrome), True, False
    return data, False, True

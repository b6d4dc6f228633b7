"""Bit-exact model of the beam MAC (bethel_beam_mac).

Elements are 12-bit two's complement integers (I, Q). Coefficients are 16-bit
two's complement integers (I, Q) standing for value / 2^15, stored at word
e*8+b of the beam matrix. Each beam sums x_e * c(e,b) exactly over the 32
elements, then divides by 2^shift with round half to even and saturates I and
Q separately to 20 bits.
"""

ELEMENTS = 32
BEAMS = 8
ELEMENT_BITS = 12
COEFF_BITS = 16
ACC_BITS = 34
BEAM_BITS = 20
BEAM_MAX = (1 << (BEAM_BITS - 1)) - 1
BEAM_MIN = -(1 << (BEAM_BITS - 1))


def signed(value, bits):
    """Interpret the low bits of value as a two's complement number."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_even(value, shift):
    """Return value / 2^shift rounded to the nearest integer, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits=BEAM_BITS):
    """Clamp value to the signed range of bits."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def accumulate(elements, coefficients):
    """Return the 8 exact complex sums acc(b) = sum_e x_e * c(e,b) as (I, Q) pairs."""
    sums = []
    for b in range(BEAMS):
        total_i = 0
        total_q = 0
        for e in range(ELEMENTS):
            x_i, x_q = elements[e]
            c_i, c_q = coefficients[e * BEAMS + b]
            total_i += x_i * c_i - x_q * c_q
            total_q += x_i * c_q + x_q * c_i
        sums.append((total_i, total_q))
    return sums


def beams(elements, coefficients, shift):
    """Return the 8 beam samples (I, Q) of one snapshot.

    elements: 32 (I, Q) integer pairs, coefficients: 256 (I, Q) integer pairs
    indexed e*8+b, shift: 0..15. The LSB of a beam sample weighs 2^(shift-15)
    element LSBs.
    """
    result = []
    for total_i, total_q in accumulate(elements, coefficients):
        result.append((saturate(round_half_even(total_i, shift)),
                       saturate(round_half_even(total_q, shift))))
    return result


def pack_element(i, q):
    """Return the 24-bit element field {I[11:0], Q[11:0]}."""
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def unpack_element(field):
    """Return (I, Q) from a 24-bit element field."""
    return signed(field >> 12, 12), signed(field, 12)


def pack_beat(elements):
    """Return the 96-bit beat carrying 4 elements, element m in bits [24m+23:24m]."""
    data = 0
    for m, (i, q) in enumerate(elements):
        data |= pack_element(i, q) << (24 * m)
    return data


def snapshot_beats(elements):
    """Return the 8 beats of a 32-element snapshot, beat k carrying elements 4k..4k+3."""
    return [pack_beat(elements[4 * k:4 * k + 4]) for k in range(8)]


def buffer_words(elements):
    """Return the 16 buffer words of a snapshot, word w = {element 2w+1, element 2w}."""
    return [pack_element(*elements[2 * w]) | (pack_element(*elements[2 * w + 1]) << 24)
            for w in range(16)]


def pack_coefficient(i, q):
    """Return the 32-bit beam-matrix word {I[15:0], Q[15:0]}."""
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_coefficient(word):
    """Return (I, Q) from a 32-bit beam-matrix word."""
    return signed(word >> 16, 16), signed(word, 16)


def pack_beam_data(samples):
    """Return the 320-bit beam_data bus, beam b at [40b+39:40b] as {I[19:0], Q[19:0]}."""
    data = 0
    for b, (i, q) in enumerate(samples):
        data |= (((i & 0xFFFFF) << 20) | (q & 0xFFFFF)) << (40 * b)
    return data


def unpack_beam_data(data):
    """Return the 8 (I, Q) beam samples of a 320-bit beam_data bus."""
    return [(signed(data >> (40 * b + 20), 20), signed(data >> (40 * b), 20))
            for b in range(BEAMS)]

"""Bit-exact model of one rotator pipeline of the QR update.

Lanes are 26-bit two's complement integers and wrap like the RTL. A pass
takes one slot (two X/Y pairs A and B) through the quarter-turn input
register, sixteen micro-rotations and the two gain-correction stages.
"""

LANE_BITS = 26
MICRO_ROTATIONS = 16
PASS_CYCLES = 20

# quarter-turn decisions of the input register
QUARTER_NONE = 0
QUARTER_CLOCKWISE = 1
QUARTER_COUNTER = 2


def wrap(value, bits=LANE_BITS):
    """Reduce an integer to a signed two's complement value of the given width."""
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def invert(value):
    """One's complement negation used by the quarter-turn (-value - 1)."""
    return wrap(~value)


def quarter_decision(x, y):
    """Quarter-turn decision of a vectoring slot from pair A."""
    if x >= 0:
        return QUARTER_NONE
    if y >= 0:
        return QUARTER_CLOCKWISE
    return QUARTER_COUNTER


def quarter_turn(decision, x, y):
    """Apply a stored quarter-turn decision to one X/Y pair."""
    if decision == QUARTER_CLOCKWISE:
        return y, invert(x)
    if decision == QUARTER_COUNTER:
        return invert(y), x
    return x, y


def micro_rotation(shift, clockwise, x, y):
    """One micro-rotation with truncating arithmetic shifts, as one RTL stage."""
    if clockwise:
        return wrap(x + (y >> shift)), wrap(y - (x >> shift))
    return wrap(x - (y >> shift)), wrap(y + (x >> shift))


def gain_correction(value):
    """Multiply by 1/K16 as (1 + 2^-2 - 2^-6) then (2^-1 - 2^-7 - 2^-12 + 2^-17).

    The first stage is held in 27 bits so that it cannot wrap, the second
    stage is truncated back to the lane width.
    """
    partial = wrap(value + (value >> 2) - (value >> 6), LANE_BITS + 1)
    return wrap((partial >> 1) - (partial >> 7) - (partial >> 12) + (partial >> 17))


def gain_factor():
    """Value of the gain-correction product as a float (for the documents)."""
    return (1 + 2 ** -2 - 2 ** -6) * (2 ** -1 - 2 ** -7 - 2 ** -12 + 2 ** -17)


def cordic_gain():
    """K16, the gain of sixteen micro-rotations, as a float."""
    gain = 1.0
    for shift in range(MICRO_ROTATIONS):
        gain *= (1 + 2.0 ** (-2 * shift)) ** 0.5
    return gain


class Rotator:
    """One rotator pipeline with its stored directions and quarter-turn decision.

    Slots pass in order, so the state left by a vectoring slot applies to every
    rotation slot that follows it until the next vectoring slot.
    """

    def __init__(self):
        self.quarter = QUARTER_NONE
        self.directions = [True] * MICRO_ROTATIONS

    def run(self, vectoring, xa, ya, xb, yb):
        """Pass one slot and return (xa, ya, xb, yb) after gain correction.

        A vectoring slot drives ya towards zero and stores its decisions,
        a rotation slot (vectoring false) reuses the stored ones.
        """
        xa, ya, xb, yb = (wrap(v) for v in (xa, ya, xb, yb))
        if vectoring:
            self.quarter = quarter_decision(xa, ya)
        xa, ya = quarter_turn(self.quarter, xa, ya)
        xb, yb = quarter_turn(self.quarter, xb, yb)

        for shift in range(MICRO_ROTATIONS):
            if vectoring:
                self.directions[shift] = ya >= 0
            clockwise = self.directions[shift]
            xa, ya = micro_rotation(shift, clockwise, xa, ya)
            xb, yb = micro_rotation(shift, clockwise, xb, yb)

        return tuple(gain_correction(v) for v in (xa, ya, xb, yb))

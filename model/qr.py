"""Bit-exact model of the QR update: fold, forgetting, bands, discard and publication.

The factor is held as a list of 36 (real, imag) pairs indexed by the working
factor address of entry (i, j), j >= i. Beam samples are (I, Q) pairs of
20-bit integers as the beam MAC delivers them.
"""

from model.cordic import Rotator, wrap

ROWS = 8
ENTRIES = 36
BEAM_BITS = 20
FACTOR_BITS = 24
INPUT_SHIFT = 2
PERIOD_CYCLES = 1024

# cycles from a beam_valid that band 0 accepts to the first cycle in which it
# accepts another (30 + 43 * last row of band 0, one less for row 7)
BAND0_CYCLES = {1: 330, 2: 159, 3: 116}

# cycles from the accepting beam_valid to the last write of the fold (address
# 35, also the last publication write) and to publish_done
FOLD_CYCLES = 352
PUBLISH_DONE_CYCLES = 353

# the copy tick on the period timer; a copy discards beams for COPY_CYCLES
# cycles after its tick and its publish_done comes COPY_DONE_CYCLES after it
COPY_AT = 640
COPY_CYCLES = 36
COPY_DONE_CYCLES = 41

# rows of each band for ROTATORS = 1, 2, 3 (first, last)
BANDS = {
    1: ((0, 7),),
    2: ((0, 3), (4, 7)),
    3: ((0, 2), (3, 5), (6, 7)),
}


def address(row, column):
    """Working factor address of entry (row, column), column >= row."""
    return row * ROWS - row * (row - 1) // 2 + (column - row)


def saturate(value, bits):
    """Clamp to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def pack_word(real, imag):
    """64-bit factor word {16'b0, real[23:0], imag[23:0]}."""
    mask = (1 << FACTOR_BITS) - 1
    return ((real & mask) << FACTOR_BITS) | (imag & mask)


def unpack_word(word):
    """(real, imag) of a 64-bit factor word."""
    real = wrap(word >> FACTOR_BITS, FACTOR_BITS)
    imag = wrap(word, FACTOR_BITS)
    return real, imag


def empty_factor():
    """The cleared factor, as after enable."""
    return [(0, 0)] * ENTRIES


def forget(value, k):
    """One component after forgetting, r - (r >>> k)."""
    return value - (value >> k)


def beam_to_lane(i_part, q_part):
    """conj(beam) scaled into the lanes: (I >>> 2, sat20(-Q) >>> 2)."""
    return i_part >> INPUT_SHIFT, saturate(-q_part, BEAM_BITS) >> INPUT_SHIFT


def phase_pass(rotator, row, x):
    """Turn x[row] real and rotate x[row+1..7] by the same angle, in place."""
    first = True
    index = row
    while index < ROWS:
        partner = index + 1
        xb, yb = x[partner] if partner < ROWS else (0, 0)
        xa, ya = x[index]
        out = rotator.run(first, xa, ya, xb, yb)
        x[index] = (out[0], out[1])
        if partner < ROWS:
            x[partner] = (out[2], out[3])
        index += 2
        first = False


def givens_pass(rotator, row, x, factor, k):
    """Forget row `row`, rotate it against x and write it back, in place.

    The diagonal slot vectors (r_ii, |x_i|). Each later slot rotates the real
    pair (Re r_ij, Re x_j) as pair A and the imaginary pair as pair B.
    """
    diagonal = factor[address(row, row)][0]
    out = rotator.run(True, forget(diagonal, k), x[row][0], 0, 0)
    factor[address(row, row)] = (saturate(out[0], FACTOR_BITS), 0)
    for column in range(row + 1, ROWS):
        real, imag = factor[address(row, column)]
        xa = forget(real, k)
        xb = forget(imag, k)
        out = rotator.run(False, xa, x[column][0], xb, x[column][1])
        factor[address(row, column)] = (saturate(out[0], FACTOR_BITS),
                                        saturate(out[2], FACTOR_BITS))
        x[column] = (out[1], out[3])


def fold(factor, beams, k, trace=None):
    """Fold one beam snapshot into the factor and return the new factor.

    factor: 36 (real, imag) pairs by address. beams: 8 (I, Q) beam samples.
    k: forgetting exponent, 4 to 10. The input list is not changed. If trace
    is a list, every rotator slot is appended to it as
    (vectoring, inputs, outputs) for the unit benches.
    """
    new = list(factor)
    x = [beam_to_lane(i_part, q_part) for i_part, q_part in beams]
    rotator = Rotator()
    if trace is not None:
        run = rotator.run

        def traced(vectoring, xa, ya, xb, yb):
            out = run(vectoring, xa, ya, xb, yb)
            trace.append((vectoring, (xa, ya, xb, yb), out))
            return out

        rotator.run = traced
    for row in range(ROWS):
        phase_pass(rotator, row, x)
        givens_pass(rotator, row, x, new, k)
    return new


def write_order():
    """Addresses in the order a fold writes them back (row by row, column order)."""
    return [address(row, column) for row in range(ROWS) for column in range(row, ROWS)]


def band_rows(rotators):
    """(first, last) row of each band."""
    return BANDS[rotators]


def qualifies(rotators, slot):
    """True when a fold from this beam_tag slot may publish as it writes."""
    del rotators
    return slot in (1, 2)


class Snapshots:
    """Snapshot-level rules of the QR update: discard and publication.

    Call beam(cycle, parity, slot) for every beam_valid, in order, with the
    cycle of the beam_valid pulse on the period timer, then finish(end). beam
    returns (accepted, publishes). A fold is discarded when band 0 still holds
    an earlier fold, which takes band0_cycles(rotators) cycles from its
    beam_valid, or while the factor is being copied. A fold publishes as it
    writes when its slot qualifies and no fold has published so in the same
    report period, where two folds are in the same period when their parities
    match and their beam_valid pulses lie less than PERIOD_CYCLES apart. The
    hold times are exact while accepted beams come at least 176 (two bands) or
    135 (three bands) cycles apart, so that no band waits for the next one; the
    MAC's 256-cycle slots always satisfy this.

    A fold that completes without publishing leaves the factor unpublished.
    At the copy tick, count COPY_AT of every period, an unpublished factor is
    copied into the published factor when no fold is at work (no accepted
    beam_valid in the FOLD_CYCLES + 1 cycles up to the tick) and no beam_valid
    comes at the tick. copies lists (tick, folds) for each copy, folds being the
    number of accepted folds that it publishes.
    """

    def __init__(self, rotators):
        self.rotators = rotators
        self.band0_free = None
        self.published_cycle = None
        self.published_parity = 0
        self.accepted = []
        self.unpublished = False
        self.next_tick = COPY_AT
        self.copy_end = None
        self.copies = []
        self.folds = 0

    def _ticks(self, cycle, beam_here):
        """Run the copy ticks up to the cycle, the tick at the cycle itself included."""
        while self.next_tick <= cycle:
            tick = self.next_tick
            self.next_tick += PERIOD_CYCLES
            for valid_at, publishes in self.accepted:
                if valid_at + FOLD_CYCLES < tick:
                    self.unpublished = not publishes
            self.accepted = [(v, p) for v, p in self.accepted if v + FOLD_CYCLES >= tick]
            if not self.unpublished or self.accepted or (beam_here and tick == cycle):
                continue
            self.copies.append((tick, self.folds))
            self.unpublished = False
            self.copy_end = tick + COPY_CYCLES

    def beam(self, cycle, parity, slot):
        """Apply the rules to one beam_valid and return (accepted, publishes)."""
        self._ticks(cycle, True)
        if self.band0_free is not None and cycle < self.band0_free:
            return False, False
        if self.copy_end is not None and cycle <= self.copy_end:
            return False, False
        self.band0_free = cycle + band0_cycles(self.rotators)
        already = (self.published_cycle is not None
                   and cycle - self.published_cycle < PERIOD_CYCLES
                   and parity == self.published_parity)
        publishes = qualifies(self.rotators, slot) and not already
        if publishes:
            self.published_cycle = cycle
            self.published_parity = parity
        self.accepted.append((cycle, publishes))
        self.folds += 1
        return True, publishes

    def finish(self, end):
        """Run the copy ticks up to the end cycle, with no more beams."""
        self._ticks(end, False)


def band0_cycles(rotators):
    """Cycles for which band 0 holds a fold, from its beam_valid."""
    return BAND0_CYCLES[rotators]

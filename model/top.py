"""Transaction-level model of one bethel_doa instance over one enable period.

The unit models do the work: model.control (with model.stream) decides which
snapshots the buffer stores and when the beam MAC takes them, model.beam
beamforms them, model.qr folds and publishes, and model.fit refreshes the
subspace and picks the angles. This module only joins them by the period
schedule.

Cycles are ck_core cycles counted from the first active cycle (timer 0). A beat
given for cycle c is on the west port in cycle c, as in model.stream.
"""

from model import beam
from model import control
from model import fit
from model import qr


ROTATORS = 2

class Config:
    """Run copy of the configuration registers (values as written on the ring)."""

    def __init__(self, forget=8, shift=0, weight0=0x8000, weight1=0x8000, index0=32, index1=96):
        self.forget = forget
        self.shift = shift
        self.weight0 = weight0
        self.weight1 = weight1
        self.index0 = index0
        self.index1 = index1

    @classmethod
    def from_registers(cls, forget, beam_shift, weights, indices):
        """Build from the FORGET, BEAM_SHIFT, WEIGHTS and INDICES register words."""
        return cls(forget & 0xF, beam_shift & 0xF, weights & 0xFFFF, (weights >> 16) & 0xFFFF,
                   indices & 0x7F, (indices >> 8) & 0x7F)


class Report:
    """One report as loaded at timer 896, without its sequence number."""

    def __init__(self, angle0, angle1, flags):
        self.angle0 = angle0 & 0xFFFF
        self.angle1 = angle1 & 0xFFFF
        self.flags = flags & 0xF

    def word(self, sequence=0):
        """rpt_data: {20'b0, flags, sequence, angle1, angle0}."""
        return (self.flags << 40) | ((sequence & 0xFF) << 32) | (self.angle1 << 16) | self.angle0

    def __repr__(self):
        return "Report(%04x, %04x, %x)" % (self.angle0, self.angle1, self.flags)


def snapshot_elements(beats):
    """The 32 (I, Q) elements of a snapshot from its eight 96-bit beats."""
    elements = []
    for data in beats:
        for m in range(4):
            elements.append(beam.unpack_element(data >> (24 * m)))
    return elements


def intake(beats, cycles):
    """Snapshots that the MAC takes from the buffer, and the drop count.

    beats: (cycle, sop, data) at the west port. Returns (taken, drops), where
    taken lists (slot start cycle, beam_tag, beam_valid cycle, elements) in order.
    """
    run = control.simulate(beats, end=cycles)
    taken = []
    for index, tick, tag, valid_at in run["processed"]:
        elements = snapshot_elements(run["snapshots"][index]["beats"])
        taken.append((tick, tag, valid_at, elements))
    return taken, run["drops"]


def reports(config, coefficients, vectors, beats, count, rotators=ROTATORS):
    """Expected reports of one enable period.

    config: Config. coefficients: 256 (I, Q) beam-matrix entries, word e*8+b.
    vectors: 128 steering vectors, each 8 (I, Q) pairs. beats: (cycle, sop,
    data) at the west port, cycles from timer 0. count: reports to return.
    Returns (reports, snapshot drops).
    """
    cycles = count * control.PERIOD_CYCLES
    taken, drops = intake(beats, cycles)

    # beam snapshots with their tags, then the folds in order; a publication is the factor after
    # a publishing fold, or the copy of the factor after the folds so far, with its publish_done cycle
    rules = qr.Snapshots(rotators)
    factor = qr.empty_factor()
    factors = [factor]
    publications = []
    for start, tag, valid_at, elements in taken:
        samples = beam.beams(elements, coefficients, config.shift)
        accepted, publishes = rules.beam(valid_at, tag >> 2, tag & 3)
        if not accepted:
            continue
        factor = qr.fold(factor, samples, config.forget)
        factors.append(factor)
        if publishes:
            publications.append((valid_at + qr.PUBLISH_DONE_CYCLES, list(factor)))
    rules.finish(cycles)
    for tick, folds in rules.copies:
        publications.append((tick + qr.COPY_DONE_CYCLES, list(factors[folds])))
    publications.sort(key=lambda publication: publication[0])

    # one fit per period on the factor published before its start
    state = fit.seed(vectors, config.index0, config.index1)
    published = qr.empty_factor()
    result = []
    used = 0
    for period in range(count):
        fit_at = period * control.PERIOD_CYCLES + control.FIT_START
        fresh = False
        while used < len(publications) and publications[used][0] < fit_at:
            published = publications[used][1]
            used += 1
            fresh = True
        state, angle0, angle1, flags = fit.step(state, published, vectors, config.weight0,
                                                config.weight1, fresh)
        result.append(Report(angle0, angle1, flags))
    return result, drops

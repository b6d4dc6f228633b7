"""Cycle model of the stream pass-through and the snapshot buffer intake.

Cycles are ck_core cycles. A beat presented at the west port in cycle p is
seen by the buffer in cycle p + 1 (the beat cycle) and leaves the east port in
cycle p + 2. The buffer evaluates a beat cycle only while its clock gate is
open, which is from the cycle after the first active cycle on.
"""

PASSTHRU_LATENCY = 2
BEAT_LATENCY = 1
BEATS = 8
MIN_SPACING = 4
SLOTS = 16
WORDS = 16

# port cycle of the last beat to the first cycle with snapshot_ready high
READY_LATENCY = 2

DISCARD = "discard"
IDLE = "idle"
RECEIVE = "receive"


class SnapshotBuffer:
    """Intake rules, slot count and busy flag of bethel_snapshot_buffer.

    Call step() once per beat cycle with the values of that cycle. Register
    values (state, stored, busy) read between calls are those of the cycle about
    to be stepped.

    Drop rules, each adding one to drops:
      * a sop while a snapshot is open (the open snapshot is dropped),
      * a sop that comes while 16 complete snapshots are stored, or less than
        4 cycles after the previous beat (the new snapshot is dropped),
      * a non-sop beat less than 4 cycles after the previous beat of an open
        snapshot (the open snapshot is dropped),
      * the first non-sop beat while no snapshot is open (a stray run, counted
        once; later beats up to the next sop are ignored).
    Beats of a dropped snapshot are ignored up to the next sop. While running is
    low no beat is taken, an open snapshot is abandoned without a count, and
    the stored snapshots are discarded as soon as the MAC holds no slot.
    """

    def __init__(self):
        self.state = DISCARD
        self.beat_count = 0
        self.since = MIN_SPACING
        self.stored = 0
        self.reading = False
        self.pending = 0
        self.drops = 0
        self.slot_of = []
        self.opened_at = None

    @property
    def ready(self):
        """snapshot_ready in the current cycle."""
        return self.stored != 0

    @property
    def busy(self):
        """buffer_busy in the current cycle."""
        return (self.state == RECEIVE or self.pending != 0 or self.stored != 0
                or self.reading)

    def step(self, cycle, running, valid, sop, read=False, pop=False):
        """Advance one beat cycle and return a list of events.

        Events are tuples: ("open", cycle), ("accept", cycle), ("commit", cycle),
        ("drop", cycle, reason), ("clear", cycle, discarded snapshots).
        A committed snapshot is visible (snapshot_ready) from cycle + 1 on.
        """
        events = []
        close = self.since < MIN_SPACING
        full = self.stored == SLOTS
        accept = False
        commit = False
        state_next = self.state
        if not running:
            state_next = DISCARD
        elif valid and sop:
            if self.state == RECEIVE:
                events.append(("drop", cycle, "interrupted"))
            if close or full:
                events.append(("drop", cycle, "spacing" if close else "full"))
                state_next = DISCARD
            else:
                accept = True
                state_next = RECEIVE
                events.append(("open", cycle))
                events.append(("accept", cycle))
        elif valid:
            if self.state == IDLE:
                events.append(("drop", cycle, "stray"))
                state_next = DISCARD
            elif self.state == RECEIVE:
                if close:
                    events.append(("drop", cycle, "spacing"))
                    state_next = DISCARD
                else:
                    accept = True
                    events.append(("accept", cycle))
                    commit = self.beat_count == BEATS - 1
                    if commit:
                        state_next = IDLE
                        events.append(("commit", cycle))
        self.drops = (self.drops + sum(1 for e in events if e[0] == "drop")) & 0xFFFF

        # pending writes: two words per accepted beat, mac reads first
        if accept:
            self.pending = 2
        elif not read and self.pending:
            self.pending -= 1

        if accept:
            self.beat_count = 1 if sop else self.beat_count + 1
        if not running:
            self.since = MIN_SPACING
        elif valid:
            self.since = 1
        elif close:
            self.since += 1

        clear = not running and not self.reading and not read
        self.reading = (self.reading or read) and not pop
        if clear:
            if self.stored:
                events.append(("clear", cycle, self.stored))
            self.stored = 0
        else:
            self.stored += int(commit) - int(pop)
        self.state = state_next
        return events


def passthru(beats):
    """Return the east-port beats for west-port beats [(cycle, ...)]: same beats, cycle + 2."""
    return [(cycle + PASSTHRU_LATENCY,) + tuple(rest) for cycle, *rest in beats]

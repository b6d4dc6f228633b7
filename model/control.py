"""Cycle model of the core control, the MAC slot schedule and the report register.

Cycle 0 is the first active cycle (start, timer 0). The timer is the cycle
number modulo 1024 and period_parity is bit 10 of the cycle number. While
running, slot_tick comes at every multiple of 256, fit_start at timer 128 and
report_tick at timer 896.
"""

from model import stream

SLOT_CYCLES = 256
PERIOD_CYCLES = 1024
FIT_START = 128
REPORT_AT = 896

# from cycle 0 of the core-side cfg_enable change to the first active cycle
ENABLE_LATENCY = 3

# offsets from the slot_tick that starts a snapshot
MAC_FIRST_READ = 1
MAC_POP = 241
MAC_STEPS = 256
BEAM_LATENCY = 268
MAC_BUSY_END = 270


def beam_tag(tick):
    """Return beam_tag {period_parity, timer[9:8]} of a slot_tick cycle."""
    return (((tick // PERIOD_CYCLES) & 1) << 2) | ((tick % PERIOD_CYCLES) >> 8)


def slot_ticks(running_end, end):
    """Return the slot_tick cycles before end while running (cycle < running_end)."""
    stop = end if running_end is None else min(end, running_end)
    return list(range(0, stop, SLOT_CYCLES))


def report_ticks(running_end, end):
    """Return the report_tick cycles before end while running."""
    stop = end if running_end is None else min(end, running_end)
    return list(range(REPORT_AT, stop, PERIOD_CYCLES))


def slot_schedule(ready_cycles, running_end=None):
    """Assign snapshots to slot ticks, ignoring the buffer's capacity.

    ready_cycles: first cycle of snapshot_ready for each snapshot, in order.
    Returns a list of (snapshot index, tick, beam_tag, beam_valid cycle). The
    tick at cycle 0 never starts the MAC, since its clock gate opens later.
    """
    schedule = []
    tick = SLOT_CYCLES
    for index, ready in enumerate(ready_cycles):
        tick = max(tick, -(-ready // SLOT_CYCLES) * SLOT_CYCLES)
        if running_end is not None and tick >= running_end:
            break
        schedule.append((index, tick, beam_tag(tick), tick + BEAM_LATENCY))
        tick += SLOT_CYCLES
    return schedule


def simulate(beats, running_end=None, end=None, other_busy=None):
    """Run buffer, MAC schedule and drain cycle by cycle.

    beats: (port cycle, sop, data) tuples relative to the first active cycle.
    running_end: first cycle with running low, or None.
    other_busy: function of the cycle giving qr_busy | fit_busy, or None.
    Returns a dict with:
      snapshots: committed snapshots, each {"beats": data list, "ready": cycle},
      processed: (snapshot index, tick, beam_tag, beam_valid cycle) tuples,
      drops: final snapshot_drops, events: buffer events,
      active_end: first cycle with active low (None if still active at end).
    """
    by_cycle = {}
    for port_cycle, sop, data in beats:
        by_cycle[port_cycle + stream.BEAT_LATENCY] = (bool(sop), data)
    if end is None:
        last = max(by_cycle) if by_cycle else 0
        end = max(last, running_end or 0) + 2000
    buffer = stream.SnapshotBuffer()
    snapshots = []
    queue = []
    open_beats = []
    processed = []
    events = []
    starts = []
    active_end = None
    for cycle in range(1, end):
        running = running_end is None or cycle < running_end
        mac_busy = any(s + 1 <= cycle < s + MAC_BUSY_END for s in starts[-2:])
        if not running:
            busy = buffer.busy or mac_busy or (other_busy(cycle) if other_busy else False)
            if not busy:
                active_end = cycle + 1
                break
        if running and cycle % SLOT_CYCLES == 0 and buffer.ready:
            starts.append(cycle)
            index = queue.pop(0)
            processed.append((index, cycle, beam_tag(cycle), cycle + BEAM_LATENCY))
        read = any(cycle - s - MAC_FIRST_READ in range(0, MAC_STEPS, 16) for s in starts[-2:])
        pop = any(cycle == s + MAC_POP for s in starts[-2:])
        sop, data = by_cycle.get(cycle, (False, None))
        valid = cycle in by_cycle
        happened = buffer.step(cycle, running, valid, sop, read, pop)
        for event in happened:
            if event[0] == "open":
                open_beats = []
            elif event[0] == "accept":
                open_beats.append(data)
            elif event[0] == "commit":
                queue.append(len(snapshots))
                snapshots.append({"beats": open_beats, "ready": cycle + 1})
                open_beats = []
            elif event[0] == "clear":
                queue.clear()
        events.extend(happened)
    return {"snapshots": snapshots, "processed": processed, "drops": buffer.drops,
            "events": events, "active_end": active_end}


class Report:
    """bethel_report: one report register with valid/ready, sequence and drops.

    Call step() once per cycle with the inputs of that cycle. At a report_tick
    after a fit_done (or with one in the same cycle) a report is produced. It is
    loaded when rpt_valid is low and dropped otherwise, even if the waiting
    report is taken in that cycle. rpt_valid falls after a cycle with rpt_ready
    high. rpt_data = {16'd0, 4'd0, flags, sequence, angle1, angle0}.
    """

    def __init__(self):
        self.fit_seen = False
        self.sequence = 0
        self.valid = False
        self.data = 0
        self.drops = 0
        self.angles = (0, 0, 0)

    def step(self, report_tick, fit_done=None, ready=False):
        """fit_done: None or (angle0, angle1, flags) held from that cycle on.

        Returns "load", "drop" or None for the report produced in this cycle.
        """
        if fit_done is not None:
            self.angles = fit_done
        outcome = None
        if report_tick and (self.fit_seen or fit_done is not None):
            angle0, angle1, flags = self.angles
            if not self.valid:
                self.data = ((flags & 0xF) << 40) | ((self.sequence & 0xFF) << 32) \
                    | ((angle1 & 0xFFFF) << 16) | (angle0 & 0xFFFF)
                self.valid = True
                outcome = "load"
            else:
                self.drops = (self.drops + 1) & 0xFFFF
                outcome = "drop"
            self.sequence = (self.sequence + 1) & 0xFF
        if outcome != "load" and ready:
            self.valid = False
        if report_tick:
            self.fit_seen = False
        elif fit_done is not None:
            self.fit_seen = True
        return outcome

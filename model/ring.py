"""Register ring of the Bethel-DOA macro, modelled per ck_ring cycle at byte level.

RingStage follows one instance: an input register, the header rewrite and read-data
substitution, and an output register, so every byte leaves exactly two cycles after it
entered. RingChain strings instances west to east. The packet helpers build the seven-byte
frames that a ring controller sends and split a returned byte stream into frames.

The core side is not clocked here. The caller gives each stage the synchronized view of the
core (active, ready) and the status copies, and collects the table writes that a stage
accepts. A table write keeps STATUS bit 3 set for ``table_flight`` ring cycles after it is
accepted. With ck_core at 144 MHz and ck_ring at 25 MHz the handshake takes 5 or 6 ring
cycles, so a read of that bit is exact only outside that window.
"""

OP_NOP = 0
OP_WRITE = 1
OP_READ = 2
OP_TABLE = 3

HOP_NONE = 0
HOP_BROADCAST = 63
HOP_MAX = 62

PACKET_BYTES = 7

CONTROL = 0x0000
FORGET = 0x0001
BEAM_SHIFT = 0x0002
WEIGHTS = 0x0003
INDICES = 0x0004
STATUS = 0x0008
SNAPSHOT_DROPS = 0x0009
REPORT_DROPS = 0x000A
WRITE_DROPS = 0x000B
FRAME_ERRORS = 0x000C

# name, reset value, access ("rw" configuration, "r" read only)
REGISTERS = {
    CONTROL: ("CONTROL", 0x00000000, "rw"),
    FORGET: ("FORGET", 0x00000008, "rw"),
    BEAM_SHIFT: ("BEAM_SHIFT", 0x00000000, "rw"),
    WEIGHTS: ("WEIGHTS", 0x80008000, "rw"),
    INDICES: ("INDICES", 0x00006020, "rw"),
    STATUS: ("STATUS", 0x00000000, "r"),
    SNAPSHOT_DROPS: ("SNAPSHOT_DROPS", 0x00000000, "r"),
    REPORT_DROPS: ("REPORT_DROPS", 0x00000000, "r"),
    WRITE_DROPS: ("WRITE_DROPS", 0x00000000, "r"),
    FRAME_ERRORS: ("FRAME_ERRORS", 0x00000000, "r"),
}

FORGET_MIN = 4
FORGET_MAX = 10

TABLE_FLIGHT = 6


def header(op, hop):
    """Header byte {op[1:0], hop[5:0]}."""
    return ((op & 3) << 6) | (hop & 63)


def make_packet(op, hop, address, data=0):
    """Seven bytes of one packet: header, address high and low, data from bit 31 down."""
    return [
        header(op, hop),
        (address >> 8) & 0xFF,
        address & 0xFF,
        (data >> 24) & 0xFF,
        (data >> 16) & 0xFF,
        (data >> 8) & 0xFF,
        data & 0xFF,
    ]


def write_packet(hop, address, data):
    """Register write to ``address`` at ``hop``."""
    return make_packet(OP_WRITE, hop, address, data)


def read_packet(hop, address):
    """Register read of ``address`` at ``hop``; the data bytes go out as zero."""
    return make_packet(OP_READ, hop, address, 0)


def table_packet(hop, address, data):
    """Table write of one 32-bit word to table address ``address``."""
    return make_packet(OP_TABLE, hop, address, data)


def hop_for(instance):
    """Hop that addresses instance ``instance`` (0 is the westmost)."""
    if not 0 <= instance < HOP_MAX:
        raise ValueError("instance out of reach of the hop field")
    return instance + 1


def frames_to_cycles(frames, gap=1, lead=1):
    """Per-cycle (data, frame) pairs for a list of byte lists.

    ``lead`` low cycles come first, ``gap`` low cycles follow every frame. Low cycles
    carry data 0.
    """
    if gap < 1 or lead < 1:
        raise ValueError("frames need at least one low cycle before them")
    cycles = [(0, 0)] * lead
    for frame in frames:
        cycles.extend((byte & 0xFF, 1) for byte in frame)
        cycles.extend([(0, 0)] * gap)
    return cycles


def cycles_to_frames(cycles):
    """Split per-cycle (data, frame) pairs into the list of frames seen, as byte lists."""
    frames = []
    current = None
    for data, frame in cycles:
        if frame:
            if current is None:
                current = []
            current.append(data)
        elif current is not None:
            frames.append(current)
            current = None
    if current is not None:
        frames.append(current)
    return frames


def packet_data(frame):
    """32-bit data field of a returned seven-byte frame."""
    if len(frame) != PACKET_BYTES:
        raise ValueError("not a seven-byte frame")
    return (frame[3] << 24) | (frame[4] << 16) | (frame[5] << 8) | frame[6]


def table_address_valid(address):
    """True for beam-matrix (0x0000-0x00FF) and angle-table (0x0400-0x07FF) addresses."""
    return address <= 0x00FF or 0x0400 <= address <= 0x07FF


class RingStage:
    """One instance's ring stage, stepped once per ck_ring cycle.

    Attributes the caller may set between steps (the core's synchronized view):
    ``core_active``, ``core_ready``, ``snapshot_drops``, ``report_drops``.
    Accepted table writes are appended to ``table_writes`` as (table_addr, data).
    """

    def __init__(self, table_flight=TABLE_FLIGHT):
        self.table_flight = table_flight
        self.core_active = 0
        self.core_ready = 1
        self.snapshot_drops = 0
        self.report_drops = 0
        self.table_writes = []
        self.reset()

    def reset(self):
        """Ring reset: configuration to reset values, counters cleared, output frame low."""
        self.enable = 0
        self.forget = 8
        self.shift = 0
        self.weight0 = 0x8000
        self.weight1 = 0x8000
        self.index0 = 32
        self.index1 = 96
        self.write_drops = 0
        self.frame_errors = 0
        self.flight = 0
        self.in_data = 0
        self.in_frame = 0
        self.sampled = 0
        self.last_low = 0
        self.position = 0
        self.packet = 0
        self.op = 0
        self.here = 0
        self.address_high = 0
        self.address = 0
        self.data_word = 0
        self.read_word = 0
        self.out_data = 0
        self.out_frame = 0

    def idle(self):
        """Configuration and table writes are accepted only in this state."""
        return not self.enable and not self.core_active and self.core_ready

    def read(self, address):
        """Value returned by a read of ``address`` (0 for unlisted addresses)."""
        if address == CONTROL:
            return self.enable
        if address == FORGET:
            return self.forget
        if address == BEAM_SHIFT:
            return self.shift
        if address == WEIGHTS:
            return (self.weight1 << 16) | self.weight0
        if address == INDICES:
            return (self.index1 << 8) | self.index0
        if address == STATUS:
            busy = 1 if self.flight > 0 else 0
            return (self.enable | (self.core_active << 1) | (self.core_ready << 2)
                    | (busy << 3))
        if address == SNAPSHOT_DROPS:
            return self.snapshot_drops & 0xFFFF
        if address == REPORT_DROPS:
            return self.report_drops & 0xFFFF
        if address == WRITE_DROPS:
            return self.write_drops
        if address == FRAME_ERRORS:
            return self.frame_errors
        return 0

    def register_write_accepted(self, address, data):
        """True if a register write of ``data`` to ``address`` would be accepted now."""
        if address == CONTROL:
            return (data & 1) == 0 or (self.idle() and self.flight == 0)
        if address == FORGET:
            return self.idle() and FORGET_MIN <= (data & 0xF) <= FORGET_MAX
        if address in (BEAM_SHIFT, WEIGHTS, INDICES):
            return self.idle()
        return False

    def _write(self, address, data):
        if address == CONTROL:
            self.enable = data & 1
        elif address == FORGET:
            self.forget = data & 0xF
        elif address == BEAM_SHIFT:
            self.shift = data & 0xF
        elif address == WEIGHTS:
            self.weight0 = data & 0xFFFF
            self.weight1 = (data >> 16) & 0xFFFF
        elif address == INDICES:
            self.index0 = data & 0x7F
            self.index1 = (data >> 8) & 0x7F

    def _execute(self):
        if self.op == OP_WRITE:
            if self.register_write_accepted(self.address, self.data_word):
                self._write(self.address, self.data_word)
            else:
                self.write_drops = (self.write_drops + 1) & 0xFFFF
        elif self.op == OP_TABLE:
            if self.idle() and self.flight == 0 and table_address_valid(self.address):
                self.table_writes.append((self.address & 0x7FF, self.data_word))
                self.flight = self.table_flight + 1
            else:
                self.write_drops = (self.write_drops + 1) & 0xFFFF

    def step(self, data, frame):
        """Clock one cycle with ring_in (data, frame); returns ring_out (data, frame)."""
        in_data = self.in_data
        in_frame = self.in_frame
        position = self.position
        start = in_frame and self.last_low
        member = start or self.packet
        data_byte = self.packet and 3 <= position <= 6
        frame_end = (not in_frame) and position != 0
        complete = self.packet and position == 7

        # output byte
        out_data = in_data
        hop = in_data & 63
        if start and hop not in (HOP_NONE, HOP_BROADCAST):
            out_data = (in_data & 0xC0) | (hop - 1)
        elif data_byte and self.here and self.op == OP_READ:
            out_data = (self.read_word >> 24) & 0xFF

        # read word sampled before any state of this cycle changes
        if self.packet and position == 2:
            read_word = self.read((self.address_high << 8) | in_data)
        elif data_byte:
            read_word = (self.read_word << 8) & 0xFFFFFFFF
        else:
            read_word = self.read_word

        if self.flight > 0:
            self.flight -= 1

        # writes at the end of a seven-byte frame
        if frame_end:
            if complete and self.here:
                self._execute()
            if not complete:
                self.frame_errors = (self.frame_errors + 1) & 0xFFFF

        # header, address and data bytes
        if start:
            self.op = (in_data >> 6) & 3
            self.here = 1 if hop in (1, HOP_BROADCAST) else 0
        if self.packet and position == 1:
            self.address_high = in_data
        if self.packet and position == 2:
            self.address = (self.address_high << 8) | in_data
        if data_byte:
            self.data_word = ((self.data_word << 8) | in_data) & 0xFFFFFFFF
        self.read_word = read_word

        # frame state
        if not in_frame:
            self.position = 0
        elif position != 8:
            self.position = position + 1
        if start:
            self.packet = 1
        elif not in_frame:
            self.packet = 0
        self.last_low = 1 if (self.sampled and not in_frame) else 0
        self.sampled = 1

        # registers
        self.out_data = out_data
        self.out_frame = 1 if (in_frame and member) else 0
        self.in_data = data & 0xFF
        self.in_frame = 1 if frame else 0
        return self.out_data, self.out_frame

    def run(self, cycles):
        """Step through a list of (data, frame) pairs; returns the output pairs."""
        return [self.step(data, frame) for data, frame in cycles]


class RingChain:
    """Instances 0 (west) to count-1 (east), each output feeding the next input."""

    def __init__(self, count=4, table_flight=TABLE_FLIGHT):
        self.stages = [RingStage(table_flight) for _ in range(count)]

    def step(self, data, frame):
        """Clock every stage once; returns the east output (data, frame)."""
        inputs = [(data, frame)]
        inputs += [(stage.out_data, stage.out_frame) for stage in self.stages[:-1]]
        for stage, (stage_data, stage_frame) in zip(self.stages, inputs):
            stage.step(stage_data, stage_frame)
        return self.stages[-1].out_data, self.stages[-1].out_frame

    def run(self, cycles):
        """Step through a list of (data, frame) pairs; returns the east output pairs."""
        return [self.step(data, frame) for data, frame in cycles]

    def latency(self):
        """Cycles from the west input to the east output."""
        return 2 * len(self.stages)

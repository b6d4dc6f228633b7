#!/usr/bin/env python3
"""Write the ring bench's packet trace and expected table writes from model/ring.py.

Usage: gen_cases.py [output folder], default tests/cases/ring. The trace has one line per ck_ring
cycle, {1, in_frame, in_data, out_frame, out_data} of a chain of four instances as 19 bits
in hex. The table-write file has one line per accepted write, {instance, table_addr, data}.
"""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import ring  # noqa: E402

COUNT = 4
LEAD = 24


def snapshot_drops(instance):
    return 0x5A00 + instance


def report_drops(instance):
    return 0xC300 + instance


def every_register():
    return sorted(ring.REGISTERS)


def packets():
    """The trace, as a list of frames (byte lists); gaps are one low cycle unless noted."""
    frames = []

    def add(frame):
        frames.append(frame)

    # reset values of every instance, reads addressed east to west
    for instance in reversed(range(COUNT)):
        for address in every_register():
            add(ring.read_packet(ring.hop_for(instance), address))
    add(ring.read_packet(1, 0x0005))
    add(ring.read_packet(1, 0x8008))

    # per-instance configuration, sent to instances 3, 2, 1, 0 in turn
    for instance in reversed(range(COUNT)):
        hop = ring.hop_for(instance)
        add(ring.write_packet(hop, ring.FORGET, 4 + 2 * instance))
        add(ring.write_packet(hop, ring.BEAM_SHIFT, 3 * instance + 1))
        add(ring.write_packet(hop, ring.WEIGHTS, 0x1234_0000 + 0x1111 * instance))
        add(ring.write_packet(hop, ring.INDICES, ((100 + instance) << 8) | (10 + instance)))
    for instance in range(COUNT):
        for address in (ring.FORGET, ring.BEAM_SHIFT, ring.WEIGHTS, ring.INDICES):
            add(ring.read_packet(ring.hop_for(instance), address))

    # hop 0 and hops beyond the chain pass through unexecuted
    add(ring.make_packet(ring.OP_WRITE, 0, ring.FORGET, 9))
    add(ring.make_packet(ring.OP_READ, 0, ring.FORGET, 0x1234_5678))
    add(ring.make_packet(ring.OP_WRITE, 5, ring.FORGET, 9))
    add(ring.make_packet(ring.OP_READ, 6, ring.WEIGHTS, 0x0BAD_F00D))
    add(ring.make_packet(ring.OP_NOP, 1, ring.FORGET, 9))
    add(ring.make_packet(ring.OP_NOP, 63, ring.FORGET, 9))

    # broadcast write and read
    add(ring.write_packet(ring.HOP_BROADCAST, ring.BEAM_SHIFT, 0xF))
    add(ring.read_packet(ring.HOP_BROADCAST, ring.BEAM_SHIFT))
    for instance in range(COUNT):
        add(ring.read_packet(ring.hop_for(instance), ring.BEAM_SHIFT))

    # malformed frames of 6 and 8 bytes, write and read
    add(ring.write_packet(1, ring.FORGET, 5)[:6])
    add(ring.write_packet(2, ring.FORGET, 5) + [0x00])
    add(ring.read_packet(1, ring.WEIGHTS)[:6])
    add(ring.make_packet(ring.OP_READ, 2, ring.WEIGHTS, 0x0102_0304) + [0xEE])
    add(ring.write_packet(63, ring.FORGET, 5)[:1])
    add(ring.table_packet(1, 0x0010, 0x5555_AAAA)[:6])
    for instance in range(COUNT):
        add(ring.read_packet(ring.hop_for(instance), ring.FORGET))
        add(ring.read_packet(ring.hop_for(instance), ring.FRAME_ERRORS))

    # k out of range, unlisted and read-only addresses
    for value in (0, 3, 11, 15, 0x13):
        add(ring.write_packet(1, ring.FORGET, value))
    add(ring.read_packet(1, ring.FORGET))
    add(ring.write_packet(1, ring.FORGET, 10))
    add(ring.read_packet(1, ring.FORGET))
    add(ring.write_packet(1, ring.FORGET, 0xFFF4))
    add(ring.read_packet(1, ring.FORGET))
    for address in (0x0005, 0x0007, 0x000D, 0x0100, 0x8000, ring.STATUS, ring.WRITE_DROPS):
        add(ring.write_packet(2, address, 0x1))
    add(ring.read_packet(1, ring.WRITE_DROPS))
    add(ring.read_packet(2, ring.WRITE_DROPS))

    # table writes, both tables, their edges, out-of-range addresses and broadcast
    add(ring.table_packet(1, 0x0000, 0x1111_2222))
    add(ring.table_packet(1, 0x00FF, 0x3333_4444))
    add(ring.table_packet(2, 0x0400, 0x5555_6666))
    add(ring.table_packet(3, 0x07FF, 0x7777_8888))
    add(ring.table_packet(4, 0x0080, 0x0F0F_F0F0))
    add(ring.table_packet(4, 0x0123, 0x9999_AAAA))
    add(ring.table_packet(4, 0x0100, 0x9999_AAAA))
    add(ring.table_packet(4, 0x0800, 0x9999_AAAA))
    add(ring.table_packet(4, 0xFFFF, 0x9999_AAAA))
    add(ring.table_packet(4, 0x03FF, 0x9999_AAAA))
    add(ring.table_packet(63, 0x0555, 0xCAFE_F00D))
    add(ring.table_packet(0, 0x0001, 0xDEAD_BEEF))
    for instance in range(COUNT):
        add(ring.read_packet(ring.hop_for(instance), ring.WRITE_DROPS))

    # enable refuses configuration until cleared
    add(ring.write_packet(3, ring.CONTROL, 1))
    add(ring.write_packet(3, ring.FORGET, 6))
    add(ring.write_packet(3, ring.WEIGHTS, 0))
    add(ring.write_packet(3, ring.INDICES, 0))
    add(ring.write_packet(3, ring.BEAM_SHIFT, 0))
    add(ring.table_packet(3, 0x0002, 0x0BAD_0BAD))
    add(ring.write_packet(3, ring.CONTROL, 1))
    add(ring.read_packet(3, ring.STATUS))
    add(ring.read_packet(3, ring.CONTROL))
    add(ring.write_packet(3, ring.CONTROL, 0xFFFF_FFFE))
    add(ring.read_packet(3, ring.CONTROL))
    add(ring.write_packet(3, ring.FORGET, 6))
    add(ring.read_packet(3, ring.FORGET))

    # counters and status copies at the end
    for instance in range(COUNT):
        for address in (ring.STATUS, ring.SNAPSHOT_DROPS, ring.REPORT_DROPS,
                        ring.WRITE_DROPS, ring.FRAME_ERRORS):
            add(ring.read_packet(ring.hop_for(instance), address))
    return frames


def main():
    folder = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "tests" / "cases" / "ring"
    chain = ring.RingChain(COUNT)
    for instance, stage in enumerate(chain.stages):
        stage.snapshot_drops = snapshot_drops(instance)
        stage.report_drops = report_drops(instance)

    cycles = ring.frames_to_cycles(packets(), gap=1, lead=LEAD)
    cycles += [(0, 0)] * (2 * COUNT + 4)
    outputs = chain.run(cycles)

    lines = ["// generated by tests/ring/gen_cases.py from model/ring.py"]
    for (data, frame), (out_data, out_frame) in zip(cycles, outputs):
        word = (1 << 18) | (frame << 17) | (data << 9) | (out_frame << 8) | out_data
        lines.append(f"{word:05x}")
    (folder / "trace.hex").write_text("\n".join(lines) + "\n")

    writes = ["// generated by tests/ring/gen_cases.py from model/ring.py"]
    for instance, stage in enumerate(chain.stages):
        for address, data in stage.table_writes:
            writes.append(f"{instance:01x}{address:03x}{data:08x}")
    (folder / "table_writes.hex").write_text("\n".join(writes) + "\n")
    print(f"{len(cycles)} cycles, {len(writes) - 1} table writes")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# gen_eco_cases.py : writes the ECO revision's top testbench cases
# =============================================================================

import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from model.cases import (Case, entry, MEASURE_LINE, MEASURE_COMMIT, FIGURE_LINE_RATE,
                         FIGURE_COMMIT_RATE, TRIGGER_RESET_IDLE)
from model.stream_out import REVISION_ECO
from model.gen_cases import Regions, Counters, RANDOM_POLICY, round_robin
from model import gen_cases
from model import layout
from model import packets

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "top_eco")
GENERATOR = "model/gen_eco_cases.py"

BASE_MODE = 0
INDEPENDENT_MODE = 1

# one entry a buffer, buffer 3 with a dword of padding
ENTRIES = [entry(0, 0), entry(1, 1, 0, 2), entry(2, 0, 1, 3), entry(3, 1)]
STRIDES = [16, 8, 12, 20]
ATTRIBUTES = 2


def eco(case):
    case.generator = GENERATOR
    case.revision = REVISION_ECO
    return case


class Stream:
    # Draw numbers and sequence numbers run on across the case. A set's
    # entries and strides are sent only where they differ from what the set
    # holds, so some draws reuse the packets of the draw two before.
    def __init__(self, case, rng, draw, sequence):
        self.case = case
        self.rng = rng
        self.number = draw
        self.sequence = sequence
        self.forget()

    def forget(self):
        self.entries = [[None] * layout.ENTRIES for _ in range(2)]
        self.strides = [[None] * 4 for _ in range(2)]

    def draw(self, vertices, strides=STRIDES, entries=ENTRIES):
        self.number = (self.number + 1) & 0xFFFF
        parity = self.number & 1
        table = list(entries) + [0] * (layout.ENTRIES - len(entries))
        for index, value in enumerate(table):
            if self.entries[parity][index] != value:
                self.case.command(packets.declaration(self.number, index, value))
                self.entries[parity][index] = value
        for buffer, stride in enumerate(strides):
            if self.strides[parity][buffer] != stride:
                self.case.command(packets.stride(self.number, buffer, stride))
                self.strides[parity][buffer] = stride
        primitives = [(v, ATTRIBUTES, self.rng.randrange(4)) for v in vertices]
        self.case.draw(self.number, self.sequence, primitives)
        self.sequence = (self.sequence + len(primitives)) & 0xFFFF


def mode_word(independent, reserved=0):
    # reserved bits 59:1 of the mode packet are set now and then, and must be ignored
    return [packets.MODE << 60 | (reserved & 0x7FFFFFFFFFFFFFF) << 1 | (independent & 1)]


def random_vertices(rng, count):
    return [rng.choice((1, 2, 3)) for _ in range(count)]


def setup_all(case, regions, sizes, offsets=(0, 0, 0, 0)):
    bases = []
    for b in range(4):
        base = regions.take(sizes[b] + 0x40)
        case.setup(b, 1, base, sizes[b], offsets[b])
        bases.append(base)
    return bases


# =============================================================================
# Scenarios, each run once in either mode
# =============================================================================
def one_buffer(case, stream, regions, counters, mode):
    # Buffer 2 lacks room for a triangle, then takes a point, lacks room for
    # a line and takes a last point, while the others go on into a second draw.
    rng = stream.rng
    head = random_vertices(rng, 10)
    first = head + [3, 1, 2, 1] + random_vertices(rng, 8)
    second = random_vertices(rng, 12)
    total = sum(first) + sum(second)
    room2 = 12 * sum(head) + 24
    sizes = [16 * total + 0x40, 8 * total, room2, 20 * total + 0x40]
    setup_all(case, regions, sizes, offsets=(0x40, 0, 0, 0x40 - 20))
    stream.draw(first)
    stream.draw(second)
    case.counter_write(counters.next())


def all_buffers(case, stream, regions, counters, mode):
    # Each buffer runs out at its own primitive of one draw. Then buffer 0 is
    # given room again, buffer 1 has stride 0 and buffer 3 is disabled, so
    # that neither of them takes part although neither has room.
    rng = stream.rng
    vertices = random_vertices(rng, 24)
    cuts = [5, 9, 14, 19]
    slack = [0, 4, 12, 8]
    sizes = [STRIDES[b] * sum(vertices[:cuts[b]]) + slack[b] for b in range(4)]
    setup_all(case, regions, sizes)
    stream.draw(vertices)
    case.counter_write(counters.next())

    case.setup(0, 1, regions.take(0x400), 0x400, 0x10)
    case.setup(3, 0, regions.take(0x40), 0, 0)
    stream.draw(random_vertices(rng, 10), strides=[16, 0, 12, 20])
    case.counter_write(counters.next())
    stream.draw(random_vertices(rng, 10), strides=[16, 0, 0, 20])
    case.counter_write(counters.next())


def first_and_last(case, stream, regions, counters, mode):
    rng = stream.rng

    # the last primitive of a draw, a triangle, finds 20 bytes in buffer 1
    vertices = random_vertices(rng, 11) + [3]
    total = sum(vertices) + 30
    sizes = [16 * total, 8 * sum(vertices) - 4, 12 * total, 20 * total]
    setup_all(case, regions, sizes)
    stream.draw(vertices)
    case.counter_write(counters.next())

    # A set-up of buffer 3 clears the halt, and the next draw's first
    # primitive finds buffer 1 short for its stride of 24.
    case.setup(3, 1, regions.take(20 * total + 0x40), 20 * total, 0)
    stream.draw(random_vertices(rng, 8), strides=[16, 24, 12, 20])
    case.counter_write(counters.next())

    # A smaller stride right behind gives buffer 1 room for five points.
    stream.draw([1] * 8, strides=[16, 4, 12, 20])
    case.counter_write(counters.next())

    # one triangle alone, first and last, finds 12 bytes in buffer 3
    case.setup(3, 1, regions.take(0x80), 0x40, 0x34)
    stream.draw([3], strides=[16, 0, 12, 20])
    case.counter_write(counters.next())


def mode_change(case, stream, regions, counters, mode):
    # Buffer 2 runs out in the first mode, and the other mode follows right
    # behind the draw. The halt set before the change stays set, and the
    # first draw after it leaves buffer 2 out, so that in base mode only the
    # halt drops it.
    rng = stream.rng
    other = 1 - mode
    vertices = random_vertices(rng, 14)
    sizes = [0x800, 0x400, 12 * sum(vertices[:6]) + 8, 0xA00]
    setup_all(case, regions, sizes)
    stream.draw(vertices)
    case.command(mode_word(other, reserved=rng.randrange(1 << 59)))
    stream.draw(random_vertices(rng, 6), strides=[16, 8, 0, 20])
    stream.draw(random_vertices(rng, 10))
    case.counter_write(counters.next())

    # Back to the first mode with no set-up. A draw that no buffer takes part
    # in is then dropped in base mode, with the halt set, and written in
    # independent mode.
    case.command(mode_word(mode, reserved=(1 << 59) - 1))
    stream.draw(random_vertices(rng, 6))
    stream.draw(random_vertices(rng, 4), strides=[0, 0, 0, 0])
    case.counter_write(counters.next())
    case.setup(2, 1, regions.take(0x200), 0x200, 0)
    case.command(mode_word(other))
    stream.draw(random_vertices(rng, 8))
    case.command(mode_word(mode))
    case.counter_write(counters.next())


def setup_ends_overflow(case, stream, regions, counters, mode):
    rng = stream.rng
    vertices = random_vertices(rng, 12)
    sizes = [0x800, 8 * sum(vertices[:7]), 0x600, 0x600]
    setup_all(case, regions, sizes)
    stream.draw(vertices)
    case.counter_write(counters.next())

    # A set-up of another buffer clears the halt, which the next draw sets
    # again because buffer 1 still has no room.
    case.setup(3, 1, regions.take(0x800), 0x7C0, 0x40)
    case.counter_write(counters.next())
    stream.draw(random_vertices(rng, 8))
    case.counter_write(counters.next())
    case.counter_reset()
    case.counter_write(counters.next())

    # a set-up of buffer 1 itself ends the overflow
    case.setup(1, 1, regions.take(0x100), 0x100, 0)
    stream.draw(random_vertices(rng, 9))
    case.counter_write(counters.next())


SCENARIOS = [one_buffer, all_buffers, first_and_last, mode_change, setup_ends_overflow]


# =============================================================================
# independent
# =============================================================================
def independent():
    case = eco(Case("independent", salt=5))
    rng = random.Random(31)
    regions = Regions(rng)
    counters = Counters()

    # Sustained workload in the independent mode, as in the workload run.
    # Buffer 1 runs out 100 points before the end of the second draw, after
    # both measurements.
    case.mode(INDEPENDENT_MODE)
    bases = [regions.take(0x10000) for _ in range(4)]
    sizes = [0x10000, 16 * (2000 + 1900), 0x10000, 0x10000]
    for b in range(4):
        case.setup(b, 1, bases[b], sizes[b])
    case.declare(0x40, [entry(0, 0), entry(1, 0), entry(2, 1), entry(3, 1)], [16, 16, 16, 16])
    case.declare(0x41, [entry(0, 0), entry(1, 0)], [16, 16, 0, 0])
    case.draw(0x40, 0x0100, round_robin(2000, 1, 2))
    case.draw(0x41, 0x0100 + 2000, round_robin(2000, 1, 1))
    case.flush()
    case.counter_write(counters.next())
    case.measure(MEASURE_LINE, 300, 1700, figure=FIGURE_LINE_RATE)
    case.measure(MEASURE_COMMIT, 2200, 2800, bytes_per_primitive=32, figure=FIGURE_COMMIT_RATE)

    # each scenario in the base mode, then in the independent mode
    stream = Stream(case, rng, 0x3FF, 0xC000)
    for scenario in SCENARIOS:
        for mode in (BASE_MODE, INDEPENDENT_MODE):
            case.mode(mode)
            scenario(case, stream, regions, counters, mode)
    case.flush()
    case.counter_write(counters.next())
    case.new_phase(TRIGGER_RESET_IDLE)

    # The reset returns the mode to base, so buffer 0's overflow halts every
    # buffer until the mode packet.
    stream.forget()
    vertices = random_vertices(rng, 12)
    sizes = [16 * sum(vertices[:5]), 0x400, 0x600, 0x800]
    setup_all(case, regions, sizes)
    stream.draw(vertices)
    case.counter_write(counters.next())
    case.mode(INDEPENDENT_MODE)
    stream.draw(random_vertices(rng, 10))
    case.flush()
    case.counter_write(counters.next())

    workload_lines = [(base, base + 0x10000) for base in bases]

    def samples(lines):
        inside = [a for a in lines if any(low <= a < high for low, high in workload_lines)]
        outside = [a for a in lines if not any(low <= a < high for low, high in workload_lines)]
        return inside[:16] + inside[-16:] + outside

    case.samples = samples
    case.policy.update(RANDOM_POLICY)
    case.watchdog = 80000
    return case


# =============================================================================
# Runs of the base revision whose expected results differ on the ECO revision
# =============================================================================
def overflow():
    return eco(gen_cases.overflow())


def random_case(seed=1):
    # The error line stays that of the base revision's case, which the ECO
    # revision writes too.
    case = eco(gen_cases.random_case(seed))
    model = case.evaluate()
    assert case.error_line in [w[0] for w in model.line_writes]
    return case


CASES = {
    "independent": independent,
    "overflow": overflow,
    "random": random_case,
}


def unchanged():
    # Every other base run must give the same lines and counter lines on the
    # ECO revision, so that the ECO bench can read its base case.
    for name, make in gen_cases.CASES.items():
        if name in CASES:
            continue
        base = make().evaluate()
        case = eco(make())
        ported = case.evaluate()
        same = (base.line_writes == ported.line_writes and base.counter_lines == ported.counter_lines
                and base.image.checksum == ported.image.checksum)
        if not same:
            raise SystemExit(f"{name}: the ECO revision changes its results, add it to {GENERATOR}")


def main(names):
    os.makedirs(ROOT, exist_ok=True)
    for name in names or CASES:
        case = CASES[name]()
        model = case.write(ROOT)
        print(f"{name:16s} {len(model.decisions):6d} primitives "
              f"{sum(1 for _, c in model.decisions if c):6d} written "
              f"{len(model.line_writes):6d} line writes {len(model.counter_lines):3d} counter lines")
    if not names:
        unchanged()


if __name__ == "__main__":
    main(sys.argv[1:])

#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : writes the top testbench cases
# =============================================================================

import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from model.cases import (Case, entry, gap, MEASURE_LINE, MEASURE_COMMIT, MEASURE_INPUT,
                         FIGURE_LINE_RATE, FIGURE_COMMIT_RATE, TRIGGER_RESET_BUSY,
                         TRIGGER_RESET_IDLE, TRIGGER_RESET_DATA_SENT, TRIGGER_RESET_ON_IDLE,
                         TRIGGER_RESET_PORT_HELD)
from model import layout
from model import packets
from model.stream_out import dword_value

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "top")
RANDOM_POLICY = dict(cluster=70, command=80, awready=60, wready=60, latency_min=1,
                     latency_max=40, position=50)


class Regions:
    # Buffers sit in distinct 64-byte slots of one 1 MB window, under varied upper address bits.
    def __init__(self, rng, start=0x1000):
        self.rng = rng
        self.low = start

    def take(self, size, high=None):
        if high is None:
            high = self.rng.randrange(1, 0xEFFFF)
        base = high << 20 | self.low
        self.low += (size + 0x7F) & ~0x3F
        assert self.low < 1 << 20, "regions exceed the testbench window"
        return base


class Counters:
    def __init__(self, base=0xF123456000):
        self.address = base

    def next(self):
        address = self.address
        self.address += 0x40
        return address


def footprint(primitives, stride):
    return sum(p[0] for p in primitives) * stride


def round_robin(count, vertices, attributes, clusters=(0, 1, 2, 3)):
    return [(vertices, attributes, clusters[i % len(clusters)]) for i in range(count)]


def random_primitives(rng, count, attributes, vertices=(1, 2, 3), clusters=(0, 1, 2, 3)):
    return [(rng.choice(vertices), attributes, rng.choice(clusters)) for _ in range(count)]


def edge_samples(count=16):
    return lambda lines: lines[:count] + lines[-count:]


def full_table(variant):
    # Variants 0 and 2 (set 1), and 1 and 3 (set 0), complement the buffer,
    # attribute and component of every entry.
    flip = 3 if variant >= 2 else 0
    entries = []
    for e in range(layout.ENTRIES):
        buffer = ((e + e // 8 + variant % 2) % 4) ^ flip
        attribute = e ^ (31 if flip else 0)
        component = ((e * 3 + variant % 2) % 4) ^ flip
        count = 1 + (e + variant) % 7
        is_gap = int((e + variant) % 3 == flip // 3)
        entries.append(entry(buffer, attribute, component, count, is_gap))
    return entries


def tight_strides(entries):
    return [4 * sum(len(layout.entry_dwords(e)) for e in entries if layout.decode_entry(e)[0] == b)
            for b in range(4)]


# =============================================================================
# workload
# =============================================================================
def workload():
    case = Case("workload", salt=1)
    rng = random.Random(11)
    regions = Regions(rng)
    counters = Counters()
    bases = [regions.take(0x10000) for _ in range(4)]
    for b in range(4):
        case.setup(b, 1, bases[b], 0x10000)

    # 16 dwords a point from two beats, so the line rate is not input bound
    case.declare(0x40, [entry(0, 0), entry(1, 0), entry(2, 1), entry(3, 1)], [16, 16, 16, 16])
    case.declare(0x41, [entry(0, 0), entry(1, 0)], [16, 16, 0, 0])
    case.draw(0x40, 0x0100, round_robin(2000, 1, 2))
    case.draw(0x41, 0x0100 + 2000, round_robin(2000, 1, 1))
    case.flush()
    case.counter_write(counters.next())

    case.measure(MEASURE_LINE, 300, 1700, figure=FIGURE_LINE_RATE)
    case.measure(MEASURE_COMMIT, 2200, 2800, bytes_per_primitive=32, figure=FIGURE_COMMIT_RATE)
    case.policy.update(latency_min=8, latency_max=8, position=50)
    case.samples = edge_samples()
    case.watchdog = 20000
    return case


# =============================================================================
# single_buffer
# =============================================================================
def single_buffer():
    case = Case("single_buffer", salt=2)
    rng = random.Random(12)
    regions = Regions(rng)
    counters = Counters()
    case.setup(0, 1, regions.take(0x20000), 0x20000, 0x40)

    interleaved = [entry(0, 0), entry(0, 1), entry(0, 0), entry(0, 1)]
    case.declare(0x20, interleaved, [64, 0, 0, 0])
    case.declare(0x21, [entry(0, 0), entry(0, 1)], [32, 0, 0, 0])
    case.draw(0x20, 0x5000, round_robin(800, 1, 2))
    case.draw(0x21, 0x5000 + 800, round_robin(800, 1, 2))

    # random traffic on the same buffer with padding
    case.declare(0x22, [entry(0, 0, 0, 3), entry(0, 2, 0, 2), entry(0, 1, 3, 1)], [28, 0, 0, 0])
    case.draw(0x22, 0x5000 + 1600, random_primitives(rng, 300, 3))
    case.flush()
    case.counter_write(counters.next())

    case.measure(MEASURE_LINE, 100, 700)
    case.measure(MEASURE_COMMIT, 900, 1150, bytes_per_primitive=32)
    case.policy.update(RANDOM_POLICY)
    case.samples = edge_samples()
    case.watchdog = 30000
    return case


# =============================================================================
# single_cluster
# =============================================================================
STALL_POINTS = 1300
STALL_PATTERN = [(100, 100), (4, 1), (60, 2), (60, 10), (60, 1), (60, 2), (60, 10), (300, 2)]


def single_cluster():
    case = Case("single_cluster", salt=3)
    rng = random.Random(13)
    regions = Regions(rng)
    counters = Counters()
    for b in range(4):
        case.setup(b, 1, regions.take(0x10000), 0x10000)

    # One beat feeds all four buffers, so one cluster can fill a line a cycle.
    # Each cluster in turn carries a block alone, and the rate is measured
    # across all four blocks.
    case.declare(0x30, [entry(b, 0) for b in range(4)], [16, 16, 16, 16])
    blocks = []
    for cluster in range(4):
        case.wait(cluster, 300 * cluster)
        blocks += round_robin(400, 1, 1, clusters=(cluster,))
    case.draw(0x30, 0x0, blocks)
    case.flush()

    # Cluster 1 streams alone while the AXI port stalls. The first stall
    # fills the line store, so the short stalls behind it reach the word
    # queue and hold the reorder queue for 1, 2 and 10 cycles. Each pair is
    # the gap after the previous stall and the stall, in cycles.
    case.declare(0x31, [entry(b, 0) for b in range(4)], [16, 16, 16, 16])
    case.draw(0x31, 1600, round_robin(STALL_POINTS, 1, 1, clusters=(1,)))
    held = 0
    for gap, stall in STALL_PATTERN:
        case.pause(held + gap)
        case.command(packets.ignored(0x9))
        case.stall_axi(stall)
        case.command(packets.ignored(0x9))
        held = stall

    # The counter write's own flush writes the last partial line, whose
    # error response must reach status bit 1 of the counter line.
    case.declare(0x32, [entry(0, 0), entry(0, 1, 0, 2)], [24, 0, 0, 0])
    case.draw(0x32, 1600 + STALL_POINTS, random_primitives(rng, 200, 2, clusters=(3,)))
    case.counter_write(counters.next())
    writes = case.evaluate().line_writes
    case.error_line = writes[-1][0]
    assert [w[0] for w in writes].count(case.error_line) == 1 and writes[-1][1] != (1 << 64) - 1

    # The second rate is taken behind the stalls, over a last stall of 2
    # cycles, with the AXI port otherwise ready.
    case.measure(MEASURE_LINE, 100, 1500)
    case.measure(MEASURE_LINE, 1600 + 640, 1600 + STALL_POINTS - 40)
    case.policy.update(RANDOM_POLICY)
    case.samples = edge_samples()
    case.watchdog = 30000
    return case


# =============================================================================
# overflow
# =============================================================================
def overflow():
    case = Case("overflow", salt=4)
    rng = random.Random(14)
    regions = Regions(rng)
    counters = Counters()
    draw = 0x100
    sequence = 0x9000

    def next_draw(primitives, entries, strides):
        nonlocal draw, sequence
        draw += 1
        case.declare(draw, entries, strides)
        case.draw(draw, sequence, primitives)
        sequence += len(primitives)

    # mixed vertex counts against limits around every kind of boundary
    entries = [entry(0, 0), entry(1, 1, 0, 2), entry(2, 0, 0, 3)]
    strides = [16, 8, 12, 0]
    for trial in range(8):
        primitives = random_primitives(rng, 12, 2)
        used = [p[0] for p in primitives]
        j = rng.randrange(2, 11)
        before = sum(used[:j])
        slack = [0, 16 * used[j] - 4, 16 * used[j], 16 * used[j] + 4, 16, 32][trial % 6]
        size0 = 16 * before + slack
        size1 = 8 * sum(used) + (0 if trial % 3 else -8 * used[-1])
        case.setup(0, 1, regions.take(size0 + 64), size0, 0)
        case.setup(1, 1, regions.take(size1 + 64), size1, 0)
        size2 = 12 * sum(used) if trial % 2 else 4
        case.setup(2, trial % 2, regions.take(size2 + 64), size2, 0)
        case.setup(3, 1, regions.take(64), 0, 0)
        next_draw(primitives, entries, strides)
        case.counter_write(counters.next())

    # an overflow followed by two more draws, each on an alternate set
    base = regions.take(0x400)
    case.setup(0, 1, base, 0x90, 0x10)
    case.setup(1, 0, 0, 0, 0)
    case.setup(2, 0, 0, 0, 0)
    case.setup(3, 0, 0, 0, 0)
    next_draw(round_robin(20, 1, 1), [entry(0, 0)], [16, 0, 0, 0])
    case.counter_write(counters.next())
    next_draw(round_robin(10, 3, 2), [entry(0, 1)], [16, 0, 0, 0])
    next_draw(random_primitives(rng, 10, 2), [entry(0, 0, 1, 2)], [8, 0, 0, 0])
    case.counter_write(counters.next())

    # a buffer set-up clears the halt
    case.setup(0, 1, base, 0x400, 0x90)
    next_draw(random_primitives(rng, 16, 2), [entry(0, 0, 1, 2)], [8, 0, 0, 0])
    case.counter_write(counters.next())

    # the reserved independent mode bit changes nothing in the base revision
    case.mode(1)
    case.setup(0, 1, regions.take(0x100), 0x40, 0)
    case.setup(1, 1, regions.take(0x400), 0x400, 0)
    next_draw(round_robin(12, 1, 1), [entry(0, 0), entry(1, 0)], [16, 16, 0, 0])
    case.counter_write(counters.next())
    case.mode(0)

    # offset above size, then a counter reset
    case.setup(0, 1, regions.take(0x100), 0x40, 0x80)
    case.setup(1, 0, 0, 0, 0)
    next_draw(round_robin(4, 1, 1), [entry(0, 0)], [16, 0, 0, 0])
    case.counter_write(counters.next())
    case.counter_reset()
    case.setup(0, 1, regions.take(0x200), 0x200, 0)
    next_draw(random_primitives(rng, 9, 1), [entry(0, 0, 0, 1)], [4, 0, 0, 0])
    case.flush()
    case.counter_write(counters.next())

    case.policy.update(RANDOM_POLICY)
    case.watchdog = 60000
    return case


# =============================================================================
# draw_tags
# =============================================================================
def draw_tags():
    case = Case("draw_tags", salt=5)
    rng = random.Random(15)
    regions = Regions(rng)
    counters = Counters()
    for b in range(4):
        case.setup(b, 1, regions.take(0x4000), 0x4000)
    layouts = {
        0: ([entry(0, 0)], [16, 0, 0, 0]),
        1: ([entry(1, 1, 0, 2)], [0, 8, 0, 0]),
        2: ([entry(2, 0, 1, 3)], [0, 0, 12, 0]),
        3: ([entry(3, 1), entry(0, 0, 0, 1)], [4, 0, 0, 16]),
    }

    def block(draws, holder, sequence):
        # the holder cluster keeps one primitive of the first draw back
        for n, draw in enumerate(draws):
            entries, strides = layouts[n % 4]
            case.declare(draw, entries, strides)
            primitives = []
            for i in range(12):
                if n == 0:
                    cluster = holder if i == 5 else (0 if i % 2 else 2)
                elif n == len(draws) - 1:
                    cluster = 0
                else:
                    cluster = 2 + (i % 2)
                primitives.append((1 + i % 3, 2, cluster))
            if n == 0:
                case.wait(holder, 400)
            case.draw(draw, sequence, primitives)
            sequence += 12
        return sequence

    # cluster 0 runs four draws ahead, low tag bits equal
    sequence = block([0x0010, 0x0011, 0x0012, 0x0013, 0x0014], 1, 0x0000)
    case.counter_write(counters.next())

    # draw numbers equal in their low 15 bits
    sequence = block([0x7F10, 0x7F11, 0x7F12, 0x7F13, 0xFF10], 3, sequence)
    case.counter_write(counters.next())

    # draw numbers that wrap
    for draw in (0xFFFE, 0xFFFF, 0x0000, 0x0001):
        entries, strides = layouts[draw & 3]
        case.declare(draw, entries, strides)
        case.draw(draw, sequence, random_primitives(rng, 10, 2))
        sequence += 10
    case.flush()
    case.counter_write(counters.next())

    case.policy.update(RANDOM_POLICY)
    case.watchdog = 40000
    return case


# =============================================================================
# long_draw
# =============================================================================
def long_draw():
    case = Case("long_draw", salt=6)
    rng = random.Random(16)
    regions = Regions(rng)
    counters = Counters()
    count = 66000
    first = 0xFE28
    case.setup(0, 1, regions.take(4 * count + 0x100), 4 * count + 0x100, 0)
    case.setup(1, 1, regions.take(0x1000), 0x1000, 0)

    case.declare(0xABC0, [entry(1, 0)], [0, 16, 0, 0])
    case.draw(0xABC0, 0xFE00, random_primitives(rng, 40, 1))

    primitives = []
    for i in range(count):
        cluster = (i // 16) % 4 if i < 960 else i % 4
        primitives.append((1, 1, cluster))
    case.declare(0xABC1, [entry(0, 0, 2, 1)], [4, 0, 0, 0])
    case.draw(0xABC1, first, primitives)
    case.counter_write(counters.next())

    case.declare(0xABC2, [entry(1, 0, 0, 2)], [0, 8, 0, 0])
    case.draw(0xABC2, (first + count) & 0xFFFF, random_primitives(rng, 40, 1))
    case.flush()
    case.counter_write(counters.next())

    def samples(lines):
        wrap = (0x10000 - first) * 4 // 64
        again = 0x10000 * 4 // 64
        picked = lines[:8] + lines[-8:]
        data = [a for a in lines]
        return picked + data[wrap - 2:wrap + 3] + data[again - 2:again + 3]

    case.samples = samples
    case.policy.update(cluster=90, command=90, awready=80, wready=80, latency_min=2,
                       latency_max=20, position=50)
    case.watchdog = 150000
    return case


# =============================================================================
# layout
# =============================================================================
def layout_case():
    case = Case("layout", salt=7)
    rng = random.Random(17)
    regions = Regions(rng)
    counters = Counters()
    case.setup(0, 1, regions.take(0x14000), 0x14000, 0x14)
    for b in range(1, 4):
        case.setup(b, 1, regions.take(0x6000), 0x6000, 4 * b)

    # triangles of 4 dwords a vertex on a 20-byte stride
    case.declare(0x60, [entry(0, 0)], [20, 0, 0, 0])
    case.draw(0x60, 0x7700, round_robin(1000, 3, 1))
    sequence = 0x7700 + 1000

    # padded strides, declared gaps, truncation and unused entries
    sets = [
        ([entry(0, 0, 0, 3), entry(1, 1, 1, 2), gap(1, 2), entry(1, 2, 3, 4),
          gap(2, 1), entry(2, 0), gap(2, 3), entry(3, 3, 2, 4), entry(3, 4)],
         [16, 24, 40, 16]),
        ([0, entry(2, 1, 0, 7), 0, gap(0, 1), entry(0, 4, 1, 1), entry(0, 2, 2, 2),
          entry(3, 0, 0, 2), gap(3, 4), entry(3, 1, 3, 1)],
         [20, 0, 36, 28]),
        ([gap(1, 4), gap(1, 4), entry(1, 0, 0, 4), entry(0, 1, 0, 1), gap(0, 2),
          entry(0, 1, 1, 1), entry(2, 3, 0, 4), entry(2, 3, 0, 4)],
         [12, 44, 32, 0]),
        ([entry(3, 5), entry(3, 5, 0, 4, 1), entry(3, 2, 1, 3)], [0, 0, 0, 12]),
    ]
    for n, (entries, strides) in enumerate(sets):
        attributes = 6
        case.declare(0x61 + n, entries, strides)
        case.draw(0x61 + n, sequence, random_primitives(rng, 60, attributes))
        sequence += 60
    case.flush()
    case.counter_write(counters.next())

    # All 32 entries in use on every cluster, twice per set, with every entry
    # field given both values of each bit across the two draws of a set.
    for b in range(4):
        case.setup(b, 1, regions.take(0x4000), 0x4000, 0x40 + 8 * b)
    for n in range(4):
        entries = full_table(n)
        case.declare(0x65 + n, entries, tight_strides(entries))
        case.draw(0x65 + n, sequence, random_primitives(rng, 16, 32))
        sequence += 16
    case.flush()
    case.counter_write(counters.next())

    case.measure(MEASURE_COMMIT, 100, 800, bytes_per_primitive=48)
    case.policy.update(RANDOM_POLICY)
    case.samples = edge_samples(24)
    case.watchdog = 30000
    return case


# =============================================================================
# one_attribute
# =============================================================================
def one_attribute():
    case = Case("one_attribute", salt=0)
    rng = random.Random(18)
    regions = Regions(rng)
    counters = Counters()
    case.setup(0, 1, regions.take(0x8000), 0x8000)
    case.setup(1, 1, regions.take(0x8000), 0x8000)
    case.declare(0x70, [entry(0, 0)], [16, 0, 0, 0])
    case.draw(0x70, 0x100, round_robin(1000, 1, 1, clusters=(0,)))
    case.declare(0x71, [entry(1, 0, 1, 3)], [0, 12, 0, 0])
    case.draw(0x71, 0x100 + 1000, random_primitives(rng, 1000, 1, vertices=(1,)))
    case.declare(0x72, [entry(0, 0, 0, 2)], [8, 0, 0, 0])
    case.draw(0x72, 0x100 + 2000, random_primitives(rng, 300, 1))
    case.flush()
    case.counter_write(counters.next())

    case.measure(MEASURE_INPUT, 100, 900)
    case.policy.update(RANDOM_POLICY)
    case.samples = edge_samples()
    case.watchdog = 30000
    return case


# =============================================================================
# barriers
# =============================================================================
def barriers():
    case = Case("barriers", salt=1)
    rng = random.Random(19)
    regions = Regions(rng)
    counters = Counters()
    bases = [regions.take(0x4000) for _ in range(4)]
    for b in range(4):
        case.setup(b, 1, bases[b] | 0x15, 0x4000 | 3, 0x8 | 2)

    # counter write and counter reset right behind draws in flight
    case.declare(0x90, [entry(0, 0), entry(1, 1, 0, 2)], [16, 8, 0, 0])
    case.draw(0x90, 0x10, random_primitives(rng, 150, 2))
    case.counter_write(counters.next())
    case.counter_write(counters.next())
    case.declare(0x91, [entry(2, 0, 0, 1)], [0, 0, 4, 0])
    case.draw(0x91, 0x10 + 150, random_primitives(rng, 40, 1))
    case.counter_reset()
    case.counter_write(counters.next())

    # a mode packet, ignored opcodes and an empty draw between draws
    case.declare(0x92, [entry(3, 1, 2, 2)], [0, 0, 0, 8])
    case.draw(0x92, 0x10 + 190, random_primitives(rng, 30, 2))
    case.mode(1)
    case.command([0x0 << 60 | 0x123456789])
    case.command([0x9 << 60 | 0xABCDEF])
    case.command([0xF << 60])
    case.command([0x1 << 60 | 0x93 << 32 | 0x7777 << 16, 0xFFFFFFFF00000000])
    case.draw(0x93, 0x10 + 220, random_primitives(rng, 30, 2))

    # a flush mid-line, then the same line completed
    case.flush()
    case.declare(0x94, [entry(3, 1, 2, 2)], [0, 0, 0, 8])
    case.draw(0x94, 0x10 + 250, random_primitives(rng, 20, 2))
    case.counter_write(counters.next())

    # a new draw's stride without a buffer set-up, then a stride rewritten
    case.declare(0x95, [entry(0, 0)], [16, 0, 0, 0])
    case.draw(0x95, 0x10 + 270, random_primitives(rng, 25, 1))
    case.declare(0x96, [entry(0, 0, 0, 2)], [24, 0, 0, 0])
    case.draw(0x96, 0x10 + 295, random_primitives(rng, 25, 1))
    case.declare(0x98, [entry(0, 0, 1, 3)], [12, 0, 0, 0])
    case.draw(0x98, 0x10 + 320, random_primitives(rng, 25, 1))
    case.command([0x3 << 60 | 0x98 << 32 | 0 << 16 | 20])
    case.draw(0x98 + 2, 0x10 + 345, random_primitives(rng, 25, 1))
    case.counter_write(counters.next())

    # a flush right behind a 90-dword triangle with the AXI port stalled
    big = [entry(0, a) for a in range(7)] + [entry(0, 7, 0, 2)]
    case.declare(0x9B, big, [120, 0, 0, 0])
    case.stall_axi(300)
    case.draw(0x9B, 0x10 + 370, [(3, 8, 2)])
    case.flush()
    case.counter_write(counters.next())

    # a response with nothing outstanding
    case.spurious_response()
    case.declare(0x9C, [entry(1, 0)], [0, 16, 0, 0])
    case.draw(0x9C, 0x10 + 371, random_primitives(rng, 8, 1))
    case.flush()
    case.counter_write(counters.next())

    # Five times as many lines as the output queue holds, behind a stalled
    # AXI port, and a counter write right behind them.
    for b in range(4):
        case.setup(b, 1, regions.take(0x2000), 0x2000, 4 * b)
    case.declare(0x9D, [entry(b, 0, b) for b in range(4)], [16, 16, 16, 16])
    case.stall_axi(800)
    case.draw(0x9D, 0x10 + 379, round_robin(320, 1, 1))
    case.counter_write(counters.next())

    # Rounds of a short and a long burst of lines into a stalled AXI port,
    # so that the output queue fills up from each of its positions in turn.
    case.setup(0, 1, regions.take(0x48000), 0x48000)
    for b in range(1, 4):
        case.setup(b, 0, 0, 0)
    case.declare(0x9E, [entry(0, a) for a in range(4)], [64, 0, 0, 0])
    case.declare(0x9F, [entry(0, a, 3 - a % 4) for a in range(4)], [64, 0, 0, 0])
    sequence = 0x10 + 699
    for _ in range(64):
        for draw, count, stall, wait in ((0x9E, 3, 60, 320), (0x9F, 66, 140, 100)):
            case.pause(wait)
            case.command(packets.ignored(0x9))
            case.stall_axi(stall)
            case.draw(draw, sequence, round_robin(count, 1, 4))
            sequence += count
    case.flush()
    case.counter_write(counters.next())

    # The AXI port held from a draw's start, with every earlier response
    # returned, until the draw's 48 lines are queued, then released. Each
    # primitive fills one whole line, so no partial line is left behind.
    case.setup(0, 1, regions.take(0x1000), 0x1000)
    case.declare(0xA0, [entry(0, a) for a in range(4)], [64, 0, 0, 0])
    case.idle_window(48)
    case.draw(0xA0, sequence, round_robin(48, 1, 4))
    case.flush()
    case.counter_write(counters.next())

    case.policy.update(RANDOM_POLICY)
    case.watchdog = 40000
    return case


# =============================================================================
# reset
# =============================================================================
def reset():
    case = Case("reset", salt=2)
    rng = random.Random(20)
    counters = Counters()
    lossy = Regions(rng, start=0x1000)
    tag = 0x5A5A5
    case.lossy_tag = tag
    case.phase.lossy = True

    # Busy, with AW accepted, W held and responses outstanding. Both sets
    # hold 32 entries and four strides, those past the stride cut off.
    for b in range(4):
        case.setup(b, 1, lossy.take(0x8000, high=tag), 0x8000)
    filler = [entry(e % 4, 0, e % 3, 1 + e % 4) for e in range(4, 32)]
    case.declare(0x200, [entry(b, 0) for b in range(4)] + filler, [16, 16, 16, 16])
    case.declare(0x201, [entry(b, 0, 1, 3) for b in range(4)] + filler, [12, 12, 12, 12])
    case.draw(0x200, 0x0, round_robin(240, 1, 1))
    case.flush()
    case.counter_write(counters.next())
    case.new_phase(TRIGGER_RESET_BUSY)

    # The reset cleared both sets, so a draw with no packets of its own and
    # draws given strides alone write nothing and only move the offsets.
    regions = Regions(rng, start=0x40000)
    for b in range(4):
        case.setup(b, 1, regions.take(0x3000), 0x3000)
    case.draw(0x202, 0x0, random_primitives(rng, 6, 2))
    case.strides(0x203, [8, 12, 16, 4])
    case.draw(0x203, 0x6, random_primitives(rng, 6, 2))
    case.strides(0x204, [16, 4, 8, 12])
    case.draw(0x204, 0xC, random_primitives(rng, 6, 2))
    case.counter_write(counters.next())

    case.declare(0x200, [entry(0, 0), entry(1, 1), entry(2, 0, 2, 2)], [16, 20, 8, 0])
    case.draw(0x200, 0x12, random_primitives(rng, 150, 2))
    case.spurious_response()
    case.flush()
    case.counter_write(counters.next())
    case.new_phase(TRIGGER_RESET_IDLE)

    # busy again after an idle reset, with W accepted and AW held
    case.phase.lossy = True
    for b in range(4):
        case.setup(b, 1, lossy.take(0x2000, high=tag), 0x2000)
    case.declare(0x205, [entry(b, 1) for b in range(4)], [16, 16, 16, 16])
    case.draw(0x205, 0x100, round_robin(240, 1, 2))
    case.flush()
    case.counter_write(counters.next())
    case.new_phase(TRIGGER_RESET_DATA_SENT)

    # counters, offsets and both status bits as reset left them
    case.counter_write(counters.next())
    case.setup(3, 1, regions.take(0x1000), 0x1000, 0x40)
    case.declare(0x201, [entry(3, 0)], [0, 0, 0, 16])
    case.draw(0x201, 0x0, random_primitives(rng, 60, 1))
    case.spurious_response()
    case.flush()
    case.counter_write(counters.next())

    case.policy.update(RANDOM_POLICY)
    case.policy.update(position=100)
    case.watchdog = 40000
    return case


# =============================================================================
# random
# =============================================================================
def random_case(seed=1):
    case = Case("random", salt=seed & 7)
    rng = random.Random(1000 + seed)
    regions = Regions(rng)
    counters = Counters()
    draw = rng.randrange(0x10000)
    sequence = rng.randrange(0x10000)
    touched = []

    for step in range(10):
        # buffer set-ups, some too small
        if step % 3 == 0:
            for b in range(4):
                enable = rng.random() < 0.85
                size = rng.choice([0x300, 0x800, 0x1000, 0x1800]) + 4 * rng.randrange(16)
                offset = 4 * rng.randrange(32)
                base = regions.take(size + 0x100)
                touched.append(base)
                case.setup(b, enable, base | rng.randrange(64), size | rng.randrange(4),
                           offset | rng.randrange(4))

        # a random draw set
        entries = []
        for i in range(rng.randrange(1, 10)):
            if rng.random() < 0.15:
                entries.append(gap(rng.randrange(4), rng.randrange(1, 5)))
            elif rng.random() < 0.1:
                entries.append(0)
            else:
                entries.append(entry(rng.randrange(4), rng.randrange(6), rng.randrange(4),
                                     rng.randrange(1, 8)))
        strides = []
        for b in range(4):
            used = sum(len(layout.entry_dwords(e)) for e in entries if layout.decode_entry(e)[0] == b)
            if used == 0 and rng.random() < 0.5:
                strides.append(0)
            else:
                strides.append(4 * max(0, used + rng.randrange(-1, 3)) | rng.randrange(4))
        draw = (draw + rng.randrange(1, 4)) & 0xFFFF
        case.declare(draw, entries, strides)
        count = rng.randrange(0, 60)
        primitives = random_primitives(rng, count, 6)
        for cluster in range(4):
            if rng.random() < 0.2:
                case.wait(cluster, rng.randrange(50))
        case.draw(draw, sequence, primitives)
        sequence = (sequence + count + rng.randrange(0, 3) * 1000) & 0xFFFF

        # barriers
        choice = rng.random()
        if choice < 0.3:
            case.counter_write(counters.next())
        elif choice < 0.45:
            case.flush()
        elif choice < 0.55:
            case.counter_reset()
        elif choice < 0.6:
            case.mode(rng.randrange(2))
        elif choice < 0.65:
            case.command([rng.choice([0, 9, 10, 11, 12, 13, 14, 15]) << 60 | rng.randrange(1 << 40)])
    case.flush()
    case.counter_write(counters.next())

    # one error response on a written line
    model = case.evaluate()
    writes = [w[0] for w in model.line_writes]
    case.error_line = writes[len(writes) // 3]
    case.policy.update(RANDOM_POLICY)
    case.watchdog = 60000
    return case


# =============================================================================
# idle_flush, idle_counter, idle_reset
# =============================================================================
# One point whose line is formed only when the last packet, a flush or a
# counter write, is applied behind the draw. The AXI port is always ready and
# answers each line one cycle after its data.
IDLE_POLICY = dict(cluster=99, command=100, awready=100, wready=100, latency_min=1,
                   latency_max=1, position=50)


def one_point(case, last):
    case.setup(0, 1, 0x100000, 4096, 0)
    case.command(packets.declaration(0, 0, entry(0, 0)))
    case.command(packets.stride(0, 0, 16))
    case.draw(0, 0, [(1, 1, 0)])
    if last == "flush":
        case.flush()
    else:
        case.counter_write(Counters().next())


def idle_last_packet(name, last):
    case = Case(name, salt=1)
    one_point(case, last)
    case.policy.update(IDLE_POLICY)
    case.watchdog = 2000
    return case


def idle_reset():
    case = Case("idle_reset", salt=2)
    rng = random.Random(21)
    regions = Regions(rng)
    counters = Counters()

    # Each phase leaves a partial line in every buffer for its last packet,
    # and the block is reset as soon as axi_idle is high after that packet.
    entries = [entry(b, b % 2, 0, 4 - b) for b in range(4)]
    strides = [4 * (4 - b) for b in range(4)]
    sequence = 0x40
    for draw, last in ((0x10, "flush"), (0x11, "counter")):
        for b in range(4):
            case.setup(b, 1, regions.take(0x1000), 0x1000, 4 * b)
        case.declare(draw, entries, strides)
        primitives = random_primitives(rng, 9, 2)
        assert all((4 * b + footprint(primitives, strides[b])) % 64 for b in range(4))
        case.draw(draw, sequence, primitives)
        sequence += 9
        if last == "flush":
            case.flush()
        else:
            case.counter_write(counters.next())
        case.new_phase(TRIGGER_RESET_ON_IDLE)

    # counters and offsets as the reset left them
    case.counter_write(counters.next())

    case.policy.update(IDLE_POLICY)
    case.watchdog = 4000
    return case


# =============================================================================
# reset_valid
# =============================================================================
def reset_valid():
    case = Case("reset_valid", salt=3)
    rng = random.Random(22)
    counters = Counters()
    tag = 0x3C3C3
    case.lossy_tag = tag
    case.phase.lossy = True

    # Eight lines queue behind an AXI port whose ready inputs stay low, and
    # the block is reset with them waiting.
    lossy = Regions(rng, start=0x1000)
    case.setup(0, 1, lossy.take(0x1000, high=tag), 0x1000)
    case.setup(1, 1, lossy.take(0x1000, high=tag), 0x1000)
    case.declare(0x30, [entry(0, a) for a in range(4)] + [entry(1, 0)], [64, 16, 0, 0])
    case.draw(0x30, 0x0, round_robin(6, 1, 4))
    case.flush()
    case.new_phase(TRIGGER_RESET_PORT_HELD)

    # the port in use again after the reset
    regions = Regions(rng, start=0x40000)
    case.setup(0, 1, regions.take(0x1000), 0x1000)
    case.declare(0x31, [entry(0, 0)], [16, 0, 0, 0])
    case.draw(0x31, 0x10, round_robin(8, 1, 1))
    case.counter_write(counters.next())

    case.policy.update(IDLE_POLICY)
    case.watchdog = 4000
    return case


# =============================================================================
# draw_reuse, reuse_random
# =============================================================================
def draw_reuse():
    case = Case("draw_reuse", salt=4)
    rng = random.Random(23)
    regions = Regions(rng)
    counters = Counters()
    bases = [regions.take(0x1000) for _ in range(4)]
    for b in range(4):
        case.setup(b, 1, bases[b], 0x100000)

    # Draw A is slow on cluster 1. Three draws later draw B takes A's number
    # again, legally, since draw n + 2 came between, and cluster 0 sends all
    # of B at once while A is still in flight.
    number = 0x00A0
    sequence = 0x0200
    case.declare(number, [entry(0, 0)], [16, 0, 0, 0])
    case.draw(number, sequence, round_robin(16, 1, 2, clusters=(1,)))
    sequence += 16
    for step in range(1, 4):
        case.declare(number + step, [entry(1, step % 2, 0, 4)], [0, 16, 0, 0])
        case.draw(number + step, sequence, round_robin(4, 1, 2, clusters=(1,)))
        sequence += 4
    case.declare(number, [entry(0, 1)], [16, 0, 0, 0])
    case.draw(number, sequence, round_robin(6, 1, 2, clusters=(0,)))
    case.flush()
    case.counter_write(counters.next())

    # B's points follow A's 16 in buffer 0 and hold attribute 1, as B declares
    image = case.evaluate().image.bytes
    for point in range(6):
        for component in range(4):
            address = bases[0] + 16 * (16 + point) + 4 * component
            value = sum(image[address + i] << (8 * i) for i in range(4))
            assert value == dword_value(case.salt, 0, point, 0, 1, component)

    case.policy.update(cluster=10, clusters=[100, 10, 100, 100])
    case.watchdog = 8000
    return case


REUSE_DRAWS = 100
REUSE_RECENT = 6


def reuse_random(seed):
    case = Case(f"reuse_random{seed}", salt=seed & 7)
    rng = random.Random(3000 + seed)
    regions = Regions(rng)
    counters = Counters()

    # Draws take the next number, except about 3% that take a recent one
    # again. A reused number is never that of the last earlier draw of the
    # same parity, which may still be loaded in its set.
    plans = []
    numbers = []
    normal = rng.randrange(0x10000)
    sequence = rng.randrange(0x10000)
    for _ in range(REUSE_DRAWS):
        recent = numbers[-REUSE_RECENT:]
        allowed = [n for n in recent if n != [m for m in numbers if m % 2 == n % 2][-1]]
        if allowed and rng.random() < 0.03:
            number = rng.choice(allowed)
        else:
            normal = (normal + 1) & 0xFFFF
            number = normal
        numbers.append(number)

        # each draw on one to three clusters, so a fast cluster can run ahead
        entries = [entry(rng.randrange(4), rng.randrange(2), rng.randrange(4), rng.randrange(1, 5))
                   for _ in range(rng.randrange(1, 5))]
        strides = [4 * sum(len(layout.entry_dwords(e)) for e in entries if layout.decode_entry(e)[0] == b)
                   for b in range(4)]
        clusters = rng.sample(range(4), rng.choice((1, 1, 2, 3)))
        primitives = random_primitives(rng, rng.randrange(1, 13), 2, clusters=clusters)
        plans.append((number, sequence, entries, strides, primitives))
        sequence = (sequence + len(primitives)) & 0xFFFF

    # every buffer large enough for the whole run
    sizes = [0x40] * 4
    for _, _, _, strides, primitives in plans:
        for b in range(4):
            sizes[b] += footprint(primitives, strides[b])
    for b in range(4):
        size = (sizes[b] + 0x3F) & ~0x3F
        case.setup(b, 1, regions.take(size), size)
    for number, first, entries, strides, primitives in plans:
        case.declare(number, entries, strides)
        case.draw(number, first, primitives)
    case.flush()
    case.counter_write(counters.next())
    assert len(set(numbers)) < len(numbers)

    rates = [100, 50, 20, 8]
    rng.shuffle(rates)
    case.policy.update(RANDOM_POLICY)
    case.policy.update(cluster=min(rates), clusters=rates)
    case.watchdog = 30000
    return case


REUSE_SEEDS = range(1, 7)


# =============================================================================
# sequence_wrap
# =============================================================================
def wrap_phase(case, rng, regions, draws, held):
    # Draws are (number, first sequence number, count). Buffer 0 takes
    # attribute 0 of every vertex whole, the others a tail of it that changes
    # from draw to draw.
    bases = [regions.take(0x1000) for _ in range(4)]
    for b in range(4):
        case.setup(b, 1, bases[b], 0x1000)
    placed = []
    for n, (number, first, count) in enumerate(draws):
        entries = [entry(0, 0)] + [entry(b, 0, (b + n) % 4, 4 - (b + n) % 4) for b in range(1, 4)]
        case.declare(number, entries, tight_strides(entries))
        primitives = [(rng.randrange(1, 4), 2, i % 4) for i in range(count)]

        # the last primitive of the first draw comes late, on its own cluster
        if n == 0:
            primitives = [(v, a, (c + 1) % 4 if c == held else c) for v, a, c in primitives[:-1]]
            primitives.append((2, 2, held))
            case.wait(held, 300)
        indices = list(case.index)
        case.draw(number, first, primitives)
        for vertices, _, cluster in primitives:
            placed.append((cluster, indices[cluster], vertices))
            indices[cluster] += 1
    return bases[0], placed


def check_buffer0(case, base, placed):
    # buffer 0 holds attribute 0 of every vertex in draw order
    image = case.evaluate().image.bytes
    address = base
    for cluster, index, vertices in placed:
        for vertex in range(vertices):
            for component in range(4):
                value = sum(image[address + i] << (8 * i) for i in range(4))
                assert value == dword_value(case.salt, cluster, index, vertex, 0, component)
                address += 4


def sequence_wrap():
    case = Case("sequence_wrap", salt=5)
    rng = random.Random(24)
    regions = Regions(rng)
    counters = Counters()
    checks = []

    # An even draw runs from 0xFFD8 past 65535 to 0x0007 on all four
    # clusters. It follows an odd draw whose last primitive is held back, so
    # its first beats meet its wrapped window before it is current. Every
    # phase uses the same sequence numbers again, which is legal only because
    # the block is reset behind the phase's last packet, once all of its
    # primitives have been decided.
    checks.append(wrap_phase(case, rng, regions, [(0x0041, 0xFFC0, 24), (0x0042, 0xFFD8, 48)], 3))
    case.counter_write(counters.next())
    case.new_phase(TRIGGER_RESET_ON_IDLE)

    # the same for an odd draw, 0xFFC8 to 0x0007
    checks.append(wrap_phase(case, rng, regions, [(0x0050, 0xFFB0, 24), (0x0051, 0xFFC8, 64)], 0))
    case.counter_write(counters.next())
    case.new_phase(TRIGGER_RESET_ON_IDLE)

    # an odd draw that ends at 65535 exactly, so its window ends at 0
    checks.append(wrap_phase(case, rng, regions,
                             [(0x0060, 0xFFD0, 16), (0x0061, 0xFFE0, 32), (0x0062, 0x0000, 16)], 2))
    case.flush()
    case.counter_write(counters.next())

    for base, placed in checks:
        check_buffer0(case, base, placed)
    case.policy.update(RANDOM_POLICY)
    case.watchdog = 20000
    return case


CASES = {
    "workload": workload,
    "single_buffer": single_buffer,
    "single_cluster": single_cluster,
    "overflow": overflow,
    "draw_tags": draw_tags,
    "long_draw": long_draw,
    "layout": layout_case,
    "one_attribute": one_attribute,
    "barriers": barriers,
    "reset": reset,
    "random": random_case,
    "idle_flush": lambda: idle_last_packet("idle_flush", "flush"),
    "idle_counter": lambda: idle_last_packet("idle_counter", "counter"),
    "idle_reset": idle_reset,
    "reset_valid": reset_valid,
    "draw_reuse": draw_reuse,
    "sequence_wrap": sequence_wrap,
}
CASES.update({f"reuse_random{seed}": (lambda seed=seed: reuse_random(seed)) for seed in REUSE_SEEDS})


def main(names):
    os.makedirs(ROOT, exist_ok=True)
    for name in names or CASES:
        case = CASES[name]()
        model = case.write(ROOT)
        print(f"{name:16s} {len(model.decisions):6d} primitives "
              f"{sum(c for _, c in model.decisions):6d} committed "
              f"{len(model.line_writes):6d} line writes {len(model.counter_lines):3d} counter lines")


if __name__ == "__main__":
    main(sys.argv[1:])

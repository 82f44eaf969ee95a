#!/usr/bin/env python3
# =============================================================================
# gen_cluster_cases.py : stimulus and expected streams for the partition bench
# =============================================================================

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import layout  # noqa: E402
from model import words  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "cluster"
LANES = 4

# -----------------------------------------------------------------------------
# Record format, shared with the testbench
# -----------------------------------------------------------------------------

RECORD_END = 0x0
RECORD_LOAD = 0x1
RECORD_CFG = 0x2
RECORD_PRIMITIVE = 0x3
RECORD_PHASE = 0x4
RECORD_WINDOW = 0x5

NORMAL = 0
DRAIN = 1
RATE = 2
CREDIT_LIMIT = 3

# phase flags
SCRAMBLE = 0x01        # sideband of beats that are not read is random
WAIT_LOADS = 0x02      # beats start once every load of the phase is written
CFG_GAPS = 0x04        # random idle cycles between configuration writes
RESET_CREDITS = 0x08   # out_credit pulses while the partition is in reset
CREDIT_BURSTS = 0x10   # credits come back only in one cycle window of three

# load flags
WRITE_DRAW = 0x1
CHECK_RELEASE = 0x2
CHECK_WINDOW = 0x4     # a beat of the draw waits behind the open window of an earlier draw of its number

ADDRESS_STRIDE = 32
ADDRESS_DRAW = 36

STIM_DEPTH = 1 << 16
GOLDEN_DEPTH = 1 << 18
PRIMITIVE_DEPTH = 1 << 14
PHASE_DEPTH = 64
LOAD_DEPTH = 1024

entry = layout.encode_entry


# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

class DrawSet:
    def __init__(self):
        self.valid = False
        self.draw = 0
        self.entries = [0] * layout.ENTRIES
        self.strides = [0] * layout.BUFFERS
        self.window = None


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.phases = []
        self.sets = [DrawSet(), DrawSet()]
        self.reset_pending = True
        self.primitives = 0

    def phase(self, kind=NORMAL, gap=0, credit_delay=0, reset_len=0, reset_at=0, mid_len=0,
              flags=SCRAMBLE):
        if reset_len and not self.phases:
            raise ValueError("the first phase follows the initial reset")
        if self.phases and self.phases[-1]["reset_at"]:
            if reset_len:
                raise ValueError("a phase armed by a mid-traffic reset has no reset of its own")
            self.reset_pending = True
        if reset_len:
            self.reset_pending = True
        if self.reset_pending:
            self.sets = [DrawSet(), DrawSet()]
            self.reset_pending = False
        if 0 < reset_len < 4 or (reset_at and mid_len < 4):
            raise ValueError("rst_n must stay low for at least 4 cycles")
        self.phases.append(dict(kind=kind, gap=gap, credit_delay=credit_delay, reset_len=reset_len,
                                reset_at=reset_at, mid_len=mid_len, flags=flags, items=[]))

    def load(self, draw, entries=None, strides=None, hold=0, hold_draw=None, write_draw=True,
             check_release=False, window=None, check_window=False):
        """Configuration of one draw set, issued once the set is free.

        entries is a list of 32 entries or a dict of index to entry, strides a
        list of four or a dict of buffer to stride; None writes nothing.
        window is the draw's (first sequence number, count) as the top holds
        it; None takes the span of the draw's primitives in this case.
        """
        draw &= 0xFFFF
        target = self.sets[draw & 1]
        writes = []
        if entries is not None:
            items = entries.items() if isinstance(entries, dict) else enumerate(entries)
            for index, value in items:
                writes.append((draw & 1, index, value & 0x1FFF))
                target.entries[index] = value & 0x1FFF
        if strides is not None:
            items = strides.items() if isinstance(strides, dict) else enumerate(strides)
            for buffer, stride in items:
                writes.append((draw & 1, ADDRESS_STRIDE + buffer, stride & 0xFFC))
                target.strides[buffer] = stride & 0xFFC
        window = dict(window=window, seqs=[])
        if write_draw:
            target.valid = True
            target.draw = draw
            target.window = window
        flags = ((WRITE_DRAW if write_draw else 0) | (CHECK_RELEASE if check_release else 0)
                 | (CHECK_WINDOW if check_window else 0))
        self.phases[-1]["items"].append(("load", draw, writes, flags, hold,
                                         draw if hold_draw is None else hold_draw & 0xFFFF, window))

    def primitive(self, draw, seq, attributes):
        draw &= 0xFFFF
        target = self.sets[draw & 1]
        if not (target.valid and target.draw == draw):
            raise ValueError(f"{self.name}: primitive of draw {draw:#x} without its set")
        if not 1 <= len(attributes) <= 3 or not all(1 <= a <= 32 for a in attributes):
            raise ValueError(f"{self.name}: bad primitive shape {attributes}")
        for e in target.entries:
            _, attribute, _, count, gap = layout.decode_entry(e)
            if count and not gap and attribute >= min(attributes):
                raise ValueError(f"{self.name}: entry reads attribute {attribute} of a "
                                 f"{min(attributes)}-attribute vertex")
        streams = words.primitive_streams(target.entries, target.strides, len(attributes))
        target.window["seqs"].append(seq & 0xFFFF)
        self.phases[-1]["items"].append(("primitive", draw, seq & 0xFFFF, list(attributes), streams))
        self.primitives += 1

    # -------------------------------------------------------------------------
    def records(self):
        stimulus = []
        golden = []
        loads = 0
        for phase in self.phases:
            stimulus.append(RECORD_PHASE << 60 | phase["kind"] << 56 | phase["gap"] << 48
                        | phase["credit_delay"] << 40 | phase["reset_len"] << 32
                        | phase["reset_at"] << 16 | phase["mid_len"] << 8 | phase["flags"])
            items = phase["items"]
            for i, item in enumerate(items):
                if item[0] == "load":
                    _, draw, writes, flags, hold, hold_draw, window = item
                    first, count = self.window_of(draw, window)
                    primitives_of_draw = 0
                    for later in items[i + 1:]:
                        if later[0] == "load" and later[1] == draw:
                            break
                        if later[0] == "primitive" and later[1] == draw:
                            primitives_of_draw += 1
                    if primitives_of_draw >= 1 << 10 or len(writes) >= 1 << 6 or hold >= 1 << 8:
                        raise ValueError(f"{self.name}: load of draw {draw:#x} too large")
                    stimulus.append(RECORD_LOAD << 60 | flags << 56 | hold << 48 | draw << 32
                                | primitives_of_draw << 22 | len(writes) << 16 | hold_draw)
                    for cfg_set, address, data in writes:
                        stimulus.append(RECORD_CFG << 60 | cfg_set << 48 | address << 40 | data)
                    stimulus.append(RECORD_WINDOW << 60 | count << 16 | first)
                    loads += 1
                else:
                    _, draw, seq, attributes, streams = item
                    shape = [a - 1 for a in attributes] + [0] * (3 - len(attributes))
                    stimulus.append(RECORD_PRIMITIVE << 60 | len(attributes) << 58 | shape[0] << 51
                                | shape[1] << 46 | shape[2] << 41 | draw << 16 | seq)
                    counts = [len(s) for s in streams]
                    header = 3 << 62 | len(attributes) << 60 | seq
                    for b, count in enumerate(counts):
                        header |= count << (16 + 11 * b)
                    golden.append(header)
                    for stream in streams:
                        for dword in stream:
                            if dword is None:
                                golden.append(0)
                            else:
                                vertex, attribute, component = dword
                                golden.append(1 << 9 | vertex << 7 | attribute << 2 | component)
        stimulus.append(RECORD_END << 60)
        if (len(stimulus) > STIM_DEPTH or len(golden) > GOLDEN_DEPTH or self.primitives > PRIMITIVE_DEPTH
                or len(self.phases) > PHASE_DEPTH or loads > LOAD_DEPTH):
            raise ValueError(f"{self.name}: case exceeds the bench's memories")
        return stimulus, golden

    def window_of(self, draw, window):
        """First sequence number and count of a draw's window, checked against its primitives.

        The bench moves the window's start past each primitive as its last
        word leaves, so the primitives must follow in sequence order.
        """
        seqs = window["seqs"]
        if window["window"] is None:
            if not seqs:
                return 0, 0
            first = seqs[0]
            count = sum((b - a) & 0xFFFF for a, b in zip(seqs, seqs[1:])) + 1
        else:
            first, count = window["window"]
            first &= 0xFFFF
        if not 0 <= count < 1 << 44:
            raise ValueError(f"{self.name}: window of draw {draw:#x} holds {count} numbers")
        position = None
        previous = first
        for seq in seqs:
            step = (seq - previous) & 0xFFFF
            if position is not None and step == 0:
                raise ValueError(f"{self.name}: primitive {seq:#x} of draw {draw:#x} repeats its number")
            position = step if position is None else position + step
            previous = seq
            if position >= count:
                raise ValueError(f"{self.name}: primitive {seq:#x} outside the window of draw {draw:#x}")
        return first, count

    def write(self, directory):
        stimulus, golden = self.records()
        banner = [f"// {self.name} : generated by model/gen_cluster_cases.py, do not edit"]
        (directory / f"{self.name}.stimulus.hex").write_text(
            "\n".join(banner + [f"{word:016x}" for word in stimulus]) + "\n")
        (directory / f"{self.name}.golden.hex").write_text(
            "\n".join(banner + [f"{word:x}" for word in golden]) + "\n")
        return len(stimulus), len(golden)


# -----------------------------------------------------------------------------
# Declarations
# -----------------------------------------------------------------------------

def table(*fields):
    """32 entries from (buffer, attribute, component, count, gap) tuples."""
    result = [entry(*f) for f in fields]
    if len(result) > layout.ENTRIES:
        raise ValueError("more than 32 entries")
    return result + [0] * (layout.ENTRIES - len(result))


def tight_strides(entries):
    return [min(4 * declared(entries, b), layout.MAX_STRIDE) for b in range(layout.BUFFERS)]


def declared(entries, buffer):
    """Dwords that buffer's entries take before truncation at the stride."""
    total = 0
    for e in entries:
        b, attribute, component, count, gap = layout.decode_entry(e)
        if b == buffer and count:
            total += count if gap else min(count, 4 - component)
    return total


def random_table(rng, attributes):
    used = rng.randint(1, layout.ENTRIES)
    result = []
    for i in range(layout.ENTRIES):
        if i >= used or rng.random() < 0.15:
            # unused entries carry random fields, which must be ignored
            result.append(entry(rng.randrange(4), rng.randrange(32), rng.randrange(4), 0,
                                rng.randrange(2)))
            continue
        gap = rng.random() < 0.12
        result.append(entry(rng.randrange(4), rng.randrange(attributes), rng.randrange(4),
                            rng.choice([1, 2, 3, 4, 4, 4, 5, 6, 7]), gap))
    return result


def full_table(variant, gaps=True):
    """32 entries; variants 0 and 2, and 1 and 3, complement the fields."""
    flip = 3 if variant >= 2 else 0
    result = []
    for e in range(layout.ENTRIES):
        buffer = ((e + e // 8 + variant % 2) % 4) ^ flip
        attribute = e ^ (31 if flip else 0)
        component = ((e * 3 + variant % 2) % 4) ^ flip
        count = 1 + (e + variant) % 7
        gap = int(gaps and (e + variant) % 3 == flip // 3)
        result.append(entry(buffer, attribute, component, count, gap))
    return result


def random_strides(rng, entries):
    strides = []
    for b in range(layout.BUFFERS):
        need = 4 * declared(entries, b)
        pick = rng.random()
        if pick < 0.12:
            stride = 0
        elif pick < 0.50:
            stride = need
        elif pick < 0.75:
            stride = need + 4 * rng.randint(1, 8)
        elif pick < 0.92:
            stride = 4 * rng.randint(1, max(1, need // 4))
        else:
            stride = 4 * rng.randint(need // 4, 128)
        strides.append(min(max(stride, 0), layout.MAX_STRIDE))
    return strides


def vertex_attributes(rng, minimum, vertices, spread=3):
    return [min(32, minimum + rng.randint(0, spread)) if rng.random() < 0.85
            else rng.randint(minimum, 32) for _ in range(vertices)]


class SeqCounter:
    def __init__(self, rng, start):
        self.rng = rng
        self.value = start & 0xFFFF

    def next(self, spread=4):
        value = self.value
        self.value = (self.value + self.rng.randint(1, spread)) & 0xFFFF
        return value


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_workload(name="workload", components=4):
    """Drain of resident vertices, four buffers of full attributes from distinct banks."""
    case = Case(name, 11)
    draw = 0x2468
    entries = [entry(k % 4, k, 0, components) for k in range(32)]
    strides = [32 * components] * 4
    seq = SeqCounter(case.rng, 0x0100)

    # Credits are held back during the fill, so the first 64 words leave and
    # the next 32 vertices stay resident until the drain.
    rounds = [
        [1] * 8 + [1] * 32,
        [2] * 4 + [2] * 16,
        [3, 3, 2] + [3] * 10 + [2],
    ]
    first = True
    for shapes in rounds:
        case.phase(DRAIN, flags=0)
        if first:
            case.load(draw, entries, strides)
            first = False
        for vertices in shapes:
            case.primitive(draw, seq.next(1), [32] * vertices)
    return case


# A four-component attribute takes two chunks at 3 lanes, so the drain at 3
# lanes declares three components, and its 12-dword words fill as 16-dword
# words do at 4 lanes.
def case_workload_lanes3():
    return case_workload("workload_lanes3", 3)


def case_random(seed):
    case = Case(f"random_seed{seed}", 1000 + seed)
    rng = case.rng
    seq = SeqCounter(rng, rng.choice([0, 0xFF80, rng.randrange(0x10000)]))
    draw = rng.randrange(0x10000)
    settings = [dict(gap=20, credit_delay=12, flags=SCRAMBLE | CFG_GAPS),
                dict(gap=0, credit_delay=0, flags=SCRAMBLE),
                dict(gap=35, credit_delay=60, flags=SCRAMBLE | CFG_GAPS),
                dict(gap=0, credit_delay=0, flags=SCRAMBLE | CREDIT_BURSTS)]
    for setting in settings:
        case.phase(NORMAL, **setting)
        for _ in range(5):
            step = rng.choice([1, 1, 2, 3, rng.randrange(1, 0x10000)])
            draw = (draw + step) & 0xFFFF
            attributes = rng.randint(1, 32)
            entries = random_table(rng, attributes)
            case.load(draw, entries, random_strides(rng, entries))
            for _ in range(rng.randint(8, 22)):
                vertices = rng.randint(1, 3)
                case.primitive(draw, seq.next(), vertex_attributes(rng, attributes, vertices))
    return case


def case_draw_tag():
    case = Case("draw_tag", 21)
    rng = case.rng
    seq = SeqCounter(rng, 0x0010)

    def shape():
        return [rng.randint(3, 6) for _ in range(rng.randint(1, 3))]

    def simple_table(salt):
        return table((0, salt % 3, 0, 4, 0), (1, (salt + 1) % 3, salt % 4, 2, 0),
                     (salt % 4, 2, 1, 3, 0))

    def strides_of(entries):
        return [4 * declared(entries, b) for b in range(4)]

    # After reset both sets are invalid, so even draw 0 waits.
    case.phase(NORMAL, gap=0, credit_delay=2)
    t = simple_table(0)
    case.load(0, t, strides_of(t), hold=24, hold_draw=0, check_release=True)
    for _ in range(3):
        case.primitive(0, seq.next(), shape())

    # Two draws ahead: draw 3 arrives while set 1 still holds draw 1.
    t = simple_table(1)
    case.load(1, t, strides_of(t))
    for _ in range(2):
        case.primitive(1, seq.next(), shape())
    t = simple_table(2)
    case.load(2, t, strides_of(t))
    t = simple_table(3)
    case.load(3, t, strides_of(t), hold=20, hold_draw=3, check_release=True)
    for _ in range(3):
        case.primitive(3, seq.next(), shape())

    # Four draws ahead: draw 6 arrives while set 0 holds 2, then 4.
    case.phase(NORMAL, gap=0, credit_delay=1)
    t = simple_table(4)
    case.load(4, t, strides_of(t), hold=16, hold_draw=6)
    case.load(5, simple_table(5), strides_of(simple_table(5)))
    t = simple_table(6)
    case.load(6, t, strides_of(t), hold=16, hold_draw=6, check_release=True)
    for _ in range(3):
        case.primitive(6, seq.next(), shape())

    # Every bit of the draw number: set n mod 2 holds n with one bit flipped.
    # The decoy's window holds n's sequence numbers, so that only the draw
    # number keeps n's beat waiting.
    case.phase(NORMAL, gap=0, credit_delay=1)
    for bit in range(1, 16):
        n = rng.randrange(0x10000)
        decoy = n ^ (1 << bit)
        t = simple_table(bit)
        first = seq.next()
        first_shape = [rng.randint(3, 5)]
        second = seq.next()
        second_shape = [rng.randint(3, 5), rng.randint(3, 5)]
        case.load(decoy, simple_table(bit + 7), strides_of(simple_table(bit + 7)), hold=12,
                  hold_draw=n, window=(first, ((second - first) & 0xFFFF) + 1))
        case.load(n, t, strides_of(t), check_release=True)
        case.primitive(n, first, first_shape)
        case.primitive(n, second, second_shape)

    # Set reuse: each set is rewritten as soon as its last draw has left.
    case.phase(NORMAL, gap=10, credit_delay=4, flags=SCRAMBLE | CFG_GAPS)
    draw = 0x7FFE
    for _ in range(12):
        draw = (draw + 1) & 0xFFFF
        attributes = rng.randint(2, 12)
        t = random_table(rng, attributes)
        case.load(draw, t, random_strides(rng, t))
        for _ in range(rng.randint(3, 6)):
            vertices = rng.randint(1, 3)
            case.primitive(draw, seq.next(), vertex_attributes(rng, attributes, vertices, 2))

    # Sequence windows. Set n mod 2 still holds an earlier draw of number n
    # whose window excludes the later draw's first beat, which must wait
    # until the later draw is loaded. The two draws' declarations differ, so
    # a beat taken against the earlier draw shows in the words. The earlier
    # draw ends with a primitive of many words, which keeps its window open
    # while the later beat waits.
    def window_pair(n, earlier, earlier_seqs, later, later_seqs):
        early_table = full_table(0)
        late_table = full_table(3)
        case.load(n, early_table, tight_strides(early_table), window=earlier)
        for index, number in enumerate(earlier_seqs):
            case.primitive(n, number, [32] * (3 if index == len(earlier_seqs) - 1 else 1))
        case.load(n, late_table, tight_strides(late_table), hold=8, hold_draw=n,
                  check_release=True, check_window=True, window=later)
        for number in later_seqs:
            case.primitive(n, number, [32, 32])

    # beat at the window's end, then one below its start
    case.phase(NORMAL, gap=0, credit_delay=1)
    window_pair(0x3A5C, (0x5000, 0x100), [0x5000, 0x5080, 0x50FF], (0x5100, 0x10), [0x5100, 0x5101])
    window_pair(0xC5A3, (0x6000, 0x100), [0x6000], (0x5FFF, 1), [0x5FFF])

    # windows across 65535, with beats at the end and below the start
    case.phase(NORMAL, gap=0, credit_delay=1)
    window_pair(0x7E11, (0xFFF0, 0x30), [0xFFF0, 0x0005], (0x0020, 0x10), [0x0020, 0x0021])
    window_pair(0x7E10, (0xFFF0, 0x30), [0xFFF0, 0x001F], (0xFFEF, 1), [0xFFEF])

    # More than 65,535 numbers left: the window holds every number, although
    # its start and end are equal at first.
    case.phase(NORMAL, gap=0, credit_delay=1)
    t = full_table(1)
    case.load(0x1BEE, t, tight_strides(t), window=(0x3000, 0x20000))
    for number in (0x3000, 0x8000, 0xF000, 0x0100, 0x2FFF):
        case.primitive(0x1BEE, number, [32, 32])
    return case


def case_banks():
    case = Case("banks", 31)
    rng = case.rng
    seq = SeqCounter(rng, 0x4000)

    # One-attribute points at full input rate, one word each.
    case.phase(RATE, flags=WAIT_LOADS)
    t = table((0, 0, 0, 4, 0), (1, 0, 0, 2, 0), (2, 0, 3, 1, 0), (3, 0, 1, 3, 0))
    case.load(0x0100, t, [16, 8, 4, 12])
    for _ in range(600):
        case.primitive(0x0100, seq.next(1), [1])

    # One-attribute triangles and two-attribute points.
    case.phase(RATE, flags=WAIT_LOADS)
    t = table((0, 0, 0, 4, 0))
    case.load(0x0101, t, [16, 0, 0, 0])
    for _ in range(120):
        case.primitive(0x0101, seq.next(1), [1, 1, 1])
    t = table((0, 0, 0, 4, 0), (1, 1, 0, 4, 0))
    case.load(0x0102, t, [16, 16, 0, 0])
    for _ in range(160):
        case.primitive(0x0102, seq.next(1), [2])

    # Packing of one-attribute points that need several words.
    case.phase(NORMAL, gap=5, credit_delay=3)
    t = table(*[(b, 0, 0, 4, 0) for b in range(4) for _ in range(3)], (0, 0, 2, 2, 0),
              (3, 0, 0, 1, 1), (3, 0, 3, 1, 0))
    case.load(0x0103, t, tight_strides(t))
    for _ in range(40):
        case.primitive(0x0103, seq.next(1), [1])
    t = table((0, 0, 0, 4, 0), (1, 0, 1, 1, 0), (2, 0, 0, 4, 0), (3, 0, 2, 2, 0))
    case.load(0x0104, t, [16, 8, 20, 8])
    for _ in range(60):
        case.primitive(0x0104, seq.next(1), [1] * rng.randint(1, 3))
    return case


def case_layout():
    case = Case("layout", 41)
    rng = case.rng
    seq = SeqCounter(rng, 0x9000)
    configurations = [
        # position.xyz in a 16-byte stride: the pad dword stays unwritten
        (4, table((0, 0, 0, 3, 0), (1, 1, 0, 4, 0)), [16, 16, 0, 0]),
        # declared gaps at the start, middle and end
        (4, table((0, 0, 0, 1, 1), (0, 1, 0, 2, 0), (0, 0, 0, 2, 1), (0, 2, 3, 1, 0),
                  (0, 0, 0, 4, 1), (1, 0, 0, 3, 1), (1, 3, 0, 4, 0), (2, 1, 0, 0, 0),
                  (2, 2, 1, 2, 0), (2, 0, 0, 0, 1), (2, 3, 0, 1, 1), (2, 0, 2, 2, 0),
                  (3, 0, 0, 2, 1)), None),
        # entries cut at the stride
        (4, table((0, 0, 0, 4, 0), (0, 1, 0, 4, 0), (1, 2, 0, 4, 0), (2, 0, 0, 1, 1),
                  (2, 3, 0, 4, 0), (3, 2, 1, 7, 0), (3, 3, 0, 4, 0)), [20, 4, 8, 12]),
        # stride 0 with entries, and a stride with no entries
        (3, table((0, 0, 0, 4, 0), (1, 1, 0, 4, 0), (3, 2, 0, 2, 0)), [0, 16, 24, 0]),
        (3, table((0, 0, 0, 4, 0), (1, 1, 0, 4, 0), (2, 2, 0, 4, 0), (3, 0, 0, 4, 0)),
         [0, 0, 0, 0]),
        # component clipping and counts 5 to 7
        (4, table((0, 0, 2, 4, 0), (0, 1, 3, 2, 0), (0, 2, 1, 7, 0), (1, 3, 3, 1, 0),
                  (1, 0, 3, 4, 1), (1, 1, 0, 5, 0), (2, 2, 0, 6, 0), (3, 3, 2, 7, 0),
                  (3, 0, 1, 5, 1)), None),
        # odd strides, and repeated and reordered attributes
        (32, table((0, 31, 0, 4, 0), (0, 0, 0, 4, 0), (0, 31, 1, 2, 0), (1, 5, 0, 3, 0),
                   (1, 5, 0, 3, 0), (2, 17, 2, 2, 0), (2, 9, 0, 4, 0), (3, 30, 0, 1, 0),
                   (3, 1, 1, 1, 0), (1, 31, 3, 1, 0)), [44, 36, 20, 12]),
        # the longest stride, mostly padding
        (2, table((0, 1, 0, 4, 0), (0, 0, 0, 4, 1), (0, 0, 0, 4, 0), (2, 1, 0, 2, 0)),
         [2044, 0, 12, 4]),
    ]
    draw = 0x0040
    for index, (attributes, t, strides) in enumerate(configurations):
        if index % 3 == 0:
            case.phase(NORMAL, gap=10, credit_delay=5)
        if strides is None:
            strides = [4 * declared(t, b) for b in range(4)]
        case.load(draw, t, strides)
        count = 2 if strides[0] == 2044 else 6
        for i in range(count):
            vertices = 1 + i % 3
            case.primitive(draw, seq.next(), vertex_attributes(rng, attributes, vertices, 2))
        draw += 1

    # Every entry in use, with each bit of an entry's buffer, attribute and
    # component taking both values in each set.
    case.phase(NORMAL, gap=5, credit_delay=4)
    for variant in range(4):
        t = full_table(variant)
        case.load(draw, t, tight_strides(t))
        for i in range(6):
            case.primitive(draw, seq.next(), [32] * (1 + i % 3))
        draw += 1

    # The last entry of each buffer at every table position.
    case.phase(NORMAL, gap=0, credit_delay=2)
    for used in range(1, layout.ENTRIES + 1):
        t = [entry((e + used) % 4, e % 4, e % 3, 1 + e % 2) if e < used else
             entry(rng.randrange(4), rng.randrange(32), rng.randrange(4), 0, rng.randrange(2))
             for e in range(layout.ENTRIES)]
        case.load(draw, t, tight_strides(t))
        case.primitive(draw, seq.next(), [4])
        case.primitive(draw, seq.next(), [4, 4])
        draw += 1

    # Declarations drawn at random, checked the same way.
    case.phase(NORMAL, gap=15, credit_delay=8, flags=SCRAMBLE | CFG_GAPS)
    for _ in range(6):
        attributes = rng.randint(1, 32)
        t = random_table(rng, attributes)
        case.load(draw, t, random_strides(rng, t))
        for _ in range(8):
            vertices = rng.randint(1, 3)
            case.primitive(draw, seq.next(), vertex_attributes(rng, attributes, vertices))
        draw += 1

    # A stream to one buffer fills whole words from its first word on. The
    # other buffers keep their entries but have stride 0.
    case.phase(NORMAL, gap=0, credit_delay=2)
    for buffer in range(layout.BUFFERS):
        t = table(*[(b, b, 0, 4, 0) for b in range(layout.BUFFERS)])
        for stride in (24, 100):
            case.load(draw, t, [stride if b == buffer else 0 for b in range(layout.BUFFERS)])
            for vertices in (1, 2, 3):
                case.primitive(draw, seq.next(), [4] * vertices)
            draw += 1
    return case


def case_reset():
    case = Case("reset", 51)
    rng = case.rng
    seq = SeqCounter(rng, 0x2000)

    def traffic(draws, primitives_of_draw, attributes=6):
        for draw in draws:
            t = random_table(rng, attributes)
            case.load(draw, t, random_strides(rng, t))
            for _ in range(primitives_of_draw):
                vertices = rng.randint(1, 3)
                case.primitive(draw, seq.next(), vertex_attributes(rng, attributes, vertices, 2))

    # Reset clears entries and strides: a set given only its draw number writes nothing.
    case.phase(NORMAL)
    case.load(0, None, None)
    for vertices in (1, 2, 3):
        case.primitive(0, seq.next(), [2] * vertices)

    case.phase(NORMAL, gap=10, credit_delay=3)
    traffic([1, 2], 10)

    # Reset in idle: the sets lose their draw numbers, entries and strides.
    case.phase(NORMAL, reset_len=4)
    case.load(2, None, [16, 8, 4, 12])
    case.load(3, table((0, 0, 0, 4, 0), (1, 1, 0, 2, 0)), None)
    for draw in (2, 3, 2, 3):
        case.primitive(draw, seq.next(), [3, 3])

    # Both sets full of written entries before an idle reset, then strides
    # alone and entries alone: each must find the other cleared.
    case.phase(NORMAL, gap=5, credit_delay=2)
    for draw in (0x20, 0x21):
        t = full_table(draw & 1, gaps=False)
        case.load(draw, t, [4 * declared(t, b) + 8 for b in range(4)])
        for vertices in (1, 2, 3):
            case.primitive(draw, seq.next(), [32] * vertices)
    case.phase(NORMAL, reset_len=5, gap=5, credit_delay=2)
    case.load(0x22, None, [12, 24, 8, 20])
    case.load(0x23, None, [20, 8, 24, 12])
    for draw in (0x22, 0x23):
        for vertices in (1, 3):
            case.primitive(draw, seq.next(), [32] * vertices)
    case.phase(NORMAL, reset_len=5, gap=5, credit_delay=2)
    case.load(0x24, full_table(2), None)
    case.load(0x25, full_table(3), None)
    for draw in (0x24, 0x25):
        for vertices in (1, 3):
            case.primitive(draw, seq.next(), [32] * vertices)

    # Reset in mid-traffic, with out_credit pulsed during the reset.
    case.phase(NORMAL, gap=5, credit_delay=40, reset_at=200, mid_len=6,
               flags=SCRAMBLE | RESET_CREDITS)
    traffic([4, 5, 6], 12, attributes=10)

    # Exactly 64 credits after reset.
    case.phase(CREDIT_LIMIT)
    t = table((0, 0, 0, 4, 0), (1, 1, 0, 4, 0), (2, 2, 0, 4, 0), (3, 3, 0, 4, 0),
              (0, 1, 0, 4, 0), (1, 2, 0, 4, 0), (2, 3, 0, 4, 0), (3, 0, 0, 4, 0))
    case.load(7, t, tight_strides(t))
    for _ in range(30):
        case.primitive(7, seq.next(), [4, 4, 4])

    # Reset while the first configuration writes and beats of a phase go in.
    case.phase(NORMAL, gap=0, credit_delay=2, reset_at=3, mid_len=10, flags=SCRAMBLE | CFG_GAPS)
    traffic([8, 9], 6)

    case.phase(NORMAL, gap=10, credit_delay=4)
    traffic([9, 10], 8)

    # A long reset in idle.
    case.phase(NORMAL, reset_len=37, gap=5, credit_delay=2)
    traffic([11, 12], 6)
    return case


CASES = {
    "workload": case_workload,
    "workload_lanes3": case_workload_lanes3,
    "draw_tag": case_draw_tag,
    "banks": case_banks,
    "layout": case_layout,
    "reset": case_reset,
}
RANDOM_SEEDS = (1, 2, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    args = parser.parse_args()
    args.output.mkdir(parents=True, exist_ok=True)
    cases = [build() for build in CASES.values()] + [case_random(s) for s in RANDOM_SEEDS]
    for case in cases:
        stimulus, golden = case.write(args.output)
        print(f"{case.name:16} {case.primitives:5} primitives {stimulus:6} records {golden:7} dwords")


if __name__ == "__main__":
    main()

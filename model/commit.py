# =============================================================================
# commit.py : cycle-stepped model of the commit loop
# =============================================================================

# Trace format: text, one line per clock cycle, with a header line that
# starts with '#' and names the columns. Every value is hexadecimal. A line
# holds the values during one cycle: inputs as the next rising edge samples
# them, outputs as the previous edge left them. Input columns are desc_valid,
# desc_seq, desc_nvert, desc_set, desc_first, desc_last, sw_valid, sw_set,
# sw_buffer, sw_stride, bs_valid, bs_buffer, bs_enable, bs_size, bs_offset,
# br_valid, cr_valid, mode_valid, mode_independent and rec_ready. Output
# columns are desc_ready, dec_valid, dec_seq, dec_commit, offset0 to offset3,
# written, needed and halt. A missing input column reads as 0 (rec_ready as
# 1); a missing output column is not checked. desc_ready is checked only in
# cycles with desc_valid high. A buffer set-up or a barrier is taken only
# while the record queue has room, and the decoder holds it until then.
#
# The revision is "base" unless "eco" is asked for. Only the ECO revision
# reads the mode register, whose bit 1 selects independent overflow.

import sys

BUFFERS = 4
RECORD_DEPTH = 4
MASK32 = 0xFFFFFFFF
ALL_BITS = (1 << BUFFERS) - 1

REVISION_BASE = "base"
REVISION_ECO = "eco"
REVISIONS = (REVISION_BASE, REVISION_ECO)

INPUTS = ["desc_valid", "desc_seq", "desc_nvert", "desc_set", "desc_first", "desc_last",
          "sw_valid", "sw_set", "sw_buffer", "sw_stride", "bs_valid", "bs_buffer", "bs_enable",
          "bs_size", "bs_offset", "br_valid", "cr_valid", "mode_valid", "mode_independent",
          "rec_ready"]
OUTPUTS = ["desc_ready", "dec_valid", "dec_seq", "dec_commit", "offset0", "offset1", "offset2",
           "offset3", "written", "needed", "halt"]


class CommitLoop:
    def __init__(self, revision=REVISION_BASE):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.independent = 0
        self.strides = [[0] * BUFFERS for _ in range(2)]
        self.enable = [0] * BUFFERS
        self.size = [0] * BUFFERS
        self.offset = [0] * BUFFERS
        self.halt = 0
        self.written = 0
        self.needed = 0
        self.records = 0
        self.loaded = False
        self.decision = (0, 0, 0)

    def outputs(self, inputs):
        full = self.records >= RECORD_DEPTH
        ready = int(not full and (not inputs.get("desc_first", 0) or self.loaded))
        valid, sequence, commit = self.decision
        values = dict(desc_ready=ready, dec_valid=valid, dec_seq=sequence, dec_commit=commit,
                      written=self.written, needed=self.needed, halt=self.halt)
        for b in range(BUFFERS):
            values[f"offset{b}"] = self.offset[b]
        return values

    # one bit per buffer, set when the buffer has room or takes no part
    def fits(self, draw_set, vertices):
        bits = 0
        for b in range(BUFFERS):
            stride = self.strides[draw_set][b]
            remaining = self.size[b] - self.offset[b] if self.offset[b] <= self.size[b] else 0
            if not self.enable[b] or stride == 0 or remaining >= vertices * stride:
                bits |= 1 << b
        return bits

    def combine(self, fit):
        if self.revision == REVISION_ECO and self.independent:
            return fit == ALL_BITS, fit
        commit = fit == ALL_BITS and not self.halt
        return commit, ALL_BITS if commit else 0

    def step(self, inputs):
        get = inputs.get
        out = self.outputs(inputs)
        accept = get("desc_valid", 0) and out["desc_ready"]
        pushes = 0
        self.decision = (0, 0, 0)

        # descriptor
        if accept:
            draw_set = get("desc_set", 0) & 1
            vertices = get("desc_nvert", 0)
            written, bits = self.combine(self.fits(draw_set, vertices))
            self.needed = (self.needed + 1) & MASK32
            if written:
                self.written = (self.written + 1) & MASK32
            else:
                self.halt = 1
            for b in range(BUFFERS):
                stride = self.strides[draw_set][b]
                if bits >> b & 1 and self.enable[b] and stride:
                    self.offset[b] = (self.offset[b] + vertices * stride) & MASK32
            self.decision = (1, get("desc_seq", 0) & 0xFFFF, bits)
            self.loaded = False
            pushes += 1
        elif get("desc_valid", 0) and get("desc_first", 0):
            self.loaded = True

        # control from the decoder; a set-up, like a barrier, waits for room
        room = self.records < RECORD_DEPTH
        if get("sw_valid", 0):
            self.strides[get("sw_set", 0) & 1][get("sw_buffer", 0) & 3] = get("sw_stride", 0) & 0xFFC
        if get("bs_valid", 0) and room:
            b = get("bs_buffer", 0) & 3
            self.enable[b] = get("bs_enable", 0) & 1
            self.size[b] = get("bs_size", 0) & 0xFFFFFFFC
            self.offset[b] = get("bs_offset", 0) & 0xFFFFFFFC
            self.halt = 0
            pushes += 1
        if get("cr_valid", 0):
            self.written = 0
            self.needed = 0
        if get("mode_valid", 0):
            self.independent = get("mode_independent", 0) & 1
        if get("br_valid", 0) and room:
            pushes += 1

        # record queue
        pop = 1 if self.records > 0 and get("rec_ready", 1) else 0
        self.records = self.records + pushes - pop


def read_trace(path):
    names = None
    rows = []
    with open(path) as f:
        for line in f:
            line = line.strip()
            if not line:
                continue
            if line.startswith("#"):
                names = line[1:].split()
                continue
            rows.append(dict(zip(names, (int(v, 16) for v in line.split()))))
    return rows


def check(rows, limit=20, revision=REVISION_BASE):
    loop = CommitLoop(revision)
    mismatches = []
    for cycle, row in enumerate(rows):
        expected = loop.outputs(row)
        for name in OUTPUTS:
            if name not in row:
                continue
            if name == "desc_ready" and not row.get("desc_valid", 0):
                continue
            if row[name] != expected[name]:
                mismatches.append((cycle, name, row[name], expected[name]))
        loop.step(row)
    for cycle, name, seen, wanted in mismatches[:limit]:
        print(f"cycle {cycle}: {name} is {seen:x}, model {wanted:x}")
    return len(mismatches)


def write_trace(path, rows, names):
    with open(path, "w") as f:
        f.write("# " + " ".join(names) + "\n")
        for row in rows:
            f.write(" ".join(f"{row.get(n, 0):x}" for n in names) + "\n")


def complete(rows, revision=REVISION_BASE):
    loop = CommitLoop(revision)
    for row in rows:
        row.update(loop.outputs(row))
        loop.step(row)
    return rows


def descriptors(loop, rng, rows, count, sequence, draw_set):
    # descriptors held until taken, with a stalled record queue now and then
    first = True
    pending = None
    taken = 0
    while taken < count:
        if pending is None and rng.random() < 0.8:
            pending = dict(desc_valid=1, desc_seq=sequence & 0xFFFF, desc_nvert=rng.randrange(1, 4),
                           desc_set=draw_set, desc_first=int(first), desc_last=int(taken == count - 1))
        row = dict(pending or {}, rec_ready=int(rng.random() < 0.7))
        if loop.outputs(row)["desc_ready"] and pending:
            pending = None
            first = False
            sequence += 1
            taken += 1
        loop.step(row)
        rows.append(row)
    for _ in range(RECORD_DEPTH + 2):
        row = dict(rec_ready=1)
        loop.step(row)
        rows.append(row)
    return sequence


def control(loop, rows, **values):
    row = dict(values, rec_ready=1)
    loop.step(row)
    rows.append(row)


def self_test():
    import random
    rng = random.Random(5)
    rows = [dict(rec_ready=1) for _ in range(4)]
    rows.append(dict(sw_valid=1, sw_set=0, sw_buffer=0, sw_stride=16, rec_ready=1))
    rows.append(dict(sw_valid=1, sw_set=0, sw_buffer=1, sw_stride=8, rec_ready=1))
    rows.append(dict(bs_valid=1, bs_buffer=0, bs_enable=1, bs_size=0x100, rec_ready=1))
    rows.append(dict(bs_valid=1, bs_buffer=1, bs_enable=1, bs_size=0x70, rec_ready=1))
    loop = CommitLoop()
    for row in rows:
        loop.step(row)

    # descriptors held until taken, with a stalled record queue now and then
    sequence = 0
    first = True
    pending = None
    for _ in range(120):
        if pending is None and rng.random() < 0.8:
            pending = dict(desc_valid=1, desc_seq=sequence, desc_nvert=rng.randrange(1, 4),
                           desc_set=0, desc_first=int(first), desc_last=0)
        row = dict(pending or {}, rec_ready=int(rng.random() < 0.7))
        if loop.outputs(row)["desc_ready"] and pending:
            pending = None
            first = False
            sequence += 1
        loop.step(row)
        rows.append(row)
    rows = complete(rows)
    assert any(r["halt"] for r in rows) and any(r["dec_commit"] for r in rows)
    assert check(rows) == 0

    # a damaged trace must be caught
    bad = [dict(r) for r in rows]
    hit = next(i for i, r in enumerate(bad) if r["dec_valid"])
    bad[hit]["dec_commit"] ^= 0x1
    assert check(bad, limit=0) == 1
    bad = [dict(r) for r in rows]
    bad[-1]["offset1"] += 4
    assert check(bad, limit=0) == 1
    print("commit model self-test passed (base revision)")
    self_test_independent()


def self_test_independent():
    import random
    rng = random.Random(7)
    loop = CommitLoop(REVISION_ECO)
    rows = []
    for _ in range(4):
        control(loop, rows)
    for draw_set, strides in ((0, (16, 8, 0, 12)), (1, (4, 8, 8, 0))):
        for b, stride in enumerate(strides):
            control(loop, rows, sw_valid=1, sw_set=draw_set, sw_buffer=b, sw_stride=stride)
    for b, (enable, size) in enumerate(((1, 0x50), (1, 0x70), (1, 0x100), (0, 0))):
        control(loop, rows, bs_valid=1, bs_buffer=b, bs_enable=enable, bs_size=size)

    # independent mode: buffers 0 and 1 run out at different times, buffer 2
    # has stride 0 and buffer 3 is disabled
    control(loop, rows, mode_valid=1, mode_independent=1)
    start = len(rows)
    sequence = descriptors(loop, rng, rows, 60, 0x100, 0)
    independent = range(start, len(rows))

    # base mode with the halt still set, then a set-up that clears it
    control(loop, rows, mode_valid=1, mode_independent=0)
    start = len(rows)
    sequence = descriptors(loop, rng, rows, 10, sequence, 1)
    halted = range(start, len(rows))
    control(loop, rows, bs_valid=1, bs_buffer=0, bs_enable=1, bs_size=0x200)
    control(loop, rows, bs_valid=1, bs_buffer=1, bs_enable=1, bs_size=0x100, bs_offset=0x70)
    start = len(rows)
    sequence = descriptors(loop, rng, rows, 30, sequence, 1)
    cleared = range(start, len(rows))

    # independent again on the other set
    control(loop, rows, mode_valid=1, mode_independent=1)
    descriptors(loop, rng, rows, 40, sequence, 0)

    rows = complete(rows, REVISION_ECO)
    decided = [r for r in rows if r["dec_valid"]]
    assert check(rows, revision=REVISION_ECO) == 0
    assert check(rows, limit=0, revision=REVISION_BASE) > 0
    assert any(r["dec_commit"] not in (0, ALL_BITS) for r in decided)
    assert all(rows[i]["dec_commit"] == 0 for i in halted if rows[i]["dec_valid"])
    assert any(rows[i]["dec_commit"] == ALL_BITS for i in cleared if rows[i]["dec_valid"])
    last = rows[-1]
    assert last["needed"] - last["written"] == sum(r["dec_commit"] != ALL_BITS for r in decided)

    # buffer 0 drops a larger primitive and still writes a later smaller one
    bits = [rows[i]["dec_commit"] & 1 for i in independent if rows[i]["dec_valid"]]
    assert 0 in bits and 1 in bits[bits.index(0):]

    # a damaged trace must be caught
    bad = [dict(r) for r in rows]
    hit = next(i for i, r in enumerate(bad) if r["dec_valid"] and r["dec_commit"] not in (0, ALL_BITS))
    bad[hit]["dec_commit"] ^= 0x2
    assert check(bad, limit=0, revision=REVISION_ECO) == 1
    bad = [dict(r) for r in rows]
    bad[-1]["written"] += 1
    assert check(bad, limit=0, revision=REVISION_ECO) == 1
    print("commit model self-test passed (ECO revision, independent overflow)")


def main(arguments):
    revision = REVISION_BASE
    if arguments[:1] == ["--revision"]:
        revision = arguments[1]
        arguments = arguments[2:]
    if arguments:
        return 1 if check(read_trace(arguments[0]), revision=revision) else 0
    self_test()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

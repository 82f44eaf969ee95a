# =============================================================================
# stream_out.py : functional model of the Tropea-SO top
# =============================================================================

from . import layout
from . import packets

BUFFERS = 4
ALL_BITS = (1 << BUFFERS) - 1
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
LINE = 64

# Only the ECO revision reads the mode bit, which selects independent overflow.
REVISION_BASE = "base"
REVISION_ECO = "eco"
REVISIONS = (REVISION_BASE, REVISION_ECO)

# bench control kinds carried beside each command word
CTRL_SEND = 0
CTRL_PAUSE = 1
CTRL_SPURIOUS_RESPONSE = 2
CTRL_STALL_AXI = 3
CTRL_IDLE_WINDOW = 4


def dword_value(salt, cluster, index, vertex, attribute, component):
    return ((salt & 7) << 29 | (cluster & 3) << 27 | (index & 0x3FFFF) << 9
            | (vertex & 3) << 7 | (attribute & 31) << 2 | (component & 3))


def byte_hash(address, value):
    low = address & MASK32
    high = (address >> 32) & 0xFF
    return (low * 0x9E3779B1 + (value + 1) * 0x85EBCA6B + high * 0xC2B2AE35) & MASK32


class Primitive:
    def __init__(self, cluster, index, vertices, attributes):
        self.cluster = cluster
        self.index = index
        self.vertices = vertices
        self.attributes = attributes


class DrawSet:
    def __init__(self):
        self.draw = None
        self.entries = [0] * layout.ENTRIES
        self.strides = [0] * BUFFERS


class Buffer:
    def __init__(self):
        self.enable = 0
        self.base = 0
        self.size = 0
        self.offset = 0


class Image:
    def __init__(self):
        self.bytes = {}
        self.checksum = 0

    def write(self, address, value):
        old = self.bytes.get(address)
        if old is not None:
            self.checksum = (self.checksum - byte_hash(address, old)) & MASK64
        self.bytes[address] = value
        self.checksum = (self.checksum + byte_hash(address, value)) & MASK64

    def lines(self):
        result = {}
        for address, value in self.bytes.items():
            line = address & ~(LINE - 1)
            strobe, data = result.get(line, (0, 0))
            lane = address - line
            result[line] = (strobe | 1 << lane, data | value << (8 * lane))
        return result


class PendingLine:
    def __init__(self, address):
        self.address = address
        self.strobe = 0
        self.data = 0


class StreamOut:
    def __init__(self, salt=0, error_line=None, revision=REVISION_BASE):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.salt = salt
        self.error_line = error_line
        self.image = Image()
        self.lossy_image = Image()
        self.counter_lines = []
        self.line_writes = []
        self.decisions = []
        self.commit_bits = []
        self.drains = []
        self.error_pending = error_line is not None
        self.reset()

    # ------------------------------------------------------------------ state
    def reset(self):
        self.sets = [DrawSet(), DrawSet()]
        self.buffers = [Buffer() for _ in range(BUFFERS)]
        self.halt = 0
        self.written = 0
        self.needed = 0
        self.axi_error = 0
        self.mode = 0
        self.pending = [None] * BUFFERS

    # ------------------------------------------------------------------ lines
    def emit(self, buffer, lossy):
        line = self.pending[buffer]
        self.pending[buffer] = None
        if line is None or line.strobe == 0:
            return
        self.line_writes.append((line.address, line.strobe, line.data, lossy))
        image = self.lossy_image if lossy else self.image
        for lane in range(LINE):
            if line.strobe >> lane & 1:
                image.write(line.address + lane, (line.data >> (8 * lane)) & 0xFF)
        if self.error_pending and line.address == self.error_line:
            self.error_pending = False
            self.axi_error = 1

    def place_dword(self, buffer, address, value, lossy):
        line_address = address & ~(LINE - 1)
        line = self.pending[buffer]
        if line is not None and line.address != line_address:
            self.emit(buffer, lossy)
            line = None
        if line is None:
            line = PendingLine(line_address)
            self.pending[buffer] = line
        lane = address - line_address
        line.strobe |= 0xF << lane
        line.data |= (value & MASK32) << (8 * lane)

    def advance_position(self, buffer, address, lossy):
        # a line whose end the position has reached is written at once
        line = self.pending[buffer]
        if line is not None and address >= line.address + LINE:
            self.emit(buffer, lossy)

    def flush_all(self, lossy):
        for buffer in range(BUFFERS):
            self.emit(buffer, lossy)

    # ------------------------------------------------------------------ draws
    # Decisions are (sequence, written), with the four commit bits of each
    # in commit_bits. A buffer that takes no part has its fit bit set.
    def decide(self, draw_set, sequence, primitive, lossy):
        n = primitive.vertices
        fit = 0
        for b, buffer in enumerate(self.buffers):
            stride = draw_set.strides[b]
            remaining = buffer.size - buffer.offset if buffer.offset <= buffer.size else 0
            if not buffer.enable or stride == 0 or remaining >= n * stride:
                fit |= 1 << b
        if self.revision == REVISION_ECO and self.mode:
            written = fit == ALL_BITS
            bits = fit
        else:
            written = fit == ALL_BITS and not self.halt
            bits = ALL_BITS if written else 0
        self.decisions.append((sequence, written))
        self.commit_bits.append(bits)
        self.needed = (self.needed + 1) & MASK32
        if written:
            self.written = (self.written + 1) & MASK32
        else:
            self.halt = 1

        memory = layout.vertex_layout(draw_set.entries, draw_set.strides)
        for b, buffer in enumerate(self.buffers):
            stride = draw_set.strides[b]
            if not bits >> b & 1 or not buffer.enable or stride == 0:
                continue
            for v in range(n):
                start = buffer.base + buffer.offset + v * stride
                for i, slot in enumerate(memory[b]):
                    if slot is None:
                        continue
                    attribute, component = slot
                    value = dword_value(self.salt, primitive.cluster, primitive.index, v,
                                        attribute, component)
                    self.place_dword(b, start + 4 * i, value, lossy)
                self.advance_position(b, start + stride, lossy)
            buffer.offset = (buffer.offset + n * stride) & MASK32

    def run_draw(self, draw, first, count, primitives, lossy):
        draw_set = self.sets[draw & 1]
        draw_set.draw = draw
        if len(primitives) != count:
            raise ValueError(f"draw {draw:#x}: {count} primitives started, {len(primitives)} sent")
        for i, primitive in enumerate(primitives):
            self.decide(draw_set, (first + i) & 0xFFFF, primitive, lossy)

    # --------------------------------------------------------------- commands
    def counter_line(self, address):
        words = [self.written, self.needed] + [b.offset for b in self.buffers]
        words += [self.halt | self.axi_error << 1] + [0] * 9
        data = 0
        for i, word in enumerate(words):
            data |= (word & MASK32) << (32 * i)
        return address & ~(LINE - 1) & ((1 << 40) - 1), data

    def run(self, commands, draws, lossy=False):
        draws = list(draws)
        position = 0
        while position < len(commands):
            control, word = commands[position]
            if control == CTRL_SPURIOUS_RESPONSE:
                self.axi_error = 1
            code = packets.opcode(word)
            length = packets.PACKET_WORDS.get(code, 1)
            words = [w for _, w in commands[position:position + length]]
            if len(words) < length:
                raise ValueError("command stream ends inside a packet")
            position += length
            self.apply(code, words, draws, lossy)

            # lines that a flush or counter write leaves behind it
            if code in (packets.FLUSH, packets.COUNTER_WRITE):
                self.drains.append((position - 1, len(self.line_writes), len(self.counter_lines)))
        if draws:
            raise ValueError(f"{len(draws)} draws of traffic without a draw start")

    def apply(self, code, words, draws, lossy):
        w0 = words[0]
        if code == packets.DRAW_START:
            count = words[1] & MASK32
            if count == 0:
                return
            self.run_draw((w0 >> 32) & 0xFFFF, (w0 >> 16) & 0xFFFF, count, draws.pop(0), lossy)
        elif code == packets.DECLARATION:
            self.sets[(w0 >> 32) & 1].entries[(w0 >> 16) & 0x1F] = w0 & 0x1FFF
        elif code == packets.STRIDE:
            self.sets[(w0 >> 32) & 1].strides[(w0 >> 16) & 3] = w0 & 0xFFC
        elif code == packets.BUFFER_SETUP:
            buffer = self.buffers[(w0 >> 16) & 3]
            buffer.enable = w0 & 1
            buffer.base = words[1] & 0xFFFFFFFFC0
            buffer.size = (words[2] >> 32) & 0xFFFFFFFC
            buffer.offset = words[2] & 0xFFFFFFFC
            self.halt = 0
        elif code == packets.MODE:
            self.mode = w0 & 1
        elif code == packets.FLUSH:
            self.flush_all(lossy)
        elif code == packets.COUNTER_WRITE:
            self.flush_all(lossy)
            address, data = self.counter_line(words[1])
            self.counter_lines.append((address, data, self.image.checksum, len(self.image.bytes)))
        elif code == packets.COUNTER_RESET:
            self.written = 0
            self.needed = 0

# =============================================================================
# packets.py : command stream packet encoding
# =============================================================================

DRAW_START = 0x1
DECLARATION = 0x2
STRIDE = 0x3
BUFFER_SETUP = 0x4
MODE = 0x5
FLUSH = 0x6
COUNTER_WRITE = 0x7
COUNTER_RESET = 0x8

PACKET_WORDS = {DRAW_START: 2, DECLARATION: 1, STRIDE: 1, BUFFER_SETUP: 3, MODE: 1,
                FLUSH: 1, COUNTER_WRITE: 2, COUNTER_RESET: 1}

MASK64 = (1 << 64) - 1


def opcode(word):
    return (word >> 60) & 0xF


def draw_start(draw, first, count, junk=0):
    return [DRAW_START << 60 | (draw & 0xFFFF) << 32 | (first & 0xFFFF) << 16,
            (junk & 0xFFFFFFFF) << 32 | (count & 0xFFFFFFFF)]


def declaration(draw, index, entry):
    return [DECLARATION << 60 | (draw & 0xFFFF) << 32 | (index & 0x1F) << 16 | (entry & 0x1FFF)]


def stride(draw, buffer, stride_bytes):
    return [STRIDE << 60 | (draw & 0xFFFF) << 32 | (buffer & 3) << 16 | (stride_bytes & 0xFFF)]


def buffer_setup(buffer, enable, base, size, offset):
    return [BUFFER_SETUP << 60 | (buffer & 3) << 16 | (enable & 1),
            base & ((1 << 40) - 1),
            (size & 0xFFFFFFFF) << 32 | (offset & 0xFFFFFFFF)]


def mode(independent):
    return [MODE << 60 | (independent & 1)]


def flush():
    return [FLUSH << 60]


def counter_write(address):
    return [COUNTER_WRITE << 60, address & ((1 << 40) - 1)]


def counter_reset():
    return [COUNTER_RESET << 60]


def ignored(code, payload=0):
    return [(code & 0xF) << 60 | (payload & ((1 << 60) - 1))]

# =============================================================================
# words.py : per-buffer dword streams and output word rules
# =============================================================================

from . import layout

BUFFERS = layout.BUFFERS
WORD_DWORDS = 16
MAX_COUNT = 16
COUNT_BITS = 5


# -----------------------------------------------------------------------------
# Memory image of one primitive
# -----------------------------------------------------------------------------

def buffer_stream(entries, stride, buffer, vertices):
    """Dwords of one primitive for one buffer in address order.

    Each dword is (vertex, attribute, component), or None for a gap or padding
    dword, which is sent with its strobe low. The list holds exactly
    vertices * stride / 4 dwords.
    """
    vertex = layout.buffer_layout(entries, stride, buffer)
    stream = []
    for v in range(vertices):
        for dword in vertex:
            stream.append(None if dword is None else (v, dword[0], dword[1]))
    return stream


def primitive_streams(entries, strides, vertices):
    return [buffer_stream(entries, strides[b], b, vertices) for b in range(BUFFERS)]


# -----------------------------------------------------------------------------
# Word format
# -----------------------------------------------------------------------------

def slots(count, lanes):
    return -(-count // lanes)


def first_lanes(counts, lanes):
    """Lane of the first dword of each buffer in a word."""
    lanes_used = 0
    result = []
    for count in counts:
        result.append(lanes_used)
        lanes_used += slots(count, lanes) * lanes
    return result


def count_field(counts):
    field = 0
    for b, count in enumerate(counts):
        field |= (count & 0x1F) << (COUNT_BITS * b)
    return field


def word_errors(counts, strobes, lanes):
    """Rule violations of one word, given its counts and its 16 strobe bits.

    Lanes outside the used slots are free. Lanes inside a used slot beyond the
    buffer's count carry no dword, so their strobe must be low.
    """
    errors = []
    if any(count > MAX_COUNT for count in counts):
        errors.append(f"count above {MAX_COUNT}: {counts}")
    used = sum(slots(count, lanes) for count in counts)
    if used * lanes > WORD_DWORDS:
        errors.append(f"{used} slots of {lanes} lanes do not fit a word: {counts}")
        return errors
    for b, start in enumerate(first_lanes(counts, lanes)):
        for lane in range(start + counts[b], start + slots(counts[b], lanes) * lanes):
            if strobes >> lane & 1:
                errors.append(f"buffer {b}: strobe set on unused lane {lane}")
    return errors


def pack_words(streams, lanes):
    """Greedy packing of one primitive into words, slots taken in buffer order.

    Returns a list of words, each (counts, dwords) with dwords a list of 16
    lanes holding a stream entry or None. Every primitive gives at least one
    word.
    """
    positions = [0] * BUFFERS
    result = []
    while True:
        counts = [0] * BUFFERS
        dwords = [None] * WORD_DWORDS
        free_slots = WORD_DWORDS // lanes
        lane = 0
        for b in range(BUFFERS):
            left = len(streams[b]) - positions[b]
            take = min(left, free_slots * lanes, MAX_COUNT)
            for i in range(take):
                dwords[lane + i] = streams[b][positions[b] + i]
            counts[b] = take
            positions[b] += take
            free_slots -= slots(take, lanes)
            lane += slots(take, lanes) * lanes
        result.append((counts, dwords))
        if all(positions[b] == len(streams[b]) for b in range(BUFFERS)):
            return result


def unpack_words(words_out, lanes):
    """Per-buffer streams recovered from a primitive's words."""
    streams = [[] for _ in range(BUFFERS)]
    for counts, dwords in words_out:
        for b, start in enumerate(first_lanes(counts, lanes)):
            streams[b].extend(dwords[start:start + counts[b]])
    return streams

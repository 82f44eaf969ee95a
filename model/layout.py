# =============================================================================
# layout.py : memory layout of one vertex per buffer
# =============================================================================

BUFFERS = 4
ENTRIES = 32
MAX_STRIDE = 2044


def decode_entry(entry):
    buffer = entry & 0x3
    attribute = (entry >> 2) & 0x1F
    component = (entry >> 7) & 0x3
    count = min((entry >> 9) & 0x7, 4)
    gap = (entry >> 12) & 0x1
    return buffer, attribute, component, count, gap


def encode_entry(buffer, attribute, component, count, gap=0):
    return (buffer & 0x3) | (attribute & 0x1F) << 2 | (component & 0x3) << 7 | (count & 0x7) << 9 | (gap & 1) << 12


def stride_dwords(stride):
    return (stride & 0xFFC) // 4


def entry_dwords(entry):
    _, attribute, component, count, gap = decode_entry(entry)
    if count == 0:
        return []
    if gap:
        return [None] * count

    # components past w take no space
    return [(attribute, c) for c in range(component, min(component + count, 4))]


def buffer_layout(entries, stride, buffer):
    size = stride_dwords(stride)
    dwords = []
    for entry in entries:
        if decode_entry(entry)[0] == buffer:
            dwords.extend(entry_dwords(entry))
    dwords = dwords[:size]
    return dwords + [None] * (size - len(dwords))


def vertex_layout(entries, strides):
    return [buffer_layout(entries, strides[b], b) for b in range(BUFFERS)]


def declared_dwords(entries, strides):
    return [sum(d is not None for d in buffer) for buffer in vertex_layout(entries, strides)]

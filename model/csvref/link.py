# ============================================================================
# link.py : CRC-32 and link word formats
# ============================================================================

MARK_IDLE = 0xBC
MARK_SOF  = 0x5C
MARK_EOF  = 0xFD

FRAME_WORDS = 48
MASK64      = (1 << 64) - 1


# ---------------------------------------------------------------- CRC-32
def make_crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = make_crc_table()


def crc32(data: bytes, crc: int = 0) -> int:
    """IEEE 802.3 CRC-32, reflected, as zlib computes it."""
    crc ^= 0xFFFFFFFF
    for byte in data:
        crc = CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def words_crc(words) -> int:
    """CRC of 64-bit words, each taken as 8 bytes, byte 0 first."""
    return crc32(b"".join(word.to_bytes(8, "little") for word in words))


# ---------------------------------------------------------------- payload
def payload_words(chunk: bytes):
    """Chunk bytes as little-endian 64-bit words, the last one zero-padded."""
    padded = chunk + bytes(-len(chunk) % 8)
    return [int.from_bytes(padded[index:index + 8], "little")
            for index in range(0, len(padded), 8)]


def text_words(text: bytes):
    return payload_words(text) if text else []


# ---------------------------------------------------------------- inbound words
def inbound_header(seq, slot, first, last, length, file_id, index=0):
    if not 1 <= length <= 16384:
        raise ValueError(f"chunk length {length} outside 1 to 16384")
    frames = -(-length // (8 * FRAME_WORDS))
    if not 0 <= index < frames:
        raise ValueError(f"frame index {index} outside 0 to {frames - 1} for {length} bytes")
    return ((MARK_SOF << 56) | (index << 50) | ((seq & 0xFFFF) << 34)
            | ((slot & 3) << 32) | (int(bool(first)) << 31) | (int(bool(last)) << 30)
            | ((length - 1) << 16) | (file_id & 0xFFFF))


def status_bits(acknowledged, locked, resend):
    return ((acknowledged & 0xFFFF) << 8) | (int(bool(locked)) << 7) | (int(bool(resend)) << 6)


def inbound_trailer(crc, acknowledged=0, locked=True, resend=False):
    return (crc << 32) | (MARK_EOF << 24) | status_bits(acknowledged, locked, resend)


def inbound_idle(acknowledged=0, locked=True, resend=False):
    return (MARK_IDLE << 56) | status_bits(acknowledged, locked, resend)


def inbound_frames(chunk: bytes, seq, slot, first, last, file_id,
                   acknowledged=0, locked=True, resend=False):
    """Every frame of one chunk as a list of words: header, payload, trailer."""
    words = payload_words(chunk)
    frames = []
    for offset in range(0, len(words), FRAME_WORDS):
        payload = words[offset:offset + FRAME_WORDS]
        header = inbound_header(seq, slot, first, last, len(chunk), file_id,
                                index=offset // FRAME_WORDS)
        crc = words_crc([header] + payload)
        frames.append([header] + payload
                      + [inbound_trailer(crc, acknowledged, locked, resend)])
    return frames


# ---------------------------------------------------------------- outbound words
def outbound_header(count, ready, trained, offset, expected, limit, marker=MARK_SOF):
    return ((marker << 56) | (count << 50) | (int(bool(ready)) << 49)
            | (int(bool(trained)) << 48) | ((offset & 0xFFFF) << 32)
            | ((expected & 0xFFFF) << 16) | (limit & 0xFFFF))


def outbound_idle(ready, trained, offset, expected, limit):
    return outbound_header(0, ready, trained, offset, expected, limit, marker=MARK_IDLE)


def outbound_frame(payload, ready, trained, offset, expected, limit):
    if not 1 <= len(payload) <= FRAME_WORDS:
        raise ValueError(f"frame of {len(payload)} words")
    header = outbound_header(len(payload) - 1, ready, trained, offset, expected, limit)
    crc = words_crc([header] + list(payload))
    return [header] + list(payload) + [(crc << 32) | (MARK_EOF << 24)]

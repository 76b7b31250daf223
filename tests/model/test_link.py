# ============================================================================
# test_link.py : CRC-32 and link word formats
# ============================================================================

import zlib

from csvref.link import (crc32, inbound_frames, inbound_header, inbound_idle,
                         outbound_frame, outbound_idle, payload_words)


def test_crc_check_value():
    assert crc32(b"123456789") == 0xCBF43926
    assert crc32(b"") == 0


def test_crc_matches_zlib():
    data = bytes(range(256)) * 3
    for length in (1, 7, 8, 63, 500, len(data)):
        assert crc32(data[:length]) == zlib.crc32(data[:length])


def test_payload_words_little_endian():
    assert payload_words(b"123456789") == [0x3837363534333231, 0x0000000000000039]
    assert payload_words(b"12345678") == [0x3837363534333231]


def test_inbound_header_by_hand():
    header = inbound_header(seq=5, slot=2, first=True, last=False, length=16384,
                            file_id=0xBEEF, index=42)
    assert header == 0x5CA80016BFFFBEEF
    assert inbound_header(0x1_0003, 0, False, True, 1, 7) == 0x5C00000C40000007


def test_inbound_frames_of_full_chunk():
    chunk = bytes(index % 251 for index in range(16384))
    frames = inbound_frames(chunk, seq=9, slot=1, first=False, last=False, file_id=3,
                            acknowledged=0x1234)
    assert len(frames) == 43
    assert [len(frame) for frame in frames] == [50] * 42 + [34]
    for frame in frames:
        body = b"".join(word.to_bytes(8, "little") for word in frame[:-1])
        assert frame[-1] == (zlib.crc32(body) << 32) | 0xFD123480
    for index, frame in enumerate(frames):
        assert (frame[0] >> 50) & 0x3F == index


def test_idle_words():
    assert inbound_idle(acknowledged=0xABCD, locked=True, resend=True) == 0xBC00000000ABCDC0
    assert outbound_idle(True, True, 0x0102, 0x0304, 0x0506) == 0xBC03010203040506


def test_outbound_frame():
    frame = outbound_frame([0x1111, 0x2222], True, False, 0x00FF, 0x0010, 0x0018)
    assert frame[0] == 0x5C0600FF00100018
    body = b"".join(word.to_bytes(8, "little") for word in frame[:-1])
    assert frame[-1] == (zlib.crc32(body) << 32) | 0xFD000000

#!/usr/bin/env python3
# ============================================================================
# check_link_tx.py : frames seen by the bridge model, checked with zlib
# ============================================================================

import sys
import zlib
from pathlib import Path

MAX_REPORTS = 10


def main():
    folder = Path(sys.argv[1])
    stream = [int(line, 16) for line in (folder / "stream.hex").read_text().split()]
    checks = errors = 0

    def fail(text):
        nonlocal errors
        errors += 1
        if errors <= MAX_REPORTS:
            print(f"FAIL {text}")

    frames = (folder / "frames.log").read_text().splitlines()
    if not frames:
        fail("no frames were logged")
    for number, line in enumerate(frames, 1):
        fields = line.split()
        if len(fields) < 5 or fields[0] not in ("F", "D", "B", "X"):
            fail(f"frames.log line {number} unparsed")
            continue
        kind = fields[0]
        offset, count = int(fields[1], 16), int(fields[2], 16)
        words = [int(value, 16) for value in fields[3:]]
        header, payload, trailer = words[0], words[1:-1], words[-1]
        if len(payload) != count:
            fail(f"frames.log line {number}: {len(payload)} words, {count} announced")
            continue

        # CRC over header and payload, byte 0 of every word first
        checks += 1
        crc = zlib.crc32(b"".join(word.to_bytes(8, "little") for word in [header] + payload))
        if trailer >> 32 != crc or trailer & 0xFFFFFFFF != 0xFD000000:
            fail(f"frame {number} at offset {offset}: trailer {trailer:016x}, zlib CRC {crc:08x}")

        checks += 1
        if kind != "X" and (header >> 50) & 0x3F != count - 1:
            fail(f"frame {number}: count field {(header >> 50) & 0x3F} for {count} words")
        if (header >> 32) & 0xFFFF != offset & 0xFFFF:
            fail(f"frame {number}: offset field {(header >> 32) & 0xFFFF:04x} for offset {offset}")

        # frames below R may carry replaced words and are resent anyway
        if kind in ("D", "X"):
            continue
        checks += 1
        if payload != stream[offset:offset + count]:
            fail(f"frame {number} at offset {offset}: payload differs from the stream")

    print(f"RESULT link_tx checks={checks} errors={errors}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# gen_chunk_scanner.py : chunk words and expected scanner summaries
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

SEED        = 4180
CHUNKS      = 700
CHUNK_BYTES = 16384
FRAME_WORDS = 48
SATURATE    = 511

QUOTE = 0x22
COMMA = 0x2C
LF    = 0x0A


# ---------------------------------------------------------------- expected summary
def entry_summary(chunk, quoted):
    """Structure of a chunk entered outside (0) or inside (1) quotes."""
    saw_lf = False
    commas = 0
    has_delim = False
    last_delim = 0
    for offset, byte in enumerate(chunk):
        if byte == QUOTE:
            quoted ^= 1
        elif quoted:
            continue
        elif byte == COMMA:
            commas = min(commas + 1, SATURATE)
            has_delim = True
            last_delim = offset
        elif byte == LF:
            saw_lf = True
            commas = 0
            has_delim = True
            last_delim = offset
    return saw_lf, commas, has_delim, last_delim


def summary(chunk):
    parity = chunk.count(QUOTE) & 1
    return (parity, *entry_summary(chunk, 0), *entry_summary(chunk, 1))


# ---------------------------------------------------------------- random chunks
def chunk_length(rng):
    pick = rng.random()
    if pick < 0.45:
        return rng.randint(1, 64)
    if pick < 0.75:
        return rng.randint(65, 2048)
    if pick < 0.93:
        return rng.randint(2049, CHUNK_BYTES)
    return rng.choice((1, 7, 8, 9, 383, 384, 385, CHUNK_BYTES - 1, CHUNK_BYTES))


def chunk_bytes(rng, length):
    style = rng.random()
    pairs = length // 40
    if style < 0.1:
        # long comma runs push the count to its saturation
        weights = {COMMA: 60, LF: 0.01, QUOTE: 0.02, ord("a"): 10}
        pairs = 0
    elif style < 0.2:
        # mostly quoted, so the two entry states disagree for long stretches
        weights = {QUOTE: 0.5, COMMA: 10, LF: 5, 0x0D: 2, ord("x"): 30}
    elif style < 0.3:
        weights = {QUOTE: 30, COMMA: 10, LF: 10, 0x0D: 5, ord("y"): 10}
    else:
        weights = {QUOTE: 4, COMMA: 10, LF: 3, 0x0D: 2, ord("1"): 20, ord("b"): 20, 0x00: 1, 0xFF: 1}
    symbols = list(weights)
    chosen = rng.choices(symbols, weights=[weights[s] for s in symbols], k=length)
    data = bytearray(chosen)

    # doubled quotes and CRLF pairs
    for _ in range(pairs):
        position = rng.randrange(length)
        pair = rng.choice((b'""', b"\r\n", b'","', b'"\n'))
        data[position:position + len(pair)] = pair
    return bytes(data[:length])


# ---------------------------------------------------------------- output
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--plant", action="store_true", help="corrupt one expected summary")
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    chunks = [chunk_bytes(rng, chunk_length(rng)) for _ in range(CHUNKS)]

    # runs of one-word chunks sent back to back
    for _ in range(3):
        position = rng.randrange(len(chunks))
        chunks[position:position] = [chunk_bytes(rng, rng.randint(1, 8)) for _ in range(12)]

    words = []
    expected = []
    saturated = 0
    for number, chunk in enumerate(chunks):
        padded = chunk + bytes(-len(chunk) % 8)
        count = len(padded) // 8

        # the bytes past the chunk end carry noise now and then
        if rng.random() < 0.3 and len(padded) > len(chunk):
            noise = bytes(rng.choice((QUOTE, COMMA, LF)) for _ in range(len(padded) - len(chunk)))
            padded = chunk + noise

        # back to back, or a gap of a trailer and a header, or longer
        lead = rng.choice((0, 0, 0, 2, 2, rng.randint(1, 40)))
        for index in range(count):
            gap = lead if index == 0 else 0
            if index and index % FRAME_WORDS == 0:
                gap = 2
            if rng.random() < 0.01:
                gap += rng.randint(1, 5)
            valid = min(8, len(chunk) - 8 * index)
            data = int.from_bytes(padded[8 * index:8 * index + 8], "little")
            words.append(f"{gap:x} {int(index == 0)} {int(index == count - 1)} {valid:x} {data:016x}")

        fields = summary(chunk)
        saturated += fields[2] == SATURATE or fields[6] == SATURATE
        expected.append(" ".join(f"{int(value):x}" for value in fields) + f" {len(chunk):x}")

    if arguments.plant:
        index = len(expected) // 2
        fields = expected[index].split()
        fields[0] = f"{int(fields[0], 16) ^ 1:x}"
        expected[index] = " ".join(fields)

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "words.hex").write_text("\n".join(words) + "\n")
    (arguments.out / "summaries.hex").write_text("\n".join(expected) + "\n")
    print(f"{len(chunks)} chunks, {len(words)} words, {saturated} with a saturated count")


if __name__ == "__main__":
    sys.exit(main())

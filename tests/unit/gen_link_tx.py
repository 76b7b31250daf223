#!/usr/bin/env python3
# ============================================================================
# gen_link_tx.py : return stream records for the transmit path
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

SEED        = 802
STREAM      = 76000                # committed words, so offsets wrap once
ABANDONED   = 0.03                 # records cut by a write freeze


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--plant", action="store_true", help="corrupt one expected stream word")
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    records = []
    stream = []
    while len(stream) < STREAM:
        pick = rng.random()
        length = rng.randint(1, 12) if pick < 0.6 else rng.randint(13, 60) if pick < 0.97 \
            else rng.randint(61, 200)
        words = [rng.getrandbits(64) for _ in range(length)]
        abandoned = rng.random() < ABANDONED

        # a pause inside the record keeps its head uncommitted for a while
        pause = rng.randint(100, 400) if rng.random() < 0.02 else 0
        records.append((abandoned, pause, words))
        if not abandoned:
            stream += words

    lines = []
    for abandoned, pause, words in records:
        lines.append(f"R {len(words):x} {int(abandoned)} {pause:x}")
        lines += [f"{word:016x}" for word in words]

    if arguments.plant:
        stream[len(stream) // 2] ^= 1 << 17

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "records.txt").write_text("\n".join(lines) + "\n")
    (arguments.out / "stream.hex").write_text("".join(f"{word:016x}\n" for word in stream))
    print(f"{len(records)} records, {len(stream)} committed words")


if __name__ == "__main__":
    sys.exit(main())

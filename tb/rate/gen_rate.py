#!/usr/bin/env python3
# ============================================================================
# gen_rate.py : long rate case whose output equals its input
# ============================================================================

import argparse
import json
import random
import string
import sys
from pathlib import Path

CHUNK = 16384

# Every row holds 20 decimal, 4 date and 8 text columns, all projected, and
# 5 text columns that are not. A row is 328 bytes in and 328 bytes out:
#   in   20 * 8 + 4 * 11 + 8 * 8 + 5 * 12                 = 328
#   out  header 8 + 20 * 8 + 4 * 8 + 8 * (8 + 8)          = 328
DECIMALS  = 20
DATES     = 4
TEXTS     = 8
SKIPPED   = 5


def columns():
    layout = []
    for index in range(DECIMALS):
        layout.append({"projected": True, "type": "decimal", "scale": index % 7})
    for _ in range(DATES):
        layout.append({"projected": True, "type": "date", "scale": 0})
    for _ in range(TEXTS):
        layout.append({"projected": True, "type": "text", "scale": 0})
    for _ in range(SKIPPED):
        layout.append({"projected": False, "type": "text", "scale": 0})
    return layout


def decimal(rng):
    """Seven characters: a sign or digit, then digits with at most one point."""
    body = "".join(rng.choice(string.digits) for _ in range(6))
    point = rng.randrange(7)
    if point < 6:
        body = body[:point] + "." + body[point + 1:] if point else body
    lead = rng.choice("+-0123456789")
    return (lead + body)[:7]


def date(rng):
    year = rng.randrange(1900, 2100)
    month = rng.randrange(1, 13)
    day = rng.randrange(1, 32 if rng.random() < 0.05 else 29)
    if rng.random() < 0.02:
        month, day = 2, 29
    return f"{year:04d}-{month:02d}-{day:02d}"


def text(rng, length):
    return "".join(rng.choice(string.ascii_letters + string.digits + "._ ") for _ in range(length))


def row(rng):
    fields = [decimal(rng) for _ in range(DECIMALS)]
    fields += [date(rng) for _ in range(DATES)]
    fields += [text(rng, 7) for _ in range(TEXTS)]
    fields += [text(rng, 11) for _ in range(SKIPPED)]
    line = ",".join(fields) + "\n"
    if len(line) != 328:
        raise ValueError(f"row of {len(line)} bytes")
    return line


def main():
    parser = argparse.ArgumentParser(description="Write the rate case folder.")
    parser.add_argument("folder")
    parser.add_argument("--mib", type=float, default=8.0, help="file size in MiB")
    parser.add_argument("--seed", type=int, default=90)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    target = int(args.mib * (1 << 20))
    rows = []
    size = 0
    while size < target:
        rows.append(row(rng))
        size += 328
    data = "".join(rows).encode()
    chunks = [CHUNK] * (len(data) // CHUNK)
    if len(data) % CHUNK:
        chunks.append(len(data) % CHUNK)

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "f0.csv").write_bytes(data)
    case = {
        "notes": f"rate case, {len(rows)} rows of 328 bytes, output equal to input",
        "slots": {"0": {"header": False, "columns": columns()}},
        "files": [{"id": 4242, "slot": 0, "data": "f0.csv", "chunks": chunks}],
    }
    (folder / "case.json").write_text(json.dumps(case, indent=1) + "\n")
    print(f"{folder}: {len(data)} bytes, {len(rows)} rows, {len(chunks)} chunks")
    return 0


if __name__ == "__main__":
    sys.exit(main())

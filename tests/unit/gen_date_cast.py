#!/usr/bin/env python3
# ============================================================================
# gen_date_cast.py : date caster vectors from the reference model
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

from csvref.casts import cast_date, days_in_month

SEED   = 19700101
RANDOM = 24000
MASK64 = (1 << 64) - 1


# ---------------------------------------------------------------- named edges
def edge_cases():
    cases = []

    # every month end and the day after it, in leap and common years
    for year in (0, 1, 4, 100, 400, 1582, 1899, 1900, 1969, 1970, 1971, 1999, 2000, 2023, 2024,
                 2100, 2400, 9996, 9999):
        for month in range(1, 13):
            last = days_in_month(year, month)
            for day in (1, last, last + 1, 28, 29, 30, 31):
                cases.append(f"{year:04d}-{month:02d}-{day:02d}")

    # 29 February
    for year in (1900, 2000, 2023, 2024, 0, 4, 100, 400, 1600, 1700, 9996, 9999, 9600, 9700):
        cases += [f"{year:04d}-02-29", f"{year:04d}-02-28", f"{year:04d}-03-01", f"{year:04d}-02-30"]

    # range ends
    cases += ["0000-01-01", "0000-12-31", "9999-12-31", "9999-01-01", "1970-01-01", "1969-12-31",
              "0000-00-01", "0000-01-00", "9999-13-01", "9999-12-32"]

    # impossible months and days
    for text in ("2024-00-10", "2024-13-10", "2024-19-10", "2024-99-10", "2024-10-00", "2024-10-32",
                 "2024-04-31", "2024-06-31", "2024-09-31", "2024-11-31", "2024-01-99", "2024-20-01",
                 "2024-02-39", "2024-10-40"):
        cases.append(text)

    # bad separators, digits and lengths
    for text in ("2024/02/29", "2024.02.29", "2024 02 29", "2024-02/29", "2024/02-29", "2024--2-29",
                 "2024-2-29", "2024-02-9", "24-02-29", "02024-02-29", "2024-02-290", "2024-02-29 ",
                 " 2024-02-29", "2024-02-2", "2024-02", "2024", "2", "-", "----------", "20240229",
                 "2024-0a-01", "2024-01-0a", "a024-01-01", "2O24-01-01", "2024-01-0:", "2024-01-0/",
                 "/024-01-01", ":024-01-01", "2024-:1-01", "2024-1/-01", "2024-01-01\r",
                 "2024+01+01", "2024_01_01", "2024-01-01-", "+2024-01-01", "-2024-01-01",
                 "2024-01-01T00:00", "\x002024-01-0", "2024-01-01" + "0" * 22, "2024-01-0\xb1",
                 "\xb2024-01-01"):
        cases.append(text)
    return cases


# ---------------------------------------------------------------- random values
def random_case(rng):
    kind = rng.random()
    year = rng.choice((rng.randint(0, 9999), rng.randint(1890, 2110)))
    month = rng.randint(1, 12)
    if kind < 0.6:
        day = rng.randint(1, days_in_month(year, month))
        return f"{year:04d}-{month:02d}-{day:02d}"
    if kind < 0.75:
        day = rng.choice((0, 29, 30, 31, 32, rng.randint(0, 99)))
        month = rng.choice((month, 0, 13, rng.randint(0, 99)))
        return f"{year:04d}-{month:02d}-{day:02d}"
    text = bytearray(f"{year:04d}-{month:02d}-{rng.randint(1, 28):02d}".encode())
    if kind < 0.9:
        position = rng.randrange(10)
        text[position] = rng.choice(b"0123456789-/:.+ aZ\x00\xff")
        return text.decode("latin-1")
    length = rng.choice((rng.randint(1, 9), rng.randint(11, 32)))
    text = (text * 4)[:length]
    return text.decode("latin-1")


# ---------------------------------------------------------------- output
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--plant", action="store_true", help="corrupt one expected value")
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    cases = edge_cases() + [random_case(rng) for _ in range(RANDOM)]

    lines = []
    for number, text in enumerate(cases):
        raw = text.encode("latin-1")
        if not 1 <= len(raw) <= 32:
            raise ValueError(f"case {number}: length {len(raw)}")
        reason, value = cast_date(raw)
        padding = bytes(rng.randrange(256) for _ in range(32 - len(raw))) \
            if rng.random() < 0.25 else bytes(32 - len(raw))
        field = int.from_bytes(raw + padding, "little")
        gap = 0 if rng.random() < 0.8 else rng.randint(1, 6)
        lines.append(f"{gap:x} {len(raw):x} 0 {field:064x} {int(reason):x} {value & MASK64:016x}")

    if arguments.plant:
        index = len(lines) // 2
        fields = lines[index].split()
        fields[5] = f"{int(fields[5], 16) ^ 1:016x}" if fields[4] == "0" else fields[5]
        fields[4] = fields[4] if fields[4] == "0" else f"{int(fields[4], 16) ^ 7:x}"
        lines[index] = " ".join(fields)

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "vectors.hex").write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} vectors, {sum(1 for l in lines if l.split()[4] != '0')} null")


if __name__ == "__main__":
    sys.exit(main())

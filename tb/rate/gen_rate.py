#!/usr/bin/env python3
# ============================================================================
# gen_rate.py : full-length rate cases of every row shape
# ============================================================================

import argparse
import json
import random
import string
import sys
from pathlib import Path

CHUNK   = 16384
LETTERS = string.ascii_letters + string.digits + "._ "


# ---------------------------------------------------------------- schema
def column(kind, scale=0, projected=True):
    return {"projected": projected, "type": kind, "scale": scale}


def unprojected():
    return column("text", projected=False)


def record_bytes(layout):
    """Return bytes of one row of layout when every field is valid and short."""
    projected = [entry for entry in layout if entry["projected"]]
    return 8 + sum(8 if entry["type"] != "text" else 16 for entry in projected)


# ---------------------------------------------------------------- field values
def text(rng, length):
    return "".join(rng.choice(LETTERS) for _ in range(length))


def number(rng):
    draw = rng.random()
    if draw < 0.03:
        return ""
    if draw < 0.04:
        return rng.choice(["1.2.3", "12a", "-", "+.", "0x1F"])
    if draw < 0.06:
        return rng.choice(["0.125", "2.5", "-0.005", "1.0005", "-7.5"])
    digits = "".join(rng.choice(string.digits) for _ in range(rng.randint(1, 7)))
    point = rng.randrange(len(digits) + 2)
    if point <= len(digits):
        digits = digits[:point] + "." + digits[point:]
    return rng.choice(["", "", "", "-", "+"]) + digits


def day(rng):
    draw = rng.random()
    if draw < 0.03:
        return ""
    if draw < 0.05:
        return rng.choice(["2023-02-29", "1900-02-29", "2024-13-01", "2024-04-31"])
    if draw < 0.06:
        return rng.choice(["2024-2-01", "20240201", "2024-02-1x"])
    if draw < 0.08:
        return f"{rng.choice([1996, 2000, 2024, 2400]):04d}-02-29"
    return f"{rng.randrange(1, 9999):04d}-{rng.randrange(1, 13):02d}-{rng.randrange(1, 29):02d}"


def label(rng, shortest, longest):
    draw = rng.random()
    if draw < 0.01:
        return ""
    if draw < 0.02:
        return '""'
    if draw < 0.04:
        return '"' + text(rng, 1) + "," + text(rng, 1) + '"'
    if draw < 0.05:
        return '"' + text(rng, 1) + '""' + text(rng, 1) + '"'
    return text(rng, rng.randint(shortest, longest))


def filler(rng, length):
    """Unprojected text of about length bytes, now and then quoted."""
    length = max(0, length)
    if length >= 6 and rng.random() < 0.02:
        inner = text(rng, length - 5)
        return '"' + inner[:1] + ',' + inner[1:] + '""' + '"'
    return text(rng, length)


STAMP_ZONES = ["", "Z", "z", "+HH", "-HH", "+HHMM", "-HHMM", "+HH:MM", "-HH:MM"]


def zone(rng, form):
    if form in ("", "Z", "z"):
        return form
    hours = f"{rng.randrange(24):02d}"
    minutes = f"{rng.choice([0, 0, 30, 45, rng.randrange(60)]):02d}"
    if form.endswith("HH"):
        return form[0] + hours
    if form.endswith("HHMM"):
        return form[0] + hours + minutes
    return form[0] + hours + ":" + minutes


def stamp(rng, shortest=19, longest=32):
    """Full timestamp of shortest to longest bytes in any separator and zone form."""
    draw = rng.random()
    if draw < 0.02:
        return ""
    if draw < 0.03:
        return rng.choice(["2024-01-15T24:00:00", "2023-02-29T10:30:00Z", "2024-01-15T10:30",
                           "2024-01-15T10:30:00+5", "2016-12-31T23:59:60Z"])
    while True:
        offset = zone(rng, rng.choice(STAMP_ZONES))
        digits = rng.randrange(10)
        length = 19 + (digits + 1 if digits else 0) + len(offset)
        if shortest <= length <= longest:
            break
    year = rng.randrange(1900, 2100) if rng.random() < 0.9 else rng.randrange(10000)
    text = (f"{year:04d}-{rng.randrange(1, 13):02d}-{rng.randrange(1, 29):02d}"
            f"{rng.choice('Tt ')}{rng.randrange(24):02d}:{rng.randrange(60):02d}:{rng.randrange(60):02d}")
    if digits:
        fraction = "".join(rng.choice(string.digits) for _ in range(digits))
        if rng.random() < 0.1:
            fraction = fraction[:-1] + "5"
        text += "." + fraction
    return text + offset


def stamp_day(rng):
    """Date alone of exactly 10 bytes, now and then impossible or malformed."""
    draw = rng.random()
    if draw < 0.02:
        return rng.choice(["2023-02-29", "1900-02-29", "2024-13-01", "2024-04-31"])
    if draw < 0.03:
        return rng.choice(["2024/01/15", "2024-1-15Z", "20240115T0"])
    if draw < 0.05:
        return f"{rng.choice([1996, 2000, 2024, 2400]):04d}-02-29"
    year = rng.randrange(1900, 2100) if rng.random() < 0.9 else rng.randrange(10000)
    return f"{year:04d}-{rng.randrange(1, 13):02d}-{rng.randrange(1, 29):02d}"


VALUES = {"decimal": number, "date": day, "timestamp": stamp}


# ---------------------------------------------------------------- row shapes
def padded_row(rng, layout, ratio):
    """Row of layout whose unprojected text brings output/input to ratio."""
    fields = []
    for entry in layout:
        if not entry["projected"]:
            fields.append(None)
        elif entry["type"] == "text":
            fields.append(label(rng, 1, 6))
        else:
            fields.append(VALUES[entry["type"]](rng))
    output = record_bytes(layout)
    used = sum(len(field) for field in fields if field is not None) + len(fields)
    target = output / ratio
    spare = int(target) + (rng.random() < target - int(target)) - used
    gaps = [index for index, field in enumerate(fields) if field is None]
    for position, index in enumerate(gaps):
        share = spare // len(gaps) + (1 if position < spare % len(gaps) else 0)
        fields[index] = filler(rng, share + rng.choice([-2, -1, 0, 1, 2]))
    return ",".join(fields) + "\n"


def scalar_shape(layout, ratio):
    def rows(rng):
        while True:
            yield padded_row(rng, layout, ratio)
    return rows


# The unchanged rate case: 20 decimals, 4 dates and 8 texts projected and 5
# texts unprojected, 328 bytes in and 328 bytes out a row.
EQUAL_LAYOUT = ([column("decimal", index % 7) for index in range(20)] + [column("date")] * 4
                + [column("text")] * 8 + [unprojected()] * 5)


def equal_rows(rng):
    def seven(rng):
        body = "".join(rng.choice(string.digits) for _ in range(6))
        point = rng.randrange(7)
        if point < 6:
            body = body[:point] + "." + body[point + 1:] if point else body
        return (rng.choice("+-0123456789") + body)[:7]

    def date(rng):
        year = rng.randrange(1900, 2100)
        month = rng.randrange(1, 13)
        day = rng.randrange(1, 32 if rng.random() < 0.05 else 29)
        if rng.random() < 0.02:
            month, day = 2, 29
        return f"{year:04d}-{month:02d}-{day:02d}"

    while True:
        fields = [seven(rng) for _ in range(20)] + [date(rng) for _ in range(4)]
        fields += [text(rng, 7) for _ in range(8)] + [text(rng, 11) for _ in range(5)]
        yield ",".join(fields) + "\n"


# 256 input columns, five projected, short unprojected fields between
WIDE_PROJECTED = {0: column("decimal", 2), 37: column("date"), 128: column("text"),
                  200: column("decimal", 0), 255: column("decimal", 6)}
WIDE_LAYOUT = [WIDE_PROJECTED.get(index, unprojected()) for index in range(256)]


def wide_rows(rng):
    while True:
        fields = []
        for index in range(256):
            entry = WIDE_PROJECTED.get(index)
            if entry is None:
                fields.append(text(rng, rng.choice([0, 1, 1, 2, 2, 3, 4])))
            elif entry["type"] == "text":
                fields.append(label(rng, 1, 12))
            else:
                fields.append(VALUES[entry["type"]](rng))
        yield ",".join(fields) + "\n"


# Ten decimals and a date, then an unprojected text that is empty in heavy
# rows and long in light rows.
MIXED_LAYOUT = [column("decimal", index % 5) for index in range(10)] + [column("date"), unprojected()]


def mixed_row(rng, heavy):
    fields = [number(rng) for _ in range(10)] + [day(rng)]
    fields.append("" if heavy else filler(rng, rng.randint(1200, 1800)))
    return ",".join(fields) + "\n"


def expansion_rows(rng):
    while True:
        yield text(rng, 15) + "\n"


# Rows of exactly 8 + 8n bytes that end in n empty scalar columns behind one
# unprojected field, the slowest rows for a lane whose output fits.
def empty_layout(count):
    return [unprojected()] + [column("decimal", index % 4) if index % 2 else column("date") for index in range(count)]


def empty_rows(count):
    def rows(rng):
        while True:
            yield filler(rng, 7 * count + 7) + "," * count + "\n"
    return rows


def bare_rows(rng):
    while True:
        split = rng.randrange(7)
        yield text(rng, split) + "," + text(rng, 6 - split) + "\n"


# 264-byte rows of 32 one-byte decimals behind one unprojected field, 264
# bytes out a row, the slowest fitting row of the lane rule
ONES_LAYOUT = [unprojected()] + [column("decimal", index % 3) for index in range(32)]


def ones_rows(rng):
    while True:
        digits = ",".join(rng.choice(string.digits) for _ in range(32))
        yield filler(rng, 264 - 65) + "," + digits + "\n"


# A 100-byte row and 13 empty lines on a slot without projected columns,
# 113 bytes in and 112 bytes out
def lines_rows(rng):
    while True:
        split = rng.randrange(1, 98)
        yield text(rng, split) + "," + text(rng, 98 - split) + "\n" + "\n" * 13


def sized_number(rng, length):
    """Decimal of exactly length characters, at most 18 digits."""
    sign = "-" if length >= 20 else rng.choice(["", "-", "+"]) if length >= 3 else ""
    digits = length - len(sign)
    point = digits >= 2 and (digits > 18 or rng.random() < 0.8)
    digits -= point
    body = "".join(rng.choice(string.digits) for _ in range(digits))
    if point:
        place = rng.randrange(min(12, digits) + 1)
        body = body[:place] + "." + body[place:]
    return sign + body


def sized_row(rng, layout, length):
    """Row of exactly length bytes, the decimals taking up what is left."""
    while True:
        fields = []
        for entry in layout:
            if entry["type"] == "text":
                fields.append(label(rng, 1, 8) if entry["projected"] else filler(rng, 4))
            elif entry["type"] == "date":
                fields.append(day(rng) if rng.random() < 0.2 else
                              f"{rng.randrange(1900, 2100):04d}-{rng.randrange(1, 13):02d}-{rng.randrange(1, 29):02d}")
            else:
                fields.append(None)
        decimals = [index for index, field in enumerate(fields) if field is None]
        spare = length - len(fields) - sum(len(field) for field in fields if field is not None)
        if len(decimals) <= spare <= 20 * len(decimals):
            break
    rng.shuffle(decimals)
    for position, index in enumerate(decimals):
        share = spare // len(decimals) + (1 if position < spare % len(decimals) else 0)
        fields[index] = sized_number(rng, share)
    return ",".join(fields) + "\n"


def sized_shape(layout, length):
    def rows(rng):
        while True:
            yield sized_row(rng, layout, length)
    return rows


# Timestamp columns of every scale in mixed forms, 20 to 33 bytes a field
# with its delimiter, and rows of date-alone timestamps. One date alone a
# row (11 bytes in, 16 out) or two (22 in, 24 out) expand, three (33 in, 32
# out) fit.
STAMP_LAYOUT = [column("timestamp", 3), column("timestamp", 9), column("timestamp", 0)]


def stamp_rows(rng):
    while True:
        yield ",".join(stamp(rng) for _ in STAMP_LAYOUT) + "\n"


def day_layout(count):
    return [column("timestamp", (0, 6, 9)[index % 3]) for index in range(count)]


def day_rows(count):
    def rows(rng):
        while True:
            yield ",".join(stamp_day(rng) for _ in range(count)) + "\n"
    return rows


STAMP_MIXED_LAYOUT = [column("decimal", 2), column("timestamp", 6), column("date"), column("text"),
                      unprojected(), column("timestamp", 0), column("decimal", 0),
                      column("timestamp", 9)]


# 16 pairs of a scalar and a short text, 49 output words in 392 bytes
PAIR_LAYOUT = [entry for index in range(16) for entry in (column("decimal", index % 3), column("text"))]

# 16 scalar columns, 17 output words in 136 bytes
SIXTEEN_LAYOUT = [column("date") if index % 4 == 3 else column("decimal", index % 5) for index in range(16)]


# ---------------------------------------------------------------- files
def chunk_sizes(length):
    sizes = [CHUNK] * (length // CHUNK)
    if length % CHUNK:
        sizes.append(length % CHUNK)
    return sizes


def fill(rows, target):
    parts, size = [], 0
    while size < target:
        line = next(rows).encode()
        parts.append(line)
        size += len(line)
    return b"".join(parts)


def alternating(rng, target):
    """Chunks that alternate between heavy rows and light rows."""
    parts, size = [], 0
    while size < target:
        line = mixed_row(rng, heavy=(size // CHUNK) % 2 == 0).encode()
        parts.append(line)
        size += len(line)
    return b"".join(parts)


def case_files(name, rng, size):
    """Return (slots, files) of a case, files as (slot, data)."""
    if name == "equal":
        return {0: EQUAL_LAYOUT}, [(0, fill(equal_rows(rng), size))]
    if name in SCALAR:
        layout, ratio = SCALAR[name]
        return {0: layout}, [(0, fill(scalar_shape(layout, ratio)(rng), size))]
    if name == "short_text":
        one = [column("text"), unprojected()]
        two = [unprojected(), column("text"), column("text")]
        return {0: one, 1: two}, [(0, fill(scalar_shape(one, 0.9)(rng), size // 2)),
                                  (1, fill(scalar_shape(two, 0.9)(rng), size // 2))]
    if name == "wide256":
        return {0: WIDE_LAYOUT}, [(0, fill(wide_rows(rng), size))]
    if name == "alternating":
        return {0: MIXED_LAYOUT}, [(0, alternating(rng, size // 4)) for _ in range(4)]
    if name == "expansion":
        return {0: [column("text")] * 21}, [(0, fill(expansion_rows(rng), size))]
    if name in EMPTY:
        return {0: empty_layout(EMPTY[name])}, [(0, fill(empty_rows(EMPTY[name])(rng), size))]
    if name == "no_projected":
        return {0: [unprojected(), unprojected()]}, [(0, fill(bare_rows(rng), size))]
    if name == "ones32":
        return {0: ONES_LAYOUT}, [(0, fill(ones_rows(rng), size))]
    if name == "empty_lines":
        return {0: [unprojected(), unprojected()]}, [(0, fill(lines_rows(rng), size))]
    if name == "pairs16":
        return {0: PAIR_LAYOUT}, [(0, fill(sized_shape(PAIR_LAYOUT, 392)(rng), size))]
    if name == "scalar16":
        return {0: SIXTEEN_LAYOUT}, [(0, fill(sized_shape(SIXTEEN_LAYOUT, 136)(rng), size))]
    if name == "stamps":
        return {0: STAMP_LAYOUT}, [(0, fill(stamp_rows(rng), size))]
    if name in STAMP_DAYS:
        count = STAMP_DAYS[name]
        return {0: day_layout(count)}, [(0, fill(day_rows(count)(rng), size))]
    if name == "stamps_mixed":
        return {0: STAMP_MIXED_LAYOUT}, [(0, fill(scalar_shape(STAMP_MIXED_LAYOUT, 0.6)(rng), size))]
    raise ValueError(f"no rate case {name}")


# ---------------------------------------------------------------- case table
SCALAR = {
    "scalar1":       ([column("decimal", 2), unprojected()], 0.8),
    "scalar1_close": ([column("date"), unprojected()], 0.98),
    "scalar2":       ([unprojected(), column("decimal", 0), column("date")], 0.8),
    "scalar2_close": ([column("date"), column("decimal", 3), unprojected()], 0.98),
    "scalar3":       ([column("date"), column("decimal", 4), unprojected(), column("decimal", 1)], 0.8),
    "scalar3_close": ([column("decimal", 2), unprojected(), column("date"), column("decimal", 0)], 0.98),
}

CASES = {
    "equal":         (16, "input", "20 decimals, 4 dates, 8 texts projected, output equal to input"),
    "scalar1":       (16, "input", "1 decimal projected, unprojected text"),
    "scalar1_close": (16, "input", "1 date projected, output close to input"),
    "scalar2":       (16, "input", "decimal and date projected, unprojected text"),
    "scalar2_close": (16, "input", "date and decimal projected, output close to input"),
    "scalar3":       (16, "input", "date and 2 decimals projected, unprojected text"),
    "scalar3_close": (16, "input", "2 decimals and a date projected, output close to input"),
    "short_text":    (16, "input", "1 then 2 projected texts of 0 to 6 bytes, two files"),
    "wide256":       (16, "input", "256 input columns, 5 projected"),
    "alternating":   (16, "input", "4 files, chunks alternately heavy and light"),
    "expansion":     (2,  "output", "16-byte rows, 1 text and 20 MISSING columns, twelve-fold"),
    "empty8":        (4,  "input", "72-byte rows, 1 unprojected field and 8 empty scalar columns"),
    "empty16":       (4,  "input", "136-byte rows, 1 unprojected field and 16 empty scalar columns"),
    "empty32":       (4,  "input", "264-byte rows, 1 unprojected field and 32 empty scalar columns"),
    "no_projected":  (4,  "input", "8-byte rows of a slot with no projected column"),
    "pairs16":       (4,  "input", "392-byte rows, 16 pairs of a scalar and a short text"),
    "scalar16":      (4,  "input", "136-byte rows, 16 scalar columns"),
    "ones32":        (4,  "input", "264-byte rows, 1 unprojected field and 32 one-byte decimals"),
    "empty_lines":   (4,  "input", "a 100-byte row and 13 empty lines, no projected column"),
    "stamps":        (16, "input", "3 timestamps of mixed forms, 20 to 33 bytes a field"),
    "stamp_days3":   (16, "input", "3 date-alone timestamps, 33 bytes in and 32 out"),
    "stamps_mixed":  (16, "input", "2 decimals, a date, a text and 3 timestamps projected, 1 text not"),
    "stamp_days1":   (4,  "held", "1 date-alone timestamp, 11 bytes in and 16 out"),
    "stamp_days2":   (16, "held", "2 date-alone timestamps, 22 bytes in and 24 out"),
}

EMPTY = {"empty8": 8, "empty16": 16, "empty32": 32}
STAMP_DAYS = {"stamp_days1": 1, "stamp_days2": 2, "stamp_days3": 3}


def main():
    parser = argparse.ArgumentParser(description="Write one rate case folder.")
    parser.add_argument("folder")
    parser.add_argument("--case", default="equal", choices=sorted(CASES))
    parser.add_argument("--mib", type=float, help="file size in MiB, the case's own by default")
    parser.add_argument("--seed", type=int, default=90)
    args = parser.parse_args()

    rng = random.Random(f"{args.case}/{args.seed}")
    if args.case == "equal":
        rng = random.Random(args.seed)
    size = int((args.mib or CASES[args.case][0]) * (1 << 20))
    slots, files = case_files(args.case, rng, size)

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    entries = []
    for index, (slot, data) in enumerate(files):
        name = f"f{index}.csv"
        (folder / name).write_bytes(data)
        entries.append({"id": 4242 + index, "slot": slot, "data": name, "chunks": chunk_sizes(len(data))})
    case = {
        "notes": f"rate case {args.case}: {CASES[args.case][2]}",
        "slots": {str(number): {"header": False, "columns": layout} for number, layout in slots.items()},
        "files": entries,
    }
    (folder / "case.json").write_text(json.dumps(case, indent=1) + "\n")
    total = sum(len(data) for _, data in files)
    chunks = sum(len(entry["chunks"]) for entry in entries)
    print(f"{folder}: {args.case}, {total} bytes in {len(files)} files, {chunks} chunks")
    return 0


if __name__ == "__main__":
    sys.exit(main())

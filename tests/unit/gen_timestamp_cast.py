#!/usr/bin/env python3
# ============================================================================
# gen_timestamp_cast.py : timestamp caster vectors from the reference model
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

from csvref.casts import cast_timestamp, days_in_month
from csvref.codes import NullReason

SEED     = 20261222
RANDOM   = 6000
SLOT     = 32
MASK64   = (1 << 64) - 1

FIELD    = 0
FORWARD  = 1
RESET    = 2

ZONES    = ("", "Z", "z", "+05", "-05", "+0530", "-0530", "+05:30", "-05:30")


# ---------------------------------------------------------------- named edges
def every_scale_and_length():
    cases = []
    for scale in range(10):
        for digits in range(10):
            for fraction in ("123456789"[:digits], "987654321"[:digits], "9" * digits,
                             "1".rjust(digits, "0")[:digits]):
                point = "." + fraction if digits else ""
                for zone in ("", "Z", "+05:30", "-0800", "-11"):
                    cases.append((f"2024-01-15T10:30:00{point}{zone}", scale))
    return cases


def ties():
    cases = []

    # kept digits of both parities, then the tie alone, with zeros, with a sticky digit
    for scale in range(9):
        for kept in ("0" * scale, "1" * scale, "2" * scale, "12345678"[:scale], "98765432"[:scale],
                     "99999999"[:scale], "00000001"[8 - scale:]):
            room = 8 - scale
            sticky = ["5" + "0" * zeros + "1" for zeros in range(room)]
            for dropped in ["5", "5" + "0" * room, "4" + "9" * room, "6"] + sticky:
                fraction = (kept + dropped)[:9]
                for second in ("00", "01", "58", "59"):
                    cases.append((f"2024-06-30T12:00:{second}.{fraction}", scale))
                    cases.append((f"2024-06-30T12:00:{second}.{fraction}-07", scale))

    # whole-second parity at scale 0, positive and negative seconds
    for stamp in ("1970-01-01T00:00:00", "1970-01-01T00:00:01", "1969-12-31T23:59:59",
                  "1969-12-31T23:59:58", "1969-12-31T23:59:57", "1900-01-01T00:00:00",
                  "0000-01-01T00:00:00", "0000-01-01T00:00:01", "9999-12-31T23:59:58",
                  "9999-12-31T23:59:59"):
        for fraction in ("5", "50", "500000000", "500000001", "499999999", "4", "6"):
            for zone in ("", "Z", "+00:01", "-00:01"):
                cases.append((f"{stamp}.{fraction}{zone}", 0))

    # carries into the next second, day, month, year and the epoch
    for stamp in ("2024-02-28T23:59:59", "2023-02-28T23:59:59", "2024-02-29T23:59:59",
                  "2023-12-31T23:59:59", "1999-12-31 23:59:59", "1969-12-31T23:59:59",
                  "2024-04-30t23:59:59", "2024-01-15T10:30:58", "9999-12-31T23:59:59",
                  "1677-09-21T00:12:42", "2262-04-11T23:47:15"):
        for scale in range(9):
            nines = "9" * scale
            for fraction in (nines + "5", nines + "6", nines + "4", nines + "50", nines + "51",
                             nines + "9", (nines + "9999999999")[:9]):
                for zone in ("", "Z", "+01:00", "-01"):
                    cases.append((f"{stamp}.{fraction[:9]}{zone}", scale))
    cases.append(("2024-02-29T23:59:59.9995Z", 3))
    return cases


def negative_instants():
    cases = []
    for stamp in ("1969-12-31T23:59:59", "1969-12-31T23:59:58", "1969-12-31T00:00:00",
                  "1960-06-15T08:45:30", "1900-01-01T00:00:00", "1677-09-21T00:12:43",
                  "1000-01-01T12:00:00", "0400-02-29T00:00:00", "0000-01-01T00:00:00"):
        for fraction in ("", ".5", ".1", ".999999999", ".000000001", ".25", ".75", ".123456789",
                         ".5000001", ".0000005"):
            for scale in range(10):
                cases.append((stamp + fraction, scale))
                cases.append((stamp + fraction + "+23", scale))
    return cases


def zones():
    cases = []
    for text in ("2024-01-01T00:30:00+01:00", "2024-01-01T00:30:00+0100", "2024-01-01T00:30:00+01",
                 "2023-12-31T23:30:00-01:00", "2023-12-31T23:30:00-0031", "2023-12-31T23:59:59.9-00:01",
                 "1970-01-01T00:00:00+00:01", "1970-01-01T00:59:59.999+01:00", "1970-01-01T00:00:00-00:00",
                 "1970-01-01T00:00:00+00", "1970-01-01T00:00:00-00", "1970-01-01T01:00:00+01",
                 "1969-12-31T23:00:00-01:00", "1969-12-31T23:00:00.000000001-01",
                 "1969-12-31T23:59:59.5-00:00", "1969-12-31T22:59:59.5-01:00",
                 "2024-02-29T23:30:00-01:00", "2024-03-01T00:30:00+01:00", "2023-03-01T00:30:00+01:00",
                 "2100-03-01T00:00:00+00:01", "2000-03-01T00:00:00+0001",
                 "9999-12-31T23:00:00-05:00", "9999-12-31T23:59:59-23:59", "9999-12-31T23:59:59.5-23:59",
                 "9999-12-31T23:59:59.999999999-23", "0000-01-01T00:00:00+23:59",
                 "0000-01-01T00:00:00.000000001+23", "0000-01-01T00:00:00.5+23:59",
                 "2024-07-04T12:00:00+23:59", "2024-07-04T12:00:00-23:59", "2024-07-04T12:00:00+2359",
                 "2024-07-04T12:00:00-2359", "2024-07-04T12:00:00+23", "2024-07-04T12:00:00-23"):
        for scale in range(10):
            cases.append((text, scale))
    return cases


def range_limits():
    cases = []

    # scale 9 limits exactly, one unit beyond, and the same instants in other forms
    for text in ("1677-09-21T00:12:43.145224192Z", "2262-04-11T23:47:16.854775807Z",
                 "1677-09-21T00:12:43.145224191Z", "2262-04-11T23:47:16.854775808Z",
                 "1677-09-21T00:12:43.145224192", "1677-09-21 00:12:43.145224192z",
                 "1677-09-21t00:12:43.145224192", "2262-04-11 23:47:16.854775807",
                 "1677-09-21T01:12:43.145224192+01", "1677-09-21T01:12:43.145224191+01",
                 "2262-04-11T22:47:16.854775807-01", "2262-04-11T22:47:16.854775808-01",
                 "1677-09-21T00:12:43.1452242", "1677-09-21T00:12:43.14522419",
                 "1677-09-21T00:12:43Z", "1677-09-21T00:12:44Z", "1677-09-21",
                 "1677-09-22", "2262-04-11", "2262-04-12", "2262-04-11T23:47:16Z",
                 "2262-04-11T23:47:17Z", "2262-04-11T23:47:16.8547758", "1677-09-20T23:59:59",
                 "0000-01-01", "9999-12-31", "0000-01-01T00:00:00+23:59",
                 "9999-12-31T23:59:59.999999999Z"):
        for scale in (9, 8, 7, 0):
            cases.append((text, scale))

    # scale 8 crossover, with rounding onto and over the limit
    for text in ("4892-10-07T21:52:48.54775807Z", "4892-10-07T21:52:48.54775808Z",
                 "4892-10-07T21:52:48.547758074", "4892-10-07T21:52:48.547758075",
                 "4892-10-07T21:52:48.547758065", "4892-10-07T21:52:48.547758071",
                 "4892-10-07T21:52:48.5477580", "4892-10-07T21:52:48Z", "4892-10-07T21:52:49Z",
                 "4892-10-07T22:52:48.54775807+01", "4892-10-07T22:52:48.54775808+01",
                 "4892-10-07T20:52:48.54775807-01", "4892-10-07T21:52:48.54775806z",
                 "4892-10-07", "4892-10-08", "4892-10-07T21:52:48.5477580799"):
        for scale in (8, 7, 9):
            cases.append((text, scale))
    return cases


def calendar():
    cases = []
    for year in ("1900", "2000", "2023", "2024", "2100", "0000", "9996", "1700", "1600"):
        for day in ("02-28", "02-29", "02-30", "03-01"):
            for tail in ("", "T12:00:00Z", " 00:00:00.5+01:00", "T23:59:59.999999999",
                         "T23:59:59.9999-00:30", "T00:00:00+01"):
                for scale in (0, 3, 6):
                    cases.append((f"{year}-{day}{tail}", scale))

    # no 24:00:00 and no leap second
    for text in ("2024-01-15T24:00:00", "2024-01-15T24:00:00Z", "2024-01-15T24:00:00.0",
                 "2024-01-15T23:59:60", "2016-12-31T23:59:60Z", "2024-01-15T23:59:60.5",
                 "2024-01-15T23:60:00", "2024-01-15T25:00:00", "2024-01-15T99:99:99",
                 "2024-01-15T00:00:60+01:00", "2024-01-15T24:59:59-01"):
        for scale in range(10):
            cases.append((text, scale))
    return cases


def forms():
    cases = []
    for separator in ("T", "t", " "):
        for fraction in ("", ".5", ".123", ".123456", ".123456789"):
            for zone in ZONES + ("+00", "-00", "+23:59", "-2359", "+00:00", "-00:30", "+14", "-12"):
                for scale in (0, 3, 9):
                    cases.append((f"2024-01-15{separator}10:30:00{fraction}{zone}", scale))

    # a date alone is midnight, and takes no zone or separator
    for date in ("2024-01-15", "1970-01-01", "1969-12-31", "0000-01-01", "9999-12-31", "2024-02-29"):
        for scale in range(10):
            cases.append((date, scale))
        for tail in ZONES[1:] + ("T", "t", " ", "T10", "T10:30", "T10:30Z", "T10:30:0", " Z", "TZ",
                                 "T10:30+01:00"):
            cases.append((date + tail, 0))
    return cases


def syntax_errors():
    cases = []
    bases = ("2024-02-29T12:34:56.123456789Z", "2024-02-29t12:34:56.1234+05:30",
             "2024-02-29 12:34:56-0530", "2024-02-29T12:34:56+05", "2024-02-29T12:34:56",
             "2024-02-29", "1999-12-31T23:59:59.5z", "1969-12-31T23:59:59.50-00:00")
    wrong = "7x/:-. T+Zt\x00\xff\xb0"
    rng = random.Random(SEED + 1)
    for base in bases:
        for position in range(len(base)):
            for byte in wrong:
                cases.append((base[:position] + byte + base[position + 1:], rng.randint(0, 9)))
            cases.append((base[:position] + base[position + 1:], rng.randint(0, 9)))
            cases.append((base[:position] + "5" + base[position:], rng.randint(0, 9)))
            cases.append((base[:position] + ":" + base[position:], rng.randint(0, 9)))
            cases.append((base[:position + 1], rng.randint(0, 9)))
        for tail in ("0", " ", "Z", "z", "\r", "\n", ":", "x", ".", "+", "-", "\x00"):
            cases.append((base + tail, rng.randint(0, 9)))

    # point without digits, ten digits, malformed zones
    stamp = "2024-02-29T12:34:56"
    for tail in (".", ".Z", ".+05:30", ".-05", "..5", ".5.", ".1234567890", ".0000000000Z",
                 ".1234567895", ".5000000000", "+5", "+053", "+05:3", "+05:300", "+05:30:00",
                 "+0530Z", "Z+05", "ZZ", "Zz", "+05-30", "+05.30", "++05", "+", "-", "UTC", "GMT",
                 "+5:30", "+05:", "+:30", "z0", "+05 ", " +05", "Z ", "+05:30Z", "+0530:", "-05:3a",
                 "+a5", "+05:a0", "+0a30", "+0", "+053O", " 05:30", ".5 Z", ",5", ".5,"):
        for scale in (0, 9):
            cases.append((stamp + tail, scale))
    for text in ("2024-2-29T12:34:56", "2024-02-9T12:34:56", "2024-02-29T2:34:56", "2024-02-29T12:4:56",
                 "2024-02-29T12:34:6", "24-02-29T12:34:56", "02024-02-29T12:34:56", "2024-02-29  12:34:56",
                 "2024-02-29T12:34:56 ", " 2024-02-29T12:34:56", "2024/02/29T12:34:56",
                 "2024-02-29T12-34-56", "2024-02-29T12.34.56", "2024-02-29T123456", "20240229T123456",
                 "2024-02-29_12:34:56", "2024-02-29U12:34:56", "2024-02-29\t12:34:56",
                 "+2024-02-29T12:34:56", "-2024-02-29T12:34:56", "2024-02-29T12:34:56.+01",
                 "2024-13-29T12:34:56x", "2024-02-32T25:61:61+24:60 ", "2024-00-00T99:99:99.Z",
                 "9999-12-31T24:00:00.", "2", "-", "T", "Z", ".", ":", " ", "\x00"):
        for scale in (0, 5, 9):
            cases.append((text, scale))
    return cases


def out_of_range():
    cases = []
    fields = {"month": ("00", "13", "19", "99"), "day": ("00", "32", "39", "99"),
              "hour": ("24", "25", "29", "99"), "minute": ("60", "61", "69", "99"),
              "second": ("60", "61", "69", "99"), "zone_hour": ("24", "25", "99"),
              "zone_minute": ("60", "61", "99")}
    base = {"year": "2024", "month": "06", "day": "15", "hour": "12", "minute": "30", "second": "45",
            "zone_hour": "05", "zone_minute": "30"}
    for name, values in fields.items():
        for value in values:
            parts = dict(base, **{name: value})
            date = f"{parts['year']}-{parts['month']}-{parts['day']}"
            time = f"{parts['hour']}:{parts['minute']}:{parts['second']}"
            for zone in (f"+{parts['zone_hour']}:{parts['zone_minute']}",
                         f"-{parts['zone_hour']}{parts['zone_minute']}"):
                for fraction in ("", ".5", ".123456"):
                    for scale in (0, 6, 9):
                        cases.append((f"{date}T{time}{fraction}{zone}", scale))
            if name == "zone_hour":
                for scale in (0, 9):
                    cases.append((f"{date}T{time}+{value}", scale))
                    cases.append((f"{date}T{time}-{value}", scale))
            if name in ("month", "day"):
                cases.append((date, 0))
                cases.append((f"{date}T{time}x", 0))

    # days beyond the month, and a range fault ahead of an overflow
    for text in ("2024-04-31", "2024-06-31T00:00:00", "2024-09-31 12:00:00Z", "2024-11-31T12:00:00+01",
                 "2023-02-29T00:00:00", "2024-02-30T00:00:00", "2262-13-01T00:00:00Z",
                 "9999-12-31T24:00:00Z", "4892-10-07T21:52:60", "2262-04-11T23:47:16.854775808+24",
                 "9999-12-32", "9999-00-31T23:59:59.999999999"):
        for scale in (0, 8, 9):
            cases.append((text, scale))
    return cases


def edge_cases():
    cases = (every_scale_and_length() + ties() + negative_instants() + zones() + range_limits() +
             calendar() + forms() + syntax_errors() + out_of_range())

    # the lane gives LONG above 32 bytes, so a caster never sees such a field
    return [(text, scale) for text, scale in cases if 1 <= len(text) <= SLOT]


# ---------------------------------------------------------------- random values
def random_case(rng):
    scale = rng.randint(0, 9)
    year = rng.choice((rng.randint(0, 9999), rng.randint(1890, 2110), rng.randint(1969, 1970),
                       rng.choice((0, 1677, 2262, 4892, 9999))))
    month = rng.randint(1, 12)
    day = rng.choice((rng.randint(1, days_in_month(year, month)), days_in_month(year, month)))
    hour, minute, second = rng.randint(0, 23), rng.randint(0, 59), rng.randint(0, 59)
    if rng.random() < 0.3:
        hour, minute, second = rng.choice((0, 23)), rng.choice((0, 59)), rng.choice((0, 59))
    text = f"{year:04d}-{month:02d}-{day:02d}"

    if rng.random() < 0.92:
        text += rng.choice("T T t  ") + f"{hour:02d}:{minute:02d}:{second:02d}"
        digits = rng.randint(0, 9)
        if rng.random() < 0.3 and scale < 9:
            # forced tie, sometimes with a sticky digit after it
            kept = "".join(rng.choice("0123456789") for _ in range(scale))
            dropped = "5" + "0" * rng.randint(0, 8 - scale)
            if rng.random() < 0.3 and len(dropped) > 1:
                dropped = dropped[:-1] + rng.choice("123456789")
            text += "." + kept + dropped
        elif digits:
            text += "." + "".join(rng.choice("0123456789") for _ in range(digits))
        zone_hour, zone_minute = rng.randint(0, 23), rng.choice((0, 0, 30, 45, rng.randint(0, 59)))
        sign = rng.choice("+-")
        text += rng.choice(("", "", "Z", "z", f"{sign}{zone_hour:02d}", f"{sign}{zone_hour:02d}{zone_minute:02d}",
                            f"{sign}{zone_hour:02d}:{zone_minute:02d}"))

    # near-valid: one byte changed, dropped or added, or one field out of range
    fault = rng.random()
    raw = bytearray(text.encode("latin-1"))
    if fault < 0.08:
        raw[rng.randrange(len(raw))] = rng.choice(b"0123456789:-+.TtZz /\x00\xff")
    elif fault < 0.13:
        del raw[rng.randrange(len(raw))]
    elif fault < 0.18:
        raw.insert(rng.randrange(len(raw) + 1), rng.choice(b"0123456789:-+.Z "))
    elif fault < 0.30:
        offset = rng.choice((5, 8, 11, 14, 17, 20, 23))
        if offset + 2 <= len(raw):
            raw[offset:offset + 2] = rng.choice((b"00", b"13", b"24", b"29", b"30", b"31", b"32",
                                                 b"59", b"60", b"99"))
    if not raw:
        raw = bytearray(b"0")
    return raw[:SLOT].decode("latin-1"), scale


# ---------------------------------------------------------------- bytes past the length
def padding(rng, raw):
    count = SLOT - len(raw)
    style = rng.random()
    if style < 0.4:
        return bytes(rng.randrange(256) for _ in range(count))
    if style < 0.7:
        return bytes(rng.choice(b"0123456789:-+.TtZz ") for _ in range(count))

    # text that would still parse if the caster read past the length
    tail = rng.choice((b"T12:34:56.789+01:00", b"5", b".999999999", b"Z", b"+05:30", b"0", b"00:00",
                       b"9" * 22, b":00", b".5"))
    return (tail * SLOT)[:count]


# ---------------------------------------------------------------- schedule
# A lane issues at most one field a cycle, to this caster or to its date
# caster, whose result is forwarded. The bench plays a date slot as a
# forward CAST_LATENCY - 1 cycles later.
def schedule(rng, fields):
    lines = []
    issued = 0

    def field(gap):
        nonlocal issued
        length, scale, text, reason, value = fields[issued]
        lines.append(f"{FIELD:x} {gap:x} {length:x} {scale:x} {text:064x} {int(reason):x} {value & MASK64:016x}")
        issued += 1

    def forward(gap):
        reason = rng.choice(list(NullReason))
        value = rng.randrange(1 << 64) if rng.random() < 0.7 else rng.choice((0, MASK64, 1 << 63))
        lines.append(f"{FORWARD:x} {gap:x} 0 0 0 {int(reason):x} {value:016x}")

    # Each reset follows 16 busy slots, the depth of the lane's delay line,
    # so that forwards, casts or both are in flight when it is asserted.
    resets = {len(fields) * part // 5: lead for part, lead in enumerate(("forward", "field", "mixed"), 1)}

    while issued < len(fields):
        phase = rng.choice(("burst", "burst", "mixed", "mixed", "sparse", "forward"))
        for _ in range(rng.randint(30, 600)):
            if issued == len(fields):
                break
            if issued in resets and issued + 17 < len(fields):
                lead = resets.pop(issued)
                for slot in range(16):
                    if lead == "forward" or (lead == "mixed" and slot % 2):
                        forward(0)
                    else:
                        field(0)
                lines.append(f"{RESET:x} {rng.randint(2, 5):x} 0 0 0 0 0")
                field(0)
                continue

            # chance of a date slot, and idle cycles before the slot
            share, gaps = {"burst": (0.0, (0,)), "mixed": (0.4, (0,)),
                           "sparse": (0.3, (0, 1, 1, 2, 3, 5, 11, 12, 13, 20)),
                           "forward": (0.8, (0, 0, 0, 1, 2))}[phase]
            gap = rng.choice(gaps)
            if rng.random() < share:
                forward(gap)
            else:
                field(gap)
    return lines


# ---------------------------------------------------------------- output
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--plant", action="store_true", help="corrupt one expected value")
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    cases = edge_cases() + [random_case(rng) for _ in range(RANDOM)]
    rng.shuffle(cases)

    fields = []
    nulls = 0
    for number, (text, scale) in enumerate(cases):
        raw = text.encode("latin-1")
        if not 1 <= len(raw) <= SLOT or not 0 <= scale <= 9:
            raise ValueError(f"case {number}: length {len(raw)} scale {scale}")
        reason, value = cast_timestamp(raw, scale)
        nulls += reason != NullReason.VALID
        field = int.from_bytes(raw + padding(rng, raw), "little")
        fields.append((len(raw), scale, field, reason, value))
    lines = schedule(rng, fields)

    if arguments.plant:
        index = [number for number, line in enumerate(lines) if line.startswith("0 ")][len(fields) // 2]
        words = lines[index].split()
        words[6] = f"{int(words[6], 16) ^ 1:016x}" if words[5] == "0" else words[6]
        words[5] = words[5] if words[5] == "0" else f"{int(words[5], 16) ^ 7:x}"
        lines[index] = " ".join(words)

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "vectors.hex").write_text("\n".join(lines) + "\n")
    forwards = sum(1 for line in lines if line.startswith("1 "))
    resets = sum(1 for line in lines if line.startswith("2 "))
    print(f"{len(fields)} fields, {nulls} null, {forwards} forwards, {resets} resets")


if __name__ == "__main__":
    sys.exit(main())

# ============================================================================
# test_timestamp_check.py : timestamp cast against an integer check
# ============================================================================

import random
from datetime import date

import pytest

from csvref.casts import cast_timestamp
from csvref.codes import NullReason

VALID    = NullReason.VALID
SYNTAX   = NullReason.SYNTAX
OVERFLOW = NullReason.OVERFLOW
DATE     = NullReason.DATE

INT64_MAX = 9223372036854775807
INT64_MIN = -9223372036854775808

SLOT_BYTES = 32
EPOCH      = date(1970, 1, 1).toordinal()
ERA_DAYS   = 146097
DIGITS     = b"0123456789"
SEPARATORS = (b"T", b"t", b" ")
ZONE_FORMS = ("", "Z", "z", "+HH", "-HH", "+HHMM", "-HHMM", "+HH:MM", "-HH:MM")


# ---------------------------------------------------------------- grammar
def number(text, start, width):
    # Digits are checked byte by byte because int() also takes signs,
    # blanks and underscores.
    piece = text[start:start + width]
    if len(piece) != width:
        return None
    value = 0
    for byte in piece:
        if byte not in DIGITS:
            return None
        value = value * 10 + byte - 0x30
    return value


def parse_zone(rest):
    if rest in (b"", b"Z", b"z"):
        return 1, 0, 0
    sign = {b"+": 1, b"-": -1}.get(rest[:1])
    body = rest[1:]
    if sign is None:
        return None
    if len(body) == 2:
        hour, minute = number(body, 0, 2), 0
    elif len(body) == 4:
        hour, minute = number(body, 0, 2), number(body, 2, 2)
    elif len(body) == 5 and body[2:3] == b":":
        hour, minute = number(body, 0, 2), number(body, 3, 2)
    else:
        return None
    if hour is None or minute is None:
        return None
    return sign, hour, minute


def parse(text):
    """Fields of a text in the grammar, or None."""
    year, month, day = number(text, 0, 4), number(text, 5, 2), number(text, 8, 2)
    if None in (year, month, day) or text[4:5] != b"-" or text[7:8] != b"-":
        return None
    if len(text) == 10:
        return year, month, day, 0, 0, 0, "", (1, 0, 0)

    if text[10:11] not in SEPARATORS or text[13:14] != b":" or text[16:17] != b":":
        return None
    hour, minute, second = number(text, 11, 2), number(text, 14, 2), number(text, 17, 2)
    if None in (hour, minute, second):
        return None

    rest = text[19:]
    fraction = ""
    if rest[:1] == b".":
        end = 1
        while end < len(rest) and rest[end] in DIGITS:
            end += 1
        if not 2 <= end <= 10:
            return None
        fraction = rest[1:end].decode()
        rest = rest[end:]

    zone = parse_zone(rest)
    if zone is None:
        return None
    return year, month, day, hour, minute, second, fraction, zone


# ---------------------------------------------------------------- reference
def day_number(year, month, day):
    # The library has no year 0, so that year is counted one 400-year era
    # later and moved back by the era's length.
    if year == 0:
        return date(400, month, day).toordinal() - ERA_DAYS - EPOCH
    return date(year, month, day).toordinal() - EPOCH


def reference(text, scale):
    """(reason, value) of a field as the caster must give it."""
    fields = parse(text)
    if fields is None:
        return SYNTAX, 0
    year, month, day, hour, minute, second, fraction, zone = fields
    sign, zone_hour, zone_minute = zone

    if hour > 23 or minute > 59 or second > 59 or zone_hour > 23 or zone_minute > 59:
        return DATE, 0
    try:
        days = day_number(year, month, day)
    except ValueError:
        return DATE, 0

    whole = days * 86400 + hour * 3600 + minute * 60 + second
    whole -= sign * (zone_hour * 3600 + zone_minute * 60)

    # round half to even
    kept = fraction[:scale].ljust(scale, "0")
    dropped = fraction[scale:]
    value = whole * 10 ** scale + int(kept or "0")
    if dropped:
        half = "5".ljust(len(dropped), "0")
        parity = int(kept[-1]) % 2 if scale else whole % 2
        if dropped > half or (dropped == half and parity):
            value += 1

    if not INT64_MIN <= value <= INT64_MAX:
        return OVERFLOW, 0
    return VALID, value


# ---------------------------------------------------------------- comparison
def outcome(result):
    reason, value = result
    return (VALID, value) if reason == VALID else (NullReason(reason), None)


def compare(cast, cases):
    misses = []
    for text, scale in cases:
        model = outcome(cast(text, scale))
        check = outcome(reference(text, scale))
        if model != check:
            misses.append((text, scale, model, check))
    return misses


def listing(misses, limit=40):
    lines = [f"{len(misses)} mismatches (text, scale, model, check)"]
    lines += [f"  {text!r} s={scale} model={model} check={check}"
              for text, scale, model, check in misses[:limit]]
    return "\n".join(lines)


# ---------------------------------------------------------------- text builder
def compose(year, month, day, time=None, separator=b"T", fraction="", zone=""):
    text = f"{year:04d}-{month:02d}-{day:02d}".encode()
    if time is None:
        return text
    hour, minute, second = time
    text += separator + f"{hour:02d}:{minute:02d}:{second:02d}".encode()
    if fraction:
        text += b"." + fraction.encode()
    return text + zone.encode()


def zone_text(form, hour, minute):
    return (form.replace("HH", f"{hour:02d}", 1).replace("MM", f"{minute:02d}", 1)
            if "HH" in form else form)


# ---------------------------------------------------------------- worked values
WORKED = [
    (b"1969-12-31T23:59:59.5",            0, (VALID, 0)),
    (b"1969-12-31T23:59:58.5",            0, (VALID, -2)),
    (b"1677-09-21T00:12:43.145224192Z",   9, (VALID, INT64_MIN)),
    (b"1677-09-21T00:12:43.145224191Z",   9, (OVERFLOW, None)),
    (b"2262-04-11T23:47:16.854775807Z",   9, (VALID, INT64_MAX)),
    (b"2262-04-11T23:47:16.854775808Z",   9, (OVERFLOW, None)),
    (b"4892-10-07T21:52:48.54775807Z",    8, (VALID, INT64_MAX)),
    (b"4892-10-07T21:52:48.54775808Z",    8, (OVERFLOW, None)),
    (b"4892-10-07T21:52:48.547758074Z",   8, (VALID, INT64_MAX)),
    (b"4892-10-07T21:52:48.547758075Z",   8, (OVERFLOW, None)),
    (b"2024-02-29T23:59:59.9995Z",        3, (VALID, 1709251200000)),
    (b"1970-01-01T00:00:00.0000015Z",     6, (VALID, 2)),
    (b"1970-01-01T00:00:00.0000025Z",     6, (VALID, 2)),
    (b"1970-01-01T00:00:00.123456789Z",   9, (VALID, 123456789)),
    (b"2024-01-15",                       6, (VALID, 1705276800000000)),
    (b"9999-12-31T23:00:00-05:00",        0, (VALID, 253402315200)),
    (b"9999-12-31T23:00:00-05:00",        8, (OVERFLOW, None)),
    (b"0000-01-01T00:00:00+01:00",        0, (VALID, -62167222800)),
    (b"1970-01-01T00:00:00.5+00:01",      0, (VALID, -60)),
    (b"1970-01-01 00:59:59.5+01",         0, (VALID, 0)),
    (b"2024-01-15T10:30:00.1234567+0100", 7, (VALID, 17053110001234567)),
    (b"1900-02-29",                       0, (DATE, None)),
    (b"2000-02-29",                       0, (VALID, 951782400)),
    (b"2023-02-29T00:00:00Z",             0, (DATE, None)),
    (b"2024-01-15T24:00:00",              0, (DATE, None)),
    (b"2024-06-30T23:59:60Z",             0, (DATE, None)),
    (b"2024-01-15Z",                      0, (SYNTAX, None)),
]


@pytest.mark.parametrize("text, scale, expected", WORKED)
def test_worked_values(text, scale, expected):
    assert outcome(reference(text, scale)) == expected
    assert outcome(cast_timestamp(text, scale)) == expected


# ---------------------------------------------------------------- scales and ties
INSTANTS = [
    (1969, 12, 31, (23, 59, 58), "Z"),
    (1969, 12, 31, (23, 59, 59), ""),
    (1970,  1,  1, (0, 0, 0), "+00:30"),
    (2024,  2, 29, (23, 59, 59), "-0800"),
    (1900,  3,  1, (0, 0, 1), "z"),
    (   0,  1,  1, (0, 0, 0), "+01"),
    (9999, 12, 31, (23, 59, 59), "-23:59"),
    (1677,  9, 21, (0, 12, 43), ""),
    (2262,  4, 11, (23, 47, 16), "Z"),
]


def tie_fractions(plain, scale):
    found = {plain}
    if len(plain) <= scale:
        return found
    tail = len(plain) - scale - 1
    above = "5" + "0" * (tail - 1) + "1" if tail else "6"
    kepts = {plain[:scale - 1] + last for last in "0189"} | {"9" * scale} if scale else {""}
    for kept in kepts:
        found |= {kept + "5" + "0" * tail, kept + "4" + "9" * tail, kept + above}
    return found


def scale_cases():
    pick = random.Random(9)
    cases = []
    for year, month, day, time, zone in INSTANTS:
        for count in range(0, 10):
            plain = "".join(pick.choice("0123456789") for _ in range(count))
            for scale in range(0, 10):
                for fraction in sorted(tie_fractions(plain, scale)):
                    cases.append((compose(year, month, day, time, b"T", fraction, zone), scale))
    return cases


def test_scales_and_ties():
    misses = compare(cast_timestamp, scale_cases())
    assert not misses, listing(misses)


# ---------------------------------------------------------------- seeded random
def random_valid(pick):
    while True:
        roll = pick.random()
        if roll < 0.1:
            year = pick.choice((0, 1, 1677, 1900, 1969, 1970, 2000, 2262, 4892, 9999))
        elif roll < 0.2:
            year = pick.randint(1600, 2300)
        else:
            year = pick.randint(0, 9999)
        month = pick.randint(1, 12)
        try:
            day_number(year, month, 1)
            day = pick.randint(28, 31) if pick.random() < 0.3 else pick.randint(1, 28)
            day_number(year, month, day)
        except ValueError:
            continue
        if pick.random() < 0.08:
            return compose(year, month, day)

        time = (pick.randint(0, 23), pick.randint(0, 59), pick.randint(0, 59))
        count = pick.randint(0, 9)
        fraction = "".join(pick.choice("0123456789") for _ in range(count))
        if count and pick.random() < 0.3:
            cut = pick.randint(0, count - 1)
            fraction = fraction[:cut] + "5" + "0" * (count - cut - 1)
        form = pick.choice(ZONE_FORMS)
        zone = zone_text(form, pick.randint(0, 23), pick.randint(0, 59))
        text = compose(year, month, day, time, pick.choice(SEPARATORS), fraction, zone)
        if len(text) <= SLOT_BYTES:
            return text


def random_range_fault(pick):
    year = pick.randint(0, 9999)
    month, day = pick.randint(1, 12), pick.randint(1, 28)
    time = [pick.randint(0, 23), pick.randint(0, 59), pick.randint(0, 59)]
    zone_hour, zone_minute = pick.randint(0, 23), pick.randint(0, 59)
    field = pick.randrange(8)
    if field == 0:
        month = pick.choice((0, 13, 19, 99))
    elif field == 1:
        day = pick.choice((0, 32, 99))
    elif field == 2:
        year = pick.choice((1900, 2100, 2023, 1, 9999))
        month, day = 2, pick.choice((29, 30, 31))
    elif field == 3:
        month, day = pick.choice((4, 6, 9, 11)), 31
    elif field in (4, 5, 6):
        time[field - 4] = pick.randint(24 if field == 4 else 60, 99)
    elif pick.random() < 0.5:
        zone_hour = pick.randint(24, 99)
    else:
        zone_minute = pick.randint(60, 99)
    form = pick.choice(ZONE_FORMS[3:] if field == 7 else ZONE_FORMS)
    fraction = "".join(pick.choice("0123456789") for _ in range(pick.randint(0, 7)))
    return compose(year, month, day, tuple(time), pick.choice(SEPARATORS), fraction,
                   zone_text(form, zone_hour, zone_minute))


NOISE = b"0123456789-:.+Tt Zz_/,\t\x00\x7f\xff"


def random_syntax_fault(pick, text):
    position = pick.randrange(len(text) + 1)
    move = pick.randrange(5)
    if move == 0 and position < len(text):
        return text[:position] + bytes([pick.choice(NOISE)]) + text[position + 1:]
    if move == 1 and position < len(text):
        return text[:position] + text[position + 1:]
    if move == 2:
        return text[:position] + bytes([pick.choice(NOISE)]) + text[position:]
    if move == 3:
        return text + pick.choice((b"Z", b".", b"0", b" ", b"+01", b":00", b"\r"))
    return text[:position]


def random_cases(count, seed):
    pick = random.Random(seed)
    cases = []
    for _ in range(count):
        roll = pick.random()
        if roll < 0.6:
            text = random_valid(pick)
        elif roll < 0.75:
            text = random_range_fault(pick)
        else:
            text = random_syntax_fault(pick, random_valid(pick))
        if 1 <= len(text) <= SLOT_BYTES:
            cases.append((text, pick.randint(0, 9)))
    return cases


RANDOM_CASES = random_cases(60000, seed=20261222)


def test_random_set():
    reasons = {reason for reason, _ in (reference(*case) for case in RANDOM_CASES)}
    assert reasons == {VALID, SYNTAX, DATE, OVERFLOW}
    misses = compare(cast_timestamp, RANDOM_CASES)
    assert not misses, listing(misses)


# ---------------------------------------------------------------- planted faults
# Both faults wrap the model cast and edit the text it sees, so they follow
# whatever the model does elsewhere. Appending a 1 to a fraction longer than
# the scale turns every exact tie into a round up (half up) and leaves other
# fractions on the same side of the half.
def fraction_end(text):
    point = text.find(b".")
    if point < 0:
        return point, point
    end = point + 1
    while end < len(text) and text[end] in DIGITS:
        end += 1
    return point, end


def half_up(text, scale):
    point, end = fraction_end(text)
    if point >= 0 and scale < end - point - 1 < 9:
        text = text[:end] + b"1" + text[end:]
    return cast_timestamp(text, scale)


def truncated(text, scale):
    point, end = fraction_end(text)
    if point >= 0 and end - point - 1 > scale:
        keep = point + 1 + scale if scale else point
        text = text[:keep] + text[end:]
    return cast_timestamp(text, scale)


@pytest.mark.parametrize("planted, caught", [
    (half_up,   (b"1969-12-31T23:59:58.5", 0)),
    (truncated, (b"1970-01-01T00:00:00.0000015Z", 6)),
])
def test_planted_fault_is_caught(planted, caught):
    cases = [(text, scale) for text, scale, _ in WORKED] + scale_cases() + RANDOM_CASES
    misses = compare(planted, cases)
    assert misses
    assert caught in {(text, scale) for text, scale, _, _ in misses}

# ============================================================================
# casts.py : decimal, date and timestamp casts
# ============================================================================

from .codes import MAX_SCALE, NullReason, TIMESTAMP_SCALE

INT64_MIN = -(1 << 63)
INT64_MAX = (1 << 63) - 1

DIGITS = frozenset(b"0123456789")


# ---------------------------------------------------------------- decimal
def parse_decimal(text: bytes):
    """Split a decimal into (negative, integer digits, fraction digits), or None."""
    negative = False
    body = text
    if body[:1] in (b"+", b"-"):
        negative = body[:1] == b"-"
        body = body[1:]
    whole, point, fraction = body.partition(b".")
    if point and b"." in fraction:
        return None
    if not whole and not fraction:
        return None
    if any(byte not in DIGITS for byte in whole + fraction):
        return None
    return negative, whole, fraction


def cast_decimal(text: bytes, scale: int):
    """Return (reason, value) for a non-empty decimal field."""
    if not 0 <= scale <= MAX_SCALE:
        raise ValueError(f"decimal scale {scale} outside 0 to {MAX_SCALE}")
    parts = parse_decimal(text)
    if parts is None:
        return NullReason.SYNTAX, 0
    negative, whole, fraction = parts

    # scale, then round half to even on the magnitude
    digits = int((whole + fraction) or b"0")
    if len(fraction) <= scale:
        magnitude = digits * 10 ** (scale - len(fraction))
    else:
        divisor = 10 ** (len(fraction) - scale)
        magnitude, remainder = divmod(digits, divisor)
        twice = 2 * remainder
        if twice > divisor or (twice == divisor and magnitude & 1):
            magnitude += 1

    value = -magnitude if negative else magnitude
    if not INT64_MIN <= value <= INT64_MAX:
        return NullReason.OVERFLOW, 0
    return NullReason.VALID, value


# ---------------------------------------------------------------- date
def is_leap(year: int) -> bool:
    return year % 4 == 0 and (year % 100 != 0 or year % 400 == 0)


MONTH_DAYS = (31, 28, 31, 30, 31, 30, 31, 31, 30, 31, 30, 31)


def days_in_month(year: int, month: int) -> int:
    if month == 2 and is_leap(year):
        return 29
    return MONTH_DAYS[month - 1]


def days_from_civil(year: int, month: int, day: int) -> int:
    """Days since 1970-01-01 in the proleptic Gregorian calendar."""
    days = 0
    for earlier in range(1, month):
        days += days_in_month(year, earlier)
    days += day - 1

    # whole years from year 0, counted through 400-year eras
    years = year
    days += 365 * years + (years + 3) // 4 - (years + 99) // 100 + (years + 399) // 400
    return days - 719528


def cast_date(text: bytes):
    """Return (reason, value) for a non-empty date field."""
    if len(text) != 10 or text[4:5] != b"-" or text[7:8] != b"-":
        return NullReason.SYNTAX, 0
    fields = (text[0:4], text[5:7], text[8:10])
    if any(byte not in DIGITS for part in fields for byte in part):
        return NullReason.SYNTAX, 0
    year, month, day = (int(part) for part in fields)
    if not 1 <= month <= 12 or not 1 <= day <= days_in_month(year, month):
        return NullReason.DATE, 0
    return NullReason.VALID, days_from_civil(year, month, day)


# ---------------------------------------------------------------- timestamp
SEPARATORS = frozenset(b"Tt ")


def digits_at(text: bytes, *positions) -> bool:
    return all(position < len(text) and text[position] in DIGITS for position in positions)


def parse_zone(zone: bytes):
    """Zone as (hours, minutes, sign), the sign +1 east of UTC, or None."""
    if zone in (b"", b"Z", b"z"):
        return 0, 0, 1
    if zone[:1] not in (b"+", b"-"):
        return None
    sign = -1 if zone[:1] == b"-" else 1
    body = zone[1:]
    if len(body) == 5 and body[2:3] == b":":
        body = body[:2] + body[3:]
    if len(body) not in (2, 4) or not digits_at(body, *range(len(body))):
        return None
    minutes = int(body[2:]) if len(body) == 4 else 0
    return int(body[:2]), minutes, sign


def parse_timestamp(text: bytes):
    """Split a timestamp into its numeric fields and fraction digits, or None."""
    if len(text) < 10 or text[4:5] != b"-" or text[7:8] != b"-":
        return None
    if not digits_at(text, 0, 1, 2, 3, 5, 6, 8, 9):
        return None
    date = (int(text[0:4]), int(text[5:7]), int(text[8:10]))
    if len(text) == 10:
        return date, (0, 0, 0), b"", (0, 0, 1)

    # time of day
    if text[10] not in SEPARATORS or text[13:14] != b":" or text[16:17] != b":":
        return None
    if not digits_at(text, 11, 12, 14, 15, 17, 18):
        return None
    clock = (int(text[11:13]), int(text[14:16]), int(text[17:19]))

    # fraction and zone
    rest = text[19:]
    fraction = b""
    if rest[:1] == b".":
        count = 1
        while count < len(rest) and rest[count] in DIGITS:
            count += 1
        fraction = rest[1:count]
        if not 1 <= len(fraction) <= 9:
            return None
        rest = rest[count:]
    zone = parse_zone(rest)
    if zone is None:
        return None
    return date, clock, fraction, zone


def cast_timestamp(text: bytes, scale: int):
    """Return (reason, value) for a non-empty timestamp field, in units of 10^-scale s."""
    if not 0 <= scale <= TIMESTAMP_SCALE:
        raise ValueError(f"timestamp scale {scale} outside 0 to {TIMESTAMP_SCALE}")
    parts = parse_timestamp(text)
    if parts is None:
        return NullReason.SYNTAX, 0
    (year, month, day), (hour, minute, second), fraction, (zone_hour, zone_minute, sign) = parts

    # ranges
    if not 1 <= month <= 12 or not 1 <= day <= days_in_month(year, month):
        return NullReason.DATE, 0
    if hour > 23 or minute > 59 or second > 59 or zone_hour > 23 or zone_minute > 59:
        return NullReason.DATE, 0

    # whole seconds in UTC, floored
    seconds = (days_from_civil(year, month, day) * 86400 + hour * 3600 + minute * 60
               + second - sign * (zone_hour * 3600 + zone_minute * 60))

    # fraction to the scale, half to even on the whole value
    unit = 10 ** scale
    if len(fraction) <= scale:
        value = seconds * unit + int(fraction or b"0") * 10 ** (scale - len(fraction))
    else:
        value = seconds * unit + int(fraction[:scale] or b"0")
        first = fraction[scale] - 0x30
        sticky = fraction[scale + 1:].strip(b"0") != b""
        if first > 5 or (first == 5 and (sticky or value & 1)):
            value += 1

    if not INT64_MIN <= value <= INT64_MAX:
        return NullReason.OVERFLOW, 0
    return NullReason.VALID, value

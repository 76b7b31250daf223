# ============================================================================
# casts.py : decimal and date casts
# ============================================================================

from .codes import MAX_SCALE, NullReason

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

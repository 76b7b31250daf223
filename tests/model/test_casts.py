# ============================================================================
# test_casts.py : decimal and date casts against worked values
# ============================================================================

import pytest

from csvref.casts import cast_date, cast_decimal
from csvref.codes import NullReason

OVERFLOW = NullReason.OVERFLOW
SYNTAX   = NullReason.SYNTAX
DATE     = NullReason.DATE

INT64_MAX = 9223372036854775807
INT64_MIN = -9223372036854775808


def decimal(text, scale):
    reason, value = cast_decimal(text.encode(), scale)
    return value if reason == NullReason.VALID else reason


# ---------------------------------------------------------------- plain values
@pytest.mark.parametrize("text, scale, expected", [
    ("0",        0, 0),
    ("-0",       0, 0),
    ("-0.00",    2, 0),
    ("1.",       0, 1),
    (".5",       1, 5),
    ("+7",       2, 700),
    ("12.5",     2, 1250),
    ("-12.345",  3, -12345),
    ("1",       18, 1000000000000000000),
    ("007",      0, 7),
    ("00000000000000000000000000000001", 0, 1),
])
def test_decimal_values(text, scale, expected):
    assert decimal(text, scale) == expected


# ---------------------------------------------------------------- half to even
@pytest.mark.parametrize("text, scale, expected", [
    ("0.123456789012345675", 17, 12345678901234568),
    ("0.123456789012345665", 17, 12345678901234566),
    ("0.123456789012345665", 18, 123456789012345665),
    ("123456789012345677.5", 0, 123456789012345678),
    ("123456789012345678.5", 0, 123456789012345678),
    ("0.5",   0, 0),
    ("1.5",   0, 2),
    ("2.5",   0, 2),
    ("3.5",   0, 4),
    ("-0.5",  0, 0),
    ("-1.5",  0, -2),
    ("-2.5",  0, -2),
    ("-3.5",  0, -4),
    ("2.500000000000000001", 0, 3),
    ("2.49999999999999999",  0, 2),
    ("-2.51", 0, -3),
    ("0.0000000000000000005", 18, 0),
    ("0.0000000000000000015", 18, 2),
    ("9.995", 2, 1000),
    ("-9.985", 2, -998),
])
def test_decimal_rounding(text, scale, expected):
    assert decimal(text, scale) == expected


# ---------------------------------------------------------------- 64-bit edges
@pytest.mark.parametrize("text, scale, expected", [
    ("922337203685477580",  1, 9223372036854775800),
    ("922337203685477581",  1, OVERFLOW),
    ("-922337203685477580", 1, -9223372036854775800),
    ("-922337203685477581", 1, OVERFLOW),
    ("9223372036854775807",  0, INT64_MAX),
    ("9223372036854775808",  0, OVERFLOW),
    ("-9223372036854775808", 0, INT64_MIN),
    ("-9223372036854775809", 0, OVERFLOW),
    ("9223372036854775806.5",  0, 9223372036854775806),
    ("9223372036854775807.4",  0, INT64_MAX),
    ("9223372036854775807.5",  0, OVERFLOW),
    ("922337203685477580.74",  1, INT64_MAX),
    ("922337203685477580.75",  1, OVERFLOW),
    ("-9223372036854775807.5", 0, INT64_MIN),
    ("-9223372036854775808.5", 0, INT64_MIN),
    ("-9223372036854775808.51", 0, OVERFLOW),
    ("9.223372036854775807",  18, INT64_MAX),
    ("9.223372036854775808",  18, OVERFLOW),
    ("-9.223372036854775808", 18, INT64_MIN),
    ("10", 18, OVERFLOW),
])
def test_decimal_overflow(text, scale, expected):
    assert decimal(text, scale) == expected


@pytest.mark.parametrize("text", [
    b"", b"-", b"+", b".", b"-.", b"1.2.3", b" 1", b"1 ", b"1e5", b"--1", b"+-1",
    b"0x10", b"1,0", b"1-", b"\xd9\xa1", b"1\x00",
])
def test_decimal_syntax(text):
    assert cast_decimal(text, 2) == (SYNTAX, 0)


def test_decimal_scale_range():
    with pytest.raises(ValueError):
        cast_decimal(b"1", 19)


# ---------------------------------------------------------------- dates
@pytest.mark.parametrize("text, expected", [
    ("1970-01-01", 0),
    ("1970-01-02", 1),
    ("1969-12-31", -1),
    ("2000-03-01", 11017),
    ("2000-02-29", 11016),
    ("2024-01-01", 19723),
    ("2024-02-29", 19782),
    ("0000-01-01", -719528),
    ("9999-12-31", 2932896),
    ("1900-02-28", -25509),
    ("1900-03-01", -25508),
])
def test_date_values(text, expected):
    assert cast_date(text.encode()) == (NullReason.VALID, expected)


@pytest.mark.parametrize("text", [
    "1900-02-29", "2023-02-29", "2100-02-29", "2024-02-30", "2024-04-31",
    "2024-13-01", "2024-00-10", "2024-01-00", "2024-12-32",
])
def test_date_impossible(text):
    assert cast_date(text.encode()) == (DATE, 0)


@pytest.mark.parametrize("text", [
    "2024-2-29", "2024/02/29", "2024-02-3x", "20240229", "2024-02-290",
    " 2024-02-29", "+024-02-29", "2024-02-29 ", "2024--2-29", "2024-0a-01",
])
def test_date_syntax(text):
    assert cast_date(text.encode()) == (SYNTAX, 0)

# ============================================================================
# test_stream.py : whole return streams worked word by word
# ============================================================================

import pytest

from csvref.codes import ColumnType, NullReason
from csvref.records import row_record
from csvref.stream import Column, FileSpec, Slot, return_stream

TEXT    = ColumnType.TEXT
DECIMAL = ColumnType.DECIMAL
DATE    = ColumnType.DATE
STAMP   = ColumnType.TIMESTAMP


def words(slots, files):
    return return_stream(slots, files).words()


# ---------------------------------------------------------------- record encoding
def test_row_record_by_hand():
    values = [
        (NullReason.VALID, 1250),
        (NullReason.VALID, 1),
        (NullReason.VALID, b"hello, world"),
        (NullReason.EMPTY, 0),
        (NullReason.VALID, -1),
        (NullReason.VALID, b""),
    ]
    assert row_record(values, extra=True) == [
        0x0101000900000008,
        0x00000000000004E2,
        0x0000000000000001,
        0x000000000000000C,
        0x77202C6F6C6C6568,
        0x00000000646C726F,
        0x0000000000000001,
        0xFFFFFFFFFFFFFFFF,
        0x0000000000000000,
    ]


def test_small_file_by_hand():
    slot = Slot([Column(True, DECIMAL, 2), Column(False, TEXT), Column(True, DATE),
                 Column(True, TEXT)])
    data = b'12.5,skip,1970-01-02,"a""b"\n-0.005,x,2023-02-29,\n'
    assert words({1: slot}, [FileSpec(0x00AB, 1, data, [len(data)])]) == [
        0x0100000500000000, 0x00000000000004E2, 0x0000000000000001,
        0x0000000000000003, 0x0000000000622261,
        0x0100000400000006, 0x0000000000000000, 0x0000000000000005,
        0x0000000000000001,
        0x0203000000AB0000,
        0x0300000000AB0002,
    ]


# ---------------------------------------------------------------- chunk edges
def test_crlf_across_chunk_edge():
    slot = Slot([Column(True, DECIMAL, 0), Column(True, TEXT)])
    data = b"1,ab\r\n2,cd\n"
    assert words({0: slot}, [FileSpec(1, 0, data, [5, 6])]) == [
        0x0201000000010000,
        0x0100000400000000, 0x0000000000000001, 0x0000000000000002, 0x0000000000006261,
        0x0100000400000000, 0x0000000000000002, 0x0000000000000002, 0x0000000000006463,
        0x0202000100010000,
        0x0300000000010002,
    ]


def test_field_inside_tail_reach():
    slot = Slot([Column(False, TEXT), Column(True, TEXT)])
    data = b"x" * 250 + b",hello\n"
    assert words({0: slot}, [FileSpec(2, 0, data, [253, 4])]) == [
        0x0201000000020000,
        0x0100000300000000, 0x0000000000000005, 0x0000006F6C6C6568,
        0x0202000100020000,
        0x0300000000020001,
    ]


def test_field_beyond_next_chunk():
    slot = Slot([Column(False, TEXT), Column(True, TEXT)])
    data = b"x" * 250 + b",hello\n"
    assert words({0: slot}, [FileSpec(2, 0, data, [252, 1, 4])]) == [
        0x0201000000020000,
        0x0200000100020000,
        0x0100000200000001, 0x0000000000000006,
        0x0202000200020000,
        0x0300000000020001,
    ]


def test_field_started_before_reach_is_long():
    slot = Slot([Column(True, TEXT), Column(True, DECIMAL, 0)])
    data = b'"' + b'""' * 70 + b'",5\n'
    assert words({0: slot}, [FileSpec(3, 0, data, [140, len(data) - 140])]) == [
        0x0201000000030000,
        0x0100000300000001, 0x0000000000000006, 0x0000000000000005,
        0x0202000100030000,
        0x0300000000030001,
    ]


# ---------------------------------------------------------------- file ends
def test_last_record_with_and_without_cr():
    slot = Slot([Column(True, DECIMAL, 1)])
    expected_tail = [
        0x0100000200000000, 0x0000000000000007,
        0x0203000000040000,
        0x0300000000040002,
    ]
    head = [0x0100000200000000, 0x000000000000000A]
    assert words({0: slot}, [FileSpec(4, 0, b"1\n0.7", [5])]) == head + expected_tail
    assert words({0: slot}, [FileSpec(4, 0, b"1\n0.7\r", [6])]) == head + expected_tail
    assert words({0: slot}, [FileSpec(4, 0, b"1\n0.7\r", [5, 1])]) == head + [
        0x0201000000040000,
        0x0100000200000000, 0x0000000000000007,
        0x0202000100040000,
        0x0300000000040002,
    ]


def test_quote_open_at_end_then_new_file():
    slot = Slot([Column(True, TEXT)])
    files = [FileSpec(5, 0, b'a\n"b', [4]), FileSpec(6, 0, b"c", [1])]
    assert words({0: slot}, files) == [
        0x0100000300000000, 0x0000000000000001, 0x0000000000000061,
        0x0100000200000001, 0x0000000000000002,
        0x0203000000050000,
        0x0300000000050002,
        0x0100000300000000, 0x0000000000000001, 0x0000000000000063,
        0x0203000100060000,
        0x0300000000060001,
    ]


def test_cut_file_is_lost_at_next_first_chunk():
    slot = Slot([Column(True, DECIMAL, 0)])
    files = [FileSpec(1, 0, b"1\n2", [3], complete=False), FileSpec(2, 0, b"3\n", [2])]
    assert words({0: slot}, files) == [
        0x0100000200000000, 0x0000000000000001,
        0x0201000000010000,
        0x050D000000010000,
        0x0100000200000000, 0x0000000000000003,
        0x0203000100020000,
        0x0300000000020001,
    ]


# ---------------------------------------------------------------- columns
def test_extra_missing_and_header():
    slot = Slot([Column(True, DECIMAL, 0), Column(True, DECIMAL, 0)], header=True)
    data = b"a,b\n1,2,3\n4\n\n"
    assert words({2: slot}, [FileSpec(9, 2, data, [len(data)])]) == [
        0x0101000300000000, 0x0000000000000001, 0x0000000000000002,
        0x0100000300000002, 0x0000000000000004, 0x0000000000000007,
        0x0100000300000003, 0x0000000000000001, 0x0000000000000007,
        0x0203000000090000,
        0x0300000000090003,
    ]


def test_text_length_and_empty_rules():
    slot = Slot([Column(True, TEXT), Column(True, TEXT), Column(True, DECIMAL, 0),
                 Column(True, DATE)])
    data = b'"' + b"z" * 32 + b'","' + b"y" * 32 + b'""",' + b'"",""\n'
    assert words({0: slot}, [FileSpec(1, 0, data, [len(data)])]) == [
        0x010000090000000E,
        0x0000000000000020,
        0x7A7A7A7A7A7A7A7A, 0x7A7A7A7A7A7A7A7A, 0x7A7A7A7A7A7A7A7A, 0x7A7A7A7A7A7A7A7A,
        0x0000000000000006,
        0x0000000000000001,
        0x0000000000000001,
        0x0203000000010000,
        0x0300000000010001,
    ]


def test_null_precedence():
    slot = Slot([Column(True, TEXT), Column(True, DECIMAL, 0), Column(True, DECIMAL, 0),
                 Column(True, TEXT)])
    data = b'a""' + b"b" * 40 + b',"","1"2,"x" \n'
    assert words({0: slot}, [FileSpec(1, 0, data, [len(data)])]) == [
        0x010000050000000F, 0x0000000000000006, 0x0000000000000001,
        0x0000000000000002, 0x0000000000000002,
        0x0203000000010000,
        0x0300000000010001,
    ]


def test_timestamp_fields():
    slot = Slot([Column(True, STAMP, 0), Column(True, STAMP, 3), Column(True, STAMP, 6),
                 Column(True, STAMP, 3)])
    data = (b'"2024-01-15 10:30:00",2024-01-15T10:30:00.123,2024-01-15,""\n'
            b'2024-01-15T10:30:00.123456789+01:00,"2024-01-15T10:30:00"x,'
            b'2024-01-15T10:30:00.12345678+0100,2024-02-30\n')
    assert words({0: slot}, [FileSpec(1, 0, data, [10, len(data) - 10])]) == [
        0x0201000000010000,
        0x0100000500000008, 0x0000000065A50928, 0x0000018D0CABC4BB,
        0x00060EF0B1E86000, 0x0000000000000001,
        0x010000050000000F, 0x0000000000000006, 0x0000000000000002,
        0x0000000000000006, 0x0000000000000005,
        0x0202000100010000,
        0x0300000000010002,
    ]


# ---------------------------------------------------------------- schema checks
def test_schema_limits():
    with pytest.raises(ValueError):
        Slot([Column(True, TEXT)] * 33)
    with pytest.raises(ValueError):
        Slot([])
    with pytest.raises(ValueError):
        Column(True, DECIMAL, 19)
    with pytest.raises(ValueError):
        Slot([Column(True, TEXT), Column(True, STAMP, 10)])
    with pytest.raises(ValueError):
        FileSpec(1, 0, b"abc", [2])
    with pytest.raises(ValueError):
        return_stream({}, [FileSpec(1, 0, b"a", [1])])

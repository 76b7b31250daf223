# ============================================================================
# test_dialect.py : field states, rows and chunk edges
# ============================================================================

import pytest

from csvref.dialect import Chunking, Field, field_state, scan_file


def kept_rows(data, complete=True):
    return [[item.kept for item in row.fields] for row in scan_file(data, complete).rows]


# ---------------------------------------------------------------- field states
@pytest.mark.parametrize("raw, kept, quoted, malformed", [
    (b"abc",         b"abc",   False, False),
    (b"",            b"",      False, False),
    (b'""',          b"",      True,  False),
    (b'""""',        b'"',     True,  False),
    (b'"a""b"',      b'a"b',   True,  False),
    (b'"a,b\nc"',    b"a,b\nc", True, False),
    (b'"""a"""',     b'"a"',   True,  False),
    (b'a"b',         b'a"b',   False, True),
    (b'a""',         b'a""',   False, True),
    (b'"a"b',        b"ab",    True,  True),
    (b'"a" ',        b"a ",    True,  True),
    (b'"a"x"y"',     b'ax"y"', True,  True),
    (b'"abc',        b"abc",   True,  True),
])
def test_field_state(raw, kept, quoted, malformed):
    assert field_state(raw) == (kept, quoted, malformed)


def test_field_state_open_parity():
    assert field_state(b'a"b', quote_open=True) == (b'a"b', False, True)
    assert field_state(b"abc", quote_open=True) == (b"abc", False, True)


# ---------------------------------------------------------------- rows
def test_crlf_and_lone_cr():
    assert kept_rows(b"a,b\r\nc\rd,e\n") == [[b"a", b"b"], [b"c\rd", b"e"]]
    assert kept_rows(b"x\r\r\n") == [[b"x\r"]]


def test_empty_fields_and_lines():
    assert kept_rows(b",\n\nz\n") == [[b"", b""], [b""], [b"z"]]


def test_structure_follows_quote_parity():
    rows = scan_file(b'a"b,c"d,e\n"x\ny",z\n').rows
    assert [[item.kept for item in row.fields] for row in rows] == [
        [b'a"b,c"d', b"e"], [b"x\ny", b"z"]]
    assert rows[0].fields[0].malformed
    assert not rows[1].fields[0].malformed


def test_last_record_without_line_break():
    assert kept_rows(b"a\nb") == [[b"a"], [b"b"]]
    assert kept_rows(b"a\nb\r") == [[b"a"], [b"b"]]
    assert kept_rows(b"a\nb,\r") == [[b"a"], [b"b", b""]]
    assert kept_rows(b"a\n") == [[b"a"]]
    assert kept_rows(b"a\n\r") == [[b"a"]]
    assert kept_rows(b"\r") == []
    assert kept_rows(b"a\nb\r\r") == [[b"a"], [b"b\r"]]


def test_quote_open_at_file_end():
    rows = scan_file(b'a,"b\nc\n').rows
    assert len(rows) == 1
    assert rows[0].fields[1].kept == b"b\nc\n"
    assert rows[0].fields[1].malformed
    last = scan_file(b'1\n2,x"y').rows[1].fields[1]
    assert last.kept == b'x"y' and last.malformed


def test_cut_file_drops_open_row():
    result = scan_file(b"a\nb,c", complete=False)
    assert [[item.kept for item in row.fields] for row in result.rows] == [[b"a"]]
    assert result.open_row


def test_field_offsets():
    row = scan_file(b"ab,cd\r\n").rows[0]
    assert (row.fields[0].start, row.fields[0].end) == (0, 2)
    assert (row.fields[1].start, row.fields[1].end) == (3, 6)
    assert row.end == 6
    last = scan_file(b"ab,cd").rows[0]
    assert (last.fields[1].start, last.fields[1].end, last.end) == (3, 5, 5)


# ---------------------------------------------------------------- tail rule
def field_at(start, end):
    return Field(start, end, b"", False, False)


def test_tail_reach_edges():
    chunking = Chunking([300, 50, 1, 20])
    assert not chunking.breaks_tail_rule(field_at(10, 299))
    assert not chunking.breaks_tail_rule(field_at(172, 310))
    assert chunking.breaks_tail_rule(field_at(171, 310))
    assert not chunking.breaks_tail_rule(field_at(300, 349))
    assert not chunking.breaks_tail_rule(field_at(349, 350))
    assert chunking.breaks_tail_rule(field_at(349, 351))
    assert not chunking.breaks_tail_rule(field_at(351, 371))


def test_short_chunk_is_inside_reach():
    chunking = Chunking([5, 200])
    assert not chunking.breaks_tail_rule(field_at(0, 100))


def test_chunk_sizes_checked():
    with pytest.raises(ValueError):
        Chunking([16385])
    with pytest.raises(ValueError):
        Chunking([0])

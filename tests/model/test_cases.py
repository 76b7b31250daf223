# ============================================================================
# test_cases.py : committed cases match the generator and build vectors
# ============================================================================

import re
import subprocess
import sys
from datetime import date
from pathlib import Path

import pytest

from csvref.casts import days_from_civil, parse_timestamp
from csvref.codes import ColumnType, NullReason
from csvref.dialect import Chunking, scan_file
from csvref.stream import field_value
from csvref.vectors import build, load_case

ROOT      = Path(__file__).resolve().parents[2]
CASES     = ROOT / "tests" / "cases"
GENERATOR = ROOT / "tests" / "gen_cases.py"
CASE_NAMES = sorted(folder.name for folder in CASES.iterdir() if folder.is_dir())

HEX16 = re.compile(r"[0-9a-f]{16}")
HEX12 = re.compile(r"[0-9a-f]{12}")

EPOCH_ORDINAL = date(1970, 1, 1).toordinal()


def files_under(folder):
    return {path.relative_to(folder): path.read_bytes()
            for path in sorted(folder.rglob("*")) if path.is_file()}


# ---------------------------------------------------------------- generator
@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, str(GENERATOR), "--out", str(out)], check=True,
                   capture_output=True)
    return out


def test_cases_exist():
    assert len(CASE_NAMES) >= 20
    assert (CASES / "README.md").is_file()


def test_committed_cases_match_generator(regenerated):
    committed = files_under(CASES)
    committed.pop(Path("README.md"))
    fresh = files_under(regenerated)
    assert sorted(committed) == sorted(fresh)
    changed = [str(path) for path in committed if committed[path] != fresh[path]]
    assert changed == []


def test_case_files_name_their_generator():
    for name in CASE_NAMES:
        assert "tests/gen_cases.py" in (CASES / name / "case.json").read_text(), name


def test_size_budgets():
    total = sum(len(data) for data in files_under(CASES).values())
    assert total < 3 * 1024 * 1024
    smoke_bytes = 0
    smoke_chunks = 0
    for name in CASE_NAMES:
        if name.startswith("smoke_"):
            _, files = load_case(CASES / name)
            smoke_bytes += sum(len(spec.data) for spec in files)
            smoke_chunks += sum(len(spec.chunks) for spec in files)
    assert 0 < smoke_bytes < 40 * 1024
    assert 0 < smoke_chunks < 200


# ---------------------------------------------------------------- vectors
def check_chunks(lines, meta):
    index = 0
    seq = 0
    while index < len(lines):
        header = int(lines[index], 16)
        assert header >> 56 == 0x5C
        assert (header >> 50) & 0x3F == 0
        assert (header >> 34) & 0xFFFF == seq & 0xFFFF
        length = ((header >> 16) & 0x3FFF) + 1
        words = (length + 7) // 8
        if length % 8:
            last = int(lines[index + words], 16)
            assert last >> (8 * (length % 8)) == 0
        index += 1 + words
        seq += 1
    assert index == len(lines)
    assert seq == meta["chunks"]


def check_expected(lines, meta):
    words = [int(line, 16) for line in lines]
    index = 0
    rows = 0
    while index < len(words):
        kind = words[index] >> 56
        assert kind in (0x01, 0x02, 0x03, 0x05), f"record type {kind:#x} at word {index}"
        if kind == 0x01:
            length = (words[index] >> 32) & 0xFFFF
            assert length >= 1
            index += length
            rows += 1
        else:
            index += 1
    assert index == len(words)
    assert rows == meta["rows"]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_vectors_build(name, tmp_path):
    meta = build(CASES / name, tmp_path)
    read = dict(line.split("=") for line in (tmp_path / "meta.txt").read_text().split())
    assert {key: int(value) for key, value in read.items()} == meta

    chunks = (tmp_path / "chunks.memh").read_text().splitlines()
    regs = (tmp_path / "regs.memh").read_text().splitlines()
    expected = (tmp_path / "expected.memh").read_text().splitlines()
    assert all(HEX16.fullmatch(line) for line in chunks + expected)
    assert all(HEX12.fullmatch(line) for line in regs)
    assert (len(chunks), len(regs), len(expected)) == (
        meta["chunk_words"], meta["regs"], meta["expected_words"])
    assert regs[-1].startswith("0006")
    check_chunks(chunks, meta)
    check_expected(expected, meta)


# ---------------------------------------------------------------- what the cases hold
def edge_pairs():
    """(last byte of a chunk, first byte of the next) over every case."""
    pairs = set()
    for name in CASE_NAMES:
        _, files = load_case(CASES / name)
        for spec in files:
            chunking = Chunking(spec.chunks)
            for start in chunking.starts[1:]:
                pairs.add(spec.data[start - 1:start + 1])
    return pairs


def test_cases_split_the_hard_bytes_at_edges():
    pairs = edge_pairs()
    assert b"\r\n" in pairs
    assert b'""' in pairs
    assert any(pair[:1] == b'"' for pair in pairs)
    assert any(pair[:1] == b"," for pair in pairs)
    assert any(pair[1:] == b"," for pair in pairs)


def test_cases_hold_the_file_endings():
    endings = set()
    for name in CASE_NAMES:
        _, files = load_case(CASES / name)
        for spec in files:
            if not spec.complete:
                endings.add("cut")
            elif spec.data.endswith(b"\r\n"):
                endings.add("crlf")
            elif spec.data.endswith(b"\r"):
                endings.add("cr")
            elif not spec.data.endswith(b"\n"):
                endings.add("no break")
            if spec.complete and spec.data.count(b'"') % 2:
                endings.add("open quote")
    assert endings >= {"cut", "crlf", "cr", "no break", "open quote"}


def is_tie(text, scale):
    """True for a decimal of 18 significant digits whose dropped part is one half."""
    body = text.lstrip(b"+-")
    _, _, fraction = body.partition(b".")
    digits = body.replace(b".", b"").lstrip(b"0")
    return len(digits) == 18 and fraction[scale:].rstrip(b"0") == b"5"


def test_cases_hold_ties_at_eighteen_digits():
    ties = 0
    for name in CASE_NAMES:
        slots, files = load_case(CASES / name)
        for spec in files:
            slot = slots[spec.slot]
            for row in scan_file(spec.data, spec.complete).rows:
                for index in slot.projected:
                    column = slot.columns[index]
                    if index < len(row.fields) and column.type == ColumnType.DECIMAL:
                        ties += is_tie(row.fields[index].kept, column.scale)
    assert ties >= 100


# ---------------------------------------------------------------- command line
def test_vectors_command_line(tmp_path):
    case = tmp_path / "case"
    case.mkdir()
    (case / "case.json").write_text(
        '{"slots": {"1": {"header": true, "columns": ['
        '{"projected": true, "type": "decimal", "scale": 2},'
        '{"projected": false, "type": "text", "scale": 0},'
        '{"projected": true, "type": "date", "scale": 0}]}},'
        ' "files": [{"id": 258, "slot": 1, "data": "a.csv", "chunks": [9, 2]}]}')
    (case / "a.csv").write_bytes(b"h\n1.5,x,\r\n3")
    out = tmp_path / "out"
    result = subprocess.run([sys.executable, "-m", "csvref.vectors", str(case), str(out)],
                            capture_output=True, text=True,
                            env={"PYTHONPATH": str(ROOT / "model")})
    assert result.returncode == 0, result.stderr
    assert (out / "regs.memh").read_text().split() == [
        "030000010003", "0400000000a2", "040100000000", "0402000000c0", "000600000002"]
    assert (out / "chunks.memh").read_text().split() == [
        "5c00000180080102", "2c782c352e310a68", "000000000000000d",
        "5c00000540010102", "000000000000330a"]
    assert (out / "expected.memh").read_text().split() == [
        "0201000001020000",
        "0100000300000002", "0000000000000096", "0000000000000001",
        "0100000300000002", "000000000000012c", "0000000000000007",
        "0202000101020000",
        "0300000001020002",
    ]
    assert (out / "meta.txt").read_text().split() == [
        "chunks=2", "chunk_words=5", "regs=5", "expected_words=9", "files=1", "rows=2"]


def test_vectors_command_line_fails_on_bad_case(tmp_path):
    result = subprocess.run([sys.executable, "-m", "csvref.vectors", str(tmp_path / "none"),
                             str(tmp_path / "out")], capture_output=True, text=True,
                            env={"PYTHONPATH": str(ROOT / "model")})
    assert result.returncode != 0
    assert "vectors:" in result.stderr


# ---------------------------------------------------------------- what the timestamp cases hold
def timestamp_fields():
    """(field, column, reason, value, chunking) of every projected timestamp field."""
    found = []
    for name in CASE_NAMES:
        slots, files = load_case(CASES / name)
        for spec in files:
            slot = slots[spec.slot]
            chunking = Chunking(spec.chunks)
            for row in scan_file(spec.data, spec.complete).rows:
                for index in slot.projected:
                    column = slot.columns[index]
                    if index >= len(row.fields) or column.type != ColumnType.TIMESTAMP:
                        continue
                    item = row.fields[index]
                    reason, value = field_value(item, column, chunking.breaks_tail_rule(item))
                    found.append((item, column, reason, value, chunking))
    return found


@pytest.fixture(scope="module")
def stamps():
    return timestamp_fields()


def local_and_utc(parts):
    """Local and UTC whole seconds of a parsed timestamp."""
    (year, month, day), (hour, minute, second), _, (zone_hour, zone_minute, sign) = parts
    local = days_from_civil(year, month, day) * 86400 + hour * 3600 + minute * 60 + second
    return local, local - sign * (zone_hour * 3600 + zone_minute * 60)


def test_timestamp_cases_hold_every_scale_and_digit_count(stamps):
    seen = set()
    ties = set()
    for item, column, reason, value, _ in stamps:
        parts = parse_timestamp(item.kept)
        if reason != NullReason.VALID or parts is None:
            continue
        fraction = parts[2]
        seen.add((column.scale, len(fraction)))
        dropped = fraction[column.scale:]
        if dropped[:1] == b"5" and not dropped[1:].strip(b"0"):
            kept = fraction[column.scale - 1:column.scale] if column.scale else None
            parity = int(kept) & 1 if kept else local_and_utc(parts)[1] & 1
            ties.add((column.scale, parity, value < 0))
    assert seen >= {(scale, count) for scale in range(10) for count in range(10)}
    for scale in range(9):
        assert {parity for tie_scale, parity, _ in ties if tie_scale == scale} == {0, 1}
        assert {negative for tie_scale, _, negative in ties if tie_scale == scale} == {False, True}


def test_timestamp_cases_hold_the_limits(stamps):
    outcomes = {(column.scale, item.kept): (reason, value)
                for item, column, reason, value, _ in stamps}
    assert outcomes[(9, b"1677-09-21T00:12:43.145224192Z")] == (NullReason.VALID, -(1 << 63))
    assert outcomes[(9, b"1677-09-21T00:12:43.145224191Z")][0] == NullReason.OVERFLOW
    assert outcomes[(9, b"2262-04-11T23:47:16.854775807Z")] == (NullReason.VALID, (1 << 63) - 1)
    assert outcomes[(9, b"2262-04-11T23:47:16.854775808Z")][0] == NullReason.OVERFLOW
    assert outcomes[(8, b"4892-10-07T21:52:48.54775807Z")] == (NullReason.VALID, (1 << 63) - 1)
    assert outcomes[(8, b"4892-10-07T21:52:48.54775808Z")][0] == NullReason.OVERFLOW


def test_timestamp_cases_hold_the_calendar(stamps):
    dates = {}
    for item, column, reason, _, _ in stamps:
        dates.setdefault(item.kept[:10], set()).add((reason, item.kept[10:19]))
    for year in (b"1900", b"2023", b"2100"):
        assert any(reason == NullReason.DATE for reason, _ in dates[year + b"-02-29"])
    assert any(reason == NullReason.VALID for reason, _ in dates[b"2000-02-29"])
    clocks = {clock for entries in dates.values() for reason, clock in entries
              if reason == NullReason.DATE}
    assert any(clock[1:] == b"24:00:00" for clock in clocks)
    assert any(clock[7:] == b"60" for clock in clocks)


def test_timestamp_cases_hold_every_form(stamps):
    forms = set()
    lengths = set()
    for item, _, reason, value, _ in stamps:
        lengths.add((len(item.kept), reason))
        if reason != NullReason.VALID:
            continue
        text = item.kept
        if len(text) == 10:
            forms.add("date alone")
            continue
        forms.add(text[10:11])
        zone = text[19:].lstrip(b".0123456789")
        forms.add(zone[:1] + re.sub(rb"\d", b"9", zone[1:]))
        if item.quoted:
            forms.add("quoted")
        if value < 0 and b"." in text:
            forms.add("negative with fraction")
    assert forms >= {b"T", b"t", b" ", b"", b"Z", b"z", b"+99", b"-99", b"+9999", b"-9999",
                     b"+99:99", b"-99:99", "date alone", "quoted", "negative with fraction"}
    assert {(32, NullReason.VALID), (33, NullReason.LONG), (34, NullReason.LONG),
            (35, NullReason.LONG)} <= lengths


def test_timestamp_cases_cross_days_years_and_the_epoch(stamps):
    crossings = set()
    for item, _, reason, _, _ in stamps:
        parts = parse_timestamp(item.kept)
        if reason != NullReason.VALID or parts is None or parts[3][:2] == (0, 0):
            continue
        year = parts[0][0]
        local, utc = local_and_utc(parts)
        if local // 86400 != utc // 86400:
            crossings.add("midnight")
            if 1 < year < 9999 and date.fromordinal(utc // 86400 + EPOCH_ORDINAL).year != year:
                crossings.add("year end")
        if (local < 0) != (utc < 0):
            crossings.add("epoch")
    assert crossings >= {"midnight", "epoch", "year end"}


def test_timestamp_cases_split_a_long_value_at_every_byte(stamps):
    splits = {}
    for item, _, reason, _, chunking in stamps:
        if len(item.kept) != 32 or reason != NullReason.VALID or item.quoted:
            continue
        for start in chunking.starts[1:]:
            if item.start <= start <= item.end:
                splits.setdefault(item.kept, set()).add(start - item.start)
    assert any(offsets >= set(range(33)) for offsets in splits.values())

#!/usr/bin/env python3
# ============================================================================
# gen_parse_lane.py : lane script and expected queue words
# ============================================================================

import argparse
import random
import sys
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

from csvref.casts import days_in_month
from csvref.codes import CHUNK_BYTES, ColumnType, NullReason, TAIL_REACH, TEXT_BYTES
from csvref.dialect import Chunking, scan_file
from csvref.stream import Column, FileSpec, Slot, field_value
from csvref.vectors import load_case

SEED       = 7231
LANE       = 1
FIRST_SEQ  = 0xFFF0                # the sequence wraps during the run
FILES      = 36
OURS       = 0.65                  # share of chunks sent to the lane under test
CASES      = ("smoke_basic", "smoke_edges", "smoke_files", "smoke_values", "edge_crlf",
              "edge_quoted_newline", "edge_doubled_quote", "edge_comma_last", "text_widths",
              "smoke_timestamps", "timestamp_calendar", "timestamp_edges", "timestamp_forms",
              "timestamp_limits", "timestamp_scales", "timestamp_zones")

QW_SCALAR, QW_TEXT, QW_TEXT_2, QW_ROW_END, QW_CHUNK_END = 1, 2, 3, 4, 5
QW_ENDS_ROW = 8                    # added to a value kind whose row ends after it
VALUE_KINDS = (QW_SCALAR, QW_TEXT, QW_TEXT_2)
HEAD_NONE, HEAD_TAIL, HEAD_SKIP = 0, 1, 2

QUOTE = 0x22
COMMA = 0x2C
LF    = 0x0A
SATURATE = 511
COMMAND_CYCLES = 2                 # lane cycles of a command change, outside the byte rate
WORD_MASK = (1 << 64) - 1


# ---------------------------------------------------------------- packed records
def pack(fields):
    """Pack (value, width) pairs, most significant first."""
    value = 0
    for item, width in fields:
        if item < 0 or item >= 1 << width:
            raise ValueError(f"{item} does not fit {width} bits")
        value = (value << width) | item
    return value


def lane_command(seq, window, length, first, last, file_id, slot, head, head_offset,
                 prev_length, q_start, column, end_offset):
    return pack([(seq & 0xFFFF, 16), (window, 3), (length - 1, 14), (first, 1), (last, 1),
                  (file_id, 16), (slot, 2), (head, 2), (head_offset, 14),
                  (max(prev_length - 1, 0), 14), (q_start, 1), (min(column, SATURATE), 9),
                  (end_offset, 15)])


def qword(kind, column=0, length=0, extra=0, data=0):
    return pack([(kind, 4), (column, 5), (length, 6), (extra, 1), (data, 128)])


def qmask(kind=True, column=False, length=False, extra=False, data=0):
    return pack([((1 << 4) - 1 if kind else 0, 4), (31 if column else 0, 5),
                 (63 if length else 0, 6), (1 if extra else 0, 1), (data, 128)])


@dataclass(frozen=True)
class Scalar:
    rank: int
    null: int
    word: int


def field_words(rank, column, item, breaks_tail):
    """Queue entries of one projected field: a scalar result, or text words with masks."""
    reason, value = field_value(item, column, breaks_tail)
    if reason != NullReason.VALID:
        return [Scalar(rank, 1, int(reason))]
    if column.type != ColumnType.TEXT:
        return [Scalar(rank, 0, value & WORD_MASK)]
    if not value:
        return [Scalar(rank, 0, 0)]               # the length word of an empty text

    # text: only the kept bytes are compared
    words = []
    head = value[:16]
    words.append((qword(QW_TEXT, rank, len(value), data=int.from_bytes(head, "little")),
                  qmask(column=True, length=True, data=(1 << 8 * len(head)) - 1)))
    if len(value) > 16:
        rest = value[16:]
        words.append((qword(QW_TEXT_2, rank, data=int.from_bytes(rest, "little")),
                      qmask(column=True, data=(1 << 8 * len(rest)) - 1)))
    return words


def scalar_word(first, second=None):
    count = 1 if second is None else 2
    second_null = 0 if second is None else second.null
    second_word = 0 if second is None else second.word
    tag = pack([(0, 2), (second_null, 1), (first.null, 1), (count, 2)])
    word = qword(QW_SCALAR, first.rank, tag, data=(second_word << 64) | first.word)
    return word, qmask(column=True, length=True, extra=True, data=(1 << 128) - 1)


def row_end_word(extra):
    return qword(QW_ROW_END, length=1, extra=int(extra)), \
        qmask(column=True, length=True, extra=True, data=(1 << 128) - 1)


def chunk_end_word(seq, first, last):
    """The sequence number in data[15:0], then the first and last flags.
    Column, length and data[127:18] are not compared."""
    data = pack([(last, 1), (first, 1), (seq & 0xFFFF, 16)])
    return qword(QW_CHUNK_END, data=data), qmask(extra=True, data=(1 << 18) - 1)


def queue_words(entries, bare=False):
    """Pair scalar results greedily in queue order: a result that does not close a
    pair opens one when the entry directly after it is a scalar of the next column.
    A row end directly after a value word is folded into that word. In a slot
    without projected columns a row end directly after a row end of count 1
    makes it a count of 2."""
    words = []
    index = 0
    while index < len(entries):
        entry = entries[index]
        following = entries[index + 1] if index + 1 < len(entries) else None
        if not isinstance(entry, Scalar):
            words.append(entry)
            index += 1
        elif isinstance(following, Scalar) and following.rank == entry.rank + 1:
            words.append(scalar_word(entry, following))
            index += 2
        else:
            words.append(scalar_word(entry))
            index += 1
        if len(words) >= 2 and words[-1][0] >> 140 == QW_ROW_END and words[-2][0] >> 140 in VALUE_KINDS:
            (end, _), (word, mask) = words.pop(), words.pop()
            extra = (end >> 128) & 1
            word += (QW_ENDS_ROW << 140) | (extra << 128)
            words.append((word, mask | qmask(kind=False, extra=True)))
        elif bare and len(words) >= 2 and words[-1][0] >> 140 == QW_ROW_END and \
                words[-2][0] >> 140 == QW_ROW_END and (words[-2][0] >> 129) & 3 == 1:
            (second, _), (word, mask) = words.pop(), words.pop()
            word += (1 << 129) + (((second >> 128) & 1) << 133)
            words.append((word, mask))
    return words


# ---------------------------------------------------------------- structure scan
def structure(data):
    """Quote state before every byte and the structural delimiters of a file."""
    state = []
    delimiters = []
    quoted = 0
    for offset, byte in enumerate(data):
        state.append(quoted)
        if byte == QUOTE:
            quoted ^= 1
        elif not quoted and byte in (COMMA, LF):
            delimiters.append(offset)
    state.append(quoted)
    return state, delimiters


# ---------------------------------------------------------------- one file
def slot_ranks(slot):
    return {index: rank for rank, index in enumerate(slot.projected)}


def file_chunks(spec, slot, slot_number, ranks=None):
    """Per chunk: (data, command fields, expected words ahead of QW_CHUNK_END,
    model reasons of its timestamp fields)."""
    chunking = Chunking(spec.chunks)
    rows = scan_file(spec.data, spec.complete).rows
    state, delimiters = structure(spec.data)
    delimiter_set = set(delimiters)
    ranks = ranks or slot_ranks(slot)

    # expected words by the chunk that emits them
    emitted = [[] for _ in spec.chunks]
    reasons = [Counter() for _ in spec.chunks]
    for row in rows:
        for index, item in enumerate(row.fields):
            chunk = chunking.chunk_of(item.end)
            if index < len(slot.columns) and slot.columns[index].projected:
                column = slot.columns[index]
                breaks_tail = chunking.breaks_tail_rule(item)
                emitted[chunk] += field_words(ranks[index], column, item, breaks_tail)
                if column.type == ColumnType.TIMESTAMP:
                    reasons[chunk][field_value(item, column, breaks_tail)[0].name] += 1
        chunk = chunking.chunk_of(row.end)
        extra = len(row.fields) > len(slot.columns)
        emitted[chunk].append(row_end_word(extra))

    # open field and column at every chunk start
    result = []
    field_start = 0
    column = 0
    scanned = 0
    for index, size in enumerate(spec.chunks):
        start = chunking.starts[index]
        end = start + size
        first = index == 0
        last = spec.complete and index == len(spec.chunks) - 1

        for offset in range(scanned, start):
            if offset in delimiter_set:
                column = 0 if spec.data[offset] == LF else min(column + 1, SATURATE)
                field_start = offset + 1
        scanned = start

        if first or field_start == start:
            head, head_offset = HEAD_NONE, 0
        elif index and field_start >= chunking.starts[index - 1] and \
                field_start >= start - TAIL_REACH:
            head, head_offset = HEAD_TAIL, field_start - chunking.starts[index - 1]
        else:
            head, head_offset = HEAD_SKIP, 0

        inside = [offset for offset in delimiters if start <= offset < end]
        end_offset = size if last else (inside[-1] - start + 1 if inside else 0)
        command = dict(length=size, first=int(first), last=int(last), file_id=spec.file_id,
                       slot=slot_number, head=head, head_offset=head_offset,
                       prev_length=spec.chunks[index - 1] if index else 0,
                       q_start=0 if first else state[start], column=0 if first else column,
                       end_offset=end_offset)
        words = queue_words(emitted[index], not slot.projected)
        result.append((spec.data[start:end], command, words, reasons[index]))
    return result


# ---------------------------------------------------------------- random files
def decimal_text(rng):
    pick = rng.random()
    if pick < 0.5:
        whole = "".join(rng.choice("0123456789") for _ in range(rng.randint(0, 10)))
        fraction = "".join(rng.choice("0123456789") for _ in range(rng.randint(0, 8)))
        text = rng.choice(("", "-", "+")) + (whole or "0") + ("." + fraction if fraction else "")
    elif pick < 0.7:
        text = rng.choice(("0.5", "-2.5", "1.005", "0.000000000000000005", "-0.125",
                           "9223372036854775807", "-9223372036854775808", "9223372036854775808",
                           "123456789012345678.5", "1.", ".5", "-0", "007"))
    elif pick < 0.85:
        text = rng.choice(("1e5", "1.2.3", "+", "-", ".", "12a", " 1", "--1"))
    else:
        text = ""
    return text


def date_text(rng):
    pick = rng.random()
    year = rng.randint(0, 9999)
    if pick < 0.6:
        return f"{year:04d}-{rng.randint(1, 12):02d}-{rng.randint(1, 28):02d}"
    if pick < 0.8:
        return rng.choice(("1900-02-29", "2000-02-29", "2023-02-29", "2024-02-29", "0000-02-29",
                           "9999-12-31", "2024-04-31", "2024-13-01", "2024-00-10"))
    return rng.choice(("2024/01/01", "2024-1-01", "20240101", "", "2024-01-011"))


TIMESTAMP_CASES = (
    "1969-12-31T23:59:59.5", "1969-12-31T23:59:58.5", "2024-02-29T23:59:59.9995Z",
    "1970-01-01T00:00:00Z", "1969-12-31T23:59:59.999999999Z", "1970-01-01T00:00:00.000000001+00:00",
    "1677-09-21T00:12:43.145224192Z", "1677-09-21T00:12:43.145224191Z",
    "2262-04-11T23:47:16.854775807Z", "2262-04-11T23:47:16.854775808Z",
    "4892-10-07T21:52:48.54775807Z", "4892-10-07T21:52:48.54775808Z",
    "0000-01-01T00:00:00+23:59", "9999-12-31T23:59:59.9999999-2359", "9999-12-31T23:59:59-05:00",
    "2023-12-31T23:30:00-01:00", "2024-01-01T00:30:00+01:00", "1900-02-29", "2000-02-29T12:00:00",
    "2023-02-29T00:00:00Z", "2024-01-15T24:00:00", "2024-01-15T23:60:00", "2024-01-15T23:59:60",
    "2024-01-15T10:30:00+24:00", "2024-01-15T10:30:00-05:60", "2024-01-15Z", "2024-01-15T10:30",
    "2024-01-15T10:30:00.", "2024-01-15T10:30:00.1234567890", "2024-01-15T10:30:00+05:30:00",
    "2024-01-15T10:30:00+5", "2024-01-15T10:30:00+053", "2024-01-15T10:30:00+05:3",
    "2024-01-15T10:30:00UTC", "2024-01-15T10:30:00 Z", "2024-01-15T10:30:00Z+01",
    "2024-01-15_10:30:00", "2024-01-15TT10:30:00", "2024-01-15T10:30:00.123456+0530",
    "2024-01-15T10:30:00.1234567+0530", "2024-01-15T10:30:00.1234567+05:30",
    "2024-01-15T10:30:00.12345678+0530", "2024-01-15T10:30:00.123456789-05:30",
    "+2024-01-15", "2024-01-15 ", " 2024-01-15",
)
ZONE_FORMS = ("", "", "Z", "z", "{sign}{hour:02d}", "{sign}{hour:02d}{minute:02d}",
              "{sign}{hour:02d}:{minute:02d}")


def timestamp_text(rng):
    """Timestamps of every form, out-of-range parts now and then."""
    pick = rng.random()
    if pick < 0.12:
        return date_text(rng)
    if pick < 0.27:
        return rng.choice(TIMESTAMP_CASES)
    if pick < 0.35:
        return rng.choice(("1", "x", "Z", "T", "-", "2024", "12:30:00", "2024-01-1", "2024-01-15T",
                           "2024-01-15T1", "99999-01-01"))

    year = rng.choice((rng.randint(0, 9999), rng.randint(1960, 2280), 1969, 1970))
    month = rng.randint(1, 12) if rng.random() < 0.97 else rng.choice((0, 13))
    day = rng.randint(1, days_in_month(year, month) if 1 <= month <= 12 else 31)
    if rng.random() < 0.04:
        day = rng.choice((0, 29, 30, 31, 32))
    hour = rng.randint(0, 23) if rng.random() < 0.97 else 24
    minute = rng.randint(0, 59) if rng.random() < 0.97 else 60
    second = rng.randint(0, 59) if rng.random() < 0.97 else 60
    separator = rng.choice("Tt ") if rng.random() < 0.97 else rng.choice("_x:")
    text = f"{year:04d}-{month:02d}-{day:02d}{separator}{hour:02d}:{minute:02d}:{second:02d}"

    digits = rng.randint(0, 9) if rng.random() < 0.96 else rng.choice((0, 10))
    if digits or rng.random() < 0.05:
        fraction = "".join(rng.choice("0123456789") for _ in range(digits))
        if digits > 1 and rng.random() < 0.3:
            cut = rng.randint(1, digits - 1)
            fraction = fraction[:cut] + "5" + "0" * (digits - cut - 1)     # a tie at some scale
        text += "." + fraction

    zone = rng.choice(ZONE_FORMS).format(sign=rng.choice("+-"), hour=rng.randint(0, 23),
                                         minute=rng.randint(0, 59))
    if rng.random() < 0.04:
        zone = rng.choice(("+24", "-00:60", "+1", "+123", "+12:3", "Zz", "+12:30:00"))
    return text + zone


def text_value(rng):
    pick = rng.random()
    if pick < 0.5:
        alphabet = "abcdefgh ,\n\r\"xyz0123"
        return "".join(rng.choice(alphabet) for _ in range(rng.randint(0, 20)))
    if pick < 0.8:
        return "".join(rng.choice("pqrs,\"") for _ in range(rng.randint(28, 36)))
    return "".join(rng.choice("long text,\n\"") for _ in range(rng.randint(100, 300)))


def field_text(rng, column):
    if column is not None and column.type == ColumnType.DECIMAL:
        raw = decimal_text(rng)
    elif column is not None and column.type == ColumnType.DATE:
        raw = date_text(rng)
    elif column is not None and column.type == ColumnType.TIMESTAMP:
        raw = timestamp_text(rng)
    else:
        raw = text_value(rng)

    pick = rng.random()
    if pick < 0.01:
        return raw + '"'                          # stray quote, flips the structure
    if pick < 0.04:
        return '"' + raw.replace('"', '""') + '"x'    # text after the closing quote
    needs_quotes = any(character in raw for character in ',\n"') or (raw == "" and rng.random() < 0.3)
    if needs_quotes or rng.random() < 0.2:
        return '"' + raw.replace('"', '""') + '"'
    return raw


def random_file(rng, slot):
    rows = []
    for _ in range(rng.randint(1, 60)):
        if rng.random() < 0.05:
            rows.append("")
            continue
        count = len(slot.columns) + rng.choice((0, 0, 0, 0, -1, 1, 3))
        count = max(count, 1)
        fields = [field_text(rng, slot.columns[index] if index < len(slot.columns) else None)
                  for index in range(count)]
        rows.append(",".join(fields))
    ending = rng.choice(("\n", "\r\n"))
    text = ending.join(rows)
    text += rng.choice((ending, ending, "", "\r"))
    return text.encode("latin-1") or b"x"


def random_chunks(rng, data):
    """Cut points, often just after a CR, a quote or a delimiter."""
    sizes = []
    position = 0
    while position < len(data):
        pick = rng.random()
        if pick < 0.35:
            size = rng.randint(1, 40)
        elif pick < 0.8:
            size = rng.randint(41, 400)
        else:
            size = rng.randint(401, 3000)
        cut = min(position + size, len(data))
        if rng.random() < 0.4:
            for probe in range(cut, min(cut + 64, len(data))):
                if data[probe - 1] in (0x0D, QUOTE, COMMA, LF) and probe > position:
                    cut = probe
                    break
        sizes.append(cut - position)
        position = cut
    return sizes


def random_slots(rng):
    def column(projected, kind, scale=0):
        return Column(projected, kind, scale)

    text, decimal, date = ColumnType.TEXT, ColumnType.DECIMAL, ColumnType.DATE
    return {
        0: Slot([column(True, text), column(True, decimal, 2), column(False, text),
                 column(True, date), column(True, decimal, 18), column(True, text)]),
        1: Slot([column(True, text)], header=True),
        2: Slot([column(index % 5 != 4, (text, decimal, date)[index % 3], index % 19)
                 for index in range(40)]),
        3: Slot([column(False, text), column(True, decimal, 0), column(True, decimal, 5)]),
    }


# ---------------------------------------------------------------- directed groups
def rank_gap_group():
    """Scalar results adjacent in the queue whose ranks are not consecutive.

    The schema store numbers projected columns without gaps, so only a lane
    copy written here with a gap (ranks 0, 2 and 3 for columns 2, 4 and 5)
    reaches this condition of the pairing rule. Slot 1 has the same columns
    with the store's ranks, where the decimal and the date do pair.
    """
    text, decimal, date = ColumnType.TEXT, ColumnType.DECIMAL, ColumnType.DATE
    columns = [Column(False, text), Column(False, text), Column(True, decimal, 2),
               Column(False, text), Column(True, date), Column(True, decimal, 0)]
    slots = {0: Slot(columns), 1: Slot(columns)}
    ranks = {0: {2: 0, 4: 2, 5: 3}}
    rows = (b"a,b,1.25,text,2024-02-29,7\n"
            b"a,b,-3,x,1970-01-01\n"
            b"a,b,,,,\n"
            b"a,b,9.995,\"q,q\",2023-02-29,12\n"
            b"a,b,0.5\n"
            b"a,b,1,,2000-02-29,2,extra\n")
    files = []
    for number, slot in enumerate((0, 1, 0)):
        data = rows * 3
        cut = len(rows) + 11 * number
        files.append(FileSpec(0x200 + number, slot, data, [cut, len(data) - cut]))
    return slots, files, ranks, set()


def rate_file(file_id, slot, row):
    """Two full chunks cut at a row end and a short last chunk. The second
    chunk is timed while the first is still in the lane."""
    data = b""
    number = 0
    while len(data) < 2 * CHUNK_BYTES:
        data += row(number)
        number += 1
    cut = data.rfind(b"\n", 0, CHUNK_BYTES) + 1
    second = data.rfind(b"\n", 0, cut + CHUNK_BYTES) + 1
    data = data[:second] + row(number)
    return FileSpec(file_id, slot, data, [cut, second - cut, len(data) - second])


def claimed_cycles(data, slot):
    """Lane cycles of a chunk of unquoted fields by the cycle rule, with its
    projected field count. Items are projected field ends and row ends that
    no projected field of the group carries. Partners are taken from the
    group's first byte on, and an item keeps at most one. An empty projected
    field that starts in the group is the partner of a projected field end
    item before it, and the pair costs a cycle more when both results open a
    queue word. In a slot without projected columns a row end is the partner
    of the row end item before it, and that pair never costs a cycle more. A
    text of more than 16 bytes costs a cycle more."""
    if QUOTE in data:
        raise ValueError("timed chunks hold no quotes")
    ranks = slot_ranks(slot)
    bare = not slot.projected
    cycles = COMMAND_CYCLES
    fields = 0
    column = 0
    field_start = 0
    single, value, successor = False, False, 0
    for start in range(0, len(data), 4):
        events = []
        for offset in range(start, min(start + 4, len(data))):
            byte = data[offset]
            if byte not in (COMMA, LF):
                continue
            index = column
            projected = index < len(slot.columns) and slot.columns[index].projected
            length = offset - field_start
            text = projected and slot.columns[index].type == ColumnType.TEXT and length > 0
            column = 0 if byte == LF else column + 1
            field_start = offset + 1
            if not (projected or byte == LF):
                continue
            fields += projected
            before = events[-1] if events else None
            if not projected and before and before["projected"] and not before["row_end"]:
                before["row_end"] = True
                continue
            events.append(dict(projected=projected, row_end=byte == LF, rank=ranks.get(index, 0),
                               text=text, long_text=text and length > 16, empty=length == 0,
                               partner=None))
        items = []
        for event in events:
            before = items[-1] if items else None
            if before is None or before["partner"] is not None:
                fits = False
            elif bare:
                fits = event["row_end"] and before["row_end"]
            else:
                fits = event["projected"] and event["empty"] and before["projected"]
            if fits:
                before["partner"] = event
            else:
                items.append(event)
        cycles += max(len(items), 1)

        # the queue word held after each item decides the partner's cycle
        for item in items:
            scalar = item["projected"] and not item["text"]
            if scalar:
                joins = single and item["rank"] == successor
            else:
                joins = not item["projected"] and value
            cycles += item["long_text"]
            first_single = scalar and not joins and not item["row_end"]
            single, value, successor = first_single, item["projected"] and not item["row_end"], item["rank"] + 1
            partner = item["partner"]
            if partner and not bare:
                merge = first_single and partner["rank"] == successor
                cycles += not merge and not joins
                single = not merge and not partner["row_end"]
                value = not partner["row_end"]
                successor = partner["rank"] + 1
    return cycles, fields


def rate_group():
    """Full chunks of short decimal and date fields, timed against the claim.

    Slot 0 is a control with wide fields. Slot 1 alternates one-digit
    decimals and dates, and slot 2 has sixteen one-digit decimals ahead of
    sixteen dates, so its decimal caster takes a field every cycle. Slot 3
    ends each 40-byte row with four empty decimals, a row whose output
    (header and four words) is exactly its input.
    """
    text, decimal, date = ColumnType.TEXT, ColumnType.DECIMAL, ColumnType.DATE
    slots = {
        0: Slot([Column(True, date), Column(True, decimal, 2), Column(False, text)]),
        1: Slot([Column(True, (decimal, date)[index % 2]) for index in range(32)]),
        2: Slot([Column(True, decimal if index < 16 else date) for index in range(32)]),
        3: Slot([Column(False, text)] + [Column(True, decimal) for _ in range(4)]),
    }

    def day(number):
        return f"{1970 + number % 60:04d}-{1 + number % 12:02d}-{1 + number % 28:02d}".encode()

    def digit(number):
        return str(number % 10).encode()

    rows = {
        0: lambda number: b"%s,%07d.%02d,%s\n" % (day(number), number * 7919 % 10 ** 7, number % 100,
                                                   b"t" * 12),
        1: lambda number: b",".join(digit(number + k) if k % 2 == 0 else day(number + k)
                                    for k in range(32)) + b"\n",
        2: lambda number: b",".join([digit(number + k) for k in range(16)] +
                                    [day(number + k) for k in range(16)]) + b"\n",
        3: lambda number: b"%035d,,,,\n" % number,
    }
    files = [rate_file(0x300 + slot, slot, rows[slot]) for slot in sorted(rows)]
    timed = {(spec.file_id, 1) for spec in files}
    return slots, files, {}, timed


def empty_group(rng):
    """Runs of empty projected fields among short and text fields.

    Slot 0 mixes types and puts unprojected columns between projected ones.
    Slot 1 has eight decimals, so a row of empty fields gives every
    alignment of two, three and four field ends in a group. Slot 2 ends in
    two texts and has three input columns fewer than its rows now and then,
    so row ends carry the extra flag. Chunks are cut anywhere, often inside
    a run of empty fields.
    """
    text, decimal, date = ColumnType.TEXT, ColumnType.DECIMAL, ColumnType.DATE
    slots = {
        0: Slot([Column(True, decimal, 2), Column(True, text), Column(False, text), Column(True, date),
                 Column(True, decimal, 0), Column(False, text), Column(True, text), Column(True, decimal, 3)]),
        1: Slot([Column(True, decimal, index) for index in range(8)]),
        2: Slot([Column(False, text), Column(True, date), Column(True, decimal, 1), Column(True, text),
                 Column(True, text)]),
    }

    def value(column):
        pick = rng.random()
        if pick < 0.55:
            return ""
        if pick < 0.65:
            return '""'
        if column.type == text:
            return rng.choice(("a", "bc", "text of twenty bytes", "x" * 17, "q"))
        if column.type == date:
            return rng.choice(("2024-02-29", "2023-02-29", "1970-01-01"))
        return rng.choice(("1", "-2.5", "0.125", "7"))

    files = []
    for number in range(12):
        slot_number = number % 3
        slot = slots[slot_number]
        rows = []
        for _ in range(rng.randint(20, 60)):
            count = len(slot.columns) + rng.choice((0, 0, 0, -2, 1, 3))
            if rng.random() < 0.3:
                rows.append("," * (max(count, 1) - 1))
            else:
                rows.append(",".join(value(slot.columns[index]) if index < len(slot.columns) else "z"
                                     for index in range(max(count, 1))))
        ending = rng.choice(("\n", "\r\n"))
        data = (rng.choice(("", "p")) + ending.join(rows) + rng.choice((ending, ""))).encode()
        sizes = []
        position = 0
        while position < len(data):
            size = min(rng.choice((rng.randint(1, 9), rng.randint(10, 90))), len(data) - position)
            sizes.append(size)
            position += size
        files.append(FileSpec(0x400 + number, slot_number, data, sizes))
    return slots, files, {}, set()


def bare_group(rng):
    """Slots without projected columns, whose row ends share queue words.

    Rows are empty now and then, longer than the slot's input columns (extra
    flag), or cut by a chunk edge, and the last chunk of some files has no
    final line break.
    """
    text = ColumnType.TEXT
    slots = {0: Slot([Column(False, text)] * 3), 1: Slot([Column(False, text)], header=True)}
    files = []
    for number in range(8):
        slot_number = number % 2
        rows = []
        for _ in range(rng.randint(10, 80)):
            count = rng.choice((1, 2, 3, 3, 4, 6))
            rows.append(",".join("ab"[: rng.randint(0, 2)] for _ in range(count)) if rng.random() < 0.9 else "")
        data = ("\n".join(rows) + rng.choice(("\n", "", "\r\n"))).encode() or b"\n"
        sizes = []
        position = 0
        while position < len(data):
            size = min(rng.randint(1, 60), len(data) - position)
            sizes.append(size)
            position += size
        files.append(FileSpec(0x500 + number, slot_number, data, sizes))
    return slots, files, {}, set()


def empty_rate_group():
    """Full chunks of the slowest fitting rows, timed against the claim.

    Slots 0 and 1 end each row in 16 and 32 empty decimals behind one
    unprojected field, and slot 2 has 32 one-digit decimals behind it, all
    with output equal to input. Slot 3 projects no column and has rows of 8
    bytes, whose row ends pair in the queue.
    """
    text, decimal = ColumnType.TEXT, ColumnType.DECIMAL
    slots = {
        0: Slot([Column(False, text)] + [Column(True, decimal)] * 16),
        1: Slot([Column(False, text)] + [Column(True, decimal)] * 32),
        2: Slot([Column(False, text)] + [Column(True, decimal)] * 32),
        3: Slot([Column(False, text)]),
    }
    rows = {
        0: lambda number: b"%0119d" % number + b"," * 16 + b"\n",
        1: lambda number: b"%0231d" % number + b"," * 32 + b"\n",
        2: lambda number: b"%0199d," % number + b",".join(b"%d" % ((number + k) % 10) for k in range(32)) + b"\n",
        3: lambda number: b"%07d\n" % (number % 10 ** 7),
    }
    files = [rate_file(0x600 + slot, slot, rows[slot]) for slot in sorted(rows)]
    timed = {(spec.file_id, 1) for spec in files}
    return slots, files, {}, timed


def empty_lines_group():
    """A slot without projected columns and a 100-byte row followed by 13
    empty lines, repeated, one chunk timed against the claim (DR-28)."""
    text = ColumnType.TEXT
    slots = {0: Slot([Column(False, text)] * 2)}
    row = lambda number: b"%049d,%049d\n" % (number, number * 7) + b"\n" * 13
    files = [rate_file(0x700, 0, row)]
    return slots, files, {}, {(0x700, 1)}


def paired_row_end_group():
    """Full chunks of empty lines on slots without projected columns, timed
    against the claim.

    Runs of 1, 2, 3, 4, 5 and 7 empty lines follow rows of 8 bytes, so odd
    runs leave a row end without a partner in its group and shift the rows
    against the group boundaries. Rows of 8 bytes alone are the shortest
    whose output fits, once with more fields than the slot's input columns.
    Rows of 5 to 11 bytes with runs of every length, and 7-byte rows with
    two empty lines, put empty lines across group boundaries. CRLF empty
    lines put a carriage return before every row end. The last file is the
    slowest by the cycle rule whose output fits: a 22-byte row and two
    empty lines put three row ends in one group, which costs a second cycle
    for 24 bytes in and 24 out. Slot 1 has the header flag, whose row the
    packer drops, so the lane's words and cycles are those of slot 0.
    """
    text = ColumnType.TEXT
    slots = {0: Slot([Column(False, text)] * 2), 1: Slot([Column(False, text)] * 2, header=True)}
    runs = (1, 2, 3, 4, 5, 7)

    def short(number):
        return b"%03d,%03d\n" % (number % 1000, number * 7 % 1000)

    def mixed(number):
        width = (5, 6, 7, 9, 10, 11)[number % 6]
        return b"%0*d\n" % (width - 1, number % 10 ** (width - 1)) + b"\n" * runs[number // 6 % 6]

    shapes = [(0, lambda number, run=run: short(number) + b"\n" * run) for run in runs]
    shapes += [
        (1, lambda number: short(number) + b"\n" * 3),
        (1, lambda number: b"%07d\n" % (number % 10 ** 7)),
        (0, lambda number: b"%d,%02d,%02d\n" % (number % 10, number % 100, number * 3 % 100)),
        (1, mixed),
        (0, lambda number: b"%06d\n\n\n" % (number % 10 ** 6)),
        (1, lambda number: b"%05d\r\n" % (number % 10 ** 5) + b"\r\n" * 3),
        (0, lambda number: b"%021d\n\n\n" % number),
    ]
    files = [rate_file(0x800 + number, slot, row) for number, (slot, row) in enumerate(shapes)]
    timed = {(spec.file_id, 1) for spec in files}
    return slots, files, {}, timed


def mixed_row_end_group():
    """Full chunks of a slot with four unprojected columns, timed against the
    claim, whose rows cycle through six shapes of 0 to 4 fields (DR-41).

    The two files start the cycle at "ab,c" and at the second empty row, so
    in each the first chunk ends on another row shape than the timed one
    and leaves another backlog in the lane ahead of its chunk end. The
    first timed chunk costs more than a cycle a group, the second exactly
    one.
    """
    text = ColumnType.TEXT
    slots = {0: Slot([Column(False, text)] * 4)}
    shapes = (b"", b"a", b"ab,c", b"abc,de,f,g", b"", b"x,y")
    files = [rate_file(0xA00 + number, 0,
                       lambda row, shift=shift: shapes[(row + shift) % len(shapes)] + b"\n")
             for number, shift in enumerate((2, 4))]
    timed = {(spec.file_id, 1) for spec in files}
    return slots, files, {}, timed


def empty_line_cut_group(rng):
    """Runs of empty lines on slots without projected columns, with chunk
    cuts inside the runs.

    Line ends are LF, CRLF or a mix of both, runs are odd and even, and a
    row now and then holds a lone carriage return. Most cuts fall inside a
    run of empty lines, some between the CR and the LF of one line end, so
    row end pairs meet every chunk end. Some files end without a final line
    break or in a run of empty lines.
    """
    text = ColumnType.TEXT
    slots = {0: Slot([Column(False, text)] * 3), 1: Slot([Column(False, text)], header=True),
             2: Slot([Column(False, text)] * 2)}

    files = []
    for number in range(12):
        mode = number % 3
        data = b""
        inside = []                              # offsets between bytes of a run of empty lines

        def line_end():
            if mode == 0 or (mode == 2 and rng.random() < 0.5):
                return b"\n"
            return b"\r\n"

        for _ in range(rng.randint(15, 50)):
            fields = [rng.choice(("", "a", "bc", "def", "\r", "g\rh")) for _ in range(rng.choice((1, 2, 3, 4)))]
            data += ",".join(fields).encode() + line_end()
            for _ in range(rng.choice((0, 1, 2, 3, 4, 5, 6, 7, 8))):
                end = line_end()
                inside += range(len(data), len(data) + len(end))
                data += end
        data += rng.choice((b"", b"", b"x", b"y,z", b"\r")) if rng.random() < 0.4 else b""

        sizes = []
        position = 0
        while position < len(data):
            pick = rng.random()
            cuts = [offset for offset in inside if offset > position]
            if pick < 0.65 and cuts:
                cut = cuts[min(rng.randint(0, 6), len(cuts) - 1)]
            elif pick < 0.8:
                cut = position + rng.randint(1, 3)
            else:
                cut = position + rng.randint(4, 60)
            cut = min(cut, len(data))
            sizes.append(cut - position)
            position = cut
        files.append(FileSpec(0x900 + number, number % 3, data, sizes))
    return slots, files, {}, set()


def timestamp_random_group(rng):
    """Random files on slots that mix timestamp columns of every scale with
    decimal, date and text columns, cut anywhere.

    Slot 0 alternates timestamps and dates, slot 1 puts unprojected columns
    between them (the last a timestamp of scale 12, which is never cast),
    slot 2 has 31 projected columns of the three cast types and slot 3 has
    the header flag.
    """
    text, decimal, date, stamp = ColumnType.TEXT, ColumnType.DECIMAL, ColumnType.DATE, ColumnType.TIMESTAMP
    slots = {
        0: Slot([Column(True, stamp, index // 2 % 10) if index % 2 == 0 else Column(True, date)
                 for index in range(20)]),
        1: Slot([Column(True, decimal, 3), Column(True, stamp, 9), Column(False, text), Column(True, date),
                 Column(True, stamp, 0), Column(True, text), Column(True, stamp, 6), Column(True, decimal, 0),
                 Column(False, stamp, 12)]),
        2: Slot([Column(index % 7 != 6, (stamp, date, decimal, stamp)[index % 4], index % 10)
                 for index in range(36)]),
        3: Slot([Column(True, stamp, 3), Column(True, stamp, 8), Column(False, text), Column(True, stamp, 9)],
                header=True),
    }
    files = []
    for number in range(24):
        slot_number = number % 4
        data = random_file(rng, slots[slot_number])
        files.append(FileSpec(0xB00 + number, slot_number, data, random_chunks(rng, data)))
    return slots, files, {}, set()


def cast_turn_group(rng):
    """Date and timestamp results in consecutive cycles.

    A field of one or two bytes that ends just after a long one is issued
    in the next cycle, and short fields alone keep the casters busy every
    cycle. Slot 0 alternates timestamp and date columns and slot 1 repeats
    a decimal, a timestamp and a date. Short values in date and timestamp
    columns are SYNTAX and the long ones differ from row to row, so a
    result that leaves a cycle early or late gives a wrong word.
    """
    decimal, date, stamp = ColumnType.DECIMAL, ColumnType.DATE, ColumnType.TIMESTAMP
    slots = {
        0: Slot([Column(True, stamp, index // 2 % 10) if index % 2 == 0 else Column(True, date)
                 for index in range(24)]),
        1: Slot([Column(True, (decimal, stamp, date)[index % 3], index % 10) for index in range(30)]),
    }

    def day():
        return f"{rng.randint(1700, 2250):04d}-{rng.randint(1, 12):02d}-{rng.randint(1, 28):02d}"

    def value(column):
        pick = rng.random()
        if pick < 0.45:
            return rng.choice("0123456789xZ-")
        if column.type == decimal:
            return str(rng.randint(-999, 999))
        if column.type == date or pick < 0.55:
            return day()
        if pick < 0.65:
            return timestamp_text(rng)
        fraction = "." + str(rng.randint(0, 10 ** 9 - 1)) if rng.random() < 0.5 else ""
        return day() + f"T{rng.randint(0, 23):02d}:{rng.randint(0, 59):02d}:{rng.randint(0, 59):02d}" + \
            fraction + rng.choice(("", "Z", "+01:00", "-0800"))

    files = []
    for number in range(8):
        slot_number = number % 2
        slot = slots[slot_number]
        rows = []
        for _ in range(rng.randint(20, 50)):
            short = rng.random() < 0.2
            rows.append(",".join(rng.choice("0123456789xZ") if short else value(column)
                                 for column in slot.columns))
        data = ("\n".join(rows) + "\n").encode()
        files.append(FileSpec(0xC00 + number, slot_number, data, random_chunks(rng, data)))
    return slots, files, {}, set()


def timestamp_rate_group():
    """Full chunks of timestamp rows, timed against the claim.

    Slot 0 has eight full timestamps a row at scales 0 to 7, and slot 1
    alternates dates with dates alone in timestamp columns. Slot 2 repeats
    a decimal, a timestamp and a date of one byte each, with every fifth
    field a full value, so a field is cast every cycle and date and
    timestamp results follow each other. Slot 3 has 32-byte timestamps of
    nine fraction digits at scale 9, 34-byte ones (LONG) and dates alone.
    """
    decimal, date, stamp = ColumnType.DECIMAL, ColumnType.DATE, ColumnType.TIMESTAMP
    slots = {
        0: Slot([Column(True, stamp, index) for index in range(8)]),
        1: Slot([Column(True, stamp, index // 2 % 10) if index % 2 else Column(True, date)
                 for index in range(32)]),
        2: Slot([Column(True, (decimal, stamp, date)[index % 3], index % 10) for index in range(30)]),
        3: Slot([Column(True, stamp, 9), Column(True, stamp, 9), Column(True, date), Column(True, stamp, 6)]),
    }

    def day(number):
        return f"{1900 + number % 300:04d}-{1 + number % 12:02d}-{1 + number * 7 % 28:02d}"

    def stamp_text(number):
        return day(number) + f"T{number % 24:02d}:{number * 7 % 60:02d}:{number * 13 % 60:02d}"

    def short_or_full(index, number):
        kind = index % 3
        if (index + number) % 5:
            return str((index + number) % 10)
        return (str(number % 1000 - 500), stamp_text(number + index) + ".25Z", day(number + index))[kind]

    rows = {
        0: lambda number: ",".join(stamp_text(number * 8 + k) for k in range(8)) + "\n",
        1: lambda number: ",".join(day(number * 32 + k) for k in range(32)) + "\n",
        2: lambda number: ",".join(short_or_full(k, number) for k in range(30)) + "\n",
        3: lambda number: f"{stamp_text(number)}.{number * 7919 % 10 ** 9:09d}+05,"
                          f"{stamp_text(number + 1)}.{number * 31 % 10 ** 9:09d}+05:30,"
                          f"{day(number + 2)},{day(number + 3)}\n",
    }
    files = [rate_file(0xD00 + slot, slot, lambda number, row=rows[slot]: row(number).encode())
             for slot in sorted(rows)]
    timed = {(spec.file_id, 1) for spec in files}
    return slots, files, {}, timed


# ---------------------------------------------------------------- script
def lane_column_word(slot, index, ranks):
    column = slot.columns[index]
    rank = ranks[index] if column.projected else 0
    return pack([(int(column.projected), 1), (int(column.type), 2), (column.scale, 5), (rank, 5)])


def schema_lines(slots, ranks):
    lines = []
    for number, slot in sorted(slots.items()):
        slot_rank = ranks.get(number) or slot_ranks(slot)
        for index in range(len(slot.columns)):
            lines.append(f"S {number:x} {index:x} {lane_column_word(slot, index, slot_rank):x}")
        lines.append(f"I {number:x} {len(slot.columns):x} {len(slot.projected):x} {int(slot.header)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--plant", action="store_true", help="corrupt one expected word")
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    root = Path(__file__).resolve().parent.parent

    # groups of (slots, files)
    groups = []
    slots = random_slots(rng)
    files = []
    for number in range(FILES):
        slot_number = rng.randrange(4)
        data = random_file(rng, slots[slot_number])
        files.append(FileSpec(0x100 + number, slot_number, data, random_chunks(rng, data)))
    groups.append((slots, files, {}, set()))
    for name in CASES:
        case_slots, case_files = load_case(root / "cases" / name)
        groups.append((case_slots, case_files, {}, set()))
    groups.append(rank_gap_group())
    groups.append(rate_group())
    directed = random.Random(SEED + 1)
    groups.append(empty_group(directed))
    groups.append(bare_group(directed))
    groups.append(empty_rate_group())
    groups.append(empty_lines_group())
    groups.append(paired_row_end_group())
    groups.append(empty_line_cut_group(directed))
    groups.append(mixed_row_end_group())
    stamps = random.Random(SEED + 2)
    groups.append(timestamp_random_group(stamps))
    groups.append(cast_turn_group(stamps))
    groups.append(timestamp_rate_group())

    script = []
    expected = []
    seq = FIRST_SEQ
    ours = 0
    window_user = {}                  # our window -> index of the command that last used it
    our_seqs = []
    heads = [0, 0, 0]
    scalars = [0, 0, 0]
    timings = []
    timestamps = Counter()
    for slots, files, ranks, timed in groups:
        script.append("W")
        script += schema_lines(slots, ranks)
        script.append(f"P {int(bool(timed))}")
        for spec in files:
            chunks = file_chunks(spec, slots[spec.slot], spec.slot, ranks.get(spec.slot))
            for number, (data, command, words, reasons) in enumerate(chunks):
                mine = rng.random() < OURS or bool(timed)
                if (spec.file_id, number) in timed:
                    cycles, fields = claimed_cycles(data, slots[spec.slot])
                    script.append(f"T {cycles:x} {fields:x} {len(data):x} {spec.file_id:x}")
                    timings.append(f"{spec.file_id:x}:{len(data)}/{fields}/{cycles}")

                # windows are reused after their command ends, and tail entry
                # seq mod 16 after the lane of seq - 15 has read it
                barrier = sum(1 for earlier in our_seqs if earlier <= seq - 15)
                if mine:
                    window = 2 * LANE + ours % 2
                    barrier = max(barrier, window_user.get(window, -1) + 1)
                else:
                    window = rng.choice([w for w in range(8) if w // 2 != LANE])
                words_count = (len(data) + 7) // 8
                script.append(f"C {seq & 0xFFFF:x} {window:x} {words_count:x} {barrier:x} {seq:x}")
                padded = data + bytes(-len(data) % 8)
                script += [f"{int.from_bytes(padded[i:i + 8], 'little'):016x}"
                           for i in range(0, len(padded), 8)]
                if mine:
                    packed = lane_command(seq, window, **command)
                    script.append(f"K {packed:x} {seq:x} {command['head']:x}")
                    words = words + [chunk_end_word(seq, command["first"], command["last"])]
                    expected += [f"{word:036x} {mask:036x} {seq & 0xFFFF:x}" for word, mask in words]
                    window_user[window] = ours
                    our_seqs.append(seq)
                    heads[command["head"]] += 1
                    timestamps.update(reasons)
                    for word, _ in words:
                        if word >> 140 in (QW_SCALAR, QW_SCALAR + QW_ENDS_ROW):
                            scalars[(word >> 129) & 3] += 1
                    ours += 1
                seq += 1

    if arguments.plant:
        index = len(expected) // 2
        word, mask, where = expected[index].split()
        expected[index] = f"{int(word, 16) ^ (1 << 100):036x} {int(mask, 16) | (1 << 100):036x} {where}"

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "script.txt").write_text("\n".join(script) + "\n")
    (arguments.out / "expected.hex").write_text("\n".join(expected) + "\n")
    print(f"{seq - FIRST_SEQ} chunks, {ours} for the lane, heads none/tail/skip {heads}, "
          f"{len(expected)} queue words, scalar words single/paired {scalars[1:]}, "
          f"timed file:bytes/fields/cycles {' '.join(timings)}, "
          f"timestamp fields {' '.join(f'{name} {count}' for name, count in sorted(timestamps.items()))}")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# gen_packer.py : packer orders, lane queue words and expected records
# ============================================================================

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

SEED  = 90210
LANES = 4
SLOTS = 4

QW_SCALAR, QW_TEXT, QW_TEXT_2, QW_ROW_END, QW_CHUNK_END = 1, 2, 3, 4, 5
QW_ENDS_ROW = 8
QW_SCALAR_END, QW_TEXT_END = QW_SCALAR | QW_ENDS_ROW, QW_TEXT | QW_ENDS_ROW
ORD_CHUNK, ORD_ABORT, ORD_FILE_LOST = 1, 2, 3
REC_ROW, REC_CHUNK_DONE, REC_FILE_END, REC_ABORT, REC_FILE_LOST = 1, 2, 3, 4, 5
NR_EMPTY, NR_QUOTE, NR_SYNTAX, NR_OVERFLOW, NR_DATE, NR_LONG, NR_MISSING = 1, 2, 3, 4, 5, 6, 7
AB_LINK, AB_CORE, AB_NEW_FILE = 10, 12, 13
ABORT_REASONS = (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12)

# expected word flags
RECORD_END = 1                     # last word of its record
PAIR_FIRST = 2                     # this one-word row and the next share one beat
ONE_WORD   = 4                     # record of one word

# script line codes
LINE_GROUP, LINE_SLOT, LINE_SEGMENT, LINE_ORDER, LINE_QUEUE, LINE_EXPECT, LINE_END, LINE_RATE = \
    range(1, 9)

# coverage a group must reach
NEED_FORCED, NEED_JOINED, NEED_PAIRS, NEED_ABORT_RUNS, NEED_ABORT_HELD = 1, 2, 4, 8, 16

# transmit FIFO drain and lane pacing profiles, decoded by the bench
DRAIN_FAST, DRAIN_MIXED, DRAIN_SLOW, DRAIN_FULL = 0, 1, 2, 3
PACE_EAGER, PACE_MIXED, PACE_RUNS = 0, 1, 2

# Cycles that a timed run of ABORT records may take beyond one a record
ABORT_START_UP = 4

WORD_MASK = (1 << 64) - 1


# ---------------------------------------------------------------- packed words
def qword(kind, column=0, length=0, extra=0, data=0):
    assert 0 <= column < 32 and 0 <= length < 64 and 0 <= data < 1 << 128
    return (kind << 140) | (column << 135) | (length << 129) | (extra << 128) | data


def order_word(kind, lane=0, slot=0, first=0, last=0, reason=0, seq=0, file_id=0):
    return ((kind << 60) | (lane << 58) | (slot << 56) | (first << 55) | (last << 54) |
            (reason << 40) | (seq << 24) | (file_id << 8))


def row_header(extra, words, nulls):
    return (REC_ROW << 56) | (extra << 48) | (words << 32) | nulls


def chunk_done(first, last, seq, file_id):
    return (REC_CHUNK_DONE << 56) | ((last << 1 | first) << 48) | (seq << 32) | (file_id << 16)


def file_end(file_id, rows):
    return (REC_FILE_END << 56) | (file_id << 16) | (rows & 0xFFFF)


def abort_record(reason, seq, file_id):
    return (REC_ABORT << 56) | (reason << 48) | (seq << 32) | (file_id << 16)


def file_lost(reason, file_id):
    return (REC_FILE_LOST << 56) | (reason << 48) | (file_id << 16)


def kind_of(word):
    return word >> 140


def column_of(word):
    return (word >> 135) & 31


def length_of(word):
    return (word >> 129) & 63


def extra_of(word):
    return (word >> 128) & 1


def data_of(word):
    return word & ((1 << 128) - 1)


# ---------------------------------------------------------------- results
@dataclass
class Scalar:
    column: int
    null: int
    word: int


@dataclass
class Text:
    column: int
    data: bytes


@dataclass
class RowEnd:
    extra: int


@dataclass
class Slot:
    in_columns: int
    out_columns: int
    header: int
    kinds: list = field(default_factory=list)     # "scalar" or "text" per projected column


def scalar_result(rng, column, text_column):
    if text_column:
        if rng.random() < 0.5:
            return Scalar(column, 1, rng.choice((NR_QUOTE, NR_LONG)))
        return Scalar(column, 0, 0)               # length word of an empty text
    if rng.random() < 0.3:
        return Scalar(column, 1, rng.choice((NR_EMPTY, NR_QUOTE, NR_SYNTAX, NR_OVERFLOW,
                                              NR_DATE, NR_LONG)))
    return Scalar(column, 0, rng.getrandbits(64))


def text_length(rng):
    band = rng.randrange(4)
    return rng.randint(8 * band + 1, 8 * band + 8)


def row_results(rng, slot, short_rate=0.12, text_rate=0.75):
    """Results of one row, in column order, then its row end."""
    count = slot.out_columns
    if count and rng.random() < short_rate:
        count = rng.randrange(count)
    items = []
    for column in range(count):
        text_column = slot.kinds[column] == "text"
        if text_column and rng.random() < text_rate:
            items.append(Text(column, bytes(rng.getrandbits(8) for _ in range(text_length(rng)))))
        else:
            items.append(scalar_result(rng, column, text_column))
    items.append(RowEnd(int(rng.random() < 0.1)))
    return items


# ---------------------------------------------------------------- lane words
def text_words(rng, item):
    """QW_TEXT and QW_TEXT_2 words, with junk in the bytes past the length."""
    length = len(item.data)
    padded = item.data + bytes(rng.getrandbits(8) for _ in range(32 - length))
    words = [qword(QW_TEXT, item.column, length, data=int.from_bytes(padded[:16], "little"))]
    if length > 16:
        words.append(qword(QW_TEXT_2, item.column, data=int.from_bytes(padded[16:], "little")))
    return words


def scalar_word(first, second=None):
    count = 1 if second is None else 2
    tag = (count | first.null << 2 | (second.null if second else 0) << 3)
    data = first.word | ((second.word if second else 0) << 64)
    return qword(QW_SCALAR, first.column, tag, data=data)


def chunk_words(rng, items, unpair=0.1, unfold=0.1, count_field=False):
    """Lane words of one chunk: scalars paired greedily, row ends folded into
    the value word before them, as the lane writes them."""
    words = []
    open_value = False                # the last word is a value word of an open row
    index = 0
    while index < len(items):
        item = items[index]
        following = items[index + 1] if index + 1 < len(items) else None
        if isinstance(item, Scalar):
            if isinstance(following, Scalar) and following.column == item.column + 1 and \
                    rng.random() >= unpair:
                words.append(scalar_word(item, following))
                index += 1
            else:
                words.append(scalar_word(item))
            open_value = True
        elif isinstance(item, Text):
            words += text_words(rng, item)
            open_value = True
        elif open_value and rng.random() >= unfold:
            words[-1] |= (QW_ENDS_ROW << 140) | (item.extra << 128)
            open_value = False
        else:
            length = rng.choice((0, 1)) if count_field else 0
            words.append(qword(QW_ROW_END, length=length, extra=item.extra))
            open_value = False
        index += 1
    return words


# ---------------------------------------------------------------- faulty rows
def fault_words(rng, words, slot):
    """Words of one row with one fault planted: a repeated, skipped or
    renumbered column, a pair past the last column, or a column past the
    slot's columns."""
    count = slot.out_columns
    value_at = [i for i, w in enumerate(words) if kind_of(w) & 7 in (QW_SCALAR, QW_TEXT)]
    choice = rng.randrange(6)
    words = list(words)

    if choice == 0 and value_at:
        # repeat a column, as a word that does not end the row
        index = rng.choice(value_at)
        repeat = [words[index] & ~(QW_ENDS_ROW << 140) & ~(1 << 128)]
        if index + 1 < len(words) and kind_of(words[index + 1]) & 7 == QW_TEXT_2:
            repeat.append(words[index + 1] & ~(QW_ENDS_ROW << 140) & ~(1 << 128))
        at = index + len(repeat)
        if kind_of(words[at - 1]) & QW_ENDS_ROW:
            at = index
        words[at:at] = repeat
    elif choice == 1 and len(value_at) > 1:
        # skip a column that does not end the row
        index = rng.choice(value_at[:-1])
        if not kind_of(words[index]) & QW_ENDS_ROW:
            width = 2 if index + 1 < len(words) and kind_of(words[index + 1]) & 7 == QW_TEXT_2 else 1
            if not kind_of(words[index + width - 1]) & QW_ENDS_ROW:
                del words[index:index + width]
    elif choice == 2 and value_at:
        # renumber a column, the row end kept
        index = rng.choice(value_at)
        column = column_of(words[index])
        wrong = rng.choice([c for c in range(32) if c != column])
        words[index] = (words[index] & ~(31 << 135)) | (wrong << 135)
    elif choice == 3 and count:
        # a pair whose second result has no column left
        last = [i for i in value_at if column_of(words[i]) == count - 1 and
                kind_of(words[i]) & 7 == QW_SCALAR and length_of(words[i]) & 3 == 1]
        if last:
            index = last[0]
            tag = 2 | (length_of(words[index]) & 4) | (rng.getrandbits(1) << 3)
            second = rng.getrandbits(64)
            words[index] = (words[index] & ~(63 << 129) & ~(WORD_MASK << 64)) | (tag << 129) | \
                (second << 64)
    elif choice == 4 and count < 32:
        # a column past the slot's columns, scalar or text
        column = rng.randrange(count, 32)
        if rng.random() < 0.5:
            stray = [scalar_word(Scalar(column, 0, rng.getrandbits(64)))]
        else:
            stray = text_words(rng, Text(column, bytes(rng.getrandbits(8)
                                                       for _ in range(rng.randint(17, 32)))))
        at = rng.randrange(len(words))
        if at and kind_of(words[at - 1]) & 7 == QW_TEXT and kind_of(words[at]) & 7 == QW_TEXT_2:
            at -= 1
        words[at:at] = stray
    elif choice == 5:
        # the word that ends the row names a wrong column
        ends = [i for i, w in enumerate(words) if kind_of(w) in (QW_SCALAR_END, QW_TEXT_END)]
        if ends:
            index = ends[0]
            column = column_of(words[index])
            wrong = rng.choice([c for c in range(32) if c != column])
            words[index] = (words[index] & ~(31 << 135)) | (wrong << 135)
    return words



# ---------------------------------------------------------------- packer by the specification
class Packer:
    """Records of the return stream, from the rules of the specification,
    section 9, and the interface document, section 6."""

    def __init__(self, slots):
        self.slots = slots
        self.records = []             # (words, first row of a two-row beat)
        self.open_row()
        self.header_pending = False
        self.rows = 0
        self.columns = 0

    def open_row(self):
        self.next = 0
        self.groups = []
        self.nulls = 0
        self.text_open = None

    def record(self, words):
        self.records.append((words, False))

    def finish_row(self, extra):
        for column in range(self.next, self.columns):
            self.groups.append([NR_MISSING])
            self.nulls |= 1 << column
        body = [word for group in self.groups for word in group]
        if self.header_pending:
            self.header_pending = False
        else:
            self.rows += 1
            self.record([row_header(extra, 1 + len(body), self.nulls)] + body)
        self.open_row()

    def take(self, word):
        kind = kind_of(word)
        base = kind & 7
        ends = bool(kind & QW_ENDS_ROW)
        column = column_of(word)
        text_open, self.text_open = self.text_open, None

        if base == QW_SCALAR:
            tag = length_of(word)
            if column == self.next and column < self.columns:
                self.groups.append([word & WORD_MASK])
                self.nulls |= ((tag >> 2) & 1) << column
                self.next += 1
                if tag & 3 == 2 and self.next < self.columns:
                    self.groups.append([(word >> 64) & WORD_MASK])
                    self.nulls |= ((tag >> 3) & 1) << self.next
                    self.next += 1
        elif base == QW_TEXT:
            length = length_of(word)
            if column == self.next and column < self.columns:
                data = data_of(word).to_bytes(16, "little")[:min(length, 16)]
                self.groups.append([length] + self.text_data(data, length))
                self.next += 1
                if length > 16:
                    self.text_open = length
        elif base == QW_TEXT_2:
            if text_open:
                data = data_of(word).to_bytes(16, "little")[:text_open - 16]
                head = self.groups[-1]
                text = b"".join(w.to_bytes(8, "little") for w in head[1:3]) + data
                self.groups[-1] = [text_open] + self.text_data(text, text_open)
        elif kind == QW_ROW_END:
            if length_of(word) & 3 == 2 and self.columns == 0:
                both = not self.header_pending
                self.finish_row(extra_of(word))
                self.finish_row(length_of(word) >> 4 & 1)
                if both:
                    self.records[-2] = (self.records[-2][0], True)
            else:
                self.finish_row(extra_of(word))
            return
        if ends:
            self.finish_row(extra_of(word))

    @staticmethod
    def text_data(data, length):
        padded = data + bytes(8 * ((length + 7) // 8) - len(data))
        return [int.from_bytes(padded[i:i + 8], "little") for i in range(0, len(padded), 8)]

    def order(self, order, lanes):
        kind = order["kind"]
        if kind == ORD_ABORT:
            self.record([abort_record(order["reason"], order["seq"], order["file"])])
        elif kind == ORD_FILE_LOST:
            self.open_row()
            self.record([file_lost(order["reason"], order["file"])])
        else:
            slot = self.slots[order["slot"]]
            self.columns = min(slot.out_columns, 32)
            if order["first"]:
                self.open_row()
                self.rows = 0
                self.header_pending = bool(slot.header)
            queue = lanes[order["lane"]]
            while True:
                word = queue.pop(0)
                if kind_of(word) == QW_CHUNK_END:
                    break
                self.take(word)
            self.record([chunk_done(order["first"], order["last"], order["seq"], order["file"])])
            if order["last"]:
                self.record([file_end(order["file"], self.rows)])


# ---------------------------------------------------------------- files and orders
class Stream:
    """Orders and lane words of one segment, with files in sequence."""

    def __init__(self, rng, slots, file_base):
        self.rng = rng
        self.slots = slots
        self.orders = []
        self.lanes = [[] for _ in range(LANES)]
        self.file_id = file_base
        self.seq = rng.randrange(1 << 16)
        self.windows = []             # (file, first row, last row, claimed cycles a row x 2)
        self.abort_windows = []       # (order of the first ABORT, ABORT entries)

    def abort(self, file_id=None):
        reason = self.rng.choice(ABORT_REASONS)
        self.orders.append(dict(kind=ORD_ABORT, reason=reason, seq=self.rng.randrange(1 << 16),
                                file=self.rng.randrange(1 << 16) if file_id is None else file_id,
                                lane=0, slot=0, first=0, last=0))

    def abort_run(self, count, timed=False):
        if timed:
            self.abort_windows.append((len(self.orders), count))
        for _ in range(count):
            self.abort()

    def add_file(self, slot_number, rows, rows_per_chunk=(1, 30), split_rate=0.3, faults=0.0,
                 lose=False, abort_rate=0.05, abort_runs=None, unpair=0.1, unfold=0.1,
                 pair_ends=0.0, text_rate=0.75, make_row=None):
        rng = self.rng
        slot = self.slots[slot_number]
        file_id = self.file_id
        self.file_id = (self.file_id + 1) & 0xFFFF

        # chunks: item lists cut at row ends or inside a row
        chunks = [[]]
        left = rng.randint(*rows_per_chunk)
        for _ in range(rows):
            items = make_row(rng) if make_row else row_results(rng, slot, text_rate=text_rate)
            if rng.random() < split_rate and len(items) > 2:
                cut = rng.randrange(1, len(items) - 1)
                chunks[-1] += items[:cut]
                chunks.append(items[cut:])
                left = rng.randint(*rows_per_chunk)
                continue
            chunks[-1] += items
            left -= 1
            if left == 0:
                chunks.append([])
                left = rng.randint(*rows_per_chunk)
        if not chunks[-1] and len(chunks) > 1:
            chunks.pop()

        if lose:
            chunks = chunks[:rng.randint(1, len(chunks))]
            if rng.random() < 0.5 and len(chunks[-1]) > 1:
                chunks[-1] = chunks[-1][:rng.randrange(1, len(chunks[-1]))]

        count_field = slot.out_columns == 0
        for number, items in enumerate(chunks):
            words = []
            row = []
            for item in items:
                row.append(item)
                if isinstance(item, RowEnd):
                    row_words = chunk_words(rng, row, unpair, unfold, count_field)
                    if faults and rng.random() < faults:
                        row_words = fault_words(rng, row_words, slot)
                    words += row_words
                    row = []
            words += chunk_words(rng, row, unpair, unfold, count_field)
            if pair_ends:
                words = self.join_row_ends(words, pair_ends)
            first = int(number == 0)
            last = int(number == len(chunks) - 1 and not lose)
            lane = rng.randrange(LANES)
            seq = self.seq
            self.seq = (self.seq + 1) & 0xFFFF
            words.append(qword(QW_CHUNK_END, data=seq | first << 16 | last << 17))
            self.lanes[lane] += words
            self.orders.append(dict(kind=ORD_CHUNK, lane=lane, slot=slot_number, first=first,
                                    last=last, reason=0, seq=seq, file=file_id))
            if rng.random() < abort_rate:
                self.abort_run(rng.randint(*abort_runs) if abort_runs else 1)
        if lose:
            reason = rng.choice((AB_NEW_FILE, AB_CORE, AB_LINK))
            self.orders.append(dict(kind=ORD_FILE_LOST, reason=reason, seq=0, file=file_id,
                                    lane=0, slot=0, first=0, last=0))

    def join_row_ends(self, words, rate):
        """Two QW_ROW_END words in a row become one word of count 2."""
        joined = []
        for word in words:
            if joined and kind_of(word) == QW_ROW_END and kind_of(joined[-1]) == QW_ROW_END and \
                    length_of(joined[-1]) & 3 != 2 and self.rng.random() < rate:
                first = joined.pop()
                joined.append(qword(QW_ROW_END, length=2 | extra_of(word) << 4,
                                    extra=extra_of(first)))
            else:
                joined.append(word)
        return joined



# ---------------------------------------------------------------- groups
def slot_table(rng, shapes):
    slots = []
    for out_columns, header, text_share in shapes:
        kinds = ["text" if rng.random() < text_share else "scalar" for _ in range(out_columns)]
        in_columns = rng.randint(max(out_columns, 1), 256)
        slots.append(Slot(in_columns, out_columns, header, kinds))
    return slots


def expected_lines(slots, stream):
    packer = Packer(slots)
    lanes = [list(words) for words in stream.lanes]
    starts = []                       # first record of each order
    for order in stream.orders:
        starts.append(len(packer.records))
        packer.order(order, lanes)
    lines = []
    for words, pair in packer.records:
        for index, word in enumerate(words):
            flags = 0
            if index == len(words) - 1:
                flags |= RECORD_END
                if len(words) == 1:
                    flags |= ONE_WORD
                if pair:
                    flags |= PAIR_FIRST
            lines.append((flags, word))
    return lines, packer.records, starts


def rate_lines(stream, records, starts):
    """Word positions of the records that bound each timed window: row
    headers of a file, or the first and last record of an ABORT run."""
    headers = []                      # per file, the position of every row header
    positions = []                    # of every record
    position = 0
    in_rows = False
    for words, _ in records:
        positions.append(position)
        if words[0] >> 56 == REC_ROW:
            if not in_rows:
                headers.append([])
            headers[-1].append(position)
            in_rows = True
        else:
            in_rows = False
        position += len(words)
    windows = []
    for file_index, first, last, cycles_x2 in stream.windows:
        limit = ((last - first) * cycles_x2 + 1) // 2 + 1
        windows.append((headers[file_index][first], headers[file_index][last], limit))
    for order, count in stream.abort_windows:
        first = starts[order]
        assert all(records[first + i][0][0] >> 56 == REC_ABORT for i in range(count))
        windows.append((positions[first], positions[first + count - 1], count - 1 + ABORT_START_UP))
    return [f"{LINE_RATE} {first:x} {last:x} {limit:x}" for first, last, limit in sorted(windows)]


# ---------------------------------------------------------------- timed rows
def scalar_row(columns):
    def make(rng):
        return [Scalar(c, 0, rng.getrandbits(64)) for c in range(columns)] + [RowEnd(0)]
    return make


def text_row(shortest, longest, scalar_first=False):
    def make(rng):
        items = [Scalar(0, 0, rng.getrandbits(64))] if scalar_first else []
        length = rng.randint(shortest, longest)
        items.append(Text(len(items), bytes(rng.getrandbits(8) for _ in range(length))))
        return items + [RowEnd(0)]
    return make


def empty_row(rng):
    return [RowEnd(0)]


def build_groups(rng):
    groups = []

    # rows of every shape: pairs, text and text_2, _END kinds, split rows, MISSING
    slots = slot_table(rng, [(3, 0, 0.4), (16, 1, 0.3), (32, 0, 0.5), (2, 1, 1.0)])
    stream = Stream(rng, slots, 0x1000)
    for _ in range(26):
        stream.add_file(rng.randrange(4), rng.randint(1, 60), lose=rng.random() < 0.15)
        if rng.random() < 0.3:
            stream.abort()
    groups.append(("shapes", 0, slots, [(stream, 0)], 2048, DRAIN_MIXED, PACE_MIXED, NEED_JOINED))

    # faulty queues: dropped words, pairs with no column left, stray columns
    slots = slot_table(rng, [(5, 0, 0.4), (2, 0, 0.0), (12, 1, 0.4), (31, 0, 0.3)])
    stream = Stream(rng, slots, 0x2000)
    for _ in range(30):
        stream.add_file(rng.randrange(4), rng.randint(1, 40), faults=0.5,
                        lose=rng.random() < 0.1, unfold=0.2)
    groups.append(("faults", 0, slots, [(stream, 0)], 2048, DRAIN_MIXED, PACE_MIXED, NEED_JOINED))

    # two-word rows with now and then a row of odd length, so that record
    # ends stay off beat ends for long stretches
    slots = [Slot(4, 1, 0, ["text"]), Slot(4, 2, 0, ["scalar", "scalar"]),
             Slot(8, 3, 0, ["scalar"] * 3), Slot(1, 0, 0, [])]
    stream = Stream(rng, slots, 0x3000)
    for _ in range(5):
        stream.add_file(0, 400, rows_per_chunk=(400, 400), split_rate=0.0, abort_rate=0.0,
                        text_rate=0.04)
    groups.append(("forced_commit", 0, slots, [(stream, 0)], 2048, DRAIN_FAST, PACE_EAGER,
                   NEED_FORCED | NEED_JOINED))

    # a transmit FIFO of 192 words and rows up to 161 words
    slots = slot_table(rng, [(32, 0, 1.0), (32, 0, 0.0), (8, 1, 0.5), (0, 0, 0.0)])
    slots[0].kinds = ["text"] * 32
    stream = Stream(rng, slots, 0x4000)
    for _ in range(14):
        stream.add_file(rng.randrange(4), rng.randint(1, 25), lose=rng.random() < 0.1)
    groups.append(("small_room", 0, slots, [(stream, 0)], 192, DRAIN_SLOW, PACE_MIXED, NEED_JOINED))

    # header-only rows, with and without the header flag, and a row count past 2^16
    slots = [Slot(3, 0, 0, []), Slot(9, 0, 1, []), Slot(2, 1, 1, ["scalar"]), Slot(5, 0, 1, [])]
    stream = Stream(rng, slots, 0x5000)
    for _ in range(12):
        stream.add_file(rng.choice((0, 1, 3)), rng.randint(1, 50), lose=rng.random() < 0.15)
        if rng.random() < 0.3:
            stream.add_file(2, rng.randint(1, 10))
    stream.add_file(1, 65538, rows_per_chunk=(500, 2000), split_rate=0.0, abort_rate=0.0)
    stream.add_file(0, 65537, rows_per_chunk=(500, 2000), split_rate=0.0, abort_rate=0.0)
    groups.append(("header_only", 0, slots, [(stream, 0)], 2048, DRAIN_MIXED, PACE_EAGER, 0))

    # stop before a core reset, at a random cycle of each segment
    slots = slot_table(rng, [(4, 1, 0.3), (20, 0, 0.5), (0, 0, 0.0), (32, 1, 0.6)])
    segments = []
    for number in range(160):
        stream = Stream(rng, slots, 0x6000 + 0x40 * number)
        for _ in range(rng.randint(1, 3)):
            stream.add_file(rng.randrange(4), rng.randint(1, 12), lose=rng.random() < 0.1)
            if rng.random() < 0.4:
                stream.abort()
        segments.append((stream, rng.randint(20, 400)))
    groups.append(("stop", 0, slots, segments, 2048, DRAIN_MIXED, PACE_MIXED, NEED_JOINED))

    # QW_ROW_END words of count 2 on slots without projected columns
    slots = [Slot(3, 0, 0, []), Slot(7, 0, 1, []), Slot(4, 2, 0, ["scalar", "text"]),
             Slot(1, 0, 1, [])]
    stream = Stream(rng, slots, 0x7000)
    for _ in range(24):
        slot_number = rng.choice((0, 1, 3, 3, 2))
        stream.add_file(slot_number, rng.randint(1, 60), lose=rng.random() < 0.1,
                        pair_ends=0.6 if slot_number != 2 else 0.0)
    groups.append(("row_end_pairs", 1, slots, [(stream, 0)], 2048, DRAIN_MIXED, PACE_MIXED, NEED_PAIRS))

    # Row shapes of the specification's packer cycle table, one file of
    # 1000 rows each, timed over rows 100 to 900 with the FIFO never short
    # of room. Cycles a row are given doubled.
    plans = [
        ([Slot(8, 3, 0, ["scalar"] * 3), Slot(32, 16, 0, ["scalar"] * 16),
          Slot(2, 1, 0, ["text"]), Slot(5, 0, 0, [])],
         [(0, scalar_row(3), 4), (0, empty_row, 4), (1, scalar_row(16), 18),
          (2, text_row(1, 8), 3), (2, text_row(9, 16), 4), (2, text_row(17, 24), 5),
          (2, text_row(25, 32), 6), (3, empty_row, 2)]),
        ([Slot(3, 2, 0, ["scalar"] * 2), Slot(40, 1, 0, ["scalar"]),
          Slot(4, 2, 0, ["scalar", "text"]), Slot(1, 0, 1, [])],
         [(0, scalar_row(2), 3), (1, scalar_row(1), 2), (2, text_row(1, 8, True), 4)]),
    ]
    for number, (slots, files) in enumerate(plans):
        stream = Stream(rng, slots, 0x8000 + 0x100 * number)
        for index, (slot_number, make_row, cycles_x2) in enumerate(files):
            stream.add_file(slot_number, 1000, rows_per_chunk=(1000, 1000), split_rate=0.0,
                            abort_rate=0.0, unpair=0.0, unfold=0.0, make_row=make_row)
            stream.windows.append((index, 100, 900, cycles_x2))
        groups.append((f"rate_{number}", 0, slots, [(stream, 0)], 2048, DRAIN_FULL, PACE_EAGER, 0))

    # Runs of 1 to 60 ABORT entries between chunks, after last chunks and
    # after FILE_LOST, with orders mostly back to back. The FIFO is small and
    # read slowly, so the record list fills and holds runs back midway.
    slots = slot_table(rng, [(3, 0, 0.4), (8, 1, 0.5), (0, 0, 0.0), (20, 0, 0.3)])
    stream = Stream(rng, slots, 0x9000)
    for _ in range(40):
        stream.add_file(rng.randrange(4), rng.randint(1, 20), lose=rng.random() < 0.2,
                        abort_rate=0.3, abort_runs=(1, 40))
        if rng.random() < 0.5:
            stream.abort_run(rng.randint(1, 60))
    groups.append(("abort_runs", 0, slots, [(stream, 0)], 192, DRAIN_SLOW, PACE_RUNS,
                   NEED_JOINED | NEED_ABORT_RUNS | NEED_ABORT_HELD))

    # stops that land in ABORT runs
    segments = []
    for number in range(120):
        stream = Stream(rng, slots, 0xA000 + 0x40 * number)
        for _ in range(rng.randint(1, 3)):
            if rng.random() < 0.5:
                stream.abort_run(rng.randint(1, 80))
            stream.add_file(rng.randrange(4), rng.randint(1, 8), lose=rng.random() < 0.1,
                            abort_rate=0.3, abort_runs=(1, 30))
        stream.abort_run(rng.randint(1, 80))
        segments.append((stream, rng.randint(5, 300)))
    groups.append(("abort_stop", 0, slots, segments, 2048, DRAIN_MIXED, PACE_RUNS,
                   NEED_ABORT_RUNS | NEED_ABORT_HELD))

    # Runs of 200 to 300 ABORT entries back to back, lanes and orders always
    # ready, FIFO never short of room. Each run is timed from its first
    # record to its last.
    slots = [Slot(8, 3, 0, ["scalar"] * 3), Slot(2, 1, 0, ["text"]), Slot(4, 0, 0, []),
             Slot(5, 2, 1, ["scalar", "text"])]
    stream = Stream(rng, slots, 0xB000)
    for slot_number in range(4):
        stream.add_file(slot_number, rng.randint(5, 40), lose=slot_number == 2, abort_rate=0.0)
        stream.abort_run(rng.randint(200, 300), timed=True)
    groups.append(("abort_rate", 0, slots, [(stream, 0)], 2048, DRAIN_FULL, PACE_EAGER,
                   NEED_ABORT_RUNS))
    return groups


# ---------------------------------------------------------------- output
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--plant", action="store_true", help="corrupt one expected word a set")
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    groups = build_groups(rng)

    lines = []
    planted = set()
    summary = []
    for number, (name, option, slots, segments, capacity, drain, pace, needs) in \
            enumerate(groups):
        lines.append(f"{LINE_GROUP} {number:x} {option:x} {capacity:x} {drain:x} {pace:x} "
                     f"{needs:x} {rng.getrandbits(32):x}")
        for index, slot in enumerate(slots):
            lines.append(f"{LINE_SLOT} {index:x} {slot.in_columns:x} {slot.out_columns:x} "
                         f"{slot.header:x}")
        words = records = pairs = 0
        for stream, stop in segments:
            expected, packed, starts = expected_lines(slots, stream)
            if arguments.plant and option not in planted:
                planted.add(option)
                index = len(expected) // 2
                expected[index] = (expected[index][0], expected[index][1] ^ (1 << 5))
            lines.append(f"{LINE_SEGMENT} {stop:x}")
            for order in stream.orders:
                word = order_word(order["kind"], order["lane"], order["slot"], order["first"],
                                  order["last"], order["reason"], order["seq"], order["file"])
                lines.append(f"{LINE_ORDER} {word:016x}")
            for lane, queue in enumerate(stream.lanes):
                lines += [f"{LINE_QUEUE} {lane:x} {word:036x}" for word in queue]
            lines += [f"{LINE_EXPECT} {flags:x} {word:016x}" for flags, word in expected]
            lines += rate_lines(stream, packed, starts)
            words += len(expected)
            records += len(packed)
            pairs += sum(1 for _, pair in packed if pair)
        lines.append(f"{LINE_END}")
        summary.append(f"{name}: {len(segments)} segments, {records} records, {words} words, "
                       f"{pairs} row pairs in one beat")

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "script.hex").write_text("\n".join(lines) + "\n")
    (arguments.out / "groups.txt").write_text(
        "\n".join(f"{number} {group[0]}" for number, group in enumerate(groups)) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    sys.exit(main())

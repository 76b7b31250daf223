# ============================================================================
# stream.py : rows, markers and the whole return stream
# ============================================================================

from dataclasses import dataclass, field as dataclass_field

from . import records
from .casts import cast_date, cast_decimal, cast_timestamp
from .codes import (AbortReason, ColumnType, IN_COLUMNS, MAX_SCALE, NullReason,
                    OUT_COLUMNS, SCALE_FIELD, SLOTS, TEXT_BYTES, TIMESTAMP_SCALE)
from .dialect import Chunking, scan_file


# ---------------------------------------------------------------- schema
@dataclass(frozen=True)
class Column:
    projected: bool
    type: ColumnType
    scale: int = 0

    def __post_init__(self):
        object.__setattr__(self, "type", ColumnType(self.type))
        limit = SCALE_FIELD if self.type == ColumnType.TIMESTAMP else MAX_SCALE
        if not 0 <= self.scale <= limit:
            raise ValueError(f"scale {self.scale} outside 0 to {limit}")

    def register(self) -> int:
        return (int(self.projected) << 7) | (int(self.type) << 5) | self.scale


@dataclass(frozen=True)
class Slot:
    columns: tuple
    header: bool = False

    def __post_init__(self):
        object.__setattr__(self, "columns", tuple(self.columns))
        if not 1 <= len(self.columns) <= IN_COLUMNS:
            raise ValueError(f"{len(self.columns)} input columns, need 1 to {IN_COLUMNS}")
        if len(self.projected) > OUT_COLUMNS:
            raise ValueError(f"{len(self.projected)} projected columns, at most {OUT_COLUMNS}")

        # The scale field holds up to 31, but the device refuses to enable a
        # slot with a timestamp scale beyond nine digits (SCHEMA_BAD).
        for index, column in enumerate(self.columns):
            if column.type == ColumnType.TIMESTAMP and column.scale > TIMESTAMP_SCALE:
                raise ValueError(f"timestamp column {index} has scale {column.scale}, "
                                 f"at most {TIMESTAMP_SCALE}")

    @property
    def projected(self):
        return [index for index, column in enumerate(self.columns) if column.projected]

    def register(self) -> int:
        return (int(self.header) << 16) | len(self.columns)


@dataclass
class FileSpec:
    file_id: int
    slot: int
    data: bytes
    chunks: list
    complete: bool = True       # the last chunk carries the last-of-file flag

    def __post_init__(self):
        if sum(self.chunks) != len(self.data):
            raise ValueError(f"file {self.file_id}: chunks sum to {sum(self.chunks)}, "
                             f"file holds {len(self.data)} bytes")
        if not 0 <= self.slot < SLOTS:
            raise ValueError(f"file {self.file_id}: slot {self.slot}")
        if not 0 <= self.file_id <= 0xFFFF:
            raise ValueError(f"file identifier {self.file_id} outside 16 bits")


@dataclass
class ChunkSend:
    seq: int
    file_id: int
    slot: int
    first: bool
    last: bool
    data: bytes


@dataclass
class Stream:
    records: list = dataclass_field(default_factory=list)   # (RecordType, words)
    chunks: list = dataclass_field(default_factory=list)    # ChunkSend in send order
    rows: int = 0

    def words(self):
        return [word for _, words in self.records for word in words]


# ---------------------------------------------------------------- field values
def field_value(item, column, breaks_tail):
    """(reason, value) of one projected field, with the null precedence applied."""
    if breaks_tail or len(item.kept) > TEXT_BYTES:
        return NullReason.LONG, 0
    if item.malformed:
        return NullReason.QUOTE, 0
    if not item.kept and (column.type != ColumnType.TEXT or not item.quoted):
        return NullReason.EMPTY, 0
    if column.type == ColumnType.TEXT:
        return NullReason.VALID, item.kept
    if column.type == ColumnType.DECIMAL:
        return cast_decimal(item.kept, column.scale)
    if column.type == ColumnType.TIMESTAMP:
        return cast_timestamp(item.kept, column.scale)
    return cast_date(item.kept)


def row_words(row, slot, chunking):
    values = []
    for index in slot.projected:
        if index >= len(row.fields):
            values.append((NullReason.MISSING, 0))
            continue
        item = row.fields[index]
        values.append(field_value(item, slot.columns[index], chunking.breaks_tail_rule(item)))
    return records.row_record(values, extra=len(row.fields) > len(slot.columns))


# ---------------------------------------------------------------- whole stream
def return_stream(slots, files) -> Stream:
    """Return stream of a run in which every chunk is accepted once, in list order."""
    stream = Stream()
    seq = 0
    open_file = None

    for spec in files:
        if spec.slot not in slots:
            raise ValueError(f"file {spec.file_id} names slot {spec.slot}, which is not set up")
        slot = slots[spec.slot]

        # a first chunk while a file is open loses that file
        if open_file is not None:
            stream.records.append((records.RecordType.FILE_LOST,
                                   records.file_lost(AbortReason.NEW_FILE, open_file)))
            open_file = None

        chunking = Chunking(spec.chunks)
        rows = scan_file(spec.data, spec.complete).rows
        if slot.header:
            rows = rows[1:]
        pending = iter(rows)
        row = next(pending, None)
        written = 0

        for index, size in enumerate(spec.chunks):
            start = chunking.starts[index]
            first = index == 0
            last = spec.complete and index == len(spec.chunks) - 1
            stream.chunks.append(ChunkSend(seq, spec.file_id, spec.slot, first, last,
                                           spec.data[start:start + size]))
            while row is not None and chunking.chunk_of(row.end) == index:
                stream.records.append((records.RecordType.ROW,
                                       row_words(row, slot, chunking)))
                written += 1
                row = next(pending, None)
            stream.records.append((records.RecordType.CHUNK_DONE,
                                   records.chunk_done(seq, spec.file_id, first, last)))
            seq += 1

        if row is not None:
            raise AssertionError("rows left after the last chunk")
        stream.rows += written
        if spec.complete:
            stream.records.append((records.RecordType.FILE_END,
                                   records.file_end(spec.file_id, written & 0xFFFF)))
        else:
            open_file = spec.file_id

    return stream

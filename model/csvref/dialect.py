# ============================================================================
# dialect.py : field state machine, rows and chunk edges
# ============================================================================

import re
from bisect import bisect_right
from dataclasses import dataclass, field as dataclass_field

from .codes import CHUNK_BYTES, TAIL_REACH

QUOTE = 0x22
COMMA = 0x2C
LF    = 0x0A
CR    = 0x0D

START, PLAIN, QUOTED, CLOSED = range(4)

SPECIAL = re.compile(rb'[",\n]')


# ---------------------------------------------------------------- field state machine
def field_state(raw: bytes, quote_open: bool = False):
    """Run the field state machine. Return (kept, quoted, malformed)."""
    kept = bytearray()
    malformed = False
    state = START
    for byte in raw:
        if byte == QUOTE:
            if state == START:
                state = QUOTED
            elif state == PLAIN:
                kept.append(byte)
                malformed = True
            elif state == QUOTED:
                state = CLOSED
            else:
                kept.append(byte)
                state = QUOTED
        else:
            kept.append(byte)
            if state == START:
                state = PLAIN
            elif state == CLOSED:
                malformed = True
                state = PLAIN
    if state == QUOTED or quote_open:
        malformed = True
    quoted = raw[:1] == b'"'
    return bytes(kept), quoted, malformed


@dataclass
class Field:
    start: int          # file offset of the first byte
    end: int            # offset of the terminating delimiter, or the file length
    kept: bytes
    quoted: bool
    malformed: bool


@dataclass
class Row:
    fields: list
    end: int            # offset of the line feed, or the file length


@dataclass
class ScanResult:
    rows: list = dataclass_field(default_factory=list)
    open_row: bool = False      # bytes of an unfinished row remain (cut file)


def make_field(data: bytes, start: int, end: int, stop: int, quote_open=False):
    kept, quoted, malformed = field_state(data[start:stop], quote_open)
    return Field(start, end, kept, quoted, malformed)


# ---------------------------------------------------------------- rows of a file
def scan_file(data: bytes, complete: bool = True) -> ScanResult:
    """Split a file into rows of fields. Structure depends on the quote parity only."""
    result = ScanResult()
    fields = []
    parity = 0
    field_start = 0
    row_start = 0

    for match in SPECIAL.finditer(data):
        position = match.start()
        byte = data[position]
        if byte == QUOTE:
            parity ^= 1
            continue
        if parity:
            continue
        if byte == COMMA:
            fields.append(make_field(data, field_start, position, position))
        else:
            stop = position
            if stop > field_start and data[stop - 1] == CR:
                stop -= 1
            fields.append(make_field(data, field_start, position, stop))
            result.rows.append(Row(fields, position))
            fields = []
            row_start = position + 1
        field_start = position + 1

    # file end
    end = len(data)
    if not complete:
        result.open_row = end > row_start
        return result
    stop = end
    if stop > row_start and data[stop - 1] == CR:
        stop -= 1
    if stop > row_start:
        fields.append(make_field(data, field_start, end, stop, quote_open=bool(parity)))
        result.rows.append(Row(fields, end))
    return result


# ---------------------------------------------------------------- chunk edges
class Chunking:
    def __init__(self, sizes):
        if not sizes:
            raise ValueError("a file needs at least one chunk")
        self.sizes = list(sizes)
        self.starts = []
        offset = 0
        for size in self.sizes:
            if not 1 <= size <= CHUNK_BYTES:
                raise ValueError(f"chunk size {size} outside 1 to {CHUNK_BYTES}")
            self.starts.append(offset)
            offset += size
        self.total = offset

    def chunk_of(self, offset: int) -> int:
        """Chunk holding a byte offset. The file end belongs to the last chunk."""
        return bisect_right(self.starts, offset) - 1

    def chunk_end(self, index: int) -> int:
        return self.starts[index] + self.sizes[index]

    def breaks_tail_rule(self, item: Field) -> bool:
        """A field that crosses a chunk edge is rebuilt only from the next chunk's tail reach."""
        first = self.chunk_of(item.start)
        last = self.chunk_of(item.end)
        if first == last:
            return False
        if last != first + 1:
            return True
        return item.start < self.chunk_end(first) - TAIL_REACH

# ============================================================================
# codes.py : reason, type and record codes
# ============================================================================

from enum import IntEnum


class NullReason(IntEnum):
    VALID    = 0
    EMPTY    = 1
    QUOTE    = 2
    SYNTAX   = 3
    OVERFLOW = 4
    DATE     = 5
    LONG     = 6
    MISSING  = 7


class AbortReason(IntEnum):
    CRC      = 1
    GAP      = 2
    DUP      = 3
    LIMIT    = 4
    SLOT_OFF = 5
    NOT_OPEN = 6
    SLOT     = 7
    FRAME    = 8
    LENGTH   = 9
    LINK     = 10
    RX_RESET = 11
    CORE     = 12
    NEW_FILE = 13


class ColumnType(IntEnum):
    TEXT      = 0
    DECIMAL   = 1
    DATE      = 2
    TIMESTAMP = 3


class RecordType(IntEnum):
    ROW        = 0x01
    CHUNK_DONE = 0x02
    FILE_END   = 0x03
    ABORT      = 0x04
    FILE_LOST  = 0x05


# ---------------------------------------------------------------- sizes
TEXT_BYTES      = 32
TAIL_REACH      = 128
CHUNK_BYTES     = 16384
OUT_COLUMNS     = 32
IN_COLUMNS      = 256
MAX_SCALE       = 18
TIMESTAMP_SCALE = 9
SCALE_FIELD     = 31
SLOTS           = 4

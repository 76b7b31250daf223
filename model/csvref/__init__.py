# ============================================================================
# __init__.py : CSV accelerator reference model
# ============================================================================

from .casts import cast_date, cast_decimal, cast_timestamp, days_from_civil
from .codes import ColumnType, NullReason, AbortReason, RecordType
from .dialect import Field, Row, ScanResult, field_state, scan_file
from .link import crc32, inbound_header, inbound_frames, payload_words
from .stream import Column, FileSpec, Slot, return_stream

__all__ = [
    "AbortReason", "Column", "ColumnType", "Field", "FileSpec", "NullReason",
    "RecordType", "Row", "ScanResult", "Slot", "cast_date", "cast_decimal", "cast_timestamp",
    "crc32", "days_from_civil", "field_state", "inbound_frames",
    "inbound_header", "payload_words", "return_stream", "scan_file",
]

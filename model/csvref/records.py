# ============================================================================
# records.py : return stream record words
# ============================================================================

from .codes import OUT_COLUMNS, RecordType
from .link import MASK64, text_words


def row_record(values, extra=False):
    """Words of a row record. values holds (reason, value) per projected column."""
    if len(values) > OUT_COLUMNS:
        raise ValueError(f"{len(values)} projected columns, at most {OUT_COLUMNS}")
    body = []
    nulls = 0
    for rank, (reason, value) in enumerate(values):
        if reason:
            nulls |= 1 << rank
            body.append(int(reason))
        elif isinstance(value, (bytes, bytearray)):
            body.append(len(value))
            body.extend(text_words(bytes(value)))
        else:
            body.append(value & MASK64)
    header = ((RecordType.ROW << 56) | (int(bool(extra)) << 48)
              | ((len(body) + 1) << 32) | nulls)
    return [header] + body


def marker(kind, byte, seq, file_id, low=0):
    return ((int(kind) << 56) | ((byte & 0xFF) << 48) | ((seq & 0xFFFF) << 32)
            | ((file_id & 0xFFFF) << 16) | (low & 0xFFFF))


def chunk_done(seq, file_id, first, last):
    flags = int(bool(first)) | (int(bool(last)) << 1)
    return [marker(RecordType.CHUNK_DONE, flags, seq, file_id)]


def file_end(file_id, rows):
    return [marker(RecordType.FILE_END, 0, 0, file_id, rows)]


def abort(reason, seq, file_id):
    return [marker(RecordType.ABORT, int(reason), seq, file_id)]


def file_lost(reason, file_id):
    return [marker(RecordType.FILE_LOST, int(reason), 0, file_id)]

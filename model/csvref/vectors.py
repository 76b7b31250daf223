# ============================================================================
# vectors.py : test case to memory image files
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

from .codes import ColumnType
from .link import inbound_header, payload_words
from .stream import Column, FileSpec, Slot, return_stream

SLOT_ENABLE = 0x0006
TYPE_NAMES  = {"text": ColumnType.TEXT, "decimal": ColumnType.DECIMAL, "date": ColumnType.DATE,
               "timestamp": ColumnType.TIMESTAMP}


def slot_address(slot):
    return 0x0100 + 0x200 * slot


def column_address(slot, column):
    return 0x0200 + 0x200 * slot + column


# ---------------------------------------------------------------- case loading
def load_case(folder):
    """Read case.json and its CSV files. Return (slots, files)."""
    folder = Path(folder)
    case = json.loads((folder / "case.json").read_text())
    slots = {}
    for key, entry in case["slots"].items():
        columns = [Column(bool(column["projected"]), TYPE_NAMES[column["type"]],
                          int(column.get("scale", 0)))
                   for column in entry["columns"]]
        slots[int(key)] = Slot(columns, bool(entry.get("header", False)))
    files = []
    for entry in case["files"]:
        files.append(FileSpec(int(entry["id"]), int(entry["slot"]),
                              (folder / entry["data"]).read_bytes(),
                              [int(size) for size in entry["chunks"]],
                              bool(entry.get("complete", True))))
    return slots, files


# ---------------------------------------------------------------- image files
def register_writes(slots):
    writes = []
    enable = 0
    for number in sorted(slots):
        slot = slots[number]
        writes.append((slot_address(number), slot.register()))
        for index, column in enumerate(slot.columns):
            writes.append((column_address(number, index), column.register()))
        enable |= 1 << number
    writes.append((SLOT_ENABLE, enable))
    return writes


def chunk_lines(stream):
    lines = []
    for chunk in stream.chunks:
        header = inbound_header(chunk.seq, chunk.slot, chunk.first, chunk.last,
                                len(chunk.data), chunk.file_id)
        lines.append(header)
        lines.extend(payload_words(chunk.data))
    return lines


def build(folder, outdir):
    slots, files = load_case(folder)
    stream = return_stream(slots, files)
    outdir = Path(outdir)
    outdir.mkdir(parents=True, exist_ok=True)

    chunks = chunk_lines(stream)
    writes = register_writes(slots)
    expected = stream.words()

    (outdir / "chunks.memh").write_text("".join(f"{word:016x}\n" for word in chunks))
    (outdir / "regs.memh").write_text("".join(f"{address:04x}{data:08x}\n"
                                              for address, data in writes))
    (outdir / "expected.memh").write_text("".join(f"{word:016x}\n" for word in expected))
    meta = {
        "chunks": len(stream.chunks),
        "chunk_words": len(chunks),
        "regs": len(writes),
        "expected_words": len(expected),
        "files": len(files),
        "rows": stream.rows,
    }
    (outdir / "meta.txt").write_text("".join(f"{key}={value}\n" for key, value in meta.items()))
    return meta


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m csvref.vectors",
                                     description="Write memory images of one test case.")
    parser.add_argument("case", help="folder holding case.json")
    parser.add_argument("outdir", help="folder for chunks, regs, expected and meta")
    arguments = parser.parse_args(argv)
    try:
        meta = build(arguments.case, arguments.outdir)
    except (OSError, KeyError, ValueError) as error:
        print(f"vectors: {arguments.case}: {error}", file=sys.stderr)
        return 1
    print(" ".join(f"{key}={value}" for key, value in meta.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())

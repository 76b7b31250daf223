#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the test cases under tests/cases
# ============================================================================

import argparse
import json
import random
import shutil
import sys
from datetime import date
from pathlib import Path

GENERATOR = "tests/gen_cases.py"
CHUNK     = 16384
ROOT      = Path(__file__).resolve().parent / "cases"


# ---------------------------------------------------------------- case container
def column(kind, scale=0, projected=True):
    return {"projected": projected, "type": kind, "scale": scale}


class Case:
    def __init__(self, name, notes, seed):
        self.name = name
        self.notes = notes
        self.rng = random.Random(seed)
        self.slots = {}
        self.files = []
        self.next_id = 1 + (seed * 97) % 60000

    def slot(self, number, columns, header=False):
        self.slots[number] = {"header": header, "columns": columns}

    def add_file(self, slot, data, chunks, complete=True):
        if sum(chunks) != len(data) or not all(1 <= size <= CHUNK for size in chunks):
            raise ValueError(f"{self.name}: bad chunking of a {len(data)}-byte file")
        entry = {"id": self.next_id, "slot": slot, "data": f"f{len(self.files)}.csv",
                 "chunks": chunks, "bytes": data}
        if not complete:
            entry["complete"] = False
        self.files.append(entry)
        self.next_id = (self.next_id + 1) & 0xFFFF

    def render(self):
        lines = ["{",
                 f'  "generator": {json.dumps(GENERATOR + " made this case; do not edit")},',
                 f'  "notes": {json.dumps(self.notes)},',
                 '  "slots": {']
        slot_lines = []
        for number in sorted(self.slots):
            entry = self.slots[number]
            columns = ",\n".join(f"      {json.dumps(item)}" for item in entry["columns"])
            slot_lines.append(f'    "{number}": {{"header": {json.dumps(entry["header"])}, '
                              f'"columns": [\n{columns}\n    ]}}')
        lines.append(",\n".join(slot_lines))
        lines.append("  },")
        lines.append('  "files": [')
        file_lines = []
        for entry in self.files:
            shown = {key: value for key, value in entry.items() if key != "bytes"}
            file_lines.append(f"    {json.dumps(shown)}")
        lines.append(",\n".join(file_lines))
        lines.append("  ]")
        lines.append("}")
        return "\n".join(lines) + "\n"

    def write(self, root):
        folder = Path(root) / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        (folder / "case.json").write_text(self.render())
        for entry in self.files:
            (folder / entry["data"]).write_bytes(entry["bytes"])


# ---------------------------------------------------------------- chunkings
def even_chunks(length, size=CHUNK):
    chunks = [size] * (length // size)
    if length % size:
        chunks.append(length % size)
    return chunks


def chunks_at(length, cuts):
    """Chunk sizes with an edge at every cut offset, long gaps split at 16 KiB."""
    chunks = []
    previous = 0
    for cut in sorted(set(cuts)) + [length]:
        if not previous < cut <= length:
            continue
        gap = cut - previous
        while gap > CHUNK:
            chunks.append(CHUNK)
            gap -= CHUNK
        chunks.append(gap)
        previous = cut
    return chunks


def pick_cuts(rng, candidates, low, high):
    """Take candidate edges spaced by a random gap between low and high bytes."""
    cuts = []
    previous = 0
    for cut in candidates:
        if cut - previous >= rng.randint(low, high):
            cuts.append(cut)
            previous = cut
    return cuts


def structural_parity(data):
    """Quote parity before every byte, as the scanner sees it."""
    parity = []
    state = 0
    for byte in data:
        parity.append(state)
        if byte == 0x22:
            state ^= 1
    return parity


def edges_where(data, test):
    return [offset for offset in range(1, len(data)) if test(data, offset)]


# ---------------------------------------------------------------- field values
LETTERS = b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789 -_./"


def quote(value):
    return b'"' + value.replace(b'"', b'""') + b'"'


def encode(value, rng, quote_rate=0.1):
    if any(byte in value for byte in b'",\r\n') or rng.random() < quote_rate:
        return quote(value)
    return value


def random_text(rng, low=0, high=36, specials=True):
    size = rng.randint(low, high)
    out = bytearray()
    for _ in range(size):
        draw = rng.random()
        if specials and draw < 0.06:
            out += rng.choice([b'"', b",", b"\n", b"\r\n", b"\r"])
        elif specials and draw < 0.09:
            out.append(rng.randrange(256))
        else:
            out.append(rng.choice(LETTERS))
    return bytes(out)


def random_decimal(rng):
    draw = rng.random()
    if draw < 0.04:
        return rng.choice([b"", b"-", b".", b"1.2.3", b"1e3", b" 5", b"+-1", b"12a", b"--0"])
    sign = rng.choice([b"", b"", b"", b"-", b"+"])
    whole = "".join(rng.choice("0123456789") for _ in range(rng.randint(0, 12))).encode()
    fraction = "".join(rng.choice("0123456789") for _ in range(rng.randint(0, 8))).encode()
    if not whole and not fraction:
        whole = b"0"
    if fraction or rng.random() < 0.1:
        return sign + whole + b"." + fraction
    return sign + whole


def tie_decimal(rng, scale):
    """A decimal whose dropped part is exactly one half at the given scale."""
    digits = rng.choice([17, 17, rng.randint(1, 16)])
    kept = str(rng.randrange(10 ** (digits - 1), 10 ** digits))
    zeros = "0" * rng.choice([0, 0, 1, 3])
    if scale:
        kept = kept.rjust(scale + 1, "0")
        whole, fraction = kept[:-scale], kept[-scale:]
    else:
        whole, fraction = kept, ""
    sign = rng.choice(["", "-"])
    return f"{sign}{whole}.{fraction}5{zeros}".encode()


def edge_decimal(rng, scale):
    """A decimal within a few units of 2^63 at the given scale, with dropped digits."""
    text = str(2 ** 63 + rng.randint(-3, 2)).rjust(scale + 1, "0")
    suffix = rng.choice(["", "", "4", "5", "50", "51", "49"])
    if scale:
        value = text[:-scale] + "." + text[-scale:] + suffix
    else:
        value = text + ("." + suffix if suffix else "")
    sign = rng.choice(["", "-", "+"])
    return (sign + value).encode()


def random_date(rng):
    draw = rng.random()
    year = rng.randint(0, 9999)
    if draw < 0.05:
        return rng.choice([b"2024-2-29", b"2024/02/29", b"20240229", b"2024-02-2x",
                           b" 2024-02-29", b"2024-02-290", b""])
    if draw < 0.15:
        return b"%04d-02-29" % year
    if draw < 0.2:
        return rng.choice([b"%04d-13-01", b"%04d-00-15", b"%04d-04-31", b"%04d-06-00",
                           b"%04d-01-32"]) % year
    month = rng.randint(1, 12)
    day = rng.randint(1, 28)
    return b"%04d-%02d-%02d" % (year, month, day)


def random_value(rng, kind):
    if kind == "decimal":
        return random_decimal(rng)
    if kind == "date":
        return random_date(rng)
    return random_text(rng)


def random_rows(rng, columns, count, crlf_rate=0.3, missing_rate=0.0, extra_rate=0.0,
                quote_rate=0.1):
    rows = []
    for _ in range(count):
        width = len(columns)
        if rng.random() < missing_rate:
            width = rng.randint(1, width)
        fields = [encode(random_value(rng, columns[index]["type"]), rng, quote_rate)
                  for index in range(width)]
        if rng.random() < extra_rate:
            fields += [encode(random_text(rng, 0, 6), rng) for _ in range(rng.randint(1, 3))]
        ending = b"\r\n" if rng.random() < crlf_rate else b"\n"
        rows.append(b",".join(fields) + ending)
    return b"".join(rows)


def mixed_columns():
    return [column("decimal", 0), column("decimal", 2), column("date"), column("text"),
            column("text", projected=False), column("decimal", 18), column("text")]


# ---------------------------------------------------------------- smoke cases
def smoke_basic():
    case = Case("smoke_basic", "small mixed file in 300-byte chunks, then a one-chunk file",
                seed=11)
    columns = mixed_columns()
    case.slot(0, columns)
    data = random_rows(case.rng, columns, 40)
    case.add_file(0, data, even_chunks(len(data), 300))
    data = random_rows(case.rng, columns, 12)
    case.add_file(0, data, [len(data)])
    return case


EDGE_ROWS = [
    b'plain,1.25,"quoted, comma",2024-02-29\r\n',
    b'"a ""doubled"" quote",-3.5,"line\nbreak",1900-02-29\n',
    b'"""",0.125,"crlf\r\ninside",2000-02-29\r\n',
    b'x,,"",2023-02-29\n',
    b'"ends with quote""",7,y,0000-01-01\r\n',
    b',,,\n',
    b'"",".5","a""""b",9999-12-31\r\n',
]


def edge_file(rng, rows, repeat):
    return b"".join(rng.choice(rows) for _ in range(repeat))


def feature_edges(data):
    parity = structural_parity(data)
    return {
        "cr_lf":     edges_where(data, lambda d, o: d[o - 1] == 0x0D and d[o] == 0x0A),
        "quote_end": edges_where(data, lambda d, o: d[o - 1] == 0x22),
        "doubled":   edges_where(data, lambda d, o: d[o - 1] == 0x22 and d[o] == 0x22),
        "comma_end": edges_where(data, lambda d, o: d[o - 1] == 0x2C),
        "comma_start": edges_where(data, lambda d, o: d[o] == 0x2C),
        "newline_in_quotes": edges_where(
            data, lambda d, o: (d[o - 1] == 0x0A and parity[o - 1]) or (d[o] == 0x0A and parity[o])),
    }


def smoke_edges():
    case = Case("smoke_edges", "quotes, doubled quotes, CRLF, commas and embedded newlines "
                "split exactly at chunk edges", seed=12)
    case.slot(0, [column("text"), column("decimal", 2), column("text"), column("date")])
    data = edge_file(case.rng, EDGE_ROWS, 60)
    cuts = []
    for kind, offsets in sorted(feature_edges(data).items()):
        cuts += offsets[len(cuts) % 3::7][:8]
    case.add_file(0, data, chunks_at(len(data), cuts))
    return case


def smoke_files():
    case = Case("smoke_files", "short files back to back: no final line break, final CR, "
                "open quote, header row, a cut file, one-byte chunks", seed=13)
    case.slot(0, [column("decimal", 0), column("decimal", 2)])
    case.slot(1, [column("decimal", 0), column("decimal", 2)], header=True)
    for data in [b"id,price\r\n1,2.50\r\n2,3.75", b"3,1\r\n4,2\r", b'5,"open',
                 b"6,1\n7,\"2", b"8,9\n"]:
        case.add_file(0, data, [len(data)])
    data = b"id,price\n9,7\n10,8"
    case.add_file(1, data, [len(data)])
    data = b"11,1\n12,2"
    case.add_file(0, data, [4, 5], complete=False)
    data = b"13,4.5\r\n14,-0.005\r\n"
    case.add_file(0, data, [1] * len(data))
    for data, chunks in [(b"\n", [1]), (b"\r", [1]), (b"15,1\n\r", [5, 1]),
                         (b"16,1\r", [4, 1]), (b"17,1\r\n", [5, 1]), (b"18,1", [3, 1])]:
        case.add_file(0, data, chunks)
    data = b"h\n19,2\n20"
    case.add_file(1, data, [2, 5, 2])
    return case


VALUE_ROWS = [
    b"0.123456789012345675,922337203685477580,2.5,1900-02-29,text of exactly thirty-two bytes\n",
    b"0.123456789012345665,922337203685477581,-2.5,2000-02-29,thirty-three bytes of plain text.\n",
    b"-0.123456789012345675,-922337203685477580,3.5,2023-02-29,\"\"\n",
    b"9.99999999999999999,-922337203685477581,-3.5,2024-02-29,\n",
    b"1.,922337203685477580.75,9223372036854775807,2024-04-31,\"a,b\"\n",
    b".5,922337203685477580.74,-9223372036854775808,2024-13-01,\"x\"y\n",
    b"-0,1e3,9223372036854775808,0000-01-01,\"\"\"\"\n",
    b"+1,-,-9223372036854775809,9999-12-31,\"" + b'""' * 16 + b"\"\n",
    b"\"1.5\",\"\",\"-0.5\",\"2024-02-29\",\"" + b'""' * 17 + b"\"\n",
    b"a\"\"b,\"1\"2,\"3\" ,1970-01-01,ok\n",
    b"1,2\n",
    b"1,2,3,1970-01-02,t,extra,more\n",
]


def smoke_values():
    case = Case("smoke_values", "rounding ties at 18 digits, overflow edges, 29 February, "
                "malformed values, text at 32 and 33 bytes, field counts", seed=14)
    case.slot(2, [column("decimal", 17), column("decimal", 1), column("decimal", 0),
                  column("date"), column("text")])
    data = b"".join(VALUE_ROWS) * 3
    case.add_file(2, data, even_chunks(len(data), 512))
    return case


def smoke_long():
    case = Case("smoke_long", "one 24 KiB file of mixed columns in two chunks, open for "
                "longer than a run of register transfers", seed=15)
    columns = mixed_columns()
    case.slot(0, columns)
    data = b""
    while len(data) < 24 * 1024:
        data += random_rows(case.rng, columns, 1)
    case.add_file(0, data, even_chunks(len(data)))
    return case


def smoke_fifo_full():
    case = Case("smoke_fifo_full", "empty lines and short rows of three text columns, more record "
                "words than the transmit FIFO holds", seed=17)
    case.slot(0, [column("text") for _ in range(3)])
    rows = []
    for _ in range(520):
        if case.rng.random() < 0.08:
            rows.append(b",".join(bytes([case.rng.choice(LETTERS[:62])]) for _ in range(3)) + b"\n")
        else:
            rows.append(b"\n")
    data = b"".join(rows)
    case.add_file(0, data, even_chunks(len(data), 80))
    return case


def core_burst():
    case = Case("core_burst", "a file expanding twelve-fold that keeps the return link "
                "busy, then short chunks of a second file sent back to back, then a one-chunk file",
                seed=16)
    case.slot(0, [column("text") for _ in range(21)])
    columns = mixed_columns()
    case.slot(1, columns)
    rows = [bytes(case.rng.choice(LETTERS[:62]) for _ in range(15)) + b"\n" for _ in range(192)]
    data = b"".join(rows)
    case.add_file(0, data, even_chunks(len(data), 1024))
    data = random_rows(case.rng, columns, 5)
    cuts, position = [], 0
    while position < len(data):
        size = min(case.rng.randint(8, 40), len(data) - position)
        cuts.append(size)
        position += size
    case.add_file(1, data, cuts)
    data = random_rows(case.rng, columns, 6)
    case.add_file(1, data, [len(data)])
    return case


# ---------------------------------------------------------------- full-size cases
def quotes_case():
    case = Case("quotes", "quote-heavy text with doubled quotes and embedded newlines, "
                "16 KiB chunks", seed=21)
    columns = [column("text"), column("text", projected=False), column("text"),
               column("decimal", 3), column("text")]
    case.slot(0, columns)
    data = random_rows(case.rng, columns, 1500, quote_rate=0.6)
    case.add_file(0, data, even_chunks(len(data)))
    return case


def edge_case(name, kind, seed, notes):
    case = Case(name, notes, seed)
    case.slot(0, [column("text"), column("decimal", 2), column("text"), column("date")])
    data = edge_file(case.rng, EDGE_ROWS, 1200)
    cuts = pick_cuts(case.rng, feature_edges(data)[kind], 1, 4000)
    case.add_file(0, data, chunks_at(len(data), cuts))
    return case


def edge_cases():
    return [
        edge_case("edge_crlf", "cr_lf", 31, "CR last in one chunk and LF first in the next"),
        edge_case("edge_quote", "quote_end", 32, "a quote as the last byte of a chunk"),
        edge_case("edge_doubled_quote", "doubled", 33, "a doubled quote split across the edge"),
        edge_case("edge_comma_last", "comma_end", 34, "a comma as the last byte of a chunk"),
        edge_case("edge_comma_first", "comma_start", 35, "a comma as the first byte of a chunk"),
        edge_case("edge_quoted_newline", "newline_in_quotes", 36,
                  "a line feed inside quotes at the last or first byte of a chunk"),
    ]


def decimal_ties():
    case = Case("decimal_ties", "half-even ties at 18 digits for every scale, both signs",
                seed=41)
    scales = list(range(19))
    case.slot(0, [column("decimal", scale) for scale in scales] + [column("text")])
    rows = []
    for index in range(400):
        fields = [tie_decimal(case.rng, scale) if case.rng.random() < 0.8
                  else random_decimal(case.rng) for scale in scales]
        rows.append(b",".join(fields) + b",%d\n" % index)
    data = b"".join(rows)
    case.add_file(0, data, even_chunks(len(data)))
    return case


OVERFLOW_VALUES = [
    b"9223372036854775807", b"9223372036854775808", b"-9223372036854775808",
    b"-9223372036854775809", b"9223372036854775806.5", b"9223372036854775807.5",
    b"9223372036854775807.4999999", b"-9223372036854775807.5", b"-9223372036854775808.5",
    b"-9223372036854775808.50001", b"99999999999999999999", b"0.00000000000000000000001",
]


def decimal_overflow():
    case = Case("decimal_overflow", "scaled decimals at and across the signed 64-bit edges",
                seed=42)
    scales = [0, 1, 2, 9, 17, 18]
    case.slot(1, [column("decimal", scale) for scale in scales])
    rows = []
    for _ in range(1000):
        fields = []
        for scale in scales:
            draw = case.rng.random()
            if draw < 0.2:
                fields.append(case.rng.choice(OVERFLOW_VALUES))
            elif draw < 0.85:
                fields.append(edge_decimal(case.rng, scale))
            else:
                fields.append(random_decimal(case.rng))
        rows.append(b",".join(fields) + b"\n")
    data = b"".join(rows)
    case.add_file(1, data, even_chunks(len(data)))
    return case


def date_leap():
    case = Case("date_leap", "29 February in leap and non-leap years, month ends, "
                "impossible and malformed dates", seed=43)
    case.slot(0, [column("date"), column("date"), column("decimal", 0)])
    rows = []
    centuries = [0, 100, 200, 400, 1600, 1700, 1900, 2000, 2100, 2400, 9600, 9900]
    for index in range(4000):
        draw = case.rng.random()
        if draw < 0.4:
            year = case.rng.choice(centuries + [case.rng.randint(0, 9999)])
            first = b"%04d-02-29" % year
        elif draw < 0.7:
            year = case.rng.randint(0, 9999)
            month = case.rng.randint(1, 12)
            first = b"%04d-%02d-%02d" % (year, month, case.rng.choice([28, 29, 30, 31]))
        else:
            first = random_date(case.rng)
        rows.append(first + b"," + random_date(case.rng) + b",%d\n" % index)
    data = b"".join(rows)
    case.add_file(0, data, even_chunks(len(data)))
    return case


MALFORMED = [b'a"b', b'"a"b', b'"a" ', b'""x', b'"a"x"y"', b'a""', b'"1"2', b'1"5"']


def malformed():
    case = Case("malformed", "malformed quotes in every column type, bad decimals and dates, "
                "and a quote left open to the end", seed=44)
    columns = [column("text"), column("decimal", 2), column("date"), column("text", projected=False)]
    case.slot(0, columns)
    rows = []
    for _ in range(2500):
        fields = []
        for item in columns:
            if case.rng.random() < 0.3:
                fields.append(case.rng.choice(MALFORMED))
            else:
                fields.append(encode(random_value(case.rng, item["type"]), case.rng))
        rows.append(b",".join(fields) + b"\n")
    data = b"".join(rows) + b'tail,1,2024-01-01,"never closed\n'
    case.add_file(0, data, even_chunks(len(data)))

    # one stray quote swallows the structure up to the next quote
    data = b'a,1,2024-01-01,x\nb"c,2,2024-01-02,y\nd,3,2024-01-03,"z\ne,4,2024-01-04,w\n'
    case.add_file(0, data, [len(data)])
    return case


def last_record():
    case = Case("last_record", "files ending without a line break, with a final CR and "
                "inside a quote, each followed by a new file", seed=45)
    columns = mixed_columns()
    case.slot(0, columns)
    endings = [b"", b"\r", b'"open', b',"half"', b"\r\n", b"\n\r", b'"\r']
    for index in range(14):
        body = random_rows(case.rng, columns, case.rng.randint(60, 150))
        last = random_rows(case.rng, columns, 1).rstrip(b"\r\n")
        data = body + last + endings[index % len(endings)]
        size = case.rng.choice([CHUNK, 4096, 1000])
        case.add_file(0, data, even_chunks(len(data), size))
    return case


def rows_spanning():
    case = Case("rows_spanning", "rows of up to 256 input columns that span several chunks",
                seed=46)
    columns = [column("text", projected=False) for _ in range(256)]
    for index in range(0, 256, 9):
        columns[index] = column(["decimal", "date", "text"][index % 3], index % 19)
    case.slot(3, columns)
    rows = []
    for _ in range(24):
        fields = []
        for item in columns:
            if item["projected"]:
                fields.append(encode(random_value(case.rng, item["type"]), case.rng))
            else:
                fields.append(random_text(case.rng, 0, 60, specials=False))
        rows.append(b",".join(fields) + b"\r\n")
    data = b"".join(rows)
    case.add_file(3, data, even_chunks(len(data), 3001))
    data = b"".join(rows[:3])
    case.add_file(3, data, even_chunks(len(data), 97))
    return case


def long_field():
    case = Case("long_field", "fields longer than 32 bytes and fields crossing an edge "
                "inside, at and beyond the 128-byte tail reach", seed=47)
    case.slot(0, [column("text"), column("decimal", 0), column("text", projected=False),
                  column("date")])
    rng = case.rng
    for distance in [1, 2, 31, 32, 33, 64, 100, 127, 128, 129, 130, 200, 300]:
        head = random_rows(rng, [column("text"), column("decimal"), column("text"),
                                 column("date")], 60, quote_rate=0.3)
        rows = []
        for length in [5, 20, 31, 32, 33, 40, 126, 127, 128, 129, 140, 300]:
            value = bytes(rng.choice(LETTERS) for _ in range(length))
            rows.append(b"%s,%d,%s,2024-02-29\n" % (encode(value, rng, 0.5), length, value))
        body = b"".join(rows)
        data = head + body
        cuts = []
        offset = len(head)
        for row in rows:
            cuts.append(offset + min(distance, len(row) - 1))
            offset += len(row)
        case.add_file(0, data, chunks_at(len(data), cuts))

    # a short field spread over a one-byte chunk
    data = b"abcdef,1,x,2024-01-01\n" * 40
    cuts = [index * 22 + 2 for index in range(40)] + [index * 22 + 3 for index in range(40)]
    case.add_file(0, data, chunks_at(len(data), cuts))

    # quoted fields of doubled quotes starting at and just inside the reach
    for distance in [127, 128, 129]:
        field = b'"' + b'""' * 80 + b'"'
        data = b"f" * 300 + b"\n" + field + b",7,x,2024-02-28\n" + b"x,1,y,2024-02-28\n" * 20
        case.add_file(0, data, chunks_at(len(data), [301 + distance]))

    # short fields spread over a whole middle chunk of 1, 5 and 31 bytes
    for middle in [1, 5, 31]:
        row = b"%s,%d,x,2024-01-01\n" % (b"m" * (middle + 4), middle)
        data = row * 30
        cuts = []
        for index in range(30):
            cuts += [index * len(row) + 2, index * len(row) + 2 + middle]
        case.add_file(0, data, chunks_at(len(data), cuts))
    return case


def short_chunks():
    case = Case("short_chunks", "many short files back to back, each with a short last chunk",
                seed=48)
    columns = mixed_columns()
    case.slot(0, columns)
    for index in range(60):
        data = random_rows(case.rng, columns, case.rng.randint(1, 40))
        if index % 5 == 0:
            data += random_rows(case.rng, columns, 1).rstrip(b"\r\n")
        size = case.rng.choice([128, 200, 1024, CHUNK])
        case.add_file(0, data, even_chunks(len(data), size))
    return case


def header_case():
    case = Case("header", "slots with the header flag: the first row of every file is dropped",
                seed=49)
    columns = [column("decimal", 2), column("text"), column("date")]
    case.slot(0, columns, header=True)
    case.slot(1, columns)
    for index in range(12):
        header = b'"price","name ""full""",date\r\n'
        data = header + random_rows(case.rng, columns, case.rng.randint(0, 300))
        slot = 0 if index % 3 else 1
        case.add_file(slot, data, even_chunks(len(data), case.rng.choice([CHUNK, 200, 1500])))
    data = b'"long header, with a quoted\nline break",x,y\n1,a,2024-02-29\n'
    case.add_file(0, data, [len(data)])
    return case


def field_count():
    case = Case("field_count", "rows with too many and too few fields, and empty lines",
                seed=50)
    columns = [column("decimal", 1), column("text", projected=False), column("date"),
               column("text")]
    case.slot(0, columns)
    data = random_rows(case.rng, columns, 2500, missing_rate=0.3, extra_rate=0.3)
    data += b"\n\r\n,\n,,,,,,\n"
    case.add_file(0, data, even_chunks(len(data)))
    return case


def all_types():
    case = Case("all_types", "every column type and scale on four slots, files alternating "
                "between slots", seed=51)
    for slot in range(4):
        columns = []
        for index in range(40):
            kind = ["text", "decimal", "date"][(index + slot) % 3]
            projected = (index * 7 + slot) % 5 != 0 and len([c for c in columns if c["projected"]]) < 32
            columns.append(column(kind, (index + slot) % 19 if kind == "decimal" else 0, projected))
        case.slot(slot, columns)
    for index in range(8):
        slot = index % 4
        data = random_rows(case.rng, case.slots[slot]["columns"], 50, missing_rate=0.05,
                           extra_rate=0.05)
        case.add_file(slot, data, even_chunks(len(data)))
    return case


def text_widths():
    case = Case("text_widths", "text of 31, 32 and 33 kept bytes, plain, quoted and with "
                "doubled quotes, also across edges", seed=52)
    case.slot(0, [column("text"), column("text"), column("decimal", 0)])
    rows = []
    for index in range(2000):
        length = case.rng.choice([0, 1, 31, 32, 33, 34])
        value = bytearray(case.rng.choice(LETTERS) for _ in range(length))
        for _ in range(case.rng.randint(0, 3)):
            if value:
                value[case.rng.randrange(len(value))] = 0x22
        style = case.rng.random()
        field = quote(bytes(value)) if style < 0.6 or b'"' in value else bytes(value)
        rows.append(field + b"," + encode(random_text(case.rng, 30, 34, specials=False),
                                          case.rng, 0.5) + b",%d\n" % index)
    data = b"".join(rows)
    cuts = pick_cuts(case.rng, range(1, len(data)), 100, 9000)
    case.add_file(0, data, chunks_at(len(data), cuts))
    return case


def dr_last_no_break():
    case = Case("dr_last_no_break", "one-chunk files without a final line break, with a "
                "final CR and ending inside a quote, each followed by a new file", seed=61)
    case.slot(0, [column("decimal", 0), column("decimal", 2)])
    for data in [b"id,price\r\n1,2.50\r\n2,3.75", b"id,price\r\n1,2.50\r\n2,3.75\r",
                 b'id,price\r\n1,2.50\r\n2,"3.75', b"3,4\n"]:
        case.add_file(0, data, [len(data)])
    columns = [column("decimal", 0), column("decimal", 2)]
    data = random_rows(case.rng, columns, 2500).rstrip(b"\r\n")
    case.add_file(0, data, even_chunks(len(data)))
    case.add_file(0, b"9,9.99\n", [7])
    return case


def dr_short_last_chunk():
    case = Case("dr_short_last_chunk", "a full chunk and a 200-byte last chunk, then the next "
                "file's first chunk, repeated", seed=62)
    columns = mixed_columns()
    case.slot(1, columns)
    for _ in range(6):
        data = random_rows(case.rng, columns, 400)
        if len(data) < CHUNK + 200:
            raise ValueError("dr_short_last_chunk: file too short")
        data = data[:CHUNK + 200]
        case.add_file(1, data, [CHUNK, 200])
    return case


def dr_expansion():
    case = Case("dr_expansion", "16-byte rows with a projected text column expanding "
                "twelve-fold", seed=63)
    case.slot(0, [column("text") for _ in range(21)])
    rows = [bytes(case.rng.choice(LETTERS[:62]) for _ in range(15)) + b"\n"
            for _ in range(4 * CHUNK // 16)]
    data = b"".join(rows)
    case.add_file(0, data, even_chunks(len(data)))
    return case


def dr_stalled_head():
    case = Case("dr_stalled_head", "a head chunk expanding twelve-fold followed by chunks "
                "with almost no output, so later chunks finish first", seed=65)
    case.slot(0, [column("text") for _ in range(21)])
    head = b"".join(bytes(case.rng.choice(LETTERS[:62]) for _ in range(15)) + b"\n"
                    for _ in range(CHUNK // 16))
    light = b"".join(bytes(case.rng.choice(LETTERS[:62]) for _ in range(2047)) + b"\n"
                     for _ in range(5 * CHUNK // 2048))
    data = head + light
    case.add_file(0, data, even_chunks(len(data)))
    return case


def file_cut():
    case = Case("file_cut", "files cut off before their last chunk, lost when the next file "
                "starts", seed=64)
    columns = mixed_columns()
    case.slot(0, columns)
    for index in range(4):
        data = random_rows(case.rng, columns, 150)
        chunks = even_chunks(len(data), 5000)
        case.add_file(0, data, chunks, complete=index % 2 == 1)
    return case


# ---------------------------------------------------------------- slots without projected columns
def bare_line(rng, extra_rate=0.15):
    """One row of a two-column slot with no projected column, or an empty line."""
    draw = rng.random()
    if draw < 0.4:
        return rng.choice([b"\n", b"\n", b"\r\n"])
    width = rng.choice([1, 2, 2, 2]) + (rng.randint(1, 3) if rng.random() < extra_rate else 0)
    fields = [encode(random_text(rng, 0, 12), rng) for _ in range(width)]
    return b",".join(fields) + rng.choice([b"\n", b"\n", b"\r\n"])


def row_ends(data):
    """Offsets just after every line feed outside quotes."""
    parity = structural_parity(data)
    return [offset + 1 for offset, byte in enumerate(data) if byte == 0x0A and not parity[offset]]


def bare_file(rng, rows, tail=b""):
    return b"".join(bare_line(rng) for _ in range(rows)) + tail


def bare_slot(name, seed, smoke):
    case = Case(name, "a slot without projected columns, with and without the header flag: "
                "empty lines, odd and even row counts, rows ending at chunk edges, last "
                "chunks without a final line break, and the design review's 113-byte "
                "pattern of a row and 13 empty lines", seed)
    rng = case.rng
    columns = [column("text", projected=False), column("text", projected=False)]
    case.slot(0, columns)
    case.slot(1, columns, header=True)
    scale = 1 if smoke else 6

    # short files of every ending on both slots
    for slot in (0, 1):
        for data in [b"\n", b"\n\n", b"\n\n\n", b"\r\n\r\n", b"a,b\n", b"a,b\n\n",
                     b"h,h\n\n\n\nx", b"h\nx,y", b"\n\nx", b"x,y,z\n,\n\n", b"\r", b"x\r",
                     b"\n\r\n\n\r\n\n"]:
            case.add_file(slot, data, [len(data)])
        for data in [b"\n\n\n\n\n", b"h,1\n\n\n\n2\n"]:
            case.add_file(slot, data, [1] * len(data))

    # row counts of both parities in one chunk, with and without a final break
    for rows in range(1, 9):
        for slot in (0, 1):
            tail = b"" if rows % 3 else b"last,row"
            data = bare_file(rng, rows * scale, tail)
            case.add_file(slot, data, [len(data)])

    # chunk edges at row ends, between empty lines and inside CRLF
    for slot in (0, 1):
        data = bare_file(rng, 300 * scale, b"no,break")
        ends = row_ends(data)
        cuts = pick_cuts(rng, ends, 1, 60)
        cuts += [offset - 1 for offset in ends[5::17] if data[offset - 2] == 0x0D]
        case.add_file(slot, data, chunks_at(len(data), cuts))

    # 100-byte rows each followed by 13 empty lines, in 16 KiB chunks
    rows = []
    for _ in range(40 if smoke else 700):
        split = rng.randrange(1, 98)
        rows.append(bytes(rng.choice(LETTERS[:62]) for _ in range(split)) + b"," +
                    bytes(rng.choice(LETTERS[:62]) for _ in range(98 - split)) + b"\n" * 14)
    data = b"".join(rows)
    case.add_file(0, data, even_chunks(len(data)))
    size = 2000 if smoke else CHUNK + 555
    case.add_file(1, data[:size], even_chunks(size, 1500 if smoke else CHUNK))
    return case


def bare_cases():
    return [bare_slot("bare_slot_short", 71, smoke=True), bare_slot("bare_slot", 72, smoke=False)]


# ---------------------------------------------------------------- runs of empty fields
RUN_COLUMNS = [column("text"), column("decimal", 2), column("date"), column("text"),
               column("decimal", 0), column("date"), column("text", projected=False),
               column("decimal", 5), column("text"), column("date")]


def run_row(rng, start, length):
    """A row whose projected fields start..start+length-1 are empty."""
    fields = []
    for index, entry in enumerate(RUN_COLUMNS):
        if start <= index < start + length and entry["projected"]:
            fields.append(b'""' if entry["type"] == "text" and rng.random() < 0.2 else b"")
        elif entry["type"] == "text":
            fields.append(bytes(rng.choice(LETTERS[:62]) for _ in range(rng.randint(1, 6))))
        else:
            fields.append(encode(random_value(rng, entry["type"]), rng, 0.05))
    return fields


def run_starts(length):
    """Column offsets where a run of length empty projected fields fits."""
    starts = []
    for start in range(len(RUN_COLUMNS) - length + 1):
        if all(entry["projected"] for entry in RUN_COLUMNS[start:start + length]):
            starts.append(start)
    return starts


def empty_runs(name, seed, smoke):
    case = Case(name, "runs of 2 to 4 empty projected fields of mixed text, decimal and "
                "date columns, at row starts and row ends, with a chunk edge at every byte "
                "of the run and every chunk length modulo 4", seed)
    rng = case.rng
    case.slot(0, RUN_COLUMNS)
    rounds = 1 if smoke else 4

    # every edge position in the run against every chunk alignment
    for _ in range(rounds):
        data = bytearray()
        cuts = []
        previous = 0
        for length in (2, 3, 4):
            for start in run_starts(length):
                for edge in range(length + 1):
                    for alignment in range(4):
                        head = b"".join(b",".join(run_row(rng, *random_run(rng))) + b"\n"
                                        for _ in range(rng.randint(0, 3)))
                        fields = run_row(rng, start, length)
                        before = b",".join(fields[:start])
                        prefix = len(data) + len(head) + len(before) + (1 if start else 0)
                        cut = prefix + edge + (0 if start else 1)
                        pad = (alignment - (cut - previous)) % 4
                        if start:
                            fields[0] += b"p" * pad
                        else:
                            head = head + b"q" * pad + b"\n"
                        row = b",".join(fields) + rng.choice([b"\n", b"\r\n"])
                        cut += pad
                        data += head + row
                        cuts.append(cut)
                        previous = cut
        data = bytes(data)
        case.add_file(0, data, chunks_at(len(data), cuts))

    # dense runs at random cuts, one file ending inside a run
    rows = [b",".join(run_row(rng, *random_run(rng))) + rng.choice([b"\n", b"\r\n"])
            for _ in range(100 if smoke else 3000)]
    data = b"".join(rows)
    gap = 400 if smoke else 200
    cuts = pick_cuts(rng, edges_where(data, lambda d, o: d[o - 1] == 0x2C or d[o] == 0x2C), 3, gap)
    case.add_file(0, data, chunks_at(len(data), cuts))
    data = b"a,1,2024-01-01,b,2,2024-01-02,u,3,c,2024-01-03\nd,,,,"
    case.add_file(0, data, [len(data) - 2, 2])
    return case


def random_run(rng):
    length = rng.randint(2, 4)
    return rng.choice(run_starts(length)), length


def run_cases():
    return [empty_runs("empty_runs_short", 73, smoke=True), empty_runs("empty_runs", 74, smoke=False)]


# ---------------------------------------------------------------- timestamps
EPOCH_ORDINAL = date(1970, 1, 1).toordinal()
ZONE_FORMS    = [b"", b"Z", b"z", b"+HH", b"-HH", b"+HHMM", b"-HHMM", b"+HH:MM", b"-HH:MM"]
SEPARATORS    = [b"T", b"t", b" "]
STAMP_DIGITS  = b"0123456789"


def civil(seconds):
    """Date and time of day of a count of seconds from 1970, from year 1 on."""
    days, rest = divmod(seconds, 86400)
    day = date.fromordinal(days + EPOCH_ORDINAL)
    return day.year, day.month, day.day, rest // 3600, rest // 60 % 60, rest % 60


def zone_text(offset, form):
    """Zone of offset seconds east of UTC. A minus form of a zero offset gives -00."""
    if form in (b"", b"Z", b"z"):
        if offset:
            raise ValueError(f"zone form {form!r} cannot carry an offset of {offset} s")
        return form
    sign = b"-" if offset < 0 or (offset == 0 and form[:1] == b"-") else b"+"
    hours, minutes = divmod(abs(offset) // 60, 60)
    if form.endswith(b"HH"):
        if minutes:
            raise ValueError(f"zone form {form!r} cannot carry {minutes} minutes")
        return sign + b"%02d" % hours
    if form.endswith(b"HHMM"):
        return sign + b"%02d%02d" % (hours, minutes)
    return sign + b"%02d:%02d" % (hours, minutes)


def stamp_text(instant, digits=b"", offset=0, form=b"Z", separator=b"T"):
    """Text of a UTC instant in whole seconds, written as local time in a zone."""
    year, month, day, hour, minute, second = civil(instant + offset)
    text = b"%04d-%02d-%02d%s%02d:%02d:%02d" % (year, month, day, separator, hour, minute,
                                                 second)
    if digits:
        text += b"." + digits
    return text + zone_text(offset, form)


def random_digits(rng, count):
    return bytes(rng.choice(STAMP_DIGITS) for _ in range(count))


def random_zone(rng, form):
    if form in (b"", b"Z", b"z"):
        return 0
    hours = rng.randint(0, 23)
    minutes = 0 if form.endswith(b"HH") else rng.choice([0, 15, 30, 45, rng.randint(0, 59)])
    offset = 3600 * hours + 60 * minutes
    return -offset if form[:1] == b"-" else offset


def stamp_rows(texts, width):
    """Rows holding each text in width columns, then the row number."""
    return b"".join(b",".join([text] * width + [b"%d" % number]) + b"\n"
                    for number, text in enumerate(texts))


def tie_digits(rng, scale, parity, spare):
    """Fraction digits that tie at the scale, with the last kept digit of a parity."""
    kept = random_digits(rng, scale)
    if scale:
        kept = kept[:-1] + bytes([STAMP_DIGITS[2 * rng.randint(0, 4) + parity]])
    return kept + b"5" + b"0" * rng.randint(0, spare)


def timestamp_scales():
    case = Case("timestamp_scales", "the same timestamp in columns of every scale 0 to 9: "
                "0 to 9 fraction digits, ties at every scale of both parities on both sides "
                "of the epoch, values next to a tie, and rounding carries into the next "
                "second, day, month and year", seed=81)
    rng = case.rng
    case.slot(0, [column("timestamp", scale) for scale in range(10)] + [column("decimal", 0)])
    texts = []

    # every digit count, after and before the epoch
    for count in range(10):
        for instant in (rng.randint(0, 2 ** 31), -rng.randint(1, 2 ** 31)):
            digits = random_digits(rng, count)
            texts.append(stamp_text(instant, digits, form=rng.choice([b"", b"Z"])))

    # ties: at scale 0 the parity of the whole seconds decides
    for scale in range(9):
        for parity in (0, 1):
            instant = rng.randint(1, 2 ** 31)
            if parity != scale % 2:
                instant = -instant
            if scale == 0:
                instant += (instant ^ parity) & 1
            texts.append(stamp_text(instant, tie_digits(rng, scale, parity, 8 - scale),
                                    form=b""))

    # next to a tie
    for digits in [b"4999", b"5001", b"499999999", b"500000001", b"05", b"15"]:
        texts.append(stamp_text(rng.randint(-2 ** 31, 2 ** 31), digits, form=b""))

    # carries through the sum
    texts += [b"2024-12-31T23:59:59.99995", b"2023-02-28T23:59:59.95", b"2024-02-28T23:59:59.5",
              b"1969-12-31T23:59:59.999999999", b"1969-12-31T23:59:59.5",
              b"1969-12-31T23:59:58.5", b"9999-12-31T23:59:59.999999999"]
    data = stamp_rows(texts, 10)
    case.add_file(0, data, even_chunks(len(data)))
    return case


LIMIT_STAMPS = [
    b"1677-09-21T00:12:43.145224192Z", b"1677-09-21T00:12:43.145224191Z",
    b"1677-09-21T00:12:43.145224193Z", b"1677-09-21T00:12:43Z", b"1677-09-21T00:12:44Z",
    b"1677-09-21T01:12:43.145224192+01", b"1677-09-20T23:12:43.145224191-01",
    b"1677-09-21T00:12:43.1452242", b"1677-09-21T00:12:43.14522419",
    b"2262-04-11T23:47:16.854775807Z", b"2262-04-11T23:47:16.854775808Z",
    b"2262-04-11T23:47:16.854775806Z", b"2262-04-11T23:47:17Z",
    b"2262-04-12T00:47:16.854775807+01", b"2262-04-11T22:47:16.854775808-01",
    b"2262-04-11T23:47:16.8547758", b"2262-04-11T23:47:16.85477581",
    b"4892-10-07T21:52:48.54775807Z", b"4892-10-07T21:52:48.54775808Z",
    b"4892-10-07T21:52:48.547758074Z", b"4892-10-07T21:52:48.547758075Z",
    b"4892-10-07T21:52:48.547758065Z", b"4892-10-07T21:52:48.5477581Z",
    b"4892-10-08T00:52:48.54775807+03", b"4892-10-07T18:52:48.54775808-03",
    b"4892-10-07T21:52:48", b"4892-10-07T21:52:49",
    b"0000-01-01T00:00:00+23:59", b"0000-01-01", b"0000-01-01T00:00:00.000000001",
    b"9999-12-31T23:59:59-23:59", b"9999-12-31T23:59:59.999999999",
    b"9999-12-31T23:59:59.9999999Z", b"9999-12-31T23:59:59.99999999Z", b"9999-12-31",
]


def timestamp_limits():
    case = Case("timestamp_limits", "both limits of scale 9 exactly, one unit beyond each and "
                "the same instants in other zones, the scale 8 crossover with and without "
                "rounding, and the first and last instants of years 0000 and 9999, each "
                "at scales 9, 8, 7 and 0", seed=82)
    case.slot(1, [column("timestamp", 9), column("timestamp", 8), column("timestamp", 7),
                  column("timestamp", 0)])
    data = stamp_rows(LIMIT_STAMPS, 4)
    case.add_file(1, data, [len(data)])
    return case


ZONE_BOUNDARIES = [0, 946684800, 1704067200, 1709251200, 1735689600, -2208988800, -1]
ZONE_OFFSETS    = [3600, -3600, 19800, -34200, 50400, 86340, -86340, 60, -60, 0]


def timestamp_zones():
    case = Case("timestamp_zones", "every zone form of both signs on instants next to the "
                "epoch, year ends, 1 March 2024 and 1900, so that the local date and the UTC "
                "date differ across midnight, a year end, 29 February and the epoch", seed=83)
    rng = case.rng
    case.slot(0, [column("timestamp", 0), column("timestamp", 3), column("timestamp", 6)])
    texts = []
    for number, boundary in enumerate(ZONE_BOUNDARIES):
        for offset in ZONE_OFFSETS:
            forms = [form for form in ZONE_FORMS[3:] if (offset >= 0) == (form[:1] == b"+")
                     and (offset % 3600 == 0 or not form.endswith(b"HH"))]
            if offset == 0:
                forms = ZONE_FORMS[:3] + [b"-HH", b"-HH:MM", b"+HHMM"]
            form = forms[(number + len(texts)) % len(forms)]
            instant = boundary + rng.choice([-1, 0, 0, 1])
            texts.append(stamp_text(instant, random_digits(rng, rng.randint(0, 3)), offset,
                                    form, SEPARATORS[len(texts) % 3]))
    data = stamp_rows(texts, 3)
    case.add_file(0, data, even_chunks(len(data)))
    return case


CALENDAR_STAMPS = [
    b"1900-02-29T12:00:00Z", b"1900-02-29", b"1900-02-28T23:59:59.5", b"1900-03-01T00:00:00",
    b"2000-02-29T12:00:00Z", b"2000-02-29", b"2000-02-29T23:59:59.999+00:00",
    b"2023-02-29T00:00:00", b"2023-02-29", b"2023-02-28T23:59:59.5", b"2023-03-01 00:00:00",
    b"2024-02-29T00:00:00", b"2024-02-29", b"2024-02-30T00:00:00", b"2100-02-29T00:00:00",
    b"2400-02-29T00:00:00", b"0000-02-29T00:00:00", b"9999-02-29T00:00:00",
    b"2023-03-01T00:30:00+01:00", b"2024-03-01T00:30:00+01:00", b"2023-02-29T23:30:00-01:00",
    b"2023-04-31T00:00:00", b"2023-06-31", b"2023-09-31T00:00:00", b"2023-11-31T00:00:00",
    b"2023-04-30T23:59:59", b"2023-12-31T23:59:59", b"2023-13-01T00:00:00",
    b"2023-00-01T00:00:00", b"2023-01-00T00:00:00", b"2023-01-32T00:00:00",
    b"2024-01-15T24:00:00", b"2024-12-31T24:00:00Z", b"2024-01-15T23:59:60",
    b"2016-12-31T23:59:60Z", b"2024-01-15T23:60:00", b"2024-01-15T25:00:00",
    b"2024-01-15T99:99:99", b"2024-01-15T23:59:59", b"2024-01-15T00:00:00",
    b"2024-01-15T10:30:00+24:00", b"2024-01-15T10:30:00-24", b"2024-01-15T10:30:00+05:60",
    b"2024-01-15T10:30:00-0099", b"2024-01-15T10:30:00+23:59", b"2024-01-15T10:30:00-2359",
]


def timestamp_calendar():
    case = Case("timestamp_calendar", "29 February in 1900, 2000, 2023, 2024, 2100, 2400, "
                "0000 and 9999, month ends, 24:00:00, second 60, minute 60 and zones out of "
                "range, at scales 0 and 6", seed=84)
    case.slot(2, [column("timestamp", 0), column("timestamp", 6)])
    data = stamp_rows(CALENDAR_STAMPS, 2)
    case.add_file(2, data, [len(data)])
    return case


FORM_BAD = [
    b"2024-01-15Z", b"2024-01-15+01:00", b"2024-01-15T", b"2024-01-15T10:30",
    b"2024-01-15T10:30:00.", b"2024-01-15T10:30:00.1234567890", b"2024-01-15T10:30:00,5",
    b"2024-01-15_10:30:00", b"2024-01-15  10:30:00", b"2024-01-15T10:30:00 Z",
    b"2024-01-15T10:30:00ZZ", b"2024-01-15T10:30:00+1", b"2024-01-15T10:30:00+013",
    b"2024-01-15T10:30:00+01:0", b"2024-01-15T10:30:00+01:000", b"2024-01-15T10:30:00UTC",
    b"2024-01-15T1:30:00", b"2024-01-15T10-30-00", b"2024-01-15T10:30:00+01:00Z",
    b"2024-1-15T10:30:00", b"+2024-01-15T10:30:00", b" 2024-01-15T10:30:00",
    b"2024-01-15T10:30:00 ", b"20240115T103000Z", b"2024-01-15T10:30:0a",
    b"2024-01-15T10:30:00.5a", b"2024-01-15T10:30:00.-5", b"2024-01-15T10:30:00\t",
    b"2024-01-15\x00", b"\xef\xbb\xbf2024-01-15", b"2024-02-30T10:30:00+1",
]


def timestamp_forms():
    case = Case("timestamp_forms", "every separator against every zone form, a date alone, "
                "values of 31 to 35 bytes around the 32-byte slot, quoted and malformed "
                "timestamps, empty fields and text outside the grammar", seed=85)
    rng = case.rng
    case.slot(3, [column("timestamp", 0), column("timestamp", 3), column("timestamp", 9)])
    rows = []

    def row(text, raw=None):
        raw = text if raw is None else raw
        rows.append(b"%s,%s,%s\n" % (raw, raw, raw))

    for separator in SEPARATORS:
        for form in ZONE_FORMS:
            instant = rng.randint(-2 ** 33, 2 ** 33)
            digits = random_digits(rng, rng.randint(0, 6))
            row(stamp_text(instant, digits, random_zone(rng, form), form, separator))
    for _ in range(4):
        row(random_date(rng))

    # lengths around the slot: 32 bytes fit, 33 to 35 are LONG
    for count, form in [(9, b"+HH"), (6, b"+HH:MM"), (7, b"+HHMM"), (7, b"-HH:MM"),
                        (8, b"+HHMM"), (8, b"-HH:MM"), (9, b"-HHMM"), (9, b"+HH:MM"),
                        (9, b"Z"), (8, b"-HH"), (9, b"-HH")]:
        row(stamp_text(rng.randint(-2 ** 33, 2 ** 33), random_digits(rng, count),
                       random_zone(rng, form), form, rng.choice(SEPARATORS)))

    # quoted values count their kept bytes
    for text in [b"2024-01-15T10:30:00Z", b"2024-01-15 10:30:00.5+01:00", b"2024-01-15",
                 b"2024-12-31T23:59:59.999999999+01", b"2024-12-31T23:59:59.99999999+0100",
                 b"1969-12-31T23:59:59.9999999-01:00"]:
        row(text, quote(text))
    for raw in [b'"2024-01-15""T10:30:00"', b'"2024-01-15T10:30:00"x', b'2024-01-15T10"":30:00',
                b'"2024-01-15"T10:30:00', b'""', b'', b'"2024-01-15T10:30:00Z" ']:
        rows.append(b"%s,%s,%s\n" % (raw, raw, raw))
    for text in FORM_BAD:
        row(text, encode(text, rng, 0.2))
    data = b"".join(rows)
    case.add_file(3, data, even_chunks(len(data)))
    return case


EDGE_STAMPS = [b"2024-12-31T23:59:59.999999999+01", b"1969-12-31T23:59:59.123456789-05:30",
               b"2000-02-29", b'"2024-02-29 23:59:59.9995-00:30"', b"1970-01-01t00:00:00.5z"]


def timestamp_edges():
    case = Case("timestamp_edges", "a chunk edge at every byte of a 32-byte timestamp, a "
                "35-byte one, a date alone, a quoted value and a short one, with the chunk "
                "lengths modulo 4 varied, and timestamps spread over middle chunks of 1 and 5 "
                "bytes, which the tail rule makes LONG", seed=86)
    rng = case.rng
    case.slot(0, [column("decimal", 0), column("timestamp", 9), column("timestamp", 3)])
    data = bytearray()
    cuts = []
    for text in EDGE_STAMPS:
        for position in range(len(text) + 1):
            head = b"%0*d," % (1 + rng.randint(0, 3), position)
            second = position % 2
            cuts.append(len(data) + len(head) + second * (len(text) + 1) + position)
            data += head + text + b"," + text + rng.choice([b"\n", b"\r\n"])

    # timestamps over short middle chunks
    for middle in [1, 5]:
        for start in range(0, 30, 3):
            text = EDGE_STAMPS[0]
            head = b"%d," % start
            first = len(data) + len(head) + start
            cuts += [first, first + middle]
            data += head + text + b"," + text + b"\n"
    data = bytes(data)
    case.add_file(0, data, chunks_at(len(data), cuts))
    return case


SMOKE_STAMPS = [
    [b"1969-12-31T23:59:59.5", b"2024-02-29T23:59:59.9995Z", b"4892-10-07T21:52:48.54775807Z",
     b"1677-09-21T00:12:43.145224192Z"],
    [b"1969-12-31T23:59:58.5", b"1969-12-31T23:59:59.0005", b"4892-10-07T21:52:48.54775808Z",
     b"1677-09-21T00:12:43.145224191Z"],
    [b"2024-01-15T10:30:00-0530", b"2024-01-15t10:30:00.5z", b"2024-01-15 10:30:00.123+01",
     b"2262-04-11T23:47:16.854775807Z"],
    [b"1970-01-01T00:30:00+01:00", b"2025-01-01T00:30:00+0100", b"1969-12-31T23:30:00-00:30",
     b"2262-04-11T23:47:16.854775808Z"],
    [b"2024-12-31T23:00:00-01", b"1900-02-29T00:00:00", b"2000-02-29", b"2023-02-29"],
    [b"2024-01-15T24:00:00", b"2016-12-31T23:59:60Z", b"2024-01-15T10:30:00.1234567+01:00",
     b"2024-01-15T10:30:00.12345678+0100"],
    [b"2024-01-15T10:30:00.123456789-01:00", b"2024-01-15T10:30", b"2024-01-15Z",
     b"2024-01-15T10:30:00.1234567+0100"],
    [b'"2024-01-15T10:30:00Z"', b'"2024-01-15"', b"", b'""'],
    [b"2024-12-31T23:59:59.999999999+01", b'"2024-01-15T10:30:00"x', b"1",
     b"2024-01-15T10:30:00.999999999Z"],
    [b"2024-01-15T10:30:00.4", b"1969-12-31T23:59:59.0015", b"1970-01-01T00:00:00.123456785",
     b"2024-01-15T10:30:00.12345678-01:00"],
]

SMOKE_CUTS = [
    (b"2024-02-29T23:59:59.9995Z", 1), (b"1677-09-21T00:12:43.145224192Z", 20),
    (b"2000-02-29", 4), (b"2024-01-15T10:30:00.12345678+0100", 16),
    (b"2024-01-15T10:30:00.1234567+0100", 31), (b'"2024-01-15T10:30:00Z"', 1),
    (b"2024-12-31T23:59:59.999999999+01", 11),
]


def smoke_timestamps():
    case = Case("smoke_timestamps", "a few timestamps of each kind: ties, negative instants "
                "with fractions, zones across midnight, a year end and the epoch, the scale 9 "
                "limits, the scale 8 crossover, 29 February, 24:00:00, second 60, every "
                "separator and zone form, a date alone, 32 to 35 bytes, quoted values and "
                "chunk edges inside a timestamp", seed=87)
    case.slot(0, [column("timestamp", 0), column("timestamp", 3), column("timestamp", 8),
                  column("timestamp", 9)])
    data = b"".join(b",".join(fields) + b"\n" for fields in SMOKE_STAMPS)
    cuts = [data.index(text) + offset for text, offset in SMOKE_CUTS]
    case.add_file(0, data, chunks_at(len(data), cuts))
    return case


def timestamp_cases():
    return [smoke_timestamps(), timestamp_scales(), timestamp_limits(), timestamp_zones(),
            timestamp_calendar(), timestamp_forms(), timestamp_edges()]


CASES = [smoke_basic, smoke_edges, smoke_files, smoke_values, smoke_long, smoke_fifo_full, core_burst,
         quotes_case,
         edge_cases, decimal_ties, decimal_overflow, date_leap, malformed, last_record,
         rows_spanning, long_field, short_chunks, header_case, field_count, all_types,
         text_widths, dr_last_no_break, dr_short_last_chunk, dr_expansion, dr_stalled_head,
         file_cut, bare_cases, run_cases, timestamp_cases]


def all_cases():
    cases = []
    for make in CASES:
        made = make()
        cases.extend(made if isinstance(made, list) else [made])
    return cases


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the generated test cases.")
    parser.add_argument("--out", type=Path, default=ROOT, help="folder for the cases")
    arguments = parser.parse_args(argv)
    arguments.out.mkdir(parents=True, exist_ok=True)
    cases = all_cases()

    # drop generated cases that the list no longer holds
    names = {case.name for case in cases}
    for folder in sorted(arguments.out.iterdir()):
        marker = folder / "case.json"
        if folder.name not in names and marker.is_file() and GENERATOR in marker.read_text():
            shutil.rmtree(folder)

    for case in cases:
        case.write(arguments.out)
        size = sum(len(entry["bytes"]) for entry in case.files)
        chunks = sum(len(entry["chunks"]) for entry in case.files)
        print(f"{case.name:24s} {len(case.files):3d} files {chunks:4d} chunks {size:7d} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

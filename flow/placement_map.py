#!/usr/bin/env python3
# ============================================================================
# placement_map.py : placement picture and spread by unit
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

# ---------------------------------------------------------------- units
# First match wins. A cell belongs to the unit of its own name or, for
# cells named by the tools, of the first net it drives.
UNITS = [
    ("link_rx",   r"u_link_rx(_phy)?\.|u_framing_lost|u_rx_stop|u_rx_por|u_rx_tx_rx|u_crc_errors",  (220, 40, 40)),
    ("lane 0",    r"u_parse_lane\[0\]|g_lane\[0\]",                                                   (40, 110, 220)),
    ("lane 1",    r"u_parse_lane\[1\]|g_lane\[1\]",                                                   (60, 170, 230)),
    ("lane 2",    r"u_parse_lane\[2\]|g_lane\[2\]",                                                   (30, 80, 160)),
    ("lane 3",    r"u_parse_lane\[3\]|g_lane\[3\]",                                                   (100, 140, 250)),
    ("resolver",  r"u_resolver\.|u_desc_fifo|u_grant_fifo",                                          (150, 60, 200)),
    ("packer",    r"u_packer\.",                                                                      (40, 170, 70)),
    ("link_tx",   r"u_tx_fifo\.|u_link_tx(_phy)?\.|u_ack_|u_core_tx_|u_rx_tx_tx|u_tx_",              (240, 150, 20)),
    ("control",   r"u_qspi_slave\.|u_regbank\.|u_schema_store\.|u_core_ctrl|u_tx_ctrl|u_core_snapshot|u_status|u_event_values|u_reload_value|u_link_state|u_rx_status|u_.*_event|u_rx_reset_command",
                  (120, 120, 120)),
    ("crg",       r"u_crg\.",                                                                         (0, 0, 0)),
]
OTHER = ("other", (200, 200, 200))
SCALE = 6


def unit_of(name, driven):
    for text in [name] + driven:
        for unit, pattern, _ in UNITS:
            if re.match(pattern, text):
                return unit
    return OTHER[0]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="placement.tsv written by place_dump.py")
    parser.add_argument("--png", help="picture to write")
    args = parser.parse_args()

    try:
        lines = open(args.dump).read().splitlines()
    except OSError as error:
        sys.exit(f"placement_map: {error}")

    grid = None
    cells = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "grid" and len(fields) == 3:
            grid = (int(fields[1]), int(fields[2]))
        elif fields[0] == "cell" and len(fields) == 6:
            driven = fields[5].split() if fields[5] else []
            cells.append((fields[1], int(fields[2]), int(fields[3]), unit_of(fields[4], driven)))
        else:
            sys.exit(f"placement_map: {args.dump}:{number}: unparsed line")
    if grid is None or not cells:
        sys.exit(f"placement_map: {args.dump} has no grid line or no cells")

    # ------------------------------------------------------------ spread
    logic = [c for c in cells if c[0] in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")]
    print(f"{'unit':<10} {'cells':>7} {'x range':>9} {'y range':>9} {'centre':>9}")
    units = [u[0] for u in UNITS] + [OTHER[0]]
    for unit in units:
        own = [c for c in logic if c[3] == unit]
        if not own:
            continue
        xs = sorted(c[1] for c in own)
        ys = sorted(c[2] for c in own)
        low, high = len(own) // 20, len(own) - 1 - len(own) // 20
        print(f"{unit:<10} {len(own):>7} {xs[low]:>4}-{xs[high]:<4} {ys[low]:>4}-{ys[high]:<4} "
              f"{sum(xs) // len(xs):>4},{sum(ys) // len(ys):<4}")
    print("ranges hold 90% of each unit's cells (5% cut at each end)")

    # ------------------------------------------------------------ picture
    if args.png:
        colours = {u[0]: u[2] for u in UNITS}
        colours[OTHER[0]] = OTHER[1]
        width, height = grid[0] * SCALE, grid[1] * SCALE
        pixels = bytearray(b"\xff" * (width * height * 3))
        count = {}
        for kind, x, y, unit in logic:
            count[(x, y, unit)] = count.get((x, y, unit), 0) + 1
        best = {}
        for (x, y, unit), n in count.items():
            if n > best.get((x, y), ("", 0))[1]:
                best[(x, y)] = (unit, n)
        for (x, y), (unit, _) in best.items():
            colour = bytes(colours[unit])
            for dy in range(1, SCALE - 1):
                row = ((y * SCALE + dy) * width + x * SCALE + 1) * 3
                pixels[row:row + (SCALE - 2) * 3] = colour * (SCALE - 2)
        write_png(args.png, width, height, pixels)
        legend = ", ".join(f"{u[0]} {u[2]}" for u in UNITS)
        print(f"wrote {args.png} ({width}x{height}); colours RGB: {legend}, other {OTHER[1]}")


if __name__ == "__main__":
    main()

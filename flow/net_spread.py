#!/usr/bin/env python3
# ============================================================================
# net_spread.py : nets ranked by the sum of their driver-to-sink distances
# ============================================================================
#
# Reads the file that flow/net_dump.py writes inside nextpnr and prints the
# nets whose sinks lie farthest from their driver in total (Manhattan
# tiles), with their share of the sum over all nets. Global clock nets
# ($glbnet$...) are left out, because they use no general routing.

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="file written by flow/net_dump.py")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()
    rows, total = [], 0
    with open(args.dump) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                print(f"net_spread: {args.dump}:{number}: not three fields", file=sys.stderr)
                return 1
            name, _, points = fields
            xy = [tuple(map(int, p.split(","))) for p in points.split()]
            if name.startswith("$glbnet$") or len(xy) < 2:
                continue
            (dx, dy), sinks = xy[0], xy[1:]
            distance = sum(abs(x - dx) + abs(y - dy) for x, y in sinks)
            total += distance
            rows.append((distance, len(sinks), name))
    if not rows:
        print(f"net_spread: {args.dump}: no nets", file=sys.stderr)
        return 1
    rows.sort(reverse=True)
    print(f"{'distance':>9}  {'share':>6}  {'sinks':>6}  net")
    for distance, sinks, name in rows[:args.top]:
        print(f"{distance:9d}  {100 * distance / total:5.1f}%  {sinks:6d}  {name[:100]}")
    print(f"{total:9d}  100.0%  {len(rows):6d}  all nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# coverage.py : line coverage of the RTL from Verilator coverage data
# ============================================================================

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path


class Failure(Exception):
    pass


def merge(data_files, info_path):
    if not data_files:
        raise Failure("no coverage data files")
    missing = [str(p) for p in data_files if not Path(p).is_file()]
    if missing:
        raise Failure(f"missing coverage data: {' '.join(missing)}")
    command = ["verilator_coverage", "--write-info", str(info_path), *map(str, data_files)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not Path(info_path).is_file():
        raise Failure(f"verilator_coverage failed: {(result.stderr.strip().splitlines() or ['?'])[-1]}")


def read_info(info_path):
    """Lines of every source file: {path: {line: hits}}."""
    lines = defaultdict(dict)
    current = None
    for number, text in enumerate(Path(info_path).read_text().splitlines(), 1):
        if text.startswith("SF:"):
            current = text[3:].strip()
        elif text.startswith("DA:"):
            match = re.fullmatch(r"DA:(\d+),(\d+)(?:,\S+)?", text.strip())
            if not match or current is None:
                raise Failure(f"{info_path}:{number}: cannot parse '{text}'")
            line, hits = int(match[1]), int(match[2])
            lines[current][line] = lines[current].get(line, 0) + hits
        elif text == "end_of_record":
            current = None
        elif text and not re.match(r"(TN|FN|FNDA|FNF|FNH|LF|LH|BRDA|BRF|BRH):", text):
            raise Failure(f"{info_path}:{number}: unknown record '{text}'")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Report line coverage per RTL file.")
    parser.add_argument("data", nargs="*", help="Verilator coverage .dat files")
    parser.add_argument("--root", default=str(Path(__file__).resolve().parent.parent))
    parser.add_argument("--info", required=True, help="merged lcov file to write")
    parser.add_argument("--minimum", type=float, default=90.0, help="percent of RTL lines that must be hit")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    try:
        merge(args.data, args.info)
        lines = read_info(args.info)
    except (OSError, Failure) as error:
        print(f"coverage: cannot report: {error}")
        return 1

    per_file = {}
    for path, hits in lines.items():
        try:
            relative = Path(path).resolve().relative_to(root)
        except ValueError:
            continue
        if relative.parts[0] != "rtl":
            continue
        per_file[str(relative)] = (sum(1 for h in hits.values() if h > 0), len(hits))

    sources = sorted(str(p.relative_to(root)) for p in (root / "rtl").rglob("*.sv"))
    print(f"{'File':<36}{'Hit':>7}{'Lines':>7}{'Cover':>8}")
    for source in sources:
        if source in per_file:
            hit, total = per_file[source]
            print(f"{source:<36}{hit:>7}{total:>7}{100.0 * hit / total:>7.1f}%")
        else:
            print(f"{source:<36}{'-':>7}{'-':>7}{'none':>8}")
    hit = sum(h for h, _ in per_file.values())
    total = sum(t for _, t in per_file.values())
    if total == 0:
        print("coverage: no RTL line in the coverage data")
        return 1
    share = 100.0 * hit / total
    print(f"{'total':<36}{hit:>7}{total:>7}{share:>7.1f}%")
    verdict = "met" if share >= args.minimum else "MISSED"
    print(f"coverage: {share:.1f}% of {total} RTL lines from {len(args.data)} runs, "
          f"{args.minimum:.0f}% required, {verdict}")
    return 0 if share >= args.minimum else 1


if __name__ == "__main__":
    sys.exit(main())

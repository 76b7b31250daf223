#!/usr/bin/env python3
# ============================================================================
# draw.py : draw new planted-fault rows for the mutant table
# ============================================================================

import argparse
import importlib.util
import json
import random
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE))

import operators  # noqa: E402
from run import Row, append_rows, read_table  # noqa: E402

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

PINPLAN_CHECK = "python3 flow/pinplan.py constraints/csv_top.lpf"
PACK_CHECK = "make pack-check"
SMOKE_CHECK = "python3 tb/run.py --only smoke_basic"


# ---------------------------------------------------------------- design files
def design_files(scope):
    files = []
    if scope in ("rtl", "any"):
        files += [p for p in sorted((ROOT / "rtl").rglob("*.sv"))
                  if p.relative_to(ROOT).parts[1] not in ("common", "pkg")]
    if scope in ("flow", "any"):
        files += [ROOT / "constraints" / "csv_top.lpf"]
        files += sorted((ROOT / "flow").glob("*.tcl"))
        files += [ROOT / "flow" / "fpga.mk"]
    missing = [str(p.relative_to(ROOT)) for p in files if not p.is_file()]
    if missing:
        raise SystemExit(f"draw: missing design file {missing[0]}")
    return [str(p.relative_to(ROOT)) for p in files]


def code_lines(path, lines):
    """Indices of lines outside SystemVerilog block comments."""
    if not path.endswith(".sv"):
        return range(len(lines))
    kept = []
    in_block = False
    for index, line in enumerate(lines):
        if in_block:
            if "*/" in line:
                in_block = False
            continue
        if line.lstrip().startswith("/*"):
            in_block = "*/" not in line
            continue
        kept.append(index)
    return kept


# ---------------------------------------------------------------- checks
def unit_benches():
    runner = ROOT / "tests" / "unit" / "run.py"
    if not runner.is_file():
        return []
    spec = importlib.util.spec_from_file_location("unit_run", runner)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return [(bench.name, list(bench.rtl)) for bench in module.BENCHES]


def check_for(path, benches):
    """The check that runs the unit of path, or the device smoke run."""
    if path.startswith("constraints/"):
        return PINPLAN_CHECK
    if path.startswith("flow/"):
        return PACK_CHECK
    owners = [(len(rtl), name) for name, rtl in benches if path in rtl]
    if owners:
        return f"python3 tests/unit/run.py --only {min(owners)[1]}"
    return SMOKE_CHECK


# ---------------------------------------------------------------- draw
def main():
    parser = argparse.ArgumentParser(description="Append newly drawn rows to the mutant table.")
    parser.add_argument("--add", type=int, required=True, metavar="N", help="rows to draw")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--scope", choices=["rtl", "flow", "any"], default="any",
                        help="rtl: design SystemVerilog; flow: constraints and flow files")
    parser.add_argument("--table", default=str(HERE / "mutants.tsv"))
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    arguments = parser.parse_args()

    table_path = Path(arguments.table)
    rows, problems = read_table(table_path) if table_path.exists() else ([], [])
    if problems:
        raise SystemExit(f"draw: {table_path} has unparsed lines, first: {problems[0]}")
    taken = {(row.file, row.original) for row in rows}

    context = {}
    if arguments.scope in ("flow", "any"):
        iodb = json.loads(Path(arguments.iodb).read_text())
        context["balls"] = set(iodb["packages"][PACKAGE])

    # every line that occurs once in its file and takes at least one operator
    candidates = []
    for path in design_files(arguments.scope):
        lines = (ROOT / path).read_text().split("\n")
        for index in code_lines(path, lines):
            line = lines[index]
            if lines.count(line) != 1 or (path, line) in taken:
                continue
            found = operators.applicable(path, lines, index, context)
            if found:
                candidates.append((path, index, found))
    if len(candidates) < arguments.add:
        raise SystemExit(f"draw: only {len(candidates)} candidate lines for {arguments.add} rows")

    rng = random.Random(arguments.seed)
    benches = unit_benches()
    # ids of rows that left the table stay in its comments and are never reused
    text = table_path.read_text() if table_path.exists() else ""
    number = max((int(found) for found in re.findall(r"\bM(\d{3,})\b", text)), default=0)
    new_rows = []
    for path, index, found in rng.sample(candidates, arguments.add):
        name = rng.choice(sorted(found, key=lambda n: [o.name for o in operators.OPERATORS].index(n)))
        replacement = rng.choice(found[name])
        number += 1
        line = (ROOT / path).read_text().split("\n")[index]
        new_rows.append(Row(f"M{number:03d}", path, line, replacement, name,
                                  check_for(path, benches), ""))

    append_rows(table_path, new_rows,
                 f"draw.py --add {arguments.add} --seed {arguments.seed} --scope {arguments.scope}")
    for row in new_rows:
        print(f"{row.id}  {row.file}  {row.operator}")
        print(f"      - {row.original.strip()}")
        print(f"      + {row.replacement.strip()}")
        print(f"      check: {row.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

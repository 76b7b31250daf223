#!/usr/bin/env python3
# ============================================================================
# unit_table.py : resources per unit from the hierarchical netlist
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

# LUT sites per cell, as nextpnr counts them before packing. A TRELLIS_DPR16X4
# takes two slices in RAM mode (4 LUTs) and half of the write slice (2 LUTs).
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
COUNTED = {"LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"}
UNCOUNTED = {"DELAYF", "IDDRX2F", "ODDRX2F", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "$_TBUF_"}

# Units by instance of csv_top. Casters are taken out of their lanes by type.
UNITS = [
    ("link receiver", ["u_link_rx", "u_link_rx_phy"]),
    ("parse lane 0", ["g_lane[0].u_parse_lane"]),
    ("parse lane 1", ["g_lane[1].u_parse_lane"]),
    ("parse lane 2", ["g_lane[2].u_parse_lane"]),
    ("parse lane 3", ["g_lane[3].u_parse_lane"]),
    ("decimal casters", []),
    ("date casters", []),
    ("timestamp casters", []),
    ("resolver", ["u_resolver"]),
    ("packer", ["u_packer"]),
    ("transmitter", ["u_tx_fifo", "u_link_tx", "u_link_tx_phy"]),
    ("register bank", ["u_regbank", "u_schema_store", "u_qspi_slave"]),
    ("crg", ["u_crg"]),
    ("rest", []),
]
CASTERS = {"decimal_cast": "decimal casters", "date_cast": "date casters", "timestamp_cast": "timestamp casters"}
LANE_PARTS = [("fetch", "u_fetch"), ("tokenizer", "u_tokenizer"), ("compaction", "u_compact"), ("queue", "u_queue")]

COLUMNS = ["instances", "luts", "lutram", "ffs", "rams", "multipliers"]
HEADER = "unit\t" + "\t".join(COLUMNS)

# Growth over the baseline is limited in LUTs, slice footprint, block RAMs
# and multipliers. A slice holds two LUTs and two flip-flops, so a unit
# with more flip-flops than LUTs grows in slices with its flip-flops. A
# budgeted unit keeps its budget in LUTs, block RAMs and multipliers.
COMPARED = ["luts", "ffs", "footprint", "rams", "multipliers"]
CHECKED = ["luts", "footprint", "rams", "multipliers"]
BUDGETED = ["luts", "rams", "multipliers"]
GROWTH = 1.10


def footprint(values):
    return max(values["luts"], values["ffs"])


class TableError(Exception):
    pass


# ---------------------------------------------------------------- netlist
def base_type(name):
    """Module type without the instance suffix that read_slang appends."""
    return name.lstrip("\\").split("$", 1)[0]


def load(path):
    try:
        modules = json.loads(Path(path).read_text())["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise TableError(f"cannot read netlist {path}: {error}")
    tops = [name for name, body in modules.items() if int(str(body.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        raise TableError(f"expected one top module, found {tops or 'none'}")
    return modules, tops[0]


def instances(modules, top):
    """Yields (path, module) for every module instance under top."""
    stack = [((), top)]
    while stack:
        path, name = stack.pop()
        yield path, name
        for cell, body in modules[name].get("cells", {}).items():
            kind = body["type"]
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                stack.append((path + (cell,), kind))


def local_counts(modules, name):
    counts = Counter()
    for cell, body in modules[name].get("cells", {}).items():
        kind = body["type"]
        if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
            continue
        if kind not in COUNTED and kind not in UNCOUNTED:
            raise TableError(f"cell {cell} in {name} has type {kind}, which the table does not count")
        counts[kind] += 1
    return counts


def resources(counts):
    return {
        "luts": sum(LUT_WEIGHT.get(kind, 0) * number for kind, number in counts.items()),
        "lutram": counts["TRELLIS_DPR16X4"],
        "ffs": counts["TRELLIS_FF"],
        "rams": counts["DP16KD"],
        "multipliers": counts["MULT18X18D"],
    }


# ---------------------------------------------------------------- units
def unit_of(path, types):
    for depth in range(len(path), 0, -1):
        if base_type(types[path[:depth]]) in CASTERS:
            return CASTERS[base_type(types[path[:depth]])], path[:depth]
    if not path:
        return "rest", None
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if path[0] == prefix:
                return unit, path[:1]
    return "rest", path[:1]


def tabulate(modules, top):
    types = {path: name for path, name in instances(modules, top)}
    units = {unit: Counter() for unit, _ in UNITS}
    roots = {unit: set() for unit, _ in UNITS}
    parts = {part: Counter() for part, _ in LANE_PARTS + [("lane top", None)]}
    part_roots = {part: set() for part in parts}
    for path, name in types.items():
        counts = local_counts(modules, name)
        unit, root = unit_of(path, types)
        units[unit] += counts
        if root is not None:
            roots[unit].add(root)
        if unit.startswith("parse lane"):
            part = next((p for p, instance in LANE_PARTS if len(path) > 1 and path[1] == instance), "lane top")
            parts[part] += counts
            part_roots[part].add(path[:2] if part != "lane top" else path[:1])

    present = {path[0] for path in types if path}
    missing = [prefix for _, prefixes in UNITS for prefix in prefixes if prefix not in present]
    missing += [unit for unit in CASTERS.values() if not roots[unit]]
    missing += [part for part, root in part_roots.items() if len(root) != 4]
    if missing:
        raise TableError(f"units missing from the netlist: {' '.join(missing)}")

    rows = []
    for unit, _ in UNITS:
        rows.append((unit, {"instances": len(roots[unit]) if unit != "rest" else len(roots[unit]) + 1, **resources(units[unit])}))
    total = resources(sum(units.values(), Counter()))
    rows.append(("total", {"instances": sum(r["instances"] for _, r in rows), **total}))
    part_rows = [(f"lanes: {part}", {"instances": len(part_roots[part]), **resources(parts[part])}) for part in parts]
    return rows, part_rows


# ---------------------------------------------------------------- stat cross-check
STAT_SKIPPED = re.compile(r"^\s*$|^=== design hierarchy ===$|^\s*[+|]|^\s*\d+\s+\S+\$\S+$|"
                          r"^\s*[-\d]+\s+(wires|wire bits|public wires|public wire bits|ports|port bits|"
                          r"memories|memory bits|processes|cells|submodules)$")
STAT_CELL = re.compile(r"^\s*(\d+)\s+(\S+)$")


def stat_totals(path, top):
    """Cell totals in the design hierarchy section of yosys stat -top."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    start = next((i for i, line in enumerate(lines) if line.strip() == "=== design hierarchy ==="), None)
    if start is None:
        raise TableError(f"{path}: no design hierarchy section")
    totals = Counter()
    for line in lines[start:]:
        line = line.rstrip()
        match = STAT_CELL.match(line)
        if STAT_SKIPPED.match(line) or match and match.group(2) == top.lstrip("\\"):
            continue
        if match and (match.group(2) in COUNTED or match.group(2) in UNCOUNTED):
            totals[match.group(2)] = int(match.group(1))
            continue
        raise TableError(f"{path}: unparsed line '{line.strip()}'")
    return totals


# ---------------------------------------------------------------- output
def show(rows, title):
    print(f"{title:<26}" + "".join(f"{column:>13}" for column in COLUMNS))
    for unit, values in rows:
        print(f"{unit:<26}" + "".join(f"{values[column]:>13,}" for column in COLUMNS))


def write_tsv(path, rows):
    text = HEADER + "\n" + "".join(unit + "\t" + "\t".join(str(values[c]) for c in COLUMNS) + "\n" for unit, values in rows)
    Path(path).write_text(text)


def read_tsv(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TableError(f"cannot read baseline {path}: {error}")
    if not lines or lines[0] != HEADER:
        raise TableError(f"{path}: first line is not the header '{HEADER}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) + 1 or not all(f.isdigit() for f in fields[1:]):
            raise TableError(f"{path}:{number}: unparsed line '{line}'")
        rows[fields[0]] = dict(zip(COLUMNS, map(int, fields[1:])))
    return rows


def check_budget(rows, budget):
    """Returns the budgeted units over their budget, on any grade."""
    over = []
    current = dict(rows)
    unknown = sorted(set(budget) - set(current))
    if unknown:
        raise TableError(f"budgeted units missing from the table: {' '.join(unknown)}")
    for unit in budget:
        for column in BUDGETED:
            if current[unit][column] > budget[unit][column]:
                over.append(f"{unit} {column} {current[unit][column]:,} of {budget[unit][column]:,}")
    return over


def compare(rows, baseline, budget):
    """Prints baseline, current and ratio per unit. Returns the units over 110%.
    A new unit is compared with its budget instead, and a unit with neither fails."""
    over = []
    current = dict(rows)
    lost = sorted(set(baseline) - set(current))
    if lost:
        raise TableError(f"baseline units missing from the table: {' '.join(lost)}")
    unlimited = sorted(set(current) - set(baseline) - set(budget))
    if unlimited:
        raise TableError(f"units with neither a baseline nor a budget: {' '.join(unlimited)}")

    def value(values, column):
        return footprint(values) if column == "footprint" else values[column]

    print(f"{'':<26}" + "".join(f"{column:>24}" for column in COMPARED))
    print(f"{'unit':<26}" + f"{'baseline     now  ratio':>24}" * len(COMPARED))
    for unit, values in rows:
        cells = []
        for column in COMPARED:
            new = value(values, column)
            if unit not in baseline:
                if column in BUDGETED:
                    limit = budget[unit][column]
                    cells.append(f"{limit:>8,} {new:>8,} {new / limit if limit else 0:>5.0%} ")
                else:
                    cells.append(f"{'budget':>8} {new:>8,} {'':>6}")
                continue
            old = value(baseline[unit], column)
            ratio = new / old if old else (1.0 if new == 0 else float("inf"))
            flag = "*" if column in CHECKED and ratio > GROWTH else " "
            cells.append(f"{old:>8,} {new:>8,} {ratio:>5.0%}{flag}")
            if flag == "*" and unit != "total":
                over.append(f"{unit} {column}")
        print(f"{unit:<26}" + "".join(f"{cell:>24}" for cell in cells))
    return over


# ---------------------------------------------------------------- self-test
def self_test():
    """Each made-up table must be judged as stated, or the test fails."""
    def row(luts, multipliers=0, ffs=0):
        return {"instances": 1, "luts": luts, "lutram": 0, "ffs": ffs, "rams": 0, "multipliers": multipliers}

    baseline = {"lane": row(100), "register": row(100, ffs=130), "total": row(200, ffs=130)}
    budget = {"caster": row(50, 4)}
    cases = [
        ("within both", [("lane", row(110)), ("register", row(100, ffs=130)), ("caster", row(50, 4)),
                         ("total", row(260, 4, 130))], "pass"),
        ("lane over 110%", [("lane", row(111)), ("register", row(100, ffs=130)), ("caster", row(50)),
                            ("total", row(261, 0, 130))], "over"),
        ("flip-flops over 110% below the LUTs", [("lane", row(108, ffs=95)), ("register", row(100, ffs=130)),
                                                 ("caster", row(50)), ("total", row(258, 0, 225))], "pass"),
        ("footprint over 110% with the LUTs within", [("lane", row(105, ffs=115)), ("register", row(100, ffs=130)),
                                                      ("caster", row(50)), ("total", row(255, 0, 245))], "over"),
        ("flip-flop unit over 110% in footprint", [("lane", row(100)), ("register", row(100, ffs=144)),
                                                   ("caster", row(50)), ("total", row(250, 0, 144))], "over"),
        ("caster over budget", [("lane", row(100)), ("register", row(100, ffs=130)), ("caster", row(51)),
                                ("total", row(251, 0, 130))], "over"),
        ("caster over its multipliers", [("lane", row(100)), ("register", row(100, ffs=130)),
                                         ("caster", row(50, 5)), ("total", row(250, 5, 130))], "over"),
        ("caster flip-flops without a budget", [("lane", row(100)), ("register", row(100, ffs=130)),
                                                ("caster", row(50, 4, 900)), ("total", row(250, 4, 1030))], "pass"),
        ("unit without baseline or budget", [("lane", row(100)), ("register", row(100, ffs=130)), ("caster", row(50)),
                                             ("other", row(1)), ("total", row(251, 0, 130))], "error"),
        ("baseline unit lost", [("register", row(100, ffs=130)), ("caster", row(50)),
                                ("total", row(150, 0, 130))], "error"),
    ]
    failed = 0
    for name, rows, expected in cases:
        try:
            with open("/dev/null", "w") as sink:
                stdout, sys.stdout = sys.stdout, sink
                try:
                    over = compare(rows, baseline, budget) + check_budget(rows, budget)
                finally:
                    sys.stdout = stdout
            outcome = "over" if over else "pass"
        except TableError:
            outcome = "error"
        mark = "ok" if outcome == expected else "FAIL"
        failed += outcome != expected
        print(f"unit table self-test: {name}: {outcome} ({mark})")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="resources per unit of csv_top")
    parser.add_argument("netlist", nargs="?", help="JSON netlist of the hierarchical synthesis")
    parser.add_argument("--stat", help="yosys stat -top report to check the totals against")
    parser.add_argument("--tsv", help="write the unit table here")
    parser.add_argument("--compare", metavar="BASELINE.tsv",
                        help="fail when a unit grows past 110%% of the baseline in LUTs, footprint, RAMs or multipliers")
    parser.add_argument("--budget", metavar="BUDGET.tsv", help="fail when a new unit exceeds its budget")
    parser.add_argument("--self-test", action="store_true", help="check the comparison on made-up tables")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    if not options.netlist:
        parser.error("a netlist is needed")

    try:
        modules, top = load(options.netlist)
        rows, part_rows = tabulate(modules, top)
        if options.stat:
            totals = stat_totals(options.stat, top)
            expected = resources(totals)
            found = dict(rows)["total"]
            differ = [c for c in expected if expected[c] != found[c]]
            if differ:
                raise TableError(f"totals differ from {options.stat} in {' '.join(differ)}")
        show(rows, "unit")
        print()
        show(part_rows, "lane part (4 lanes)")
        if options.tsv:
            write_tsv(options.tsv, rows)
        budget = read_tsv(options.budget) if options.budget else {}
        if options.compare:
            print()
            over = compare(rows, read_tsv(options.compare), budget)
            if over:
                print(f"ERROR: over 110% of the baseline: {', '.join(over)}")
                return 1
            print("every unit within 110% of the baseline in LUTs, footprint, RAMs and multipliers")
        if budget:
            over = check_budget(rows, budget)
            if over:
                print(f"ERROR: over budget: {', '.join(over)}")
                return 1
            print(f"within budget in LUTs, RAMs and multipliers: {', '.join(budget)}")
    except TableError as error:
        print(f"ERROR: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

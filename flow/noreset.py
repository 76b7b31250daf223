#!/usr/bin/env python3
# ============================================================================
# noreset.py : registers and memories of the RTL without reset
# ============================================================================

import argparse
import collections
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SECTION = "Registers without reset"
NAME = re.compile(r"``([A-Za-z_][A-Za-z0-9_]*)``")


def rtl_files():
    rtl = sorted((ROOT / "rtl").glob("*/*.sv"))
    packages = [ROOT / "rtl" / "pkg" / "csv_pkg.sv"]
    packages += [p for p in rtl if p.name.endswith("_pkg.sv") and p not in packages]
    return packages + [p for p in rtl if p not in packages]


def elaborate(out):
    """Runs yosys up to proc, so that every register is still a $dff or $aldff of its own process."""
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    library = Path(share) / "ecp5" / "cells_sim.v"
    blackboxes = Path(share) / "ecp5" / "cells_bb.v"
    files = " ".join(str(p.relative_to(ROOT)) for p in rtl_files())
    netlist = out / "proc.json"
    script = (f"read_slang -v {library} -I {library.parent} --allow-lib-module-redef {blackboxes} {files} "
              f"--top csv_top; hierarchy -top csv_top; proc; opt_clean; write_json {netlist}")
    with open(out / "yosys.log", "w") as log:
        result = subprocess.run(["yosys", "-p", script], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.exists():
        raise RuntimeError(f"yosys failed, see {out / 'yosys.log'}")
    return json.loads(netlist.read_text())


def unit_of(source):
    return Path(source.split(":", 1)[0]).stem


def line_of(source):
    match = re.match(r"^(.*?):(\d+)", source)
    return f"{Path(match.group(1)).name}:{match.group(2)}" if match else source


def collect(design):
    """Returns {(unit, name): [kind, bits, instances, sources]} for every register and memory without reset."""
    module = design["modules"]["csv_top"]
    nets = module["netnames"]
    found = collections.OrderedDict()
    counts = collections.Counter()
    for cell, body in sorted(module["cells"].items()):
        counts[body["type"]] += 1
        source = body["attributes"].get("src", "")
        if body["type"] == "DP16KD":
            instance, _, name = cell.rpartition(".")
            entry = found.setdefault((unit_of(source), name), ["memory", 0, set(), set()])
            entry[1] += 18 * 1024
            entry[2].add(instance)
            entry[3].add(line_of(source))
        if body["type"] != "$dff":
            continue
        # the driven name runs on into struct fields, so the variable is its
        # shortest prefix that is a net
        parts = cell.split("$driver$", 1)[-1].split(".")
        prefixes = [".".join(parts[:k - 1] + [parts[k - 1].split("[", 1)[0]]) for k in range(1, len(parts) + 1)]
        depth = next((k for k in range(1, len(parts) + 1) if prefixes[k - 1] in nets), len(parts))
        instance, name = ".".join(parts[:depth - 1]), parts[depth - 1].split("[", 1)[0]
        net = nets.get(prefixes[depth - 1], {})
        kind = "power-up value" if "init" in net.get("attributes", {}) else "none"
        entry = found.setdefault((unit_of(source), name), [kind, 0, set(), set()])
        if kind == "none":
            entry[0] = "none"
        entry[1] += len(body["connections"]["Q"])
        entry[2].add(instance)
        entry[3].add(line_of(source))
    for memory, body in sorted(module.get("memories", {}).items()):
        source = body["attributes"].get("src", "")
        instance, _, name = memory.rpartition(".")
        entry = found.setdefault((unit_of(source), name), ["memory", 0, set(), set()])
        entry[1] += body["width"] * body["size"]
        entry[2].add(instance)
        entry[3].add(line_of(source))
    return found, counts


def listed_names(specification):
    """Register names of the table in the specification's section on registers without reset, by unit.

    The table is a simple table whose first column names the unit and whose
    second column names the registers. A row with an empty first column
    continues the unit above it.
    """
    lines = specification.read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if line.strip() == f".. table:: {SECTION}"), None)
    if start is None:
        return None
    borders = [i for i in range(start + 2, len(lines)) if re.match(r"^\s+=+(\s+=+)+\s*$", lines[i])]
    if len(borders) < 3:
        return None
    spans = [m.span() for m in re.finditer(r"=+", lines[borders[0]])]
    table, unit = {}, None
    for line in lines[borders[1] + 1:borders[2]]:
        first = line[spans[0][0]:spans[1][0]].strip()
        second = line[spans[1][0]:spans[2][0]] if len(spans) > 2 else line[spans[1][0]:]
        if first:
            unit = first.strip("`")
        if unit:
            table.setdefault(unit, set()).update(NAME.findall(second))
    return table


def main():
    parser = argparse.ArgumentParser(description="List and check the registers without reset")
    parser.add_argument("--out", default=str(ROOT / "build" / "noreset"))
    parser.add_argument("--spec", default=str(ROOT / "doc" / "specification.rst"))
    options = parser.parse_args()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        found, counts = collect(elaborate(out))
    except (RuntimeError, OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"noreset: {error}")
        return 1

    # ---------------------------------------------------------------- list
    lines = ["Generated by flow/noreset.py from the yosys netlist after proc. Do not edit.",
             f"{counts['$aldff']} register cells with an asynchronous reset, {counts['$dff']} without.",
             "",
             f"{'unit':<16} {'register':<22} {'kind':<15} {'bits':>7} {'copies':>6}  source"]
    for (unit, name), (kind, bits, instances, sources) in sorted(found.items()):
        lines.append(f"{unit:<16} {name:<22} {kind:<15} {bits:>7} {len(instances):>6}  {' '.join(sorted(sources))}")
    (out / "registers.txt").write_text("\n".join(lines) + "\n")

    # ---------------------------------------------------------------- check against the specification
    table = listed_names(Path(options.spec))
    if table is None:
        print(f"noreset: no section '{SECTION}' in {options.spec}")
        return 1
    missing = sorted(f"{unit}.{name} ({found[(unit, name)][0]})" for unit, name in found
                     if name not in table.get(unit, set()))
    stale = sorted(f"{unit}.{name}" for unit, names in table.items() for name in names
                   if (unit, name) not in found)
    for item in missing:
        print(f"not in the specification: {item}")
    for item in stale:
        print(f"listed but not found without reset: {item}")
    kinds = collections.Counter(entry[0] for entry in found.values())
    print(f"noreset: {len(found)} registers and memories without reset ({kinds['none']} without a value, "
          f"{kinds['power-up value']} with a power-up value, {kinds['memory']} memories), "
          f"{len(missing)} not listed, {len(stale)} stale, list in {out / 'registers.txt'}")
    return 1 if missing or stale else 0


if __name__ == "__main__":
    sys.exit(main())

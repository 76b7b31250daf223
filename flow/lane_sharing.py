#!/usr/bin/env python3
# ============================================================================
# lane_sharing.py : registers that reach more than one parse lane
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

LANE = re.compile(r"^g_lane\[(\d+)\]\.")
LANE_ATTRIBUTE = "lane_index"
MEMORIES = {"DP16KD", "TRELLIS_DPR16X4"}
MADE_UP = re.compile(r"_(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|PFUMX|L6MUX21)_")
RTL_SOURCE = re.compile(r"(?:^|/)(rtl/[\w/]+\.sv):")

# Modules instantiated only inside a parse lane
LANE_SOURCES = {
    "rtl/core/parse_lane.sv", "rtl/core/lane_fetch.sv", "rtl/core/lane_tokenizer.sv",
    "rtl/core/lane_compact.sv", "rtl/core/lane_queue.sv", "rtl/core/decimal_cast.sv",
    "rtl/core/date_cast.sv", "rtl/core/timestamp_cast.sv",
}

# Cell types by role. Logic cells are followed to the registers and memories
# that they feed. Every other known cell is an endpoint.
LOGIC = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
REGISTERS = {"TRELLIS_FF", "DP16KD", "IDDRX2F"}
ENDPOINTS = {"TRELLIS_DPR16X4", "MULT18X18D", "ALU54B", "DCCA", "DELAYF", "ODDRX2F", "EHXPLLL", "CLKDIVF",
             "ECLKSYNCB", "ECLKBRIDGECS", "$_TBUF_", "TRELLIS_IO", "IB", "OB", "BB"}
GENERIC_REGISTER = re.compile(r"^\$_(S?DFF|DFFE|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH)|^\$(a|s|)dffe?$|^\$dffsre?$")
MULT_REGISTERS = ("REG_OUTPUT_CLK", "REG_PIPELINE_CLK")

BROADCAST_HEADER = ["source", "register", "reason"]


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- netlist
def load(path):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    modules = design.get("modules")
    if not isinstance(modules, dict):
        raise CheckError(f"{path}: no modules section")
    tops = [name for name, body in modules.items() if int(str(body.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module, found {tops or 'none'}")
    cells = modules[tops[0]].get("cells")
    nets = modules[tops[0]].get("netnames")
    if not cells or not nets:
        raise CheckError(f"{path}: top module {tops[0]} has no cells or no netnames section")
    for name, cell in cells.items():
        for key in ("type", "connections", "port_directions"):
            if key not in cell:
                raise CheckError(f"{path}: cell {name} has no {key}")

    # lanes of the RTL signals on each bit, without the names that synthesis
    # made up from cell types and ports
    signal_lanes = defaultdict(set)
    for name, net in nets.items():
        match = LANE.match(name)
        if match and not net.get("hide_name") and not MADE_UP.search(name):
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    signal_lanes[bit].add(int(match.group(1)))
    return cells, signal_lanes


def source_file(cell):
    match = RTL_SOURCE.search(str(cell.get("attributes", {}).get("src", "")))
    return match.group(1) if match else None


def is_register(cell):
    kind = cell["type"]
    if kind in REGISTERS or GENERIC_REGISTER.match(kind):
        return True
    if kind == "MULT18X18D":
        return any(str(cell.get("parameters", {}).get(p, "NONE")).upper() != "NONE" for p in MULT_REGISTERS)
    return False


def lanes_of(name, cell, signal_lanes):
    """Lanes of an endpoint cell, empty outside the lanes, None for a lane
    register whose lane is not known."""
    if LANE_ATTRIBUTE in cell.get("attributes", {}):
        return frozenset({int(str(cell["attributes"][LANE_ATTRIBUTE]), 2)})

    # Synthesis names a cell after a neighbouring net, which can lie in
    # another unit, so the source file of a register decides before its name.
    match = LANE.match(name)
    source = source_file(cell)
    if source is not None and source not in LANE_SOURCES:
        return frozenset()
    if source is None or cell["type"] in MEMORIES:
        return frozenset({int(match.group(1))}) if match else frozenset()

    driven = set()
    for port, bits in cell["connections"].items():
        if cell["port_directions"][port] == "output":
            for bit in bits:
                if isinstance(bit, int):
                    driven |= signal_lanes[bit]
    if driven:
        return frozenset(driven)
    return frozenset({int(match.group(1))}) if match else None


# ---------------------------------------------------------------- reach
def shared_registers(cells, signal_lanes):
    """Yields (name, source, lanes) for every register whose own lane and the
    lanes of the registers and memories that its output reaches through
    logic cells number two or more. A lane register of unknown lane is taken
    to lie in the lanes that it reaches, and lanes () when it reaches none."""
    readers = defaultdict(list)
    for name, cell in cells.items():
        kind = cell["type"]
        if name.startswith("$"):
            raise CheckError(f"cell {name} ({kind}) has no hierarchical name and cannot be attributed")
        if kind not in LOGIC and kind not in ENDPOINTS and not is_register(cell) and kind not in REGISTERS:
            raise CheckError(f"cell {name} has type {kind}, which the check does not know")
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) not in ("input", "output", "inout"):
                raise CheckError(f"cell {name} port {port} has no direction")
            if cell["port_directions"][port] != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append(name)

    lanes = {name: lanes_of(name, cell, signal_lanes) for name, cell in cells.items() if cell["type"] not in LOGIC}
    unknown = [name for name, found in lanes.items() if found is None and not is_register(cells[name])]
    if unknown:
        raise CheckError(f"cell {unknown[0]} of {source_file(cells[unknown[0]])} cannot be attributed to a lane"
                         f" ({len(unknown)} such cells)")
    unplaced = {name for name, found in lanes.items() if found is None}
    lanes = {name: found or frozenset() for name, found in lanes.items()}
    reach = {}

    def lanes_reached(name):
        # iterative depth-first walk over the logic cells, memoized
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in reach and not expanded:
                continue
            outputs = [bit for port, bits in cells[current]["connections"].items()
                       if cells[current]["port_directions"][port] == "output" for bit in bits if isinstance(bit, int)]
            if not expanded:
                reach[current] = frozenset()
                stack.append((current, True))
                stack.extend((reader, False) for bit in outputs for reader in readers[bit]
                             if cells[reader]["type"] in LOGIC and reader not in reach)
                continue
            found = set()
            for bit in outputs:
                for reader in readers[bit]:
                    found |= reach[reader] if cells[reader]["type"] in LOGIC else lanes[reader]
            reach[current] = frozenset(found)
        return reach[name]

    for name, cell in sorted(cells.items()):
        if not is_register(cell):
            continue
        found = lanes[name] | lanes_reached(name)
        if len(found) >= 2 or name in unplaced and not found:
            yield name, source_file(cell) or "-", sorted(found)


# ---------------------------------------------------------------- broadcasts
def read_broadcasts(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read broadcast list {path}: {error}")
    if not lines or lines[0].split("\t") != BROADCAST_HEADER:
        raise CheckError(f"{path}: first line is not the header '{chr(9).join(BROADCAST_HEADER)}'")
    entries = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        try:
            pattern = re.compile(fields[1])
        except re.error as error:
            raise CheckError(f"{path}:{number}: bad register pattern: {error}")
        entries.append((fields[0], pattern, fields[2]))
    return entries


def listed(entries, name, source):
    for number, (file, pattern, _) in enumerate(entries):
        if file == source and pattern.search(name):
            return number
    return None


def main():
    parser = argparse.ArgumentParser(description="registers that drive logic in two or more parse lanes")
    parser.add_argument("netlist", help="mapped JSON netlist of the flat synthesis")
    parser.add_argument("--broadcasts", required=True, help="intended broadcasts: source, register pattern, reason")
    options = parser.parse_args()

    try:
        entries = read_broadcasts(options.broadcasts)
        cells, signal_lanes = load(options.netlist)
        shared = list(shared_registers(cells, signal_lanes))
    except CheckError as error:
        print(f"ERROR: {error}")
        return 1

    used = defaultdict(int)
    unlisted = []
    for name, source, lanes in shared:
        entry = listed(entries, name, source)
        if entry is None:
            unlisted.append((name, source, lanes))
        else:
            used[entry] += 1

    registers = sum(1 for cell in cells.values() if is_register(cell))
    print(f"lane sharing: {registers:,} registers, {len(shared):,} reach two or more lanes")
    for number, (file, pattern, reason) in enumerate(entries):
        print(f"  {used[number]:>5} listed  {file} {pattern.pattern}")
    for name, source, lanes in unlisted:
        reached = f"reaches lanes {','.join(map(str, lanes))}" if lanes else "cannot be attributed to a lane"
        print(f"ERROR: {name} ({source}) {reached}")
    if unlisted:
        print(f"lane sharing: {len(unlisted):,} registers reach two or more lanes and are not listed broadcasts")
        return 1
    print("lane sharing: every register that reaches two or more lanes is a listed broadcast")
    return 0


if __name__ == "__main__":
    sys.exit(main())

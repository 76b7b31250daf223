#!/usr/bin/env python3
# ============================================================================
# reset_tree.py : domain reset trees in the mapped netlist
# ============================================================================

import argparse
import copy
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

BRANCH_FILE = "reset_branch.sv"
ROOT_FILE = "cdc_reset.sv"
LOGIC = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
LIMIT = 1000                    # flops a branch may reset
ROOT_EXTRA = 8                  # flops a root may reset outside its branches


class TreeError(Exception):
    pass


# ---------------------------------------------------------------- netlist
def load(path):
    try:
        modules = json.loads(Path(path).read_text())["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise TreeError(f"cannot read netlist {path}: {error}")
    tops = [body for body in modules.values() if int(str(body.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        raise TreeError(f"{path}: expected one top module, found {len(tops)}")
    return tops[0]


def source_file(cell):
    match = re.match(r"(?:.*/)?([\w.]+\.sv):", cell.get("attributes", {}).get("src", ""))
    return match[1] if match else ""


def asynchronous(cell):
    return cell["type"] == "TRELLIS_FF" and cell["parameters"].get("SRMODE", "").strip() == "ASYNC"


class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.readers = defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = name
                    elif direction == "input":
                        self.readers[bit].append((name, port))
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index))

    def q(self, name):
        return self.cells[name]["connections"]["Q"][0]

    def lsr_driver(self, name):
        return self.driver.get(self.cells[name]["connections"]["LSR"][0])

    def logic_sources(self, bit):
        """Flops that reach a bit through combinational cells only."""
        found, stack, seen = set(), [bit], set()
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            name = self.driver.get(current)
            if name is None:
                continue
            cell = self.cells[name]
            if cell["type"] == "TRELLIS_FF":
                found.add(name)
            elif cell["type"] in LOGIC:
                stack += [b for p, bits in cell["connections"].items()
                          if cell["port_directions"].get(p) == "input" for b in bits]
        return found


# ---------------------------------------------------------------- trees
def branches(design):
    """{instance: {stage: flop}} of every reset_branch, named by its register ``active``."""
    found = defaultdict(dict)
    unnamed = []
    for name, cell in design.cells.items():
        if cell["type"] != "TRELLIS_FF" or source_file(cell) != BRANCH_FILE:
            continue
        options = [(net, index) for net, index in design.names[design.q(name)] if net.split(".")[-1] == "active"]
        if not options:
            unnamed.append(name)
            continue
        if len(options) != 1:
            raise TreeError(f"branch flop {name} is not one bit of a register 'active' ({options})")
        net, index = options[0]
        instance = net.rpartition(".")[0] or "(top)"
        if index in found[instance]:
            raise TreeError(f"branch {instance} has two flops for stage {index}")
        found[instance][index] = name

    # A stage whose output reaches logic alone can lose the register's name
    # to that logic. It is then placed by its D input, the stage before it.
    while unnamed:
        placed = []
        for name in unnamed:
            data = design.cells[name]["connections"]["DI"][0]
            before = [(instance, index) for instance, stages in found.items()
                      for index, flop in stages.items() if design.q(flop) == data]
            if len(before) == 1:
                instance, index = before[0]
                if index + 1 in found[instance]:
                    raise TreeError(f"branch {instance} has two flops for stage {index + 1}")
                found[instance][index + 1] = name
                placed.append(name)
        if not placed:
            raise TreeError(f"branch flop {unnamed[0]} is not one bit of a register 'active' and follows no stage")
        unnamed = [name for name in unnamed if name not in placed]
    return found


def check(design, limit=LIMIT):
    problems, rows = [], []
    trees = branches(design)
    if not trees:
        raise TreeError("no reset_branch flop in the netlist")
    branch_flops = {flop for stages in trees.values() for flop in stages.values()}
    last_stage = {}
    roots = defaultdict(list)
    for instance, stages in sorted(trees.items()):
        count = len(stages)
        if sorted(stages) != list(range(count)):
            problems.append(f"{instance}: stages {sorted(stages)} are not 0 to {count - 1}, a stage was removed")
            continue
        flops = [stages[i] for i in range(count)]
        clocks = {design.cells[f]["connections"]["CLK"][0] for f in flops}
        lsrs = {design.cells[f]["connections"]["LSR"][0] for f in flops}
        for flop in flops:
            if not asynchronous(design.cells[flop]):
                problems.append(f"{instance}: stage flop {flop} has no asynchronous reset")
            if str(design.cells[flop]["attributes"].get("keep", "0")).strip("0") == "":
                problems.append(f"{instance}: stage flop {flop} is not kept")
        if len(clocks) != 1 or len(lsrs) != 1:
            problems.append(f"{instance}: stages on {len(clocks)} clocks and {len(lsrs)} reset nets")
            continue
        root = design.driver.get(lsrs.pop())
        if root is None or design.cells[root]["type"] != "TRELLIS_FF" or source_file(design.cells[root]) != ROOT_FILE:
            problems.append(f"{instance}: stages are not asserted straight from a cdc_reset flop (driver {root})")
            continue
        roots[root].append(instance)
        last_stage[flops[-1]] = instance
        rows.append([root, instance, count, flops[-1]])

    # loads of every last stage, and reset pins reached from it through logic
    served = defaultdict(int)
    synchronizers = defaultdict(int)
    for name, cell in design.cells.items():
        if not asynchronous(cell):
            continue
        driver = design.lsr_driver(name)
        if driver in last_stage:
            served[last_stage[driver]] += 1
            continue
        if driver is None or design.cells[driver]["type"] not in LOGIC:
            continue
        for source in design.logic_sources(cell["connections"]["LSR"][0]) & set(last_stage):
            if source_file(cell) == ROOT_FILE:
                synchronizers[last_stage[source]] += 1
            else:
                problems.append(f"{last_stage[source]}: logic between the branch and the reset of {name}")

    # flops that a root resets outside its branches
    outside = defaultdict(list)
    for name, cell in design.cells.items():
        if asynchronous(cell) and name not in branch_flops and design.lsr_driver(name) in roots:
            outside[design.lsr_driver(name)].append(name)

    for row in rows:
        root, instance = row[0], row[1]
        row += [served[instance], synchronizers[instance]]
        if served[instance] > limit:
            problems.append(f"{instance}: resets {served[instance]} flops, more than {limit}")
        if served[instance] == 0 and synchronizers[instance] == 0:
            problems.append(f"{instance}: resets nothing")
    for root, instances in roots.items():
        counts = {len(trees[i]) for i in instances}
        if len(counts) != 1:
            problems.append(f"root {root_name(design, root)}: branches with {sorted(counts)} stages")
        if len(outside[root]) > ROOT_EXTRA:
            problems.append(f"root {root_name(design, root)}: resets {len(outside[root])} flops outside its branches, "
                            f"more than {ROOT_EXTRA} (first {sorted(outside[root])[0]})")
    return rows, outside, problems


# ---------------------------------------------------------------- report
def root_name(design, root):
    names = [n for n, _ in design.names[design.q(root)] if n.endswith(".rst_q")]
    return min(names, key=len)[:-len(".rst_q")] if names else root


# ---------------------------------------------------------------- self-test
def self_test(module):
    """Plant a fault in copies of the netlist; each must give its problem."""
    design = Design(module)
    rows, _, problems = check(design)
    if problems:
        raise TreeError(f"self-test needs a netlist that passes, it has {len(problems)} problems")
    trees = branches(design)
    instance, stages = sorted(trees.items())[0]
    last = stages[len(stages) - 1]
    served = next(name for name, cell in design.cells.items()
                  if asynchronous(cell) and design.lsr_driver(name) == last)
    most = max(row[4] for row in rows)

    def unkept(copy_of):
        copy_of["cells"][stages[0]]["attributes"]["keep"] = "0"

    def stage_removed(copy_of):
        del copy_of["cells"][stages[0]]

    def inverter(copy_of):
        new_bit = 1 + max(b for c in copy_of["cells"].values() for bits in c["connections"].values()
                          for b in bits if isinstance(b, int))
        copy_of["cells"]["reset_tree_self_test_lut"] = {
            "type": "LUT4", "parameters": {"INIT": "0101010101010101"}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": [design.q(last)], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [new_bit]}}
        copy_of["cells"][served]["connections"]["LSR"] = [new_bit]

    cases = [("stage flop without keep", unkept, LIMIT, "is not kept"),
             ("stage removed", stage_removed, LIMIT, "a stage was removed"),
             ("inverter after a branch", inverter, LIMIT, "logic between the branch"),
             ("branch over the flop limit", None, most - 1, f"more than {most - 1}")]
    failed = 0
    for title, plant, limit, expected in cases:
        copy_of = copy.deepcopy(module)
        if plant:
            plant(copy_of)
        _, _, found = check(Design(copy_of), limit)
        caught = any(expected in problem for problem in found)
        failed += not caught
        print(f"reset_tree self-test: {title} ({instance}): {'caught' if caught else 'MISSED'}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Check the domain reset trees of the mapped netlist.")
    parser.add_argument("netlist", help="yosys JSON of the synthesized design")
    parser.add_argument("--self-test", action="store_true",
                        help="also plant a fault in copies of the netlist and require each to be found")
    args = parser.parse_args()
    try:
        module = load(args.netlist)
        design = Design(module)
        rows, outside, problems = check(design)
        missed = self_test(module) if args.self_test and not problems else 0
    except TreeError as error:
        print(f"reset_tree: cannot check: {error}")
        return 1

    header = ("Root", "Branch", "Stages", "Flops", "Synchronizers")
    table = [(root_name(design, r[0]), r[1], str(r[2]), str(r[4]), str(r[5])) for r in rows]
    widths = [max(len(t[i]) for t in table + [header]) for i in range(len(header))]
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print("  ".join("-" * w for w in widths))
    for entry in sorted(table):
        print("  ".join(v.ljust(w) for v, w in zip(entry, widths)).rstrip())
    print()
    for root in sorted((r for r in outside if outside[r]), key=lambda r: root_name(design, r)):
        print(f"{root_name(design, root)} also resets directly: {', '.join(sorted(outside[root])[:4])}"
              f"{' ...' if len(outside[root]) > 4 else ''}")
    for problem in problems:
        print(f"ERROR: {problem}")
    print(f"reset_tree: {len(rows)} branches, {sum(r[4] for r in rows)} flops, {len(problems)} problems")
    if missed:
        print(f"reset_tree: self-test missed {missed} planted faults")
    return 1 if problems or missed else 0


if __name__ == "__main__":
    sys.exit(main())

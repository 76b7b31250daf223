#!/usr/bin/env python3
# ============================================================================
# timing_report.py : per-clock timing and resource summary of a nextpnr run
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"]

# Targets are compared with this relative tolerance, because nextpnr keeps
# them as periods in picoseconds (90 MHz comes back as 90.0009 MHz).
TARGET_TOLERANCE = 1e-4


def clock_arg(text):
    match = re.fullmatch(r"([^=\s]+)=([0-9.]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"expected NAME=MHZ, got '{text}'")
    return match[1], float(match[2])


def base_name(name):
    return name[len("$glbnet$"):] if name.startswith("$glbnet$") else name


def same_target(a, b):
    return abs(a - b) <= TARGET_TOLERANCE * b


class Failure(Exception):
    pass


# ---------------------------------------------------------------- log
def parse_log(text):
    constraints = {}
    problems = []
    for match in re.finditer(r"constraining clock net '([^']+)' to ([0-9.]+) MHz", text):
        constraints[match[1]] = float(match[2])
    for match in re.finditer(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)", text):
        constraints.setdefault(match[2], float(match[1]))
    for match in re.finditer(r"Warning: net '([^']+)' does not exist in design, ignoring clock constraint", text):
        problems.append(f"clock constraint on missing net {match[1]}")
    for match in re.finditer(r"Warning:\s+Overriding derived constraint of ([0-9.]+) MHz on net (\S+) "
                             r"with user-specified constraint of ([0-9.]+) MHz", text):
        problems.append(f"constraint on {match[2]} disagrees with its source ({match[1]} and {match[3]} MHz)")

    # Only the analysis of the routed design counts
    routed = text.rfind("Info: Routing complete.")
    if routed < 0:
        raise Failure("log has no 'Routing complete' line")
    final = text[routed:]

    for line in final.splitlines():
        if re.match(r"(ERROR|Error):", line) or "(FAIL at" in line:
            problems.append(re.sub(r"^(ERROR|Error):\s*", "", line.strip()))

    hold = {}
    blocks = re.split(r"\n(?=Info: |ERROR: |Error: |Warning: )", final)
    for index, block in enumerate(blocks):
        match = re.search(r"Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)')", block)
        if not match:
            continue
        clock = match[1] or match[3]
        clock = base_name(clock.split()[-1])
        totals = []
        for following in blocks[index + 1:]:
            if re.match(r"Info: [0-9.]+ ns logic, [0-9.]+ ns routing", following):
                break
            step = re.match(r"Info:\s+\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s", following)
            if step:
                totals.append(float(step[2]))
        slack = totals[-1] if totals else float("nan")
        hold[clock] = min(hold.get(clock, slack), slack)
    count = re.search(r"([0-9]+) Hold/min time violations", final)
    if count and not hold:
        raise Failure("hold violations counted but none could be parsed")
    return constraints, hold, problems


# ---------------------------------------------------------------- report
def main():
    parser = argparse.ArgumentParser(description="Summarize a nextpnr-ecp5 run per clock.")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--netlist", help="yosys JSON, for the LUT4 count")
    parser.add_argument("--clock", type=clock_arg, action="append", default=[],
                        help="NAME=MHZ of a clock that must have timed paths")
    parser.add_argument("--gearing", type=clock_arg, action="append", default=[],
                        help="NAME=MHZ of a clock that must be constrained, paths optional")
    args = parser.parse_args()

    errors = []
    try:
        report = json.loads(Path(args.report).read_text())
        fmax = report["fmax"]
        utilization = report["utilization"]
        constraints, hold, problems = parse_log(Path(args.log).read_text())
    except (OSError, ValueError, KeyError, Failure) as error:
        print(f"timing_report: cannot read the run: {error}")
        return 1
    errors += problems

    achieved = {}
    for name, entry in fmax.items():
        try:
            achieved[base_name(name)] = (float(entry["achieved"]), float(entry["constraint"]))
        except (KeyError, TypeError, ValueError):
            errors.append(f"fmax entry for {name} cannot be parsed")

    expected = {name: (mhz, True) for name, mhz in args.clock}
    expected.update({name: (mhz, False) for name, mhz in args.gearing})
    if not expected:
        errors.append("no clock to check was given")

    rows = []
    for name, (target, needs_paths) in expected.items():
        constraint = constraints.get(name)
        got = achieved.get(name)
        status = "ok"
        if constraint is None:
            status = "FAIL"
            errors.append(f"{name}: not constrained in the log")
        elif not same_target(constraint, target):
            status = "FAIL"
            errors.append(f"{name}: constrained to {constraint} MHz, expected {target} MHz")
        if got is None:
            if needs_paths:
                status = "FAIL"
                errors.append(f"{name}: missing from the report")
            achieved_text, margin_text = "no paths", "-"
        else:
            achieved_mhz, report_target = got
            achieved_text = f"{achieved_mhz:.2f}"
            margin_text = f"{100.0 * (achieved_mhz / target - 1.0):+.1f}%"
            if not same_target(report_target, target):
                status = "FAIL"
                errors.append(f"{name}: report target {report_target} MHz, expected {target} MHz")
            if achieved_mhz < target:
                status = "FAIL"
                errors.append(f"{name}: {achieved_mhz:.2f} MHz misses {target} MHz")
        if name in hold:
            hold_text = f"{hold[name]:.3f} ns"
            status = "FAIL"
            errors.append(f"{name}: hold violated, worst slack {hold[name]:.3f} ns")
        else:
            hold_text = "met"
        rows.append((name, f"{target:.2f}", achieved_text, margin_text, hold_text, status))

    for name in achieved:
        if name not in expected:
            errors.append(f"{name}: clock in the report but not in the plan")
            rows.append((name, "-", f"{achieved[name][0]:.2f}", "-", "-", "FAIL"))

    # Clocks
    header = ("Clock", "Target MHz", "Achieved MHz", "Margin", "Hold", "Status")
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print("  ".join("-" * w for w in widths))
    for row in rows:
        print("  ".join(v.ljust(w) for v, w in zip(row, widths)))
    print("Hold: nextpnr lists violating paths only, so 'met' means no path below 0 ns.")
    print()

    # Resources
    print(f"{'Resource':<14}{'Used':>8}{'Available':>11}{'Use':>7}")
    if args.netlist:
        try:
            modules = json.loads(Path(args.netlist).read_text())["modules"]
            luts = sum(1 for m in modules.values() for c in m.get("cells", {}).values()
                       if c.get("type") == "LUT4")
            print(f"{'LUT4':<14}{luts:>8}{83640:>11}{100.0 * luts / 83640:>6.1f}%")
        except (OSError, ValueError, KeyError) as error:
            errors.append(f"netlist cannot be read: {error}")
    for resource in RESOURCES:
        entry = utilization.get(resource)
        if entry is None:
            errors.append(f"{resource}: missing from the utilization report")
            continue
        used, available = entry["used"], entry["available"]
        print(f"{resource:<14}{used:>8}{available:>11}{100.0 * used / available:>6.1f}%")
    print()

    for error in errors:
        print(f"ERROR: {error}")
    print(f"timing_report: {len(expected)} clocks checked, {len(errors)} problems")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

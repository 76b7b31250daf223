#!/usr/bin/env python3
# ============================================================================
# pinplan.py : check the pin constraints against the device database
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}

# ---------------------------------------------------------------- plan
# Each group: ports, allowed banks, side, I/O standard, required attributes
# and the pad rule.
#   true_pad   : ball is the true pad (A or C) of a differential pair
#   lvds_out   : ball is the A pad of an A/B pair on the left or right side
#   pclk       : ball carries a PCLKT function of its bank
#   function   : ball carries exactly this function
PLAN = [
    {"name": "receive clock", "ports": ["rx_clk_pad"], "banks": {6}, "side": "left",
     "io_type": "LVDS", "attrs": {"DIFFRESISTOR": "100"}, "rules": ["true_pad", "pclk"]},
    {"name": "receive data", "ports": [f"rx_data_pad[{i}]" for i in range(16)], "banks": {6},
     "side": "left", "io_type": "LVDS", "attrs": {"DIFFRESISTOR": "100"}, "rules": ["true_pad"]},
    {"name": "transmit clock", "ports": ["tx_clk_pad"], "banks": {2, 3}, "side": "right",
     "io_type": "LVDS", "attrs": {}, "rules": ["lvds_out"]},
    {"name": "transmit data", "ports": [f"tx_data_pad[{i}]" for i in range(16)], "banks": {2, 3},
     "side": "right", "io_type": "LVDS", "attrs": {}, "rules": ["lvds_out"]},
    {"name": "oscillator", "ports": ["osc_25m"], "banks": {1}, "side": "top",
     "io_type": "LVCMOS33", "attrs": {}, "rules": ["function:URC_GPLL1T_IN"]},
    {"name": "reset", "ports": ["reset_n"], "banks": {0, 1}, "side": "top",
     "io_type": "LVCMOS33", "attrs": {}, "rules": []},
    {"name": "QSPI", "ports": ["qspi_sck", "qspi_cs_n"] + [f"qspi_io[{i}]" for i in range(4)],
     "banks": {0, 1}, "side": "top", "io_type": "LVCMOS33", "attrs": {}, "rules": []},
    {"name": "status", "ports": [f"status_led[{i}]" for i in range(4)] + ["irq_n"],
     "banks": {0, 1}, "side": "top", "io_type": "LVCMOS33", "attrs": {}, "rules": []},
]

BANK_VCCIO = {6: "2.5", 3: "2.5", 2: "2.5", 0: "3.3", 1: "3.3"}

REQUIRED_FREQUENCY = {
    ("PORT", "osc_25m"):    25.0,
    ("PORT", "rx_clk_pad"): 250.0,
    ("NET",  "tx_eclk"):    250.0,
    ("NET",  "tx_clk"):     125.0,
    ("NET",  "rx_clk"):     125.0,
    ("NET",  "core_clk"):   90.0,
    ("NET",  "ctrl_clk"):   50.0,
}


# ---------------------------------------------------------------- LPF parser
def parse_lpf(path):
    text = Path(path).read_text()
    locate, iobuf, frequency = {}, {}, {}
    errors = []
    body = re.sub(r"#[^\n]*", "", text)
    body = re.sub(r"//[^\n]*", "", body)
    for number, statement in enumerate(s.strip() for s in body.split(";")):
        if not statement:
            continue
        statement = " ".join(statement.split())
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
        if match:
            if match[1] in locate:
                errors.append(f"{match[1]}: located twice")
            locate[match[1]] = match[2]
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Za-z0-9_.]+)+)', statement)
        if match:
            if match[1] in iobuf:
                errors.append(f"{match[1]}: IOBUF given twice")
            iobuf[match[1]] = dict(a.split("=", 1) for a in match[2].split())
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHz', statement)
        if match:
            if (match[1], match[2]) in frequency:
                errors.append(f"{match[2]}: FREQUENCY given twice")
            frequency[(match[1], match[2])] = float(match[3])
            continue
        errors.append(f"unparsed statement: {statement}")
    return locate, iobuf, frequency, errors


# ---------------------------------------------------------------- device
def load_device(iodb_path, package):
    iodb = json.loads(Path(iodb_path).read_text())
    if package not in iodb["packages"]:
        raise SystemExit(f"pinplan: package {package} not in {iodb_path}")
    balls = iodb["packages"][package]
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    max_row = max(b["row"] for b in balls.values())
    max_col = max(b["col"] for b in balls.values())
    by_site = {}
    for ball, loc in balls.items():
        info = meta.get((loc["row"], loc["col"], loc["pio"]))
        if info is None:
            raise SystemExit(f"pinplan: ball {ball} has no PIO entry in {iodb_path}")
        if loc["col"] == 0:
            side = "left"
        elif loc["col"] == max_col:
            side = "right"
        elif loc["row"] == 0:
            side = "top"
        elif loc["row"] == max_row:
            side = "bottom"
        else:
            side = "inner"
        by_site[(loc["row"], loc["col"], loc["pio"])] = ball
        balls[ball] = dict(loc, bank=info["bank"], function=info.get("function", ""), side=side)
    for ball, info in balls.items():
        partner_pio = {"A": "B", "B": "A", "C": "D", "D": "C"}[info["pio"]]
        info["partner"] = by_site.get((info["row"], info["col"], partner_pio))
    return balls


# ---------------------------------------------------------------- checks
def check(locate, iobuf, frequency, balls, netlist_ports):
    errors = []
    planned = {}
    for group in PLAN:
        for port in group["ports"]:
            planned[port] = group

    for port in netlist_ports or []:
        if port not in planned:
            errors.append(f"{port}: top-level port missing from the pin plan")
    for port in sorted(set(locate) | set(iobuf)):
        if port not in planned:
            errors.append(f"{port}: constrained but not in the pin plan")

    used = {}
    rows = []
    for port, group in planned.items():
        ball = locate.get(port)
        attrs = iobuf.get(port)
        if ball is None:
            errors.append(f"{port}: no LOCATE")
        if attrs is None:
            errors.append(f"{port}: no IOBUF")
        if ball is None or attrs is None:
            continue
        info = balls.get(ball)
        if info is None:
            errors.append(f"{port}: ball {ball} does not exist in the package")
            continue
        # A differential port takes its complement ball too
        taken = (ball, info["partner"]) if group["io_type"] == "LVDS" else (ball,)
        for other in taken:
            if other is None:
                continue
            if other in used and used[other] != port:
                errors.append(f"{port}: ball {other} already used by {used[other]}")
            used.setdefault(other, port)
        if info["bank"] not in group["banks"]:
            errors.append(f"{port}: ball {ball} in bank {info['bank']}, plan allows "
                          f"{sorted(group['banks'])}")
        if info["side"] != group["side"]:
            errors.append(f"{port}: ball {ball} on the {info['side']} side, plan is {group['side']}")
        io_type = attrs.get("IO_TYPE")
        if io_type != group["io_type"]:
            errors.append(f"{port}: IO_TYPE {io_type}, plan is {group['io_type']}")
        for key, value in group["attrs"].items():
            if attrs.get(key) != value:
                errors.append(f"{port}: {key}={attrs.get(key)}, plan is {value}")
        for rule in group["rules"]:
            if rule == "true_pad" and info["pio"] not in ("A", "C"):
                errors.append(f"{port}: ball {ball} is pad {info['pio']}, not the true pad of a pair")
            elif rule == "lvds_out" and (info["pio"] != "A" or info["side"] not in ("left", "right")):
                errors.append(f"{port}: ball {ball} is pad {info['pio']} on the {info['side']} side, "
                              "true LVDS output needs pad A of an A/B pair on the left or right")
            elif rule == "pclk" and not info["function"].startswith(f"PCLKT{info['bank']}_"):
                errors.append(f"{port}: ball {ball} is not a PCLK input of bank {info['bank']} "
                              f"(function '{info['function']}')")
            elif rule.startswith("function:") and info["function"] != rule.split(":", 1)[1]:
                errors.append(f"{port}: ball {ball} has function '{info['function']}', plan is "
                              f"{rule.split(':', 1)[1]}")
        if io_type in VCCIO and info["bank"] in BANK_VCCIO and VCCIO[io_type] != BANK_VCCIO[info["bank"]]:
            errors.append(f"{port}: {io_type} needs VCCIO {VCCIO[io_type]} V, bank {info['bank']} "
                          f"is {BANK_VCCIO[info['bank']]} V")
        pair = f"{ball}/{info['partner']}" if group["io_type"] == "LVDS" else ball
        extra = " ".join(f"{k}={v}" for k, v in attrs.items() if k != "IO_TYPE")
        rows.append((port, pair, info["bank"], info["side"], info["pio"], info["function"] or "-",
                     io_type, extra))

    for (kind, name), mhz in REQUIRED_FREQUENCY.items():
        if frequency.get((kind, name)) != mhz:
            errors.append(f"{name}: FREQUENCY {kind} {mhz} MHz missing or changed")
    for kind, name in frequency:
        if (kind, name) not in REQUIRED_FREQUENCY:
            errors.append(f"{name}: FREQUENCY {kind} not in the clock plan")
    return rows, errors


def natural_key(row):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", row[0])]


def main():
    parser = argparse.ArgumentParser(description="Check csv_top pin constraints.")
    parser.add_argument("lpf")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--package", default="CABGA554")
    parser.add_argument("--netlist", help="yosys JSON; every port of its top module must be planned")
    parser.add_argument("--top", default="csv_top")
    args = parser.parse_args()

    locate, iobuf, frequency, errors = parse_lpf(args.lpf)
    balls = load_device(args.iodb, args.package)

    netlist_ports = None
    if args.netlist:
        modules = json.loads(Path(args.netlist).read_text())["modules"]
        if args.top not in modules:
            raise SystemExit(f"pinplan: module {args.top} not in {args.netlist}")
        netlist_ports = []
        for name, port in modules[args.top]["ports"].items():
            width = len(port["bits"])
            netlist_ports += [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]

    rows, check_errors = check(locate, iobuf, frequency, balls, netlist_ports)
    errors += check_errors

    header = ("Port", "Ball", "Bank", "Side", "PIO", "Function", "I/O standard", "Attributes")
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print("  ".join("-" * w for w in widths))
    for row in sorted(rows, key=natural_key):
        print("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))

    print()
    for error in errors:
        print(f"ERROR: {error}")
    print(f"pinplan: {len(rows)} ports placed, {len(errors)} violations")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

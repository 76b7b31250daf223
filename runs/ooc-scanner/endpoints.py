#!/usr/bin/env python3
# ============================================================================
# endpoints.py : every failing endpoint of a routed out-of-context run
# ============================================================================
#
# nextpnr reports one critical path per clock. This script times every
# flip-flop and RAM write input from the routed netlist (nextpnr --write)
# and the route delays written by route_delays.py, and groups the endpoints
# above the period by start and end register.
#
# Usage: endpoints.py SYNTH_JSON ROUTED_JSON DELAYS_JSON PERIOD_NS [GROUPS] [-v]

import collections
import json
import re
import sys

# ---------------------------------------------------------------- cell delays
# Grade 7 figures as printed in nextpnr critical path reports.
CLOCK_TO_Q = 0.46
LUT        = 0.208
RAM_READ   = 1.0
CARRY      = {("A", "F"): 0.40, ("B", "F"): 0.40, ("C", "F"): 0.40, ("D", "F"): 0.40,
              ("A", "FCO"): 0.40, ("B", "FCO"): 0.40, ("C", "FCO"): 0.40, ("D", "FCO"): 0.40,
              ("FCI", "F"): 0.38, ("FCI", "FCO"): 0.06}
RAMW_IN    = ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"]
RAMW_OUT   = ["WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3"]


def main():
    args = [a for a in sys.argv[1:] if a != "-v"]
    verbose = "-v" in sys.argv
    if len(args) < 4:
        sys.exit(__doc__ or "usage: endpoints.py SYNTH_JSON ROUTED_JSON DELAYS_JSON PERIOD_NS [GROUPS] [-v]")
    synth_path, routed_path, delays_path = args[:3]
    period = float(args[3])
    groups_shown = int(args[4]) if len(args) > 4 else 40

    cells = list(json.load(open(routed_path))["modules"].values())[0]["cells"]
    routed_nets = list(json.load(open(routed_path))["modules"].values())[0]["netnames"]
    route = {(a, b, c, d): t for a, b, c, d, t in json.load(open(delays_path))}
    if not cells or not route:
        sys.exit("FAIL: no cells or no route delays")

    # register names from the net aliases that synthesis kept
    synth = json.load(open(synth_path))["modules"]
    synth_top = synth.get("link_rx") or list(synth.values())[0]
    alias = collections.defaultdict(list)
    for name, net in synth_top["netnames"].items():
        if net.get("hide_name") or re.search(r"TRELLIS|LUT4|CCU2|DPR16|\$", name):
            continue
        for i, bit in enumerate(net["bits"]):
            alias[bit].append(name)
    synth_bits = {name: net["bits"] for name, net in synth_top["netnames"].items()}
    net_of = {bit: name for name, net in routed_nets.items() for bit in net["bits"]}

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        driver[bit] = (name, port)

    def readable(cell_name):
        cell = cells[cell_name]
        for bit in cell["connections"].get("Q") or cell["connections"].get("F") or []:
            net = net_of.get(bit, "")
            match = re.match(r"(.*)\[(\d+)\]$", net)
            if net in synth_bits:
                bits = synth_bits[net][:1]
            elif match and int(match.group(2)) < len(synth_bits.get(match.group(1), [])):
                bits = [synth_bits[match.group(1)][int(match.group(2))]]
            else:
                bits = []
            names = sorted((a for b in bits for a in alias.get(b, [])), key=len)
            if names:
                return names[0]
        return cell_name[:32]

    def source_line(cell_name):
        text = cells[cell_name].get("attributes", {}).get("src", "")
        lines = {part.split("/")[-1].split(".")[0] + ":" + part.split(":")[-1].split(".")[0]
                 for part in text.split("|") if "rtl/" in part}
        return ",".join(sorted(lines))

    def arcs(cell):
        if cell["type"] == "TRELLIS_COMB":
            if cell["parameters"].get("MODE") == "CCU2":
                return CARRY
            table = {(pin, "F"): LUT for pin in "ABCD"}
            table.update({(pin, "OFX"): 0.35 for pin in "ABCDM"})
            return table
        if cell["type"] == "TRELLIS_RAMW":
            return {(i, o): 0.0 for i in RAMW_IN for o in RAMW_OUT}
        return {}

    # ---------------------------------------------------------------- arrival times
    sys.setrecursionlimit(100000)
    arrival, came = {}, {}

    def output_arrival(cell_name, port):
        key = (cell_name, port)
        if key in arrival:
            return arrival[key]
        cell = cells[cell_name]
        best, via = 0.0, None
        if cell["type"] == "TRELLIS_FF":
            best = CLOCK_TO_Q
        elif cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
            best = RAM_READ
        arrival[key] = best
        for (pin, out), delay in arcs(cell).items():
            if out == port and pin in cell["connections"]:
                found = input_arrival(cell_name, pin)
                if found and found[0] + delay > best:
                    best, via = found[0] + delay, (cell_name, pin)
        arrival[key], came[key] = best, via
        return best

    def input_arrival(cell_name, port):
        best = None
        for bit in cells[cell_name]["connections"][port]:
            if isinstance(bit, str) or bit not in driver:
                continue
            source, source_port = driver[bit]
            if source.startswith("$PACKER"):
                continue
            value = output_arrival(source, source_port) + route.get((source, source_port, cell_name, port), 0.0)
            if best is None or value > best[0]:
                best = (value, (source, source_port))
        return best

    def trace(start):
        chain = []
        while start:
            chain.append(start)
            via = came.get(start)
            if not via:
                break
            found = input_arrival(*via)
            start = found[1] if found else None
        return chain[::-1]

    # ---------------------------------------------------------------- endpoints
    ends = []
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            pins = ["DI", "M", "CE"] + ([] if cell["parameters"].get("SRMODE") == "ASYNC" else ["LSR"])
        elif cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
            pins = ["WRE", "WAD0", "WAD1", "WAD2", "WAD3", "WD0", "WD1"]
        else:
            continue
        for pin in pins:
            if pin in cell["connections"]:
                found = input_arrival(name, pin)
                if found:
                    ends.append((found[0], name, pin, found[1]))
    if not ends:
        sys.exit("FAIL: no timed endpoint")

    ends.sort(reverse=True)
    failing = [end for end in ends if end[0] > period]
    print(f"{len(ends)} endpoints, {len(failing)} above {period:.3f} ns, worst {ends[0][0]:.2f} ns")

    groups = collections.defaultdict(list)
    for value, name, pin, start in failing:
        chain = trace(start)
        lines = []
        for cell_name, _ in chain[1:]:
            line = source_line(cell_name)
            if line and line not in lines:
                lines.append(line)
        key = (f"{readable(chain[0][0])}@{source_line(chain[0][0])}",
               f"{source_line(name)} {pin} via {' '.join(lines)}")
        groups[key].append(value)
    for (start, end), values in sorted(groups.items(), key=lambda item: -max(item[1]))[:groups_shown]:
        print(f"{max(values):6.2f} {len(values):4d}  {start} -> {end}")

    if verbose:
        for value, name, pin, start in failing[:8]:
            print(f"--- {value:.2f} {readable(name)} {pin}")
            for cell_name, port in trace(start):
                print(f"    {arrival.get((cell_name, port), 0.0):5.2f} {readable(cell_name)[:40]:40s} "
                      f"{source_line(cell_name)}")


if __name__ == "__main__":
    main()

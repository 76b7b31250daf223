#!/usr/bin/env python3
# ============================================================================
# crossings.py : clock crossing report of the synthesized and routed design
# ============================================================================

import argparse
import fnmatch
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

DOMAIN_OF_CLOCK = {"rx_clk": "rx", "tx_clk": "tx", "core_clk": "core", "ctrl_clk": "ctrl"}
PADS = "pads"
PLL = "PLL"

# Crossing classes and whether the routed delay is bounded
SYNC = "synchronizer"
GRAY = "gray pointer"
HELD = "held value"
SNAPSHOT = "snapshot value"
RAM = "dual-clock RAM"
RESET = "reset synchronizer"
GEARING = "gearing control"
BAD = "UNSYNCHRONIZED"
BOUNDED = {GRAY, HELD, SNAPSHOT}

CDC_CELLS = {"cdc_fifo", "cdc_value", "cdc_pulse", "cdc_snapshot"}

# ---------------------------------------------------------------- rows and instances
# Instances that implement each row of the crossing table. A row that rides
# inside another crossing names that row instead of instances.
ROW_INSTANCES = {
    "window and tail data":                  ["g_lane[[]*[]].u_parse_lane.*"],
    "descriptors":                           ["u_desc_fifo"],
    "window grants":                         ["u_grant_fifo"],
    "E, open file, L, slot enables":         ["u_reload_value"],
    "slot enable in force":                  "descriptors",
    "R, locked, resend":                     ["u_ack_core"],
    "CRC error count":                       ["u_crc_errors"],
    "framing loss":                          ["u_framing_lost"],
    "eye width, narrow eye":                 ["u_eye_taps_core", "u_eye_narrow_core"],
    "rx stop request, stopped":              ["u_rx_stop_request", "u_rx_stopped"],
    "realign request":                       ["u_rx_realign"],
    "resend toggle":                         ["u_resend_tx"],
    "aligned, peer aligned":                 ["u_rx_status_tx"],
    "E, L, core ready":                      ["u_link_state_tx"],
    "return stream":                         ["u_tx_fifo", "u_tx_fifo.*"],
    "registers and schemas":                 ["u_schema_store", "u_schema_store.*", "u_regbank.*"],
    "schema write answers":                  ["u_schema_store.u_answer"],
    "schema read-back":                      ["u_schema_store"],
    "counters":                              ["u_core_snapshot", "u_tx_snapshot"],
    "events and status":                     ["u_abort_event", "u_lost_event", "u_link_lost_event",
                                              "u_bad_ack_event", "u_status"],
    "LAST_ABORT, LAST_LOST, LINK_STATE":     ["u_event_values"],
    "RX_EYE, EYE_NARROW":                    ["u_eye_taps", "u_eye_narrow"],
    "heartbeat":                             ["u_crg.u_seen"],
    "QSPI pins":                             ["u_qspi_slave", "u_qspi_slave.*"],
    "soft resets":                           ["u_crg.u_tx_command", "u_crg.u_core_command",
                                              "u_rx_reset_command", "u_crg.u_tx_rst", "u_tx_count_rst"],
    "PLL lock":                              ["u_crg.u_ctrl_por", "u_crg.u_ctrl_rst", "u_crg.u_tx_por",
                                              "u_crg.u_core_por"],
    "board reset":                           ["u_crg.u_ctrl_por", "u_crg.u_ctrl_rst", "u_crg.u_tx_por",
                                              "u_crg.u_core_por", "u_crg.u_seen_rst"],
    "transmit gearing ready":                ["u_crg.u_tx_por"],
    "gearing restart":                       ["u_link_rx_phy", "u_link_tx_phy"],
}

# Instances that release each row of the crossing reset table
RESET_ROW_INSTANCES = {
    "descriptors, grants":   ["u_crg.u_rx_rst", "u_crg.u_rx_rst_core"],
    "core to rx values":     ["u_rx_por"],
    "rx to core values":     [],
    "core to tx values":     ["u_core_tx_core", "u_core_tx_tx"],
    "rx to tx":              ["u_rx_tx_rx", "u_rx_tx_tx"],
    "core to ctrl":          ["u_core_ctrl_core", "u_core_ctrl_ctrl"],
    "tx to ctrl":            ["u_tx_count_rst"],
    "ctrl to core command":  ["u_command_ctrl", "u_command_core"],
}

# Method text of the table and the classes each method allows
METHOD_CLASSES = [
    (r"dual-clock block RAM",              {RAM}),
    (r"DESC_MARK",                         set()),
    (r"``cdc_fifo``",                      {GRAY, RAM}),
    (r"transmit FIFO, gray pointers",      {GRAY, RAM, HELD, SYNC, RESET}),
    (r"request held until acknowledged",   {HELD, SYNC, RAM}),
    (r"snapshot handshake",                {SNAPSHOT, SYNC}),
    (r"``cdc_pulse``, then asynchronous",  {SYNC, RESET}),
    (r"``cdc_reset`` release",             {RESET}),
    (r"ECLKSYNCB stopped",                 {GEARING}),
    (r"``cdc_value``",                     {HELD, SYNC}),
    (r"``cdc_pulse`` and ``cdc_sync``",    {SYNC}),
    (r"^``cdc_pulse``$",                   {SYNC}),
    (r"toggle, ``cdc_sync``",              {SYNC}),
    (r"``cdc_sync``",                      {SYNC}),
]


class Failure(Exception):
    pass


# ---------------------------------------------------------------- specification table
def read_table(spec_path, title, columns):
    """Rows of the simple table with this title in section 4 of the specification."""
    text = Path(spec_path).read_text()
    section = re.search(r"^4\. Crossings\n=+\n(.*?)(?=^\d+\. .*\n=+\n)", text, re.M | re.S)
    if not section:
        raise Failure(f"{spec_path}: no section '4. Crossings'")
    lines = section.group(1).splitlines()
    starts = [i for i, line in enumerate(lines) if line.strip() == f".. table:: {title}"]
    if len(starts) != 1:
        raise Failure(f"{spec_path}: section 4 holds {len(starts)} tables titled '{title}'")
    rules = [i for i, line in enumerate(lines) if i > starts[0] and re.fullmatch(r"\s*=+(\s+=+)+\s*", line)][:3]
    if len(rules) != 3 or any(not lines[i].strip() == "" for i in range(starts[0] + 1, rules[0])):
        raise Failure(f"{spec_path}: table '{title}' is not a simple table")
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        return [line[a:(spans[k + 1][0] if k + 1 < len(spans) else len(line))].strip()
                for k, (a, _) in enumerate(spans)]
    if cells(lines[rules[0] + 1]) != columns:
        raise Failure(f"{spec_path}: table '{title}' has columns {cells(lines[rules[0] + 1])}")
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        row = cells(line)
        if row[0]:
            rows.append(row)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], row)]
        else:
            raise Failure(f"{spec_path}: table '{title}' starts with a continuation line")
    if not rows:
        raise Failure(f"{spec_path}: table '{title}' has no rows")
    return rows


def parse_direction(text):
    if text == "rx and tx":
        return {"any"}, {"rx", "tx"}
    match = re.fullmatch(r"(\S+) to (\S+)", text)
    if not match:
        raise Failure(f"crossing table direction '{text}' cannot be parsed")
    names = {"all": {"any"}, "pads": {PADS}, "PLL": {PLL}}
    source = names.get(match[1], {match[1]})
    target = names.get(match[2], {match[2]})
    return source, target


def method_classes(text):
    for pattern, classes in METHOD_CLASSES:
        if re.search(pattern, text):
            return classes
    raise Failure(f"crossing table method '{text}' is not known to this check")


# ---------------------------------------------------------------- netlist
class Netlist:
    def __init__(self, path, top):
        data = json.loads(Path(path).read_text())
        modules = data.get("modules", {})
        if top is None:
            tops = [n for n, m in modules.items() if str(m.get("attributes", {}).get("top", "0")).strip("0")]
            if len(tops) != 1:
                raise Failure(f"{path}: cannot tell the top module ({tops})")
            top = tops[0]
        if top not in modules:
            raise Failure(f"{path}: no module {top}")
        module = modules[top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name", 0):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index, len(net["bits"])))
        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise Failure(f"cell {name} ({cell['type']}) has no port directions")
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, port, index)
        self.port_bits = {}
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.port_bits[bit] = name

    def bit_name(self, bit):
        options = self.names.get(bit)
        if not options:
            return f"${bit}"
        name, index, width = min(options, key=lambda o: (o[0].count("."), o[0]))
        return name if width == 1 else f"{name}[{index}]"


# ---------------------------------------------------------------- analysis
def pseudo_dual_port(cell):
    """A 36-bit block RAM writes DIA and DIB on port A and reads DOA and DOB on port B."""
    widths = [cell["parameters"].get(f"DATA_WIDTH_{side}", "0") for side in "AB"]
    return any(int(str(w).strip() or "0", 2) == 36 for w in widths)


SOURCE_FILES = {}


def source_file(cell):
    for part in cell.get("attributes", {}).get("src", "").split("|"):
        match = re.search(r"(rtl/.*?\.sv):", part)
        if match:
            return match[1]
    return None


def assigned_names(file):
    """Names that the file assigns in clocked processes."""
    if file not in SOURCE_FILES:
        try:
            text = (ROOT / file).read_text()
        except OSError:
            text = ""
        SOURCE_FILES[file] = set(re.findall(r"\b(\w+)\s*(?:\[[^\]]*\]\s*)*<=", text))
    return SOURCE_FILES[file]


AUTONAME = re.compile(r"_(TRELLIS_FF|TRELLIS_DPR16X4|LUT4|CCU2C|DP16KD|MULT18X18D|PFUMX|L6MUX21)_")


class Design:
    PASS_THROUGH = {
        "LUT4": ["A", "B", "C", "D"],
        "CCU2C": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
        "PFUMX": ["ALUT", "BLUT", "C0"],
        "L6MUX21": ["D0", "D1", "SD"],
        "$_TBUF_": ["A", "E"],
        "MULT18X18D": None,
        "ALU54B": None,
        "DELAYF": ["A"],
        "ECLKBRIDGECS": None,
    }

    def __init__(self, netlist):
        self.net = netlist
        self.clock_domain = {}
        self.cell_domain = {}
        self.register = {}
        self.instance_module = {}
        self.errors = []
        self.assign_domains()
        self.name_registers()
        self.memo = {}

    # ------------------------------------------------ clocks
    def domain_of_clock_bit(self, bit):
        if bit in self.clock_domain:
            return self.clock_domain[bit]
        names = [n for n, _, _ in self.net.names.get(bit, [])]
        top = sorted(n for n in names if "." not in n)
        name = top[0] if top else (min(names, key=lambda n: (n.count("."), n)) if names else f"${bit}")
        domain = DOMAIN_OF_CLOCK.get(name, name)
        self.clock_domain[bit] = domain
        return domain

    def assign_domains(self):
        cells = self.net.cells
        for name, cell in cells.items():
            kind, conn = cell["type"], cell["connections"]
            if kind == "TRELLIS_FF":
                self.cell_domain[name] = self.domain_of_clock_bit(conn["CLK"][0])
            elif kind == "TRELLIS_DPR16X4":
                self.cell_domain[name] = self.domain_of_clock_bit(conn["WCK"][0])
            elif kind == "DP16KD":
                self.cell_domain[name] = (self.domain_of_clock_bit(conn["CLKA"][0]),
                                          self.domain_of_clock_bit(conn["CLKB"][0]))
            elif kind in ("IDDRX2F", "ODDRX2F"):
                self.cell_domain[name] = self.domain_of_clock_bit(conn["SCLK"][0])
            elif kind == "CLKDIVF":
                self.cell_domain[name] = self.domain_of_clock_bit(conn["CDIVX"][0])
        # An edge clock synchronizer and a delay belong to the domain of the cell they feed
        readers = defaultdict(list)
        for name, cell in cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            readers[bit].append(name)
        for kind, port in (("ECLKSYNCB", "ECLKO"), ("DELAYF", "Z")):
            for name, cell in cells.items():
                if cell["type"] != kind:
                    continue
                fed = {self.cell_domain.get(r) for r in readers[cell["connections"][port][0]]} - {None}
                if len(fed) != 1:
                    self.errors.append(f"{kind} {name} feeds cells of {len(fed)} domains")
                    fed = {f"?{name}"}
                self.cell_domain[name] = fed.pop()

    # ------------------------------------------------ register names
    def name_registers(self):
        for name, cell in self.net.cells.items():
            if cell["type"] != "TRELLIS_FF":
                continue
            bit = cell["connections"]["Q"][0]
            file = source_file(cell)
            options = self.net.names.get(bit, [])
            plain = [o for o in options if not AUTONAME.search(o[0])]
            if file:
                assigned = assigned_names(file)
                plain = [o for o in plain if o[0].rsplit(".", 1)[-1] in assigned]
            options = plain or options
            if options and not AUTONAME.search(options[0][0]):
                full, index, width = max(options, key=lambda o: (o[0].count("."), o[0]))
                register = full if width == 1 else f"{full}[{index}]"
            else:
                # only generated names are left, so the source line names the register
                line = re.search(r"(rtl/.*?\.sv:\d+)", cell.get("attributes", {}).get("src", ""))
                full = options[0][0] if options else name
                register = line[1] if line else full
                if file and Path(file).stem == "cdc_reset" and not self.is_reset_instance(full.rsplit(".", 1)[0]):
                    found = self.reset_instance(bit, full.rsplit(".", 1)[0])
                    if found:
                        register = full = found
            self.register[name] = (register, full, file)
            if file and "." in full:
                self.instance_module.setdefault(full.rsplit(".", 1)[0], Path(file).stem)

    def is_reset_instance(self, path):
        """Whether a path names an instance with the output ``rst_n``."""
        if not hasattr(self, "named_paths"):
            self.named_paths = {n for names in self.net.names.values() for n, _, _ in names}
        return f"{path}.rst_n" in self.named_paths

    def reset_instance(self, bit, parent):
        """Register name of a cdc_reset flop that kept only generated names.

        When the synchronizer's output feeds a global buffer, synthesis names
        its flops after the nets downstream. The instance is then read from
        its named output ``rst_n``, which the last stage drives through one
        inverter. An earlier stage reaches the last one through one LUT. Only
        flops of cdc_reset are followed, and only an output inside the
        instance that holds the flop's generated name is taken, so the name
        found is that of the same synchronizer.
        """
        if not hasattr(self, "readers"):
            self.readers = defaultdict(list)
            for cell_name, cell in self.net.cells.items():
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "input":
                        for b in bits:
                            if isinstance(b, int):
                                self.readers[b].append((cell_name, cell["type"]))

        def through_lut(current):
            for reader, kind in self.readers.get(current, []):
                if kind == "LUT4":
                    out = self.net.cells[reader]["connections"]["Z"][0]
                    if isinstance(out, int):
                        yield out

        def named_output(current):
            for out in through_lut(current):
                for full, _, width in self.net.names.get(out, []):
                    if width == 1 and full.startswith(parent + ".") and full.endswith(".rst_n") \
                            and not AUTONAME.search(full):
                        return full.rsplit(".", 1)[0]
            return None

        found = named_output(bit)
        if found:
            return found + ".rst_q"
        for out in through_lut(bit):
            for reader, kind in self.readers.get(out, []):
                cell = self.net.cells[reader]
                if kind == "TRELLIS_FF" and Path(source_file(cell) or "").stem == "cdc_reset":
                    found = named_output(cell["connections"]["Q"][0])
                    if found:
                        return found + ".chain"
        return None

    def cdc_instance(self, path):
        """Outermost cdc cell that contains the instance path, or the path itself."""
        parts = path.split(".")
        best = path
        for depth in range(len(parts), 0, -1):
            prefix = ".".join(parts[:depth])
            if self.instance_module.get(prefix) in CDC_CELLS:
                best = prefix
        return best

    # ------------------------------------------------ sources
    def sources_of_bit(self, bit):
        """Direct sources of a bit: (kind, element, domain) or pass-through input bits."""
        if not isinstance(bit, int):
            return [], []
        if bit in self.net.port_bits:
            found = [("port", self.net.port_bits[bit], PADS)]
        else:
            found = []
        driver = self.net.drivers.get(bit)
        if driver is None:
            return found, []
        name, port, _ = driver
        cell = self.net.cells[name]
        kind = cell["type"]
        conn = cell["connections"]
        if kind == "TRELLIS_FF":
            return found + [("ff", name, self.cell_domain[name])], []
        if kind == "DP16KD":
            domain = self.cell_domain[name][1 if pseudo_dual_port(cell) or port.startswith("DOB") else 0]
            return found + [("bram", name, domain)], []
        if kind == "TRELLIS_DPR16X4":
            return found + [("lutram", name, self.cell_domain[name])], conn["RAD"]
        if kind == "IDDRX2F":
            return found + [("ff", name, self.cell_domain[name])], []
        if kind == "EHXPLLL" and port == "LOCK":
            return found + [("pll", name, PLL)], []
        if kind in self.PASS_THROUGH:
            inputs = self.PASS_THROUGH[kind]
            if inputs is None:
                inputs = [p for p, d in cell["port_directions"].items() if d == "input" and not p.startswith("CLK")]
            return found, [b for p in inputs for b in conn.get(p, [])]
        return found + [("clock" if kind in ("EHXPLLL", "CLKDIVF", "ECLKSYNCB") else "unknown",
                         f"{name}.{port}", f"?{kind}")], []

    def domains(self, bit):
        """Set of source domains of a bit, memoized, without recursion."""
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            direct, inputs = self.sources_of_bit(current)
            inputs = [b for b in inputs if isinstance(b, int)]
            if not expanded:
                stack.append((current, True))
                for b in inputs:
                    if b not in self.memo:
                        stack.append((b, False))
                continue
            result = set(d for _, _, d in direct)
            for b in inputs:
                result |= self.memo.get(b, frozenset())
            self.memo[current] = frozenset(result)
        return self.memo[bit]

    def foreign_sources(self, bit, domain):
        """Source elements outside the domain, with the combinational depth to each."""
        found = {}
        stack = [(bit, 0)]
        seen = set()
        while stack:
            current, depth = stack.pop()
            if not isinstance(current, int) or (current, depth) in seen:
                continue
            seen.add((current, depth))
            if self.domains(current) <= {domain}:
                continue
            direct, inputs = self.sources_of_bit(current)
            for kind, element, source_domain in direct:
                if source_domain != domain:
                    key = (kind, element, source_domain)
                    found[key] = max(found.get(key, 0), depth)
            step = 1 if inputs and self.net.cells[self.net.drivers[current][0]]["type"] != "TRELLIS_DPR16X4" else 0
            for b in inputs:
                stack.append((b, depth + step))
        return found

    # ------------------------------------------------ sinks
    def sinks(self):
        """Every data input pin bit with the domain and the role of the pin."""
        for name, cell in self.net.cells.items():
            kind, conn = cell["type"], cell["connections"]
            domain = self.cell_domain.get(name)
            if kind == "TRELLIS_FF":
                asynchronous = cell["parameters"].get("SRMODE", "LSR_OVER_CE").strip() == "ASYNC"
                for port in ("DI", "M", "CE", "LSR"):
                    for bit in conn.get(port, []):
                        role = "async reset" if port == "LSR" and asynchronous else "data"
                        yield name, port, bit, domain, role
            elif kind == "DP16KD":
                for port, bits in conn.items():
                    if cell["port_directions"][port] != "input" or port in ("CLKA", "CLKB"):
                        continue
                    side = 0 if re.match(r"[A-Z]+A\d*$", port) or pseudo_dual_port(cell) and port.startswith("DI") else 1
                    for bit in bits:
                        yield name, port, bit, domain[side], "data"
            elif kind == "TRELLIS_DPR16X4":
                for port in ("DI", "WAD", "WRE"):
                    for bit in conn.get(port, []):
                        yield name, port, bit, domain, "data"
            elif kind == "ODDRX2F":
                for port in ("D0", "D1", "D2", "D3"):
                    yield name, port, conn[port][0], domain, "data"
                yield name, "RST", conn["RST"][0], domain, "gearing"
            elif kind == "IDDRX2F":
                for port in ("RST", "ALIGNWD"):
                    yield name, port, conn[port][0], domain, "gearing"
            elif kind in ("CLKDIVF", "ECLKSYNCB"):
                for port in ("RST", "ALIGNWD", "STOP"):
                    if port in conn:
                        yield name, port, conn[port][0], domain, "gearing"
            elif kind == "DELAYF":
                for port in ("LOADN", "MOVE", "DIRECTION"):
                    yield name, port, conn[port][0], domain, "data"
            elif kind == "EHXPLLL":
                for port, bits in conn.items():
                    if cell["port_directions"][port] == "input" and port not in ("CLKI", "CLKFB"):
                        for bit in bits:
                            yield name, port, bit, PLL, "data"
            elif kind not in self.PASS_THROUGH and kind != "ECLKBRIDGECS":
                self.errors.append(f"cell {name} of type {kind} is not known to this check")

    # ------------------------------------------------ classification
    def element_name(self, kind, element):
        if kind == "ff" and element in self.register:
            return self.register[element][0]
        if kind in ("bram", "lutram"):
            return re.sub(r"(\.\d+)+$", "", element)
        return element

    def classify(self, sink, port, role, source):
        kind, element, _ = source
        sink_cell = self.net.cells[sink]
        sink_register = self.register.get(sink, (sink, sink, None))
        sink_full, sink_file = sink_register[1], sink_register[2]
        if role == "gearing":
            return GEARING, sink.split(".", 1)[0]
        if role == "async reset":
            if sink_file and Path(sink_file).stem == "cdc_reset":
                return RESET, sink_full.rsplit(".", 1)[0]
            return BAD, sink_register[0]
        if sink_cell["type"] == "TRELLIS_FF" and sink_file and Path(sink_file).stem == "cdc_sync" \
                and sink_full.endswith(".meta") and port == "DI":
            instance = self.cdc_instance(sink_full.rsplit(".", 1)[0])
            source_name = self.element_name(kind, element)
            if kind == "ff" and re.search(r"gray\b", source_name.split("[")[0]):
                return GRAY, instance
            return SYNC, instance
        if kind == "lutram":
            return RAM, self.cdc_instance(self.element_name(kind, element).rsplit(".", 1)[0])
        if kind == "ff" and element in self.register:
            _, source_full, source_file = self.register[element]
            stem = Path(source_file).stem if source_file else ""
            # The toggles of both cells land on first stages above, so what
            # is left of them is the value register. A register that only
            # kept a generated name is placed by the other end or its line.
            named = [f for f in (source_full, sink_full) if not AUTONAME.search(f) and "." in f]
            instance = named[0].rsplit(".", 1)[0] if named else self.register[element][0]
            if stem == "cdc_value" and sink_file == source_file:
                return HELD, self.cdc_instance(instance)
            if stem == "cdc_snapshot":
                if not (named and named[0] == source_full):
                    instance = self.owner(element, source_file) or self.register[element][0]
                return SNAPSHOT, self.cdc_instance(instance)
        return BAD, sink_register[0]

    def owner(self, cell_name, file):
        """Instance of a register with a generated name, from the named registers of
        the same file that drive its enable."""
        cell = self.net.cells[cell_name]
        stack = [(b, 0) for p in ("CE", "LSR") for b in cell["connections"].get(p, [])]
        found = set()
        while stack:
            bit, depth = stack.pop()
            driver = self.net.drivers.get(bit) if isinstance(bit, int) else None
            if driver is None or depth > 4:
                continue
            name, _, _ = driver
            if name in self.register:
                register, full, source = self.register[name]
                if source == file and not AUTONAME.search(full) and "." in full:
                    found.add(full.rsplit(".", 1)[0])
                continue
            for port, bits in self.net.cells[name]["connections"].items():
                if self.net.cells[name]["port_directions"].get(port) == "input":
                    stack += [(b, depth + 1) for b in bits]
        return found.pop() if len(found) == 1 else None

    def crossings(self):
        found = defaultdict(lambda: {"bits": set(), "sources": set(), "sinks": set(), "depth": 0})
        records = []
        for sink, port, bit, domain, role in self.sinks():
            if not isinstance(bit, int):
                continue
            if domain is None:
                self.errors.append(f"{sink}.{port}: no clock domain")
                continue
            if self.domains(bit) <= {domain}:
                continue
            for source, depth in self.foreign_sources(bit, domain).items():
                kind, element, source_domain = source
                if kind in ("clock", "unknown"):
                    self.errors.append(f"{sink}.{port} is driven from {element} ({kind})")
                    continue
                klass, instance = self.classify(sink, port, role, source)
                records.append({"sink": sink, "port": port, "bit": bit, "domain": domain, "source": source,
                                "class": klass, "instance": instance, "depth": depth})

        # unsynchronized bits that a proven request handshake covers
        unsynchronized = [r for r in records if r["class"] == BAD]
        proven, problems = held_requests(self, unsynchronized)
        self.errors += problems
        for index, instance in proven.items():
            unsynchronized[index]["class"], unsynchronized[index]["instance"] = HELD, instance

        for record in records:
            kind, element, source_domain = record["source"]
            key = (record["instance"], record["class"], source_domain, record["domain"])
            entry = found[key]
            entry["bits"].add((record["sink"], record["port"], record["bit"]))
            entry["sources"].add(self.element_name(kind, element))
            entry["sinks"].add(self.register.get(record["sink"], (record["sink"],))[0])
            entry["depth"] = max(entry["depth"], record["depth"])
        # Block RAMs with ports on two clocks
        for name, cell in self.net.cells.items():
            if cell["type"] != "DP16KD":
                continue
            clock_a, clock_b = self.cell_domain[name]
            if clock_a == clock_b:
                continue
            conn = cell["connections"]
            if pseudo_dual_port(cell):
                writes, reads = [0], [1]
            else:
                writes = [side for side, port in ((0, "WEA"), (1, "WEB")) if conn.get(port, ["0"])[0] != "0"]
                reads = [side for side in (0, 1)
                         if any(isinstance(b, int) for p, bits in conn.items() if p.startswith("DO" + "AB"[side])
                                for b in bits)]
            for write in writes:
                for read in reads:
                    if write == read:
                        continue
                    memory = self.element_name("bram", name)
                    key = (memory.rsplit(".", 1)[0], RAM, (clock_a, clock_b)[write], (clock_a, clock_b)[read])
                    found[key]["bits"].add((name, "DP16KD", 0))
                    found[key]["sources"].add(memory)
                    found[key]["sinks"].add(memory)
        return found


# ---------------------------------------------------------------- held requests
# A unit may hold a request in its own registers instead of a cdc_value.
# Such a crossing counts as a held value only when the netlist proves the
# handshake around it: the held registers change only with a new request
# toggle, the toggle waits for the answer, the receiver reads them only
# while the synchronized toggle edge is pending or while flags raised by
# that edge are high, and the answer returns only the recorded toggle.
# Each proof is an implication over free register values, checked by z3,
# so it holds in every state and not only in the reachable ones.
class Proof:
    LOGIC = {"LUT4": ["A", "B", "C", "D"], "PFUMX": ["ALUT", "BLUT", "C0"], "L6MUX21": ["D0", "D1", "SD"],
             "CCU2C": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]}

    def __init__(self, design, held):
        self.design = design
        self.net = design.net
        self.held = set(held)
        self.lines = []
        self.known = set()
        self.tainted_memo = {}
        self.checks = []
        self.index = {}

    def declare(self, name):
        if name not in self.known:
            self.known.add(name)
            self.lines.append(f"(declare-const {name} Bool)")
        return name

    def tainted(self, bit):
        """True when a held register lies in the combinational cone of the bit."""
        if not isinstance(bit, int):
            return False
        stack, order = [bit], []
        while stack:
            current = stack.pop()
            if current in self.tainted_memo:
                continue
            self.tainted_memo[current] = None
            order.append(current)
            stack += [b for b in self.fanin(current) if isinstance(b, int) and b not in self.tainted_memo]
        for current in reversed(order):
            driver = self.net.drivers.get(current)
            if driver and self.net.cells[driver[0]]["type"] == "TRELLIS_FF":
                self.tainted_memo[current] = driver[0] in self.held
            else:
                self.tainted_memo[current] = any(self.tainted_memo.get(b) for b in self.fanin(current))
        return self.tainted_memo[bit]

    def fanin(self, bit):
        driver = self.net.drivers.get(bit)
        if driver is None or bit in self.net.port_bits:
            return []
        cell = self.net.cells[driver[0]]
        # a memory output follows its stored words, which are state like a flop
        if cell["type"] in ("TRELLIS_FF", "DP16KD"):
            return []
        if cell["type"] == "TRELLIS_DPR16X4":
            return cell["connections"]["RAD"]
        return [b for p, d in cell["port_directions"].items() if d == "input" for b in cell["connections"][p]]

    def flop(self, cell, copy):
        index = self.index.setdefault(cell, len(self.index))
        return self.declare(f"q{copy if cell in self.held else 0}_{index}")

    @staticmethod
    def driver_flop(design, bit):
        driver = design.net.drivers.get(bit) if isinstance(bit, int) else None
        return driver[0] if driver and design.net.cells[driver[0]]["type"] == "TRELLIS_FF" else None

    @staticmethod
    def inverted_reset_flop(design, bit):
        """cdc_reset flop behind a one-input inverter LUT, the form of its active-low output."""
        driver = design.net.drivers.get(bit) if isinstance(bit, int) else None
        if not driver or design.net.cells[driver[0]]["type"] != "LUT4":
            return None
        lut = design.net.cells[driver[0]]
        pins = {pin: lut["connections"][pin][0] for pin in "ABCD"}
        variable = [pin for pin, b in pins.items() if isinstance(b, int)]
        if len(variable) != 1:
            return None
        init = str(lut["parameters"]["INIT"]).strip()
        def value(level):
            index = sum((level if pin == variable[0] else int(pins[pin])) << i for i, pin in enumerate("ABCD"))
            return init[len(init) - 1 - index]
        if (value(0), value(1)) != ("1", "0"):
            return None
        source = Proof.driver_flop(design, pins[variable[0]])
        file = design.register.get(source, (None, None, None))[2] if source else None
        return source if file and Path(file).stem == "cdc_reset" else None

    @staticmethod
    def readers_through_logic(cells, readers, bit):
        """Flop and memory pins that a bit reaches through combinational cells."""
        found, stack, seen = set(), [bit], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, port in readers[current]:
                kind = cells[cell]["type"]
                if kind in Proof.LOGIC or kind == "TRELLIS_DPR16X4" and port.startswith("RAD"):
                    outputs = [p for p, d in cells[cell]["port_directions"].items() if d == "output"
                               and (kind != "TRELLIS_DPR16X4" or p.startswith("DO"))]
                    stack += [b for p in outputs for b in cells[cell]["connections"][p] if isinstance(b, int)]
                else:
                    found.add((cell, port))
        return found

    def copy_of(self, bit, copy):
        return copy if copy and self.tainted(bit) else 0

    def bit(self, bit, copy):
        if bit in ("0", "1"):
            return "true" if bit == "1" else "false"
        if not isinstance(bit, int):
            return self.declare(f"x{copy}_{len(self.known)}")
        stack = [bit]
        while stack:
            current = stack[-1]
            own = self.copy_of(current, copy)
            name = f"n{own}_{current}"
            if name in self.known:
                stack.pop()
                continue
            driver = None if current in self.net.port_bits else self.net.drivers.get(current)
            cell = self.net.cells[driver[0]] if driver else None
            inputs = self.LOGIC.get(cell["type"]) if cell else None
            operands = [cell["connections"].get(p, ["0"])[0] for p in inputs] if inputs else []
            waiting = [b for b in operands if isinstance(b, int) and f"n{self.copy_of(b, copy)}_{b}" not in self.known]
            if waiting:
                stack += waiting
                continue
            stack.pop()
            if cell is None:
                expression = self.declare(f"p_{current}")
            elif cell["type"] == "TRELLIS_FF":
                expression = self.flop(driver[0], own)
            elif inputs is None:
                # any other cell is a free value, one per copy when a held register feeds it
                expression = self.declare(f"o{own}_{current}")
            else:
                args = [f"n{self.copy_of(b, copy)}_{b}" if isinstance(b, int) else self.bit(b, copy) for b in operands]
                if cell["type"] == "LUT4":
                    expression = self.shannon(self.table(driver[0], "INIT"), args)
                elif cell["type"] == "CCU2C":
                    expression = self.carry(driver[0], driver[1], args)
                else:
                    expression = f"(ite {args[2]} {args[1 if cell['type'] == 'L6MUX21' else 0]} " \
                                 f"{args[0 if cell['type'] == 'L6MUX21' else 1]})"
            self.known.add(name)
            self.lines.append(f"(define-fun {name} () Bool {expression})")
        return f"n{self.copy_of(bit, copy)}_{bit}"

    def table(self, cell, parameter):
        init = str(self.net.cells[cell]["parameters"][parameter]).strip()
        if not re.fullmatch(r"[01]{16}", init):
            raise Failure(f"{cell} has {parameter} '{init}'")
        return [init[15 - k] == "1" for k in range(16)]

    def carry(self, cell, port, args):
        """One output of a two-bit carry cell, as in the cell's simulation model."""
        parameters = self.net.cells[cell]["parameters"]
        carry = args[8]
        for half in (0, 1):
            table = self.table(cell, f"INIT{half}")
            lut4 = self.shannon(table, args[4 * half:4 * half + 4])
            lut2 = self.shannon(table[:4], args[4 * half:4 * half + 2])
            inject = str(parameters.get(f"INJECT1_{half}", "YES")).strip() == "YES"
            total = lut4 if inject else f"(xor {lut4} {carry})"
            if port == f"S{half}":
                return total
            carry = f"(or (and (not {lut4}) {'false' if inject else lut2}) (and {lut4} {carry}))"
        return carry

    def shannon(self, table, inputs):
        if all(table):
            return "true"
        if not any(table):
            return "false"
        half = len(table) // 2
        low, high = self.shannon(table[:half], inputs[:-1]), self.shannon(table[half:], inputs[:-1])
        return low if low == high else f"(ite {inputs[-1]} {high} {low})"

    def pin(self, cell, port, copy, mux=None, default="0"):
        value = self.bit(self.net.cells[cell]["connections"].get(port, [default])[0], copy)
        if mux == "INV":
            return f"(not {value})"
        return value

    def lsr(self, cell, copy):
        return self.pin(cell, "LSR", copy, str(self.net.cells[cell]["parameters"].get("LSRMUX", "LSR")).strip())

    def next(self, cell, copy):
        """Value of a flop after the next clock edge."""
        parameters = self.net.cells[cell]["parameters"]
        ce = {"1": "true", "0": "false"}.get(str(parameters.get("CEMUX", "1")).strip())
        if ce is None:
            ce = self.pin(cell, "CE", copy, str(parameters["CEMUX"]).strip())
        lsr = self.lsr(cell, copy)
        value = "true" if str(parameters.get("REGSET", "RESET")).strip() == "SET" else "false"
        return f"(ite {lsr} {value} (ite {ce} {self.pin(cell, 'DI', copy)} {self.flop(cell, copy)}))"

    def require(self, label, formula):
        self.checks.append((label, formula))

    def failures(self):
        """Labels of the implications that z3 does not prove."""
        if not self.checks:
            return []
        script = ["(set-option :produce-models false)", *self.lines]
        for _, formula in self.checks:
            script += ["(push 1)", f"(assert (not {formula}))", "(check-sat)", "(pop 1)"]
        try:
            result = subprocess.run(["z3", "-in", "-smt2", "-T:600"], input="\n".join(script),
                                    capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"z3 cannot prove the held requests: {error}")
        answers = result.stdout.split()
        if len(answers) != len(self.checks) or any(a not in ("sat", "unsat") for a in answers):
            raise Failure(f"z3 gave no answer for every held-request check: {(result.stdout + result.stderr)[:200]}")
        return [label for (label, _), answer in zip(self.checks, answers) if answer != "unsat"]


def same(a, b):
    return f"(= {a} {b})"


def implies(a, b):
    return f"(=> {a} {b})"


def conjunction(terms):
    terms = list(terms)
    return "true" if not terms else terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"


def held_requests(design, records):
    """Records of unsynchronized crossings that a proven handshake covers, as {index: instance}."""
    net, cells = design.net, design.net.cells
    readers = defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append((name, port))

    def full(cell):
        return design.register.get(cell, (None, cell, None))[1]

    def inside(cell, prefix):
        return cell.startswith(prefix + ".") or full(cell).startswith(prefix + ".")

    def plain_copies(cell):
        """The flop and the flops that copy it without logic, in order."""
        chain = [cell]
        while True:
            copies = [r for r, port in readers[cells[chain[-1]]["connections"]["Q"][0]]
                      if port == "DI" and cells[r]["type"] == "TRELLIS_FF" and r not in chain
                      and str(cells[r]["parameters"].get("CEMUX", "1")).strip() == "1"
                      and cells[r]["connections"].get("LSR", ["0"])[0] == "0"]
            if len(copies) != 1:
                return chain
            chain.append(copies[0])

    def cone(cell):
        """Flops in the combinational cone of a flop's inputs."""
        found, stack, seen = set(), [b for p in ("DI", "CE", "LSR") for b in cells[cell]["connections"].get(p, [])], set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            driver = net.drivers.get(bit)
            if driver is None:
                continue
            if cells[driver[0]]["type"] == "TRELLIS_FF":
                found.add(driver[0])
                continue
            source = cells[driver[0]]
            stack += [b for p, d in source["port_directions"].items() if d == "input" for b in source["connections"][p]]
        return found

    # first stages of cdc_sync fed straight from a flop
    stages = []
    for name, cell in cells.items():
        register, path, file = design.register.get(name, (None, name, None))
        if cell["type"] != "TRELLIS_FF" or not file or Path(file).stem != "cdc_sync" or not path.endswith(".meta"):
            continue
        source = Proof.driver_flop(design, cell["connections"]["DI"][0]) \
            or Proof.inverted_reset_flop(design, cell["connections"]["DI"][0])
        outputs = [r for r, port in readers[cell["connections"]["Q"][0]] if port == "DI" and cells[r]["type"] == "TRELLIS_FF"]
        if source and len(outputs) == 1:
            instance = path.rsplit(".", 1)[0]
            stages.append((instance.rsplit(".", 1)[0] if "." in instance else "", source, outputs[0],
                           design.cell_domain[source], design.cell_domain[name]))

    proven, problems = {}, []
    prefixes = sorted({p for p, *_ in stages if p})
    for prefix in prefixes:
        mine = [i for i, r in enumerate(records) if inside(r["sink"], prefix) and r["source"][0] == "ff"
                and inside(r["source"][1], prefix)]
        if not mine:
            continue
        # link resets seen by each side, released through cdc_reset and a synchronizer
        resets = defaultdict(list)
        for p, source, q, source_domain, domain in stages:
            file = design.register.get(source, (None, None, None))[2]
            if p == prefix and source_domain == domain and file and Path(file).stem == "cdc_reset":
                resets[domain].append(q)
        attempts = []
        crossing = [(source, q, s, d) for p, source, q, s, d in stages
                    if p == prefix and s != d and inside(source, prefix)]
        for toggle, request_q, ctrl, core in crossing:
            forward = [i for i in mine if records[i]["source"][2] == ctrl and records[i]["domain"] == core]
            backward = [i for i in mine if records[i]["source"][2] == core and records[i]["domain"] == ctrl]
            if not forward:
                continue
            result = prove_handshake(design, cells, readers, records, forward, backward, toggle,
                                     plain_copies(request_q), cone, resets, ctrl, core, prefix)
            if isinstance(result, str):
                attempts.append(f"{prefix} ({ctrl} to {core}, held request): {result}")
                continue
            for i in result:
                proven[i] = prefix
        if any(i not in proven for i in mine):
            problems += sorted(set(attempts))
    return proven, problems


def prove_handshake(design, cells, readers, records, forward, backward, toggle, chain, cone, resets, ctrl, core,
                    prefix):
    last = chain[-1]
    inner = [c for c in cells if c.startswith(prefix + ".") and cells[c]["type"] == "TRELLIS_FF"]

    def running(proof, *flops):
        """Neither side in its link reset and the flops out of their own reset, which clears both halves."""
        return conjunction([proof.flop(c, 0) for d in (ctrl, core) for c in resets[d]] +
                           [f"(not {proof.lsr(c, 0)})" for c in flops])

    def origin(cell):
        """Flop of the receiving side whose value a returned flag carries, through synchronizers and held values."""
        found, stack = set(), [(cell, 0)]
        while stack:
            current, depth = stack.pop()
            source = Proof.driver_flop(design, cells[current]["connections"]["DI"][0])
            if source is None or depth > 4:
                continue
            file = design.register.get(source, (None, None, None))[2]
            if design.cell_domain[source] == core and not (file and Path(file).stem in CDC_CELLS | {"cdc_sync"}):
                found.add(source)
            else:
                stack.append((source, depth + 1))
        return found.pop() if len(found) == 1 else None

    # recorder of the synchronized toggle, and the busy flag with its answer
    base = Proof(design, [])
    t, t_next = base.flop(toggle, 0), base.next(toggle, 0)
    flipped = f"(not {same(t, t_next)})"
    recorders = [c for c in inner if design.cell_domain[c] == core and c not in chain and last in cone(c)]
    for c in recorders:
        q, n = base.flop(c, 0), base.next(c, 0)
        base.require(("recorder", c), f"(or {same(n, q)} {same(n, base.flop(last, 0))} (not {n}))")
    pairs = [(b, a) for b in cone(toggle) if design.cell_domain[b] == ctrl and b != toggle
             for a in cone(b) if design.cell_domain[a] == ctrl and a not in (b, toggle)]
    for b, a in pairs:
        q, n = base.flop(b, 0), base.next(b, 0)
        base.require(("busy", b, a), implies(running(base, toggle, b), conjunction([
            implies(flipped, f"(and (not {q}) {n})"),
            implies(f"(and {q} (not {n}))", same(base.flop(a, 0), t))])))
    failed = set(base.failures())
    recorder = [c for c in recorders if ("recorder", c) not in failed]
    handshake = [(b, a) for b, a in pairs if ("busy", b, a) not in failed and origin(a)]
    if len(recorder) != 1:
        return f"{len(recorder)} registers record the synchronized request toggle"
    if len(handshake) != 1:
        return f"{len(handshake)} busy flags wait for an answer toggle"
    recorder, (busy, answer_flag) = recorder[0], handshake[0]
    answer = origin(answer_flag)

    # flags that rise only after the toggle edge, each level one cycle later
    delayed = []
    for _ in range(4):
        base = Proof(design, [])
        quiet = conjunction([same(base.flop(last, 0), base.flop(recorder, 0))] +
                            [f"(not {base.flop(c, 0)})" for c in delayed])
        candidates = [c for c in inner if design.cell_domain[c] == core and c not in chain + [recorder] + delayed
                      and cone(c) & set([last] + delayed)]
        for c in candidates:
            base.require(("delayed", c), implies(quiet, f"(not {base.next(c, 0)})"))
        failed = set(base.failures())
        grown = [c for c in candidates if ("delayed", c) not in failed]
        if not grown:
            break
        delayed += grown

    # Flops that copy a held register on every edge, as synthesis adds in
    # front of a block RAM, can capture a changing value. They carry no
    # obligation themselves, and their readers and the readers of one more
    # copy may use them only while every delayed flag is low. A third copy
    # would be read after the toggle edge, so it is not accepted.
    held = {records[i]["source"][1] for i in forward}
    answer_held = {records[i]["source"][1] for i in backward}
    sinks = {}
    for i in forward + backward:
        sinks.setdefault((records[i]["sink"], records[i]["port"]), "reply" if i in backward else "quiet")

    def plain_copy(cell):
        return cells[cell]["type"] == "TRELLIS_FF" and cell not in delayed and design.cell_domain[cell] == core \
            and str(cells[cell]["parameters"].get("CEMUX", "1")).strip() == "1" \
            and cells[cell]["connections"].get("LSR", ["0"])[0] == "0"

    # A flop without an enable pin can still load only in the handshake,
    # through a feedback mux in its logic (a queue of requests). One whose
    # next value does not depend on the held registers while quiet meets the
    # rule of any other sink and is not taken for a copy.
    candidates = sorted({sink for (sink, port), kind in sinks.items() if kind == "quiet" and plain_copy(sink)})
    trial = Proof(design, held)
    trial_quiet = conjunction([same(trial.flop(last, 0), trial.flop(recorder, 0))] +
                              [f"(not {trial.flop(c, 0)})" for c in delayed])
    for c in candidates:
        trial.require(("loaded", c), implies(trial_quiet, same(trial.next(c, 0), trial.next(c, 1))))
    trial_failed = set(trial.failures()) if candidates else set()
    loaded = {c for c in candidates if ("loaded", c) not in trial_failed}

    copies = set()
    for level in ("quiet", "late"):
        grown = {sink for (sink, port), kind in sinks.items() if kind == level and plain_copy(sink)} - copies - loaded
        for copy in sorted(grown):
            for sink, port in Proof.readers_through_logic(cells, readers, cells[copy]["connections"]["Q"][0]):
                if design.cell_domain.get(sink) == core or cells[sink]["type"] == "DP16KD":
                    sinks.setdefault((sink, port), "late")
        copies |= grown
    sinks = {key: kind for key, kind in sinks.items() if key[0] not in copies}
    held |= copies

    proof = Proof(design, held)
    r, l = proof.flop(recorder, 0), proof.flop(last, 0)
    quiet = conjunction([same(l, r)] + [f"(not {proof.flop(c, 0)})" for c in delayed])
    late = conjunction(f"(not {proof.flop(c, 0)})" for c in delayed)
    t, t_next = proof.flop(toggle, 0), proof.next(toggle, 0)
    a, a_next = proof.flop(answer, 0), proof.next(answer, 0)
    for x in sorted((held - copies) | answer_held):
        parameters = cells[x]["parameters"]
        if str(parameters.get("SRMODE", "")).strip() == "ASYNC" and cells[x]["connections"].get("LSR", ["0"])[0] != "0":
            return f"held register {design.register[x][0]} has an asynchronous reset"
    for x in sorted(held - copies):
        proof.require(f"{design.register[x][0]} changes without a new request toggle",
                      implies(running(proof, toggle), implies(f"(not {same(proof.next(x, 0), proof.flop(x, 0))})",
                                                              f"(not {same(t, t_next)})")))
    proof.require("the answer returns a toggle that was not recorded",
                  implies(running(proof, answer, recorder), implies(f"(not {same(a, a_next)})", same(a_next, r))))
    for x in sorted(answer_held):
        proof.require(f"answer register {design.register[x][0]} changes outside a request",
                      implies(running(proof, x, answer, recorder),
                              implies(f"(not {same(proof.next(x, 0), proof.flop(x, 0))})",
                                      f"(and (or (not {same(l, r)}) (not {same(r, a)})) {same(a, a_next)})")))
    answered = f"(and {proof.flop(busy, 0)} {same(proof.flop(answer_flag, 0), t)})"
    for (sink, port), level in sorted(sinks.items()):
        reply = level == "reply"
        condition = {"reply": f"(not {answered})", "quiet": quiet, "late": late}[level]
        kind = cells[sink]["type"]
        label = f"{design.register.get(sink, (sink,))[0]}.{port} is read outside the handshake"
        if kind == "TRELLIS_FF":
            proof.require(label, implies(condition, same(proof.next(sink, 0), proof.next(sink, 1))))
        elif kind == "TRELLIS_DPR16X4" and not reply:
            mux = str(cells[sink]["parameters"].get("WREMUX", "WRE")).strip()
            proof.require(label, implies(condition, f"(not (or {proof.pin(sink, 'WRE', 0, mux)} "
                                                    f"{proof.pin(sink, 'WRE', 1, mux)}))"))
        elif kind == "DP16KD" and not reply:
            side = "A" if re.match(r"[A-Z]+A\d*$", port) else "B"
            outputs = [b for p, bits in cells[sink]["connections"].items() if p.startswith("DO" + side)
                       for b in bits if isinstance(b, int)]
            if pseudo_dual_port(cells[sink]) or any(readers[b] for b in outputs):
                return f"{label}: port {side} of the RAM is read"
            proof.require(label, implies(condition, f"(not (or {proof.pin(sink, 'WE' + side, 0)} "
                                                    f"{proof.pin(sink, 'WE' + side, 1)}))"))
        else:
            return f"{label}: a {kind} cannot be checked"
    failed = proof.failures()
    if failed:
        return f"not proved: {failed[0]}" + (f" and {len(failed) - 1} more" if len(failed) > 1 else "")
    return forward + backward


# ---------------------------------------------------------------- nextpnr log
def routed_delays(log_path):
    text = Path(log_path).read_text()
    routed = text.rfind("Info: Routing complete.")
    if routed < 0:
        raise Failure(f"{log_path}: no 'Routing complete' line, so no routed figures")
    final = text[routed:]
    targets = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': [0-9.]+ MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)",
                             final):
        targets[match[1].replace("$glbnet$", "")] = float(match[2])
    if not targets:
        raise Failure(f"{log_path}: no clock targets after routing")

    def clock(text):
        if text == "<async>":
            return "<async>"
        match = re.fullmatch(r"(?:posedge|negedge) (\S+)", text)
        if not match:
            raise Failure(f"{log_path}: clock '{text}' cannot be parsed")
        return match[1].replace("$glbnet$", "")

    delays = {}
    blocks = re.split(r"\n(?=Info: Critical path report for )", final)
    for block in blocks:
        match = re.match(r"Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':", block)
        if not match:
            continue
        totals = re.findall(r"^Info:\s+[a-z-]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s", block, re.M)
        if not totals:
            raise Failure(f"{log_path}: cross-domain path {match[1]} -> {match[2]} has no delays")
        start = re.search(r"Source (\S+)", block)
        sinks = re.findall(r"Sink (\S+)", block)
        delays[(clock(match[1]), clock(match[2]))] = (float(totals[-1]), start[1] if start else "?",
                                                      sinks[-1] if sinks else "?")
    summary = {}
    for match in re.finditer(r"Info: Max delay (\S+(?: \S+)?)\s+-> (\S+(?: \S+)?)\s*: ([0-9.]+) ns", final):
        summary[(clock(match[1].strip()), clock(match[2].strip()))] = float(match[3])
    for pair, (total, _, _) in delays.items():
        if pair in summary and abs(summary[pair] - total) > 0.011:
            raise Failure(f"{log_path}: {pair[0]} -> {pair[1]} is {total} ns in its path and "
                          f"{summary[pair]} ns in the summary")
    if set(summary) != set(delays):
        raise Failure(f"{log_path}: cross-domain paths and the max delay summary list different clock pairs")
    setups = [float(m) for m in re.findall(r"^Info:\s+setup\s+(-?[0-9.]+)\s", final, re.M)]
    if not setups:
        raise Failure(f"{log_path}: no setup time in any path report")
    return targets, delays, max(setups)


# nextpnr writes one arrival per endpoint, launch domain and capture domain,
# but names only one launch domain for each net. An endpoint's figure is
# therefore the latest arrival from any launch, which can only overstate a
# crossing. A LUT RAM is packed into cells named after it with a $DPRAM_
# suffix, whose write ports all count.
DATA_PORTS = {"DI", "M"}


def endpoint_arrivals(report_path):
    report = json.loads(Path(report_path).read_text())
    nets = report.get("detailed_net_timings")
    if not nets:
        raise Failure(f"{report_path}: no detailed net timings (nextpnr --detailed-timing-report)")
    arrivals = defaultdict(list)
    for net in nets:
        for endpoint in net["endpoints"]:
            capture = re.fullmatch(r"(?:posedge|negedge) (\S+)", endpoint["event"])
            if not capture:
                continue
            timing = (endpoint["port"], capture[1].replace("$glbnet$", ""), float(max(endpoint["delay"])))
            arrivals[endpoint["cell"]].append(timing)
            if "$DPRAM_" in endpoint["cell"]:
                arrivals[endpoint["cell"].split("$DPRAM_")[0] + "$DPRAM"].append(timing)
    return arrivals


def crossing_arrival(arrivals, bits, clock):
    """Latest arrival at the crossing's first registers, and the sinks without one."""
    worst, missing = None, []
    for sink, port, _ in sorted(bits):
        if sink in arrivals:
            found = [delay for endpoint_port, capture, delay in arrivals[sink]
                     if capture == clock and (endpoint_port == port or {endpoint_port, port} <= DATA_PORTS)]
        else:
            found = [delay for _, capture, delay in arrivals.get(sink + "$DPRAM", []) if capture == clock]
        if not found:
            missing.append(f"{sink}.{port}")
        else:
            worst = max(found) if worst is None else max(worst, max(found))
    return worst, missing


# ---------------------------------------------------------------- report
def clock_name(domain):
    for name, short in DOMAIN_OF_CLOCK.items():
        if short == domain:
            return name
    return domain


def main():
    parser = argparse.ArgumentParser(description="List and check every clock crossing of the design.")
    parser.add_argument("--netlist", required=True, help="yosys JSON of the synthesized design")
    parser.add_argument("--log", required=True, help="nextpnr log of the routed design")
    parser.add_argument("--report", help="nextpnr JSON report with detailed net timings, next to the log by default")
    parser.add_argument("--spec", default=str(ROOT / "doc" / "specification.rst"))
    parser.add_argument("--top", default=None)
    parser.add_argument("--verbose", action="store_true", help="list the registers of every crossing")
    args = parser.parse_args()

    problems = []
    try:
        rows = read_table(args.spec, "Crossings", ["Crossing", "Direction", "Method"])
        reset_rows = read_table(args.spec, "Crossing resets", ["Crossing", "Reset source", "Used by"])
        directions = [parse_direction(r[1]) for r in rows]
        methods = [method_classes(r[2]) for r in rows]
        if Path(args.netlist).stat().st_mtime > Path(args.log).stat().st_mtime:
            raise Failure(f"{args.log} is older than {args.netlist}, so it routed another netlist")
        targets, delays, setup = routed_delays(args.log)
        report_path = Path(args.report or Path(args.log).with_name("report.json"))
        if Path(args.netlist).stat().st_mtime > report_path.stat().st_mtime:
            raise Failure(f"{report_path} is older than {args.netlist}, so it routed another netlist")
        arrivals = endpoint_arrivals(report_path)
        design = Design(Netlist(args.netlist, args.top))
        found = design.crossings()
    except (OSError, ValueError, KeyError, Failure) as error:
        print(f"crossings: cannot check: {error}")
        return 1
    problems += design.errors

    # rows keyed as in ROW_INSTANCES; a repeated name is told apart by its direction
    keys = []
    names = [r[0] for r in rows]
    for row in rows:
        keys.append(row[0] if names.count(row[0]) == 1 else f"{row[0]}/{row[1]}")
    for key in keys:
        if key not in ROW_INSTANCES:
            problems.append(f"table row '{key}' has no instances in this check")
    for key in ROW_INSTANCES:
        if key not in keys:
            problems.append(f"row '{key}' of this check is not in the specification table")
    reset_keys = [r[0] for r in reset_rows]
    for key in reset_keys:
        if key not in RESET_ROW_INSTANCES:
            problems.append(f"crossing reset row '{key}' has no instances in this check")
    for key in RESET_ROW_INSTANCES:
        if key not in reset_keys:
            problems.append(f"crossing reset row '{key}' of this check is not in the specification")

    def direction_fits(index, source, target, reverse_ok):
        sources, targets_ = directions[index]

        def fits(a, b):
            return ("any" in sources or a in sources) and ("any" in targets_ or b in targets_)
        return fits(source, target) or (reverse_ok and fits(target, source))

    report = []
    row_hits = defaultdict(int)
    for (instance, klass, source, target), entry in sorted(found.items()):
        # an instance named by several rows takes the first whose direction fits
        matches = [index for index, key in enumerate(keys) if isinstance(ROW_INSTANCES.get(key), list)
                   and any(fnmatch.fnmatchcase(instance, p) for p in ROW_INSTANCES[key])]
        strict = [i for i in matches if direction_fits(i, source, target, False)]
        loose = [i for i in matches if direction_fits(i, source, target, klass in (SYNC, GRAY, RESET))]
        row_index = (strict or loose or matches or [None])[0]
        status = []
        if klass == BAD:
            status.append("unsynchronized")
        reset_row = None
        if row_index is None and klass == RESET:
            reset_row = next((key for key in reset_keys
                              if any(fnmatch.fnmatchcase(instance, p) for p in RESET_ROW_INSTANCES.get(key, []))),
                             None)
        if reset_row is not None:
            row_text = f"reset: {reset_row}"
        elif row_index is None:
            status.append("no row")
            row_text = "-"
        else:
            row_text = keys[row_index]
            # both halves of a crossing are reset together, so its own reset
            # synchronizers may point either way
            handshake = klass in (SYNC, GRAY, RESET)
            if not direction_fits(row_index, source, target, handshake):
                status.append(f"direction is not '{rows[row_index][1]}'")
            elif klass not in methods[row_index] and klass != RESET:
                status.append(f"{klass} is not '{rows[row_index][2]}'")
            elif direction_fits(row_index, source, target, False):
                row_hits[row_index] += 1
        delay_text, bound_text = "-", "-"
        if klass in BOUNDED:
            # the worst path of the clock pair bounds the crossing too
            arrival, missing = crossing_arrival(arrivals, entry["bits"], clock_name(target))
            pair = delays.get((clock_name(source), clock_name(target)))
            periods = [1000.0 / targets[c] for c in (clock_name(source), clock_name(target)) if c in targets]
            if len(periods) != 2:
                status.append("clock target missing from the log")
            elif missing:
                status.append(f"no routed figure for {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
            else:
                bound = min(periods)
                figure = arrival + setup if pair is None else min(arrival + setup, pair[0])
                delay_text, bound_text = f"{figure:.2f}", f"{bound:.2f}"
                if figure >= bound:
                    status.append("unbounded")
        if entry["depth"] and klass in (SYNC, GRAY):
            status.append(f"{entry['depth']} LUTs before the first stage")
        report.append((instance, f"{source} to {target}", klass, str(len(entry["bits"])), delay_text, bound_text,
                       row_text, "; ".join(status) or "ok", entry))
        problems += [f"{instance} ({source} to {target}, {klass}): {s}" for s in status]

    for index, key in enumerate(keys):
        patterns = ROW_INSTANCES.get(key)
        if isinstance(patterns, str):
            carrier = keys.index(patterns) if patterns in keys else None
            if carrier is None or row_hits[carrier] == 0:
                problems.append(f"row '{key}' rides in '{patterns}', which was not found")
        elif row_hits[index] == 0:
            problems.append(f"row '{key}' ({rows[index][1]}, {rows[index][2]}) has no crossing in the netlist")

    # Crossings
    header = ("Instance", "Direction", "Class", "Bits", "Routed ns", "Bound ns", "Row", "Status")
    table = [r[:8] for r in report]
    widths = [max(len(r[i]) for r in table + [header]) for i in range(len(header))]
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print("  ".join("-" * w for w in widths))
    for row, full in zip(table, report):
        print("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
        if args.verbose or row[2] == BAD:
            entry = full[8]
            print(f"    from {', '.join(sorted(entry['sources'])[:6])}{' ...' if len(entry['sources']) > 6 else ''}")
            print(f"    to   {', '.join(sorted(entry['sinks'])[:6])}{' ...' if len(entry['sinks']) > 6 else ''}")
    print()
    print(f"Routed ns is the latest arrival at the crossing's first registers plus the largest setup time "
          f"of the log ({setup:.2f} ns), or the worst path of the clock pair if that is shorter, bounded by "
          f"the shorter period.")
    print()
    print(f"{'Clock pair':<24}{'Worst ns':>9}  Path")
    for (a, b), (total, start, end) in sorted(delays.items()):
        print(f"{a + ' to ' + b:<24}{total:>9.2f}  {start} -> {end}")
    print()
    for problem in problems:
        print(f"ERROR: {problem}")
    print(f"crossings: {len(report)} crossings, {len(rows)} table rows, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

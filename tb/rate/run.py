#!/usr/bin/env python3
# ============================================================================
# run.py : full-length rate runs of every case and bridge
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RATE = ROOT / "tb" / "rate"
sys.path.insert(0, str(RATE))
import gen_rate  # noqa: E402

TARGET_MBPS = 900.0
MAX_JOBS    = 6
LINK_MHZ    = 125.0
OSC_MHZ     = 25.0
PPM_LIMIT   = 10.0
# rate_phy.sv holds word-level models of these two files
REPLACED = {"link_rx_phy.sv", "link_tx_phy.sv"}
CLOCKS = {90: 0, 75: 1}
FIGURES = ("core_MHz", "link_MHz", "tx_MHz", "turnaround_ns", "unacked_words", "input_bytes", "span_us",
           "input_MBps", "steady_MBps", "steady_output_MBps", "output_words", "output_MBps", "throttled_us")


# ---------------------------------------------------------------- bridges
# turnaround from a frame's trailer to R in an inbound word, link clock
# offset and oscillator offset
BRIDGES = {
    "":          (0,      0,    0),
    "turn1us":   (1000,   0,    0),
    "turn10us":  (10000,  0,    0),
    "link_fast": (1000,   100,  -100),
    "link_slow": (1000,   -100, 100),
    "turn25us":  (25000,  0,    0),
}

# The bridge runs take shorter files of three cases and run at the slowest
# core clock that is selected. turn25us is beyond what the transmit FIFO
# covers, so it is judged on loss and throttling only.
BRIDGE_CASES = {"equal": 4, "expansion": 1, "empty32": 4}
BRIDGE_RUNS  = ("turn1us", "turn10us", "link_fast", "link_slow")
LOSSLESS     = {"equal.turn25us": ("equal", 2, "turn25us")}

# Runs known to miss the target, as (run, core MHz). A listed run that
# misses prints MISS and does not fail, and a listed run that meets the
# target fails, so the list must be emptied once the design is fixed.
EXPECTED_MISSES = {
}
RATE_MISS = re.compile(r"(input_MBps|steady_MBps|output_MBps|steady_output_MBps) [\d.]+ is below [\d.]+$")


def run_table(clocks):
    """Return {run name: (case, MiB, bridge, judged on, clocks)}."""
    runs = {}
    for name, (mib, kind, _) in gen_rate.CASES.items():
        runs[name] = (name, mib, "", kind, clocks)
    slowest = [min(clocks)]
    for name, mib in BRIDGE_CASES.items():
        for bridge in BRIDGE_RUNS:
            runs[f"{name}.{bridge}"] = (name, mib, bridge, gen_rate.CASES[name][1], slowest)
    for run, (name, mib, bridge) in LOSSLESS.items():
        runs[run] = (name, mib, bridge, "lossless", slowest)
    return runs


KNOWN_LINES = [
    r"RATE vectors \S+: \d+ chunks, \d+ expected words$",
    r"RATE bridge receiver aligned \(t=[\d.]+ us\)$",
    r"RATE \d+ register writes, SLOT_ENABLE [0-9a-f]{8} \(t=[\d.]+ us\)$",
    r"RATE traffic starts \(t=[\d.]+ us\)$",
    r"RATE stream complete \(t=[\d.]+ us\)$",
    r"RATE progress: .*$",
    r"RATE MEASURE( \w+=-?[\d.]+)+$",
    r"RATE (PASS|FAIL)\b.*$",
    r"- \S+:\d+: Verilog \$finish$",
    r"- S i m u l a t i o n   R e p o r t: .*$",
    r"- Verilator: \$finish at .*$",
    r"- Verilator: cpu .*$",
]


# ---------------------------------------------------------------- builds
def design_sources():
    rtl = sorted((ROOT / "rtl").rglob("*.sv"))
    packages = sorted((p for p in rtl if p.name.endswith("_pkg.sv")), key=lambda p: (p.parent.name != "pkg", str(p)))
    others = [p for p in rtl if p not in packages and p.name not in REPLACED]
    return packages + others + sorted((ROOT / "sim" / "prim").glob("*.v"))


def digest(paths, extra):
    h = hashlib.sha256(extra.encode())
    for p in paths:
        h.update(str(p).encode())
        h.update(Path(p).read_bytes())
    return h.hexdigest()


def build(out, core_75):
    sources = design_sources() + [RATE / "rate_phy.sv", RATE / "tb_rate.sv"]
    flags = ["--binary", "--timing", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
             "-Wno-MULTIDRIVEN", "--top-module", "tb_rate", f"+define+RATE_CORE_75MHZ={core_75}", "-j", "2"]
    binary = out / "obj" / "tb_rate"
    stamp = out / "stamp"
    key = digest(sources, " ".join(flags))
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        return binary, None
    out.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    command = ["verilator", *flags, "-Mdir", str(out / "obj"), "-o", "tb_rate", *map(str, sources)]
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        return None, f"Verilator build failed, see {out / 'build.log'}"
    stamp.write_text(key)
    return binary, None


# ---------------------------------------------------------------- vectors
def make_case(out, name, mib, seed):
    """Generate a case and its vectors once per generator and model content."""
    case, vectors = out / "case", out / "vectors"
    inputs = [RATE / "gen_rate.py", *sorted((ROOT / "model" / "csvref").glob("*.py"))]
    key = digest(inputs, f"{name} {mib} {seed}")
    stamp = out / "stamp"
    if not (stamp.exists() and stamp.read_text() == key and (vectors / "meta.txt").exists()):
        out.mkdir(parents=True, exist_ok=True)
        stamp.unlink(missing_ok=True)
        for command in ([sys.executable, str(RATE / "gen_rate.py"), str(case), "--case", name, "--mib", str(mib),
                         "--seed", str(seed)],
                        [sys.executable, "-m", "csvref.vectors", str(case), str(vectors)]):
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                    env=dict(os.environ, PYTHONPATH=str(ROOT / "model")))
            if result.returncode != 0:
                return None, f"{Path(command[1]).name} failed: {(result.stderr.strip().splitlines() or ['?'])[-1]}"
        stamp.write_text(key)

    meta = dict(line.split("=", 1) for line in (vectors / "meta.txt").read_text().split())
    files = json.loads((case / "case.json").read_text())["files"]
    input_bytes = sum(sum(entry["chunks"]) for entry in files)
    output_words = int(meta["expected_words"])
    return {"vectors": vectors, "input_bytes": input_bytes, "output_words": output_words,
            "ratio": output_words * 8 / input_bytes}, None


# ---------------------------------------------------------------- judging
def judge(output, returncode, mhz, case, kind, bridge):
    found, results = {}, []
    for line in output.splitlines():
        line = line.rstrip()
        if not line:
            continue
        if not any(re.match(pattern, line) for pattern in KNOWN_LINES):
            return False, f"unparsed line: {line[:80]}", found
        if line.startswith("RATE MEASURE "):
            for item in line[len("RATE MEASURE "):].split():
                key, _, value = item.partition("=")
                found[key] = value
        elif re.match(r"RATE (PASS|FAIL)\b", line):
            results.append(line)
    if results != ["RATE PASS"]:
        return False, (results or ["no result line"])[0], found
    if returncode != 0:
        return False, f"simulator exit code {returncode}", found

    figures = {}
    for key in FIGURES:
        try:
            figures[key] = float(found[key])
        except (KeyError, ValueError):
            return False, f"no {key} figure", found
    if abs(figures["core_MHz"] - mhz) > 0.01 * mhz:
        return False, f"core clock measured at {figures['core_MHz']:.3f} MHz, not {mhz} MHz", found
    turnaround, link_ppm, osc_ppm = bridge
    for key, nominal, ppm in (("link_MHz", LINK_MHZ, link_ppm), ("tx_MHz", LINK_MHZ, osc_ppm)):
        offset = (figures[key] / nominal - 1.0) * 1.0e6
        if abs(offset - ppm) > PPM_LIMIT:
            return False, f"{key} {figures[key]:.5f} is {offset:+.1f} ppm, not {ppm:+d} ppm", found
    if figures["turnaround_ns"] != turnaround:
        return False, f"bridge turnaround {figures['turnaround_ns']:.0f} ns, not {turnaround} ns", found
    if figures["input_bytes"] != case["input_bytes"] or figures["output_words"] != case["output_words"]:
        return False, "committed input or returned words differ from the case", found

    # input rate wherever the output fits, else a busy return link and a held
    # sender, and for a bridge too slow for the FIFO a held sender alone.
    # A full return link holds a sender of equal payload rate for 1 - 1/ratio
    # of the span, so a slight expansion (kind held) must show half of that.
    # The buffers filled at the start and drained at the end take the rest.
    if kind == "lossless":
        if figures["throttled_us"] <= 0.0:
            return False, "the bridge was never held back by L", found
        return True, "no loss, rate not judged", found
    if kind == "input":
        checks = [("input_MBps", TARGET_MBPS), ("steady_MBps", TARGET_MBPS)]
    elif kind == "held":
        checks = [("output_MBps", TARGET_MBPS), ("steady_output_MBps", TARGET_MBPS),
                  ("throttled_us", 0.5 * (1.0 - 1.0 / case["ratio"]) * figures["span_us"])]
    else:
        checks = [("output_MBps", TARGET_MBPS), ("steady_output_MBps", TARGET_MBPS),
                  ("throttled_us", 0.5 * figures["span_us"])]
    for key, least in checks:
        if figures[key] < least:
            return False, f"{key} {figures[key]:.1f} is below {least:.1f}", found
    return True, "", found


def simulate(binary, case, mhz, kind, bridge, log, wall):
    largest = max(case["input_bytes"], case["output_words"] * 8)
    timeout_us = int(3 * largest / TARGET_MBPS) + 1000
    turnaround, link_ppm, osc_ppm = bridge
    started = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen([str(binary), f"+vectors={case['vectors']}", f"+timeout_us={timeout_us}",
                                    f"+turnaround_ns={turnaround}", f"+link_ppm={link_ppm}", f"+osc_ppm={osc_ppm}"],
                                   cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        try:
            code = process.wait(timeout=wall)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            handle.write("RATE FAIL wall-clock time-out\n")
            code = 1
    ok, reason, found = judge(Path(log).read_text(errors="replace"), code, mhz, case, kind, bridge)
    return ok, reason, found, time.time() - started


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Full-length rate runs in Verilator")
    parser.add_argument("--out", default=str(ROOT / "build" / "signoff" / "rate"))
    parser.add_argument("--only", action="append", metavar="RUN",
                        help="a case (its runs without a bridge) or a run such as equal.turn1us, every run unless given")
    parser.add_argument("--seed", type=int, default=90)
    parser.add_argument("--clock", type=int, choices=sorted(CLOCKS), action="append",
                        help="core clock in MHz, both unless given")
    parser.add_argument("--turnaround-ns", type=int, help="bridge turnaround for every selected run")
    parser.add_argument("--link-ppm", type=int, help="link clock offset for every selected run")
    parser.add_argument("--osc-ppm", type=int, help="oscillator offset for every selected run")
    parser.add_argument("--list", action="store_true", help="print the runs and stop")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"simulator processes, at most {MAX_JOBS}")
    parser.add_argument("--wall", type=int, default=7200, help="wall-clock limit per run, seconds")
    options = parser.parse_args()

    started = time.time()
    out = Path(options.out)
    clocks = sorted(set(options.clock or CLOCKS), reverse=True)
    table = run_table(clocks)
    names = options.only or list(table)
    unknown = [name for name in names if name not in table]
    if unknown:
        parser.error(f"no run {', '.join(unknown)}, the runs are {', '.join(table)}")
    jobs = max(1, min(options.jobs, MAX_JOBS))

    selected = {}
    for name in names:
        case, mib, bridge_name, kind, run_clocks = table[name]
        bridge = list(BRIDGES[bridge_name])
        for index, override in enumerate((options.turnaround_ns, options.link_ppm, options.osc_ppm)):
            if override is not None:
                bridge[index] = override
        for mhz in run_clocks:
            selected[name, mhz] = (case, mib, tuple(bridge), kind)
    if options.list:
        for (name, mhz), (case, mib, bridge, kind) in selected.items():
            print(f"{name:<20}{mhz:>4} MHz  {mib:>3} MiB  turnaround {bridge[0]} ns, link {bridge[1]:+d} ppm, "
                  f"oscillator {bridge[2]:+d} ppm, judged on {kind}")
        return 0
    out.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        builds = {mhz: pool.submit(build, out / f"core{mhz}", CLOCKS[mhz]) for mhz in clocks}
        files = {(case, mib) for case, mib, _, _ in selected.values()}
        cases = {key: pool.submit(make_case, out / f"{key[0]}-{key[1]:g}mib", *key, options.seed) for key in files}
        builds = {mhz: future.result() for mhz, future in builds.items()}
        cases = {key: future.result() for key, future in cases.items()}

    # longest streams first, so that the last wave of runs is short
    def length(key):
        case = cases[selected[key][:2]][0]
        return max(case["input_bytes"], case["output_words"] * 8) if case else 0

    runs = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for key in sorted(selected, key=length, reverse=True):
            name, mhz = key
            case_name, mib, bridge, kind = selected[key]
            case, case_error = cases[case_name, mib]
            binary, build_error = builds[mhz]
            if case_error or build_error:
                runs[key] = (False, f"cannot start: {case_error or build_error}", {}, 0.0)
                continue
            log = out / f"{case_name}-{mib:g}mib" / f"{name}-core{mhz}.log"
            runs[key] = pool.submit(simulate, binary, case, mhz, kind, bridge, log, options.wall)
        runs = {key: value if isinstance(value, tuple) else value.result() for key, value in runs.items()}

    print(f"{'Run':<20}{'Core MHz':>9}{'Input MB/s':>12}{'Middle MB/s':>13}{'Out/in':>8}"
          f"{'Output MB/s':>13}{'Held %':>8}{'Unacked':>9}{'Wall s':>8}  Result")
    failed = missed = 0
    for key, (case_name, mib, bridge, kind) in selected.items():
        name, mhz = key
        case = cases[case_name, mib][0]
        ratio = f"{case['ratio']:.3f}" if case else "-"
        ok, reason, found, wall = runs[key]
        verdict = "PASS" if ok else "FAIL"
        if key in EXPECTED_MISSES:
            if ok:
                ok, verdict, reason = False, "FAIL", "listed as an expected miss but met the target"
            elif RATE_MISS.match(reason):
                ok, verdict, reason = True, "MISS", f"expected, {reason}"
                missed += 1
        try:
            held = f"{100 * float(found['throttled_us']) / float(found['span_us']):.1f}"
        except (KeyError, ValueError, ZeroDivisionError):
            held = "-"
        print(f"{name:<20}{mhz:>9}{found.get('input_MBps', '-'):>12}{found.get('steady_MBps', '-'):>13}"
              f"{ratio:>8}{found.get('output_MBps', '-'):>13}{held:>8}{found.get('unacked_words', '-'):>9}"
              f"{wall:>8.0f}  {verdict} {reason}".rstrip())
        failed += not ok
    total = len(runs)
    print(f"rate: target {TARGET_MBPS:.0f} MB/s of committed input where the output fits, "
          f"{TARGET_MBPS:.0f} MB/s returned where it does not, no loss and a held sender where the "
          f"turnaround exceeds the transmit FIFO; {total - failed - missed} of {total} runs met it, "
          f"{missed} listed runs missed it, "
          f"wall {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

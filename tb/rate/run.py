#!/usr/bin/env python3
# ============================================================================
# run.py : full-length rate runs of every case at both core clocks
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
# rate_phy.sv holds word-level models of these two files
REPLACED = {"link_rx_phy.sv", "link_tx_phy.sv"}
CLOCKS = {90: 0, 75: 1}
FIGURES = ("core_MHz", "input_bytes", "span_us", "input_MBps", "steady_MBps", "steady_output_MBps",
           "output_words", "output_MBps", "throttled_us")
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
def make_case(out, name, seed):
    """Generate a case and its vectors once per generator and model content."""
    case, vectors = out / "case", out / "vectors"
    inputs = [RATE / "gen_rate.py", *sorted((ROOT / "model" / "csvref").glob("*.py"))]
    key = digest(inputs, f"{name} {seed}")
    stamp = out / "stamp"
    if not (stamp.exists() and stamp.read_text() == key and (vectors / "meta.txt").exists()):
        out.mkdir(parents=True, exist_ok=True)
        stamp.unlink(missing_ok=True)
        for command in ([sys.executable, str(RATE / "gen_rate.py"), str(case), "--case", name, "--seed", str(seed)],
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
def judge(output, returncode, mhz, case, kind):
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
    if figures["input_bytes"] != case["input_bytes"] or figures["output_words"] != case["output_words"]:
        return False, "committed input or returned words differ from the case", found

    # input rate wherever the output fits, else a busy return link and a held sender
    if kind == "input":
        checks = [("input_MBps", TARGET_MBPS), ("steady_MBps", TARGET_MBPS)]
    else:
        checks = [("output_MBps", TARGET_MBPS), ("steady_output_MBps", TARGET_MBPS),
                  ("throttled_us", 0.5 * figures["span_us"])]
    for key, least in checks:
        if figures[key] < least:
            return False, f"{key} {figures[key]:.1f} is below {least:.1f}", found
    return True, "", found


def simulate(binary, case, mhz, kind, log, wall):
    largest = max(case["input_bytes"], case["output_words"] * 8)
    timeout_us = int(3 * largest / TARGET_MBPS) + 1000
    started = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen([str(binary), f"+vectors={case['vectors']}", f"+timeout_us={timeout_us}"],
                                   cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        try:
            code = process.wait(timeout=wall)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            handle.write("RATE FAIL wall-clock time-out\n")
            code = 1
    ok, reason, found = judge(Path(log).read_text(errors="replace"), code, mhz, case, kind)
    return ok, reason, found, time.time() - started


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Full-length rate runs in Verilator")
    parser.add_argument("--out", default=str(ROOT / "build" / "signoff" / "rate"))
    parser.add_argument("--case", choices=list(gen_rate.CASES), action="append", help="every case unless given")
    parser.add_argument("--seed", type=int, default=90)
    parser.add_argument("--clock", type=int, choices=sorted(CLOCKS), action="append",
                        help="core clock in MHz, both unless given")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"simulator processes, at most {MAX_JOBS}")
    parser.add_argument("--wall", type=int, default=7200, help="wall-clock limit per run, seconds")
    options = parser.parse_args()

    started = time.time()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    names = options.case or list(gen_rate.CASES)
    clocks = options.clock or sorted(CLOCKS, reverse=True)
    jobs = max(1, min(options.jobs, MAX_JOBS))

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        builds = {mhz: pool.submit(build, out / f"core{mhz}", CLOCKS[mhz]) for mhz in clocks}
        cases = {name: pool.submit(make_case, out / name, name, options.seed) for name in names}
        builds = {mhz: future.result() for mhz, future in builds.items()}
        cases = {name: future.result() for name, future in cases.items()}

    runs = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for name in names:
            kind = gen_rate.CASES[name][1]
            for mhz in clocks:
                case, case_error = cases[name]
                binary, build_error = builds[mhz]
                if case_error or build_error:
                    runs[name, mhz] = (False, f"cannot start: {case_error or build_error}", {}, 0.0)
                    continue
                runs[name, mhz] = pool.submit(simulate, binary, case, mhz, kind, out / name / f"core{mhz}.log",
                                              options.wall)
        runs = {key: value if isinstance(value, tuple) else value.result() for key, value in runs.items()}

    print(f"{'Case':<15}{'Core MHz':>9}{'Input MB/s':>12}{'Middle MB/s':>13}{'Out/in':>8}"
          f"{'Output MB/s':>13}{'Held %':>8}{'Wall s':>8}  Result")
    failed = 0
    for name in names:
        case = cases[name][0]
        ratio = f"{case['ratio']:.3f}" if case else "-"
        for mhz in clocks:
            ok, reason, found, wall = runs[name, mhz]
            try:
                held = f"{100 * float(found['throttled_us']) / float(found['span_us']):.1f}"
            except (KeyError, ValueError, ZeroDivisionError):
                held = "-"
            print(f"{name:<15}{mhz:>9}{found.get('input_MBps', '-'):>12}{found.get('steady_MBps', '-'):>13}"
                  f"{ratio:>8}{found.get('output_MBps', '-'):>13}{held:>8}{wall:>8.0f}  "
                  f"{'PASS' if ok else 'FAIL'} {reason}".rstrip())
            failed += not ok
    total = len(runs)
    print(f"rate: target {TARGET_MBPS:.0f} MB/s of committed input where the output fits, "
          f"{TARGET_MBPS:.0f} MB/s returned where it does not; {total - failed} of {total} runs met it, "
          f"wall {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

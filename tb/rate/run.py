#!/usr/bin/env python3
# ============================================================================
# run.py : full-length rate runs at both core clocks
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RATE = ROOT / "tb" / "rate"
TARGET_MBPS = 900.0
# rate_phy.sv holds word-level models of these two files
REPLACED = {"link_rx_phy.sv", "link_tx_phy.sv"}
CLOCKS = {90: 0, 75: 1}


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


def make_case(out, mib, seed):
    case, vectors = out / "case", out / "vectors"
    for command in ([sys.executable, str(RATE / "gen_rate.py"), str(case), "--mib", str(mib), "--seed", str(seed)],
                    [sys.executable, "-m", "csvref.vectors", str(case), str(vectors)]):
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                env=dict(os.environ, PYTHONPATH=str(ROOT / "model")))
        if result.returncode != 0:
            return None, f"{Path(command[1]).name} failed: {(result.stderr.strip().splitlines() or ['?'])[-1]}"
    return vectors, None


def judge(output, returncode, mhz):
    found, results = {}, []
    for line in output.splitlines():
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
    try:
        measured = float(found["core_MHz"])
    except (KeyError, ValueError):
        return False, "no core_MHz figure", found
    if abs(measured - mhz) > 0.01 * mhz:
        return False, f"core clock measured at {measured:.3f} MHz, not {mhz} MHz", found
    # the whole file and its middle half must both reach the target
    for key in ("input_MBps", "steady_MBps"):
        try:
            rate = float(found[key])
        except (KeyError, ValueError):
            return False, f"no {key} figure", found
        if rate < TARGET_MBPS:
            return False, f"{key} {rate:.1f} is below {TARGET_MBPS:.0f} MB/s", found
    return True, "", found


def main():
    parser = argparse.ArgumentParser(description="Full-length rate runs in Verilator")
    parser.add_argument("--out", default=str(ROOT / "build" / "signoff" / "rate"))
    parser.add_argument("--mib", type=float, default=16.0, help="size of the generated file")
    parser.add_argument("--seed", type=int, default=90)
    parser.add_argument("--clock", type=int, choices=sorted(CLOCKS), action="append",
                        help="core clock in MHz, both unless given")
    parser.add_argument("--vectors", help="use this vector folder instead of generating one")
    parser.add_argument("--wall", type=int, default=7200, help="wall-clock limit per run, seconds")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    if options.vectors:
        vectors, error = Path(options.vectors), None
    else:
        vectors, error = make_case(out, options.mib, options.seed)
    failed = 0
    rows = []
    for mhz in options.clock or sorted(CLOCKS, reverse=True):
        started = time.time()
        if error:
            rows.append((mhz, False, f"cannot start: {error}", {}, 0.0))
            continue
        binary, problem = build(out / f"core{mhz}", CLOCKS[mhz])
        if problem:
            rows.append((mhz, False, problem, {}, time.time() - started))
            continue
        log = out / f"core{mhz}.log"
        try:
            result = subprocess.run([str(binary), f"+vectors={vectors}"], cwd=ROOT, capture_output=True,
                                    text=True, timeout=options.wall)
            output, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired:
            output, code = "RATE FAIL wall-clock time-out", 1
        log.write_text(output)
        ok, reason, found = judge(output, code, mhz)
        rows.append((mhz, ok, reason, found, time.time() - started))

    print(f"{'Core MHz':<9}{'Measured':>10}{'Input MB/s':>12}{'Steady MB/s':>13}{'Output MB/s':>13}{'Wall s':>8}  Result")
    for mhz, ok, reason, found, wall in rows:
        print(f"{mhz:<9}{found.get('core_MHz', '-'):>10}{found.get('input_MBps', '-'):>12}"
              f"{found.get('steady_MBps', '-'):>13}{found.get('output_MBps', '-'):>13}{wall:>8.0f}  "
              f"{'PASS' if ok else 'FAIL'} {reason}".rstrip())
        failed += not ok
    print(f"rate: target {TARGET_MBPS:.0f} MB/s of committed input, {len(rows) - failed} of {len(rows)} runs met it")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

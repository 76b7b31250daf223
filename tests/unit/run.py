#!/usr/bin/env python3
# ============================================================================
# run.py : build and run the unit testbenches
# ============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
UNIT = ROOT / "tests" / "unit"
BUILD = ROOT / "build" / "unit"
MODEL = ROOT / "model"

PACKAGE = "rtl/pkg/csv_pkg.sv"
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-j", "2"]

GENERATE_TIMEOUT = 60
BUILD_TIMEOUT = 200
CHECK_TIMEOUT = 60


@dataclass
class Bench:
    name: str
    rtl: list
    run_timeout: int = 60
    post_check: str = ""
    plusargs: list = field(default_factory=list)
    unit: str = ""                 # testbench and generator shared with another bench

    @property
    def source(self):
        return self.unit or self.name

    @property
    def top(self):
        return f"tb_{self.source}"

    @property
    def testbench(self):
        return UNIT / f"tb_{self.source}.sv"

    @property
    def generator(self):
        return UNIT / f"gen_{self.source}.py"


CDC = ["rtl/common/cdc_sync.sv", "rtl/common/cdc_reset.sv", "rtl/common/cdc_pulse.sv",
       "rtl/common/cdc_value.sv", "rtl/common/cdc_fifo.sv", "rtl/common/reset_branch.sv"]

MULTIPLY = ["sim/prim/MULT18X18D.v", "rtl/core/cast_multiply.sv"]

BENCHES = [
    Bench("decimal_cast", [*MULTIPLY, "rtl/core/decimal_cast.sv"]),
    Bench("date_cast", [*MULTIPLY, "rtl/core/date_cast.sv"]),
    Bench("timestamp_cast", [*MULTIPLY, "rtl/core/timestamp_cast.sv"]),
    Bench("chunk_scanner", ["rtl/link_rx/chunk_scanner.sv"]),
    Bench("parse_lane", ["rtl/core/lane_pkg.sv", *CDC, *MULTIPLY, "rtl/core/decimal_cast.sv",
                         "rtl/core/date_cast.sv", "rtl/core/timestamp_cast.sv", "rtl/core/lane_fetch.sv",
                         "rtl/core/lane_tokenizer.sv", "rtl/core/lane_compact.sv",
                         "rtl/core/lane_queue.sv", "rtl/core/parse_lane.sv"], run_timeout=90),
    Bench("link_tx", [*CDC, "sim/prim/DP16KD.v", "rtl/link_tx/tx_fifo.sv", "rtl/link_tx/link_tx.sv"],
          post_check="check_link_tx.py"),
    Bench("regbank", [*CDC, "rtl/common/cdc_snapshot.sv", "rtl/ctrl/qspi_slave.sv",
                      "rtl/ctrl/regbank.sv", "rtl/ctrl/schema_store.sv"]),
    Bench("packer", ["rtl/common/reset_branch.sv", "rtl/core/packer.sv"], plusargs=["+option=0", "+name=packer"]),
    Bench("packer_row_end_pairs", ["rtl/common/reset_branch.sv", "rtl/core/packer.sv"], unit="packer",
          plusargs=["+option=1", "+name=packer_row_end_pairs"]),
]

# Benches that are known to fail, each with its reason. A listed bench that
# fails is reported as MISS and does not fail the run. A listed bench that
# passes fails the run, so that it is taken off this list.
EXPECTED_MISSES = {
}

RESULT_LINE = re.compile(r"^RESULT (\S+) checks=(\d+) errors=(\d+)$")
KNOWN_LINE = re.compile(r"^(FAIL |INFO |- |\s*$)")


# ---------------------------------------------------------------- cached steps
def digest(paths, extra=""):
    hash_ = hashlib.sha256(extra.encode())
    for path in paths:
        hash_.update(str(Path(path).relative_to(ROOT)).encode())
        hash_.update(Path(path).read_bytes())
    return hash_.hexdigest()


def generate(bench, folder, plant):
    """Stimulus and expected values, regenerated when the driver or the model changes."""
    inputs = [bench.generator, *sorted((MODEL / "csvref").glob("*.py"))]
    key = digest(inputs, "plant" if plant else "")
    stamp = folder / "stamp"
    if stamp.exists() and stamp.read_text() == key:
        return None
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    command = [sys.executable, str(bench.generator), str(folder)] + (["--plant"] if plant else [])
    env = dict(os.environ, PYTHONPATH=str(MODEL))
    try:
        result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True,
                                timeout=GENERATE_TIMEOUT)
    except subprocess.TimeoutExpired:
        return f"stimulus generation timed out after {GENERATE_TIMEOUT} s"
    (folder / "generate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        last = (result.stderr.strip().splitlines() or ["no message"])[-1]
        return f"stimulus generation failed: {last}"
    stamp.write_text(key)
    return None


def build(bench, folder):
    """Verilator binary, rebuilt only when a source or a flag changes."""
    sources = [ROOT / PACKAGE] + [ROOT / path for path in bench.rtl] + [bench.testbench]
    flags = VERILATOR_FLAGS + ["--top-module", bench.top]
    key = digest(sources, " ".join(flags))
    binary = folder / "obj" / "sim"
    stamp = folder / "stamp"
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        return binary, None
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    command = ["verilator", *flags, "-Mdir", str(folder / "obj"), "-o", "sim", *map(str, sources)]
    try:
        with open(folder / "build.log", "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, f"build timed out after {BUILD_TIMEOUT} s"
    except FileNotFoundError:
        return None, "verilator is not installed"
    if result.returncode != 0 or not binary.exists():
        errors = [line for line in (folder / "build.log").read_text().splitlines()
                  if line.startswith("%Error")]
        return None, f"build failed: {errors[0] if errors else 'see ' + str(folder / 'build.log')}"
    stamp.write_text(key)
    return binary, None


# ---------------------------------------------------------------- judgement
def judge(bench, output, returncode):
    """(passed, checks, message) from the bench output."""
    results = []
    failures = []
    for line in output.splitlines():
        match = RESULT_LINE.match(line)
        if match:
            results.append(match)
        elif line.startswith("FAIL "):
            failures.append(line[5:])
        elif not KNOWN_LINE.match(line):
            return False, 0, f"unparsed output: {line.strip()[:120]}"
    if returncode != 0:
        first = failures[0] if failures else f"exit status {returncode}"
        return False, 0, f"crashed: {first}"
    if len(results) != 1:
        first = failures[0] if failures else f"{len(results)} result lines"
        return False, 0, first
    name, checks, errors = results[0].group(1), int(results[0].group(2)), int(results[0].group(3))
    if name != bench.name:
        return False, checks, f"result line names {name}"
    if errors or failures:
        first = failures[0] if failures else "errors without a failure line"
        return False, checks, f"{errors} errors, first: {first}"
    if checks == 0:
        return False, 0, "no checks ran"
    return True, checks, ""


def run_bench(bench, plant):
    missing = [path for path in [PACKAGE, *bench.rtl] if not (ROOT / path).exists()]
    missing += [str(path.relative_to(ROOT)) for path in (bench.testbench, bench.generator)
                if not path.exists()]
    if bench.post_check and not (UNIT / bench.post_check).exists():
        missing.append(f"tests/unit/{bench.post_check}")
    if missing:
        return False, 0, f"missing file {missing[0]}"

    folder = BUILD / bench.source
    data = folder / ("planted" if plant else "data")
    error = generate(bench, data, plant)
    if error:
        return False, 0, error
    binary, error = build(bench, folder / "build")
    if error:
        return False, 0, error

    log = data / ("run.log" if bench.name == bench.source else f"run_{bench.name}.log")
    command = [str(binary), f"+data={data}", *bench.plusargs]
    try:
        result = subprocess.run(command, cwd=data, capture_output=True, text=True,
                                timeout=bench.run_timeout)
    except subprocess.TimeoutExpired:
        return False, 0, f"timed out after {bench.run_timeout} s"
    except OSError as problem:
        return False, 0, f"cannot start: {problem}"
    output = result.stdout + result.stderr
    log.write_text(output)
    passed, checks, message = judge(bench, output, result.returncode)
    if not passed or not bench.post_check:
        return passed, checks, message

    command = [sys.executable, str(UNIT / bench.post_check), str(data)]
    env = dict(os.environ, PYTHONPATH=str(MODEL))
    try:
        result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True,
                                timeout=CHECK_TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, checks, f"post check timed out after {CHECK_TIMEOUT} s"
    output = result.stdout + result.stderr
    (data / "check.log").write_text(output)
    passed, more, message = judge(bench, output, result.returncode)
    return passed, checks + more, message


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Build and run the unit testbenches.")
    parser.add_argument("--only", metavar="NAME", help="run one bench")
    parser.add_argument("--plant", action="store_true",
                        help="corrupt one expected value in every bench, which must then fail")
    arguments = parser.parse_args()

    benches = BENCHES
    if arguments.only:
        benches = [bench for bench in BENCHES if bench.name == arguments.only]
        if not benches:
            names = ", ".join(bench.name for bench in BENCHES)
            print(f"no bench {arguments.only}; benches are {names}")
            print("0 passed, 1 failed")
            return 1

    passed = failed = missed = 0
    width = max(len(bench.name) for bench in benches)
    for bench in benches:
        start = time.monotonic()
        ok, checks, message = run_bench(bench, arguments.plant)
        elapsed = time.monotonic() - start
        listed = bench.name in EXPECTED_MISSES and not arguments.plant
        if ok and listed:
            failed += 1
            print(f"FAIL {bench.name:<{width}}  passes but is listed in EXPECTED_MISSES", flush=True)
        elif ok:
            passed += 1
            print(f"PASS {bench.name:<{width}}  {checks:>7} checks  {elapsed:6.1f} s", flush=True)
        elif listed:
            missed += 1
            print(f"MISS {bench.name:<{width}}  {message}  {elapsed:6.1f} s "
                  f"(expected: {EXPECTED_MISSES[bench.name]})", flush=True)
        else:
            failed += 1
            print(f"FAIL {bench.name:<{width}}  {message}", flush=True)
    if missed:
        print(f"{missed} expected {'miss' if missed == 1 else 'misses'}, listed in EXPECTED_MISSES")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

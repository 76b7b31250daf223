#!/usr/bin/env python3
# ============================================================================
# run_models.py : check the Murphi models and their planted faults
# ============================================================================

import pathlib
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
BUILD = HERE.parent.parent / "build" / "model"
LIMIT_SECONDS = 300
MODELS = ["chunk_protocol.m", "reset_protocol.m"]


def verify(source: pathlib.Path, name: str):
    c_file = BUILD / f"{name}.c"
    binary = BUILD / name
    subprocess.run(["rumur", "--threads", "4", "--deadlock-detection", "stuck", str(source),
                    "-o", str(c_file)],
                   check=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", str(binary), str(c_file), "-lpthread"],
                   check=True)
    start = time.monotonic()
    try:
        result = subprocess.run([str(binary)], capture_output=True, text=True,
                                timeout=LIMIT_SECONDS)
    except subprocess.TimeoutExpired:
        return "timeout", "", time.monotonic() - start
    log = result.stdout + result.stderr
    (BUILD / f"{name}.log").write_text(log)
    return result.returncode, log, time.monotonic() - start


def states(log: str) -> str:
    for line in log.splitlines():
        if "states," in line:
            return line.strip()
    return "no state count"


def main() -> int:
    BUILD.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    # models
    for model in MODELS:
        code, log, seconds = verify(HERE / model, model[:-2])
        ok = code == 0 and "No error found" in log
        print(f"{'PASS' if ok else 'FAIL'} {model}: {states(log)} ({seconds:.0f} s)")
        passed += ok
        failed += not ok

    # planted faults
    for row in (HERE / "mutants.tsv").read_text().splitlines():
        if not row.strip() or row.startswith("#"):
            continue
        fields = row.split("\t")
        if len(fields) != 4:
            print(f"FAIL unparsed mutant row: {row!r}")
            failed += 1
            continue
        model, original, replacement, expected = fields
        text = (HERE / model).read_text()
        if text.count(original) != 1:
            print(f"FAIL mutant of {model}: line not found exactly once: {original.strip()}")
            failed += 1
            continue
        mutant = BUILD / f"mutant_{passed + failed}.m"
        mutant.write_text(text.replace(original, replacement))
        code, log, seconds = verify(mutant, mutant.stem)
        ok = code not in (0, "timeout") and expected in log
        print(f"{'PASS' if ok else 'FAIL'} mutant of {model} caught: {expected}")
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

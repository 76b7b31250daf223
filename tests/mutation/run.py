#!/usr/bin/env python3
# ============================================================================
# run.py : runs every tabled planted fault against its check
# ============================================================================

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE))

import operators  # noqa: E402

COLUMNS = ["id", "file", "original", "replacement", "operator", "check", "note"]
STAGE_BUDGET = 470
CHECK_TIMEOUT = 420


# ================================================================ table
@dataclass
class Row:
    id: str
    file: str
    original: str
    replacement: str
    operator: str
    check: str
    note: str

    @property
    def flow(self):
        return not self.file.endswith(".sv")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: {"t": "\t", "\\": "\\"}.get(m.group(1), "\\" + m.group(1)), text)


def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def read_table(path):
    """(rows, problems). Tabs and backslashes inside fields are written as \\t and \\\\."""
    rows, problems = [], []
    header_seen = False
    for number, line in enumerate(Path(path).read_text().split("\n"), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != COLUMNS:
                problems.append(f"line {number}: header must be {' '.join(COLUMNS)}")
                return rows, problems
            header_seen = True
            continue
        if len(fields) != len(COLUMNS):
            problems.append(f"line {number}: {len(fields)} fields, need {len(COLUMNS)}")
            continue
        rows.append(Row(*[unescape(field) for field in fields]))
    if not header_seen:
        problems.append("no header line")
    return rows, problems


def append_rows(path, rows, comment):
    path = Path(path)
    banner = "# " + "=" * 76 + "\n"
    text = path.read_text() if path.exists() else (
        banner + f"# {path.name} : planted faults and the checks that must catch them\n" + banner +
        "\t".join(COLUMNS) + "\n")
    if not text.endswith("\n"):
        text += "\n"
    text += f"# {comment}\n"
    for row in rows:
        text += "\t".join(escape(getattr(row, column)) for column in COLUMNS) + "\n"
    path.write_text(text)


def design_file(path):
    parts = Path(path).parts
    if path.endswith(".sv"):
        return len(parts) > 2 and parts[0] == "rtl" and parts[1] not in ("common", "pkg")
    return path in ("constraints/csv_top.lpf", "flow/fpga.mk") or (
        len(parts) == 2 and parts[0] == "flow" and path.endswith(".tcl"))


def validate(rows):
    """Problems with row contents, by row id."""
    problems = {}
    seen = set()
    for row in rows:
        found = []
        if not re.fullmatch(r"M\d{3,}", row.id):
            found.append(f"id '{row.id}' is not M followed by digits")
        if row.id in seen:
            found.append("id used twice")
        seen.add(row.id)
        if not design_file(row.file):
            found.append(f"file {row.file} is not a design, constraint or flow file")
        if row.operator not in operators.BY_NAME:
            found.append(f"unknown operator {row.operator}")
        elif operators.BY_NAME[row.operator].scope != ("flow" if row.flow else "rtl"):
            found.append(f"operator {row.operator} does not apply to {row.file}")
        if check_kind(row.check) is None:
            found.append(f"check '{row.check}' is not one the runner can judge")
        if found:
            problems[row.id] = "; ".join(found)
    return problems


# ================================================================ checks
def check_kind(command):
    try:
        words = shlex.split(command)
    except ValueError:
        return None
    if len(words) >= 2 and words[0] == "python3":
        return {"tests/unit/run.py": "unit", "tb/run.py": "tb", "flow/pinplan.py": "pinplan",
                "flow/check_flow.py": "check_flow"}.get(words[1])
    if words and words[0] == "make" and len(words) >= 2:
        return "make"
    return None


SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def judge(row_file, command, returncode, output):
    """(verdict, detail). verdict: pass, fail, no-build or no-check."""
    kind = check_kind(command)
    lines = output.splitlines()
    if returncode == 127:
        return "no-check", "command not found"
    if "Traceback (most recent call last):" in output:
        last = [line for line in lines if line.strip()][-1]
        return "no-check", f"check crashed: {last.strip()[:100]}"

    if kind in ("unit", "tb"):
        if any(line.startswith("usage:") for line in lines):
            return "no-check", "check rejected its arguments"
        summary = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
        if not summary:
            return "no-check", "no summary line"
        failed = int(summary[-1].group(2))
        if returncode == 0 and failed == 0:
            return "pass", summary[-1].group(0)
        if returncode == 0 or failed == 0:
            return "no-check", f"exit status {returncode} disagrees with '{summary[-1].group(0)}'"
        if kind == "unit":
            reasons = [m.group(1) for m in (re.match(r"^FAIL \S+\s+(.*)$", line) for line in lines) if m]
            if any(line.startswith("no bench ") for line in lines) or not reasons:
                return "no-check", "bench not found"
            if any(r.startswith(("build failed", "build timed out")) for r in reasons):
                return "no-build", reasons[0][:100]
            if any(r.startswith(("missing file", "cannot start", "stimulus generation")) for r in reasons):
                return "no-check", reasons[0][:100]
            return "fail", reasons[0][:100]
        build = [re.match(r"^build \S+ \S+: (.*) \(\d+ s\)$", line) for line in lines]
        build = [m.group(1) for m in build if m]
        if not build:
            return "no-check", "no build line"
        if build[0] != "ok":
            if "build failed" in build[0] or "elaboration failed" in build[0]:
                return "no-build", build[0][:100]
            return "no-check", build[0][:100]
        if any(line.startswith(("unknown scenarios", "cannot read scenarios", "no scenario selected"))
               for line in lines):
            return "no-check", "scenario not found"
        reasons = [line for line in lines if line.startswith("FAIL ")]
        if not reasons or all("cannot start" in r for r in reasons):
            return "no-check", (reasons or ["no FAIL line"])[0][:100]
        return "fail", " ".join(reasons[0].split()[1:])[:100]

    if kind == "pinplan":
        summary = [re.match(r"^pinplan: (\d+) ports placed, (\d+) violations$", line) for line in lines]
        summary = [m for m in summary if m]
        if not summary:
            return "no-check", (lines[-1] if lines else "no output")[:100]
        violations = int(summary[-1].group(2))
        errors = [line[len("ERROR: "):] for line in lines if line.startswith("ERROR: ")]
        if returncode == 0 and violations == 0:
            return "pass", summary[-1].group(0)
        if returncode == 0 or violations == 0 or len(errors) != violations:
            return "no-check", f"exit status {returncode} disagrees with '{summary[-1].group(0)}'"
        if any(error.startswith("unparsed statement") for error in errors):
            return "no-build", errors[0][:100]
        return "fail", errors[0][:100]

    if kind == "check_flow":
        summary = [re.match(r"^check_flow: (\d+) required settings, (\d+) violations$", line) for line in lines]
        summary = [m for m in summary if m]
        if not summary:
            return "no-check", (lines[-1] if lines else "no output")[:100]
        violations = int(summary[-1].group(2))
        errors = [line[len("ERROR: "):] for line in lines if line.startswith("ERROR: ")]
        if returncode == 0 and violations == 0:
            return "pass", summary[-1].group(0)
        if returncode == 0 or violations == 0 or len(errors) != violations:
            return "no-check", f"exit status {returncode} disagrees with '{summary[-1].group(0)}'"
        return "fail", errors[0][:100]

    if kind == "make":
        if re.search(r"No rule to make target|No targets specified", output):
            return "no-check", "make target not found"
        if re.search(r"missing separator|commands commence before first target|unterminated", output):
            return "no-build", "makefile does not parse"
        if returncode == 0:
            return "pass", "make succeeded"
        if not row_file.startswith(("flow/", "constraints/")) and \
                re.search(r"Design elaboration failed|syntax error", output):
            return "no-build", "design does not elaborate"
        errors = [line for line in lines if re.match(r"^(ERROR|make: \*\*\*)", line)]
        return "fail", (errors or [f"exit status {returncode}"])[0][:100]

    return "no-check", "unknown check"


# ================================================================ copies
def tracked_files(untracked):
    command = ["git", "ls-files", "-z", "--cached"] + (["--others", "--exclude-standard"] if untracked else [])
    result = subprocess.run(command, cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        raise SystemExit(f"mutation: git ls-files failed: {result.stderr.decode().strip()}")
    files = sorted({name for name in result.stdout.decode().split("\0") if name})
    return [name for name in files if (ROOT / name).is_file()]


def make_copy(folder, files, source=ROOT):
    if folder.exists():
        shutil.rmtree(folder)
    for name in files:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source / name, target)


def plant(folder, row):
    """None, or why the fault cannot be planted."""
    path = folder / row.file
    if not path.is_file():
        return f"{row.file} is not in the copy"
    lines = path.read_text().split("\n")
    matches = [index for index, line in enumerate(lines) if line.rstrip("\r") == row.original]
    if len(matches) != 1:
        return (f"original line found {len(matches)} times in {row.file}; "
                f"row {row.id} must be made to follow the rewritten line")
    index = matches[0]
    ending = "\r" if lines[index].endswith("\r") else ""
    lines[index] = row.replacement + ending
    path.write_text("\n".join(lines))
    return None


# ================================================================ running
class Cores:
    """Counts cores in use, so that checks of different widths share the budget."""

    def __init__(self, total):
        self.total = total
        self.free = total
        self.condition = threading.Condition()

    def take(self, count):
        count = min(count, self.total)
        with self.condition:
            self.condition.wait_for(lambda: self.free >= count)
            self.free -= count
        return count

    def give(self, count):
        with self.condition:
            self.free += count
            self.condition.notify_all()


# Cores a check keeps busy and a rough duration in seconds, used to start
# the long checks first. The Verilator builds run with -j 2.
WEIGHT = {"unit": (2, 25), "tb": (2, 90), "pinplan": (1, 1), "check_flow": (1, 1), "make": (1, 240)}


class Deadline:
    def __init__(self, seconds):
        self.end = time.monotonic() + seconds

    def left(self):
        return self.end - time.monotonic()


def run_check(folder, command, timeout, deadline, cores):
    """(returncode, output, seconds, limit). returncode is None on a time-out, limit is None if not run."""
    taken = cores.take(WEIGHT[check_kind(command)][0])
    try:
        limit = min(timeout, deadline.left())
        if limit < 5:
            return None, "", 0.0, None
        return (*run_process(folder, command, limit), limit)
    finally:
        cores.give(taken)


LIVE = set()


def stop_live_checks(*_):
    for pid in list(LIVE):
        try:
            os.killpg(pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
    raise SystemExit("mutation: stopped, running checks killed")


def run_process(folder, command, limit):
    environment = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    started = time.monotonic()
    try:
        process = subprocess.Popen(shlex.split(command), cwd=folder, env=environment,
                                   stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as problem:
        return 127, f"cannot start: {problem}", 0.0
    LIVE.add(process.pid)
    try:
        output, _ = process.communicate(timeout=limit)
        returncode = process.returncode
    except subprocess.TimeoutExpired:
        # The check's own children (compilers, simulators) go with it.
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        returncode = None
    finally:
        LIVE.discard(process.pid)
    text = output.decode(errors="replace")
    (folder / "mutation-check.log").write_text(text)
    return returncode, text, time.monotonic() - started


def baseline_job(number, command, files, snapshot, deadline, timeout, cores):
    folder = ROOT / "build" / "mutation" / f"baseline-{number}"
    make_copy(folder, files, snapshot)
    returncode, output, seconds, limit = run_check(folder, command, timeout, deadline, cores)
    if limit is None:
        return "no-check", "not run: stage time budget spent", 0.0
    if returncode is None:
        return "no-check", f"timed out after {limit:.0f} s", seconds
    return (*judge("", command, returncode, output), seconds)


def mutant_job(row, files, snapshot, deadline, timeout, cores):
    folder = ROOT / "build" / "mutation" / row.id
    make_copy(folder, files, snapshot)
    problem = plant(folder, row)
    if problem:
        return "not-found", problem, 0.0
    returncode, output, seconds, limit = run_check(folder, row.check, timeout, deadline, cores)
    if limit is None:
        return "no-check", "not run: stage time budget spent", 0.0
    if returncode is None:
        return "timeout", f"timed out after {limit:.0f} s", seconds
    return (*judge(row.file, row.check, returncode, output), seconds)


def guarded(job, *arguments):
    try:
        return job(*arguments)
    except Exception as error:  # a runner fault must show as a failed row, never vanish
        return "no-check", f"runner error: {error!r}"[:120], 0.0


STATUS = {"fail": "CAUGHT", "pass": "SURVIVED", "no-build": "NO-BUILD", "no-check": "NO-CHECK",
          "timeout": "TIMEOUT", "not-found": "NOT-FOUND"}


def main():
    parser = argparse.ArgumentParser(description="Run every tabled planted fault against its check.")
    parser.add_argument("--table", default=str(HERE / "mutants.tsv"))
    parser.add_argument("--cores", type=int, default=4, help="cores the checks may keep busy at once")
    parser.add_argument("--only", nargs="*", metavar="ID", help="run these rows only")
    parser.add_argument("--untracked", action="store_true",
                        help="copy untracked files too, for a tree that is not yet committed")
    parser.add_argument("--budget", type=float, default=STAGE_BUDGET, help="whole stage, seconds")
    parser.add_argument("--timeout", type=float, default=CHECK_TIMEOUT, help="one check, seconds")
    arguments = parser.parse_args()
    deadline = Deadline(arguments.budget)
    signal.signal(signal.SIGTERM, stop_live_checks)
    signal.signal(signal.SIGINT, stop_live_checks)

    # ------------------------------------------------------------ table
    try:
        rows, problems = read_table(arguments.table)
    except OSError as error:
        print(f"cannot read the table: {error}")
        print("0 passed, 1 failed")
        return 1
    failed = len(problems)
    for problem in problems:
        print(f"UNPARSED {problem}")
    bad = validate(rows)
    for row in rows:
        if row.id in bad:
            print(f"UNPARSED {row.id}  {bad[row.id]}")
            failed += 1
    rows = [row for row in rows if row.id not in bad]
    whole = [row for row in rows if not row.note.strip()]
    equivalent = [row for row in rows if row.note.strip()]
    if arguments.only is not None:
        unknown = set(arguments.only) - {row.id for row in rows}
        if unknown:
            print(f"unknown rows: {' '.join(sorted(unknown))}")
            print("0 passed, 1 failed")
            return 1
        rows = [row for row in rows if row.id in arguments.only]

    runnable = [row for row in rows if not row.note.strip()]

    # ------------------------------------------------------------ runs
    # Every copy is taken from one snapshot, so that the baselines and the
    # mutants see the same tree even while the working tree changes.
    files = tracked_files(arguments.untracked)
    snapshot = ROOT / "build" / "mutation" / "snapshot"
    make_copy(snapshot, files)
    checks = sorted({row.check for row in runnable})
    cores = Cores(max(1, arguments.cores))
    lock = threading.Lock()

    def report_baseline(command, outcome):
        verdict, detail, seconds = outcome
        with lock:
            state = "passes" if verdict == "pass" else f"FAILS ({verdict}: {detail})"
            print(f"baseline {command}: {state} {seconds:.1f} s", flush=True)

    jobs = [(command, "baseline", command, (baseline_job, number, command))
            for number, command in enumerate(checks, 1)]
    jobs += [(row.check, "row", row.id, (mutant_job, row)) for row in runnable]
    jobs.sort(key=lambda job: -WEIGHT[check_kind(job[0])][1])
    with ThreadPoolExecutor(max_workers=max(1, arguments.cores)) as pool:
        futures = {}
        for _, kind, name, (job, *head) in jobs:
            future = pool.submit(guarded, job, *head, files, snapshot, deadline, arguments.timeout, cores)
            if kind == "baseline":
                future.add_done_callback(lambda f, c=name: report_baseline(c, f.result()))
            futures[(kind, name)] = future
        baseline = {name: future.result() for (kind, name), future in futures.items() if kind == "baseline"}
        results = {name: future.result() for (kind, name), future in futures.items() if kind == "row"}

    # ------------------------------------------------------------ verdicts
    passed = 0
    width = max([len(row.file) for row in rows] + [4])
    for row in runnable:
        verdict, detail, seconds = results[row.id]
        status = STATUS[verdict]
        base_verdict, base_detail, _ = baseline[row.check]
        if verdict in ("fail", "pass", "timeout") and base_verdict != "pass":
            status = "BASELINE"
            detail = f"check fails on the unmutated design ({base_detail}); mutant: {detail}"
        passed += status == "CAUGHT"
        failed += status != "CAUGHT"
        print(f"{status:<9} {row.id}  {row.file:<{width}}  {row.operator:<18} {seconds:6.1f} s  "
              f"{row.check}: {detail}", flush=True)
    for row in equivalent:
        print(f"EQUIV     {row.id}  {row.file:<{width}}  {row.operator:<18} not run: {row.note}")

    # the minimum applies to the whole table, also when --only picks rows
    flow_rows = sum(row.flow for row in whole)
    short = len(whole) < 3 or flow_rows < 1
    print(f"{len(whole)} runnable rows in the table ({flow_rows} on constraints or flow), "
          f"{len(runnable)} run, {len(equivalent)} equivalent not run")
    if short:
        print("too few runnable rows: need three, one of them on constraints or flow")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or short else 0


if __name__ == "__main__":
    sys.exit(main())

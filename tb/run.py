#!/usr/bin/env python3
# ============================================================================
# run.py : build and run the device testbench scenarios
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("TB_BUILD", ROOT / "build" / "tb"))
TB = ROOT / "tb"

TB_SOURCES = ["tb_pkg.sv", "tb_link.sv", "tb_bridge.sv", "tb_reset_tree.sv", "tb_top.sv"]
LOOPBACK_SOURCES = ["tb_pkg.sv", "tb_link.sv", "tb_bridge.sv", "tb_reset_tree.sv", "tb_loopback.sv", "tb_top.sv"]
ASSERT_SOURCES = sorted(TB.glob("assert_*.sv"))
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-TIMESCALEMOD", "--top-module", "tb_top", "-j", "2"]

# The flat netlist verilates into about 200 C++ files of up to 2 MB. Built at
# -Os with two jobs they did not compile in 32 minutes, so the netlist is
# built at -O1 (-O0 for the start-up code) with four jobs. The job counts
# are given apart because the -j of VERILATOR_FLAGS would win over a second
# -j.
GATE_FLAGS = ["--build-jobs", "4", "--verilate-jobs", "4", "--output-split-cfuncs", "2000",
              "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "--x-assign", "fast", "--x-initial", "fast",
              "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]

RESULT_LINE = re.compile(r"^TB (PASS|FAIL)\b(.*)$")
KNOWN_LINE = re.compile(r"^(TB |- |\s*$|.*: \$finish called at |VCD info)")


# ---------------------------------------------------------------- sources
def design_sources():
    """Packages first (rtl/pkg ahead of unit packages), then the RTL and the primitive models."""
    rtl = sorted((ROOT / "rtl").rglob("*.sv"))
    packages = sorted((p for p in rtl if p.name.endswith("_pkg.sv")), key=lambda p: (p.parent.name != "pkg", str(p)))
    others = [p for p in rtl if p not in packages]
    prims = sorted((ROOT / "sim" / "prim").glob("*.v"))
    return packages + others + prims


def digest(paths, extra=""):
    h = hashlib.sha256(extra.encode())
    for p in paths:
        h.update(str(p).encode())
        h.update(Path(p).read_bytes())
    return h.hexdigest()


def build_verilator(loopback, coverage=False, netlist=None, cells=None, core_75=False):
    name = "loopback" if loopback else "gate" if netlist else "device_coverage" if coverage else "device"
    if core_75 and (loopback or netlist):
        return None, "@core_75mhz needs the RTL of the device"
    if core_75:
        name += "_75mhz"
    out = BUILD / name
    if netlist:
        # gate-level netlist with the vendor cell models and the I/O primitives,
        # where a model given with --cells replaces the sim/prim model of its name
        replaced = {Path(c).stem for c in cells}
        prims = [p for p in sorted((ROOT / "sim" / "prim").glob("*.v")) if p.stem not in replaced]
        sources = [Path(netlist), *map(Path, cells)] + prims + [TB / s for s in TB_SOURCES]
        flags = VERILATOR_FLAGS + GATE_FLAGS + [f"-I{Path(c).parent}" for c in cells]
    elif loopback:
        sources = [TB / s for s in LOOPBACK_SOURCES]
        flags = VERILATOR_FLAGS + ["+define+TB_LOOPBACK"]
    else:
        if not (ROOT / "rtl" / "top" / "csv_top.sv").exists():
            return None, "rtl/top/csv_top.sv does not exist"
        # reset assertions and first-cycle probes are bound into the RTL
        sources = design_sources() + [TB / s for s in TB_SOURCES] + ASSERT_SOURCES
        flags = VERILATOR_FLAGS + ["-Wno-MULTIDRIVEN", "--assert"]
        if core_75:
            flags = flags + ["+define+TB_CORE_75MHZ"]
    if coverage:
        flags = flags + ["--coverage-line"]
    binary = out / "obj" / "tb_sim"
    stamp = out / "stamp"
    key = digest(sources, " ".join(flags))
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        return binary, None
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    command = ["verilator", *flags, "-Mdir", str(out / "obj"), "-o", "tb_sim", *map(str, sources)]
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        return None, f"Verilator build failed, see {out / 'build.log'}"
    stamp.write_text(key)
    return binary, None


# The four-state run of the device takes whole CI scenarios, from the schema
# load to the last register read, with every output checked for X and Z:
# normal traffic, a core reset in mid-traffic and a link loss. The rx, tx
# and ctrl resets in mid-traffic would double the time of the CI step, so
# they run with --list full, as make release does.
# The icarus_ scenarios stop early and run only when named with --only.
FOUR_STATE_RUNS = ["smoke_values", "smoke_reset_core", "smoke_link_loss"]
FOUR_STATE_RELEASE_RUNS = ["smoke_reset_rx", "smoke_reset_tx_traffic", "smoke_reset_ctrl"]

PRIMITIVES = ["CLKDIVF", "DELAYF", "DP16KD", "ECLKBRIDGECS", "ECLKSYNCB", "EHXPLLL", "IDDRX2F", "MULT18X18D",
              "ODDRX2F"]


def elaborate_for_icarus(out):
    """Icarus cannot parse the RTL, so Yosys elaborates it into plain Verilog.

    The primitives are read as stubs holding only their parameters and ports,
    so they stay instances, and Icarus then takes the behavioural models.
    reset_branch stays an instance too, so that the reset tree checker can be
    placed beside it (tb/reset_tree_icarus.sv).
    """
    rtl = [p for p in design_sources() if p.suffix == ".sv"]
    prims = sorted((ROOT / "sim" / "prim").glob("*.v"))
    (out / "stub").mkdir(exist_ok=True)
    stubs = []
    for prim in prims:
        header = re.search(r"\bmodule\b.*?\);", prim.read_text(), re.S)
        if header is None:
            return None, f"no module header in {prim}"
        stub = out / "stub" / prim.name
        stub.write_text(header.group(0) + "\nendmodule\n")
        stubs.append(stub)
    blackboxes = " ".join(f"--blackboxed-module {m}" for m in PRIMITIVES + ["reset_branch"])
    files = " ".join(str(p) for p in stubs + rtl)
    netlist = out / "csv_top_elaborated.v"
    script = (f"read_slang {files} --top csv_top --allow-use-before-declare {blackboxes}; "
              f"hierarchy -top csv_top; proc; opt_clean; bmuxmap; demuxmap; bwmuxmap; write_verilog -noattr {netlist}")
    with open(out / "yosys.log", "w") as log:
        result = subprocess.run(["yosys", "-p", script], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.exists():
        return None, f"Yosys elaboration failed, see {out / 'yosys.log'}"
    return [netlist, *prims, *reset_branch_for_icarus(out)], None


def reset_branch_for_icarus(out):
    """The RTL reset_branch renamed, and the wrapper that adds its checker."""
    source = (ROOT / "rtl" / "common" / "reset_branch.sv").read_text()
    renamed, count = re.subn(r"^module\s+reset_branch\b", "module reset_branch_design", source, flags=re.M)
    if count != 1:
        renamed = "rtl/common/reset_branch.sv holds no module reset_branch to rename\n"
    design = out / "reset_branch_design.sv"
    design.write_text(renamed)
    return [design, TB / "reset_tree_icarus.sv"]


def reset_branch_instances():
    """True when the RTL instantiates reset_branch anywhere."""
    pattern = re.compile(r"^\s*reset_branch\s*(#\s*\(|\w+\s*\()", re.M)
    return any(pattern.search(p.read_text()) for p in (ROOT / "rtl").rglob("*.sv") if p.name != "reset_branch.sv")


# ---------------------------------------------------------------- reset tree bench
# The checker of tb/tb_reset_tree.sv on a bench of two domains: the correct
# set must pass, and each planted fault (PLANT of tb/reset_tree_bench.sv)
# must end the run with its own message.
BENCH_RUNS = [
    ("reset_tree_bench",              0, None),
    ("reset_tree_neg_extra_stage",    1, "reset tree: tb_reset_tree_bench.u_reset_branch_lane1 released at"),
    ("reset_tree_neg_depth",          2, "edges after its source, 2 is the reset plan's depth"),
    ("reset_tree_neg_async_source",   3, "not on one"),
]


def run_bench(name, plant, expect, simulator):
    out = BUILD / "reset_tree" / f"{simulator}_{name}"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    common = [ROOT / "rtl" / "common" / "cdc_reset.sv"]
    benches = [TB / "tb_reset_tree.sv", TB / "reset_tree_bench.sv"]
    if simulator == "icarus":
        sources = common + reset_branch_for_icarus(out) + benches
        build = ["iverilog", "-g2012", "-s", "tb_reset_tree_bench", "-P", f"tb_reset_tree_bench.PLANT={plant}",
                 "-o", str(out / "bench.vvp"), *map(str, sources)]
        command = ["vvp", "-n", str(out / "bench.vvp")]
    else:
        sources = common + [ROOT / "rtl" / "common" / "reset_branch.sv", TB / "assert_reset_tree.sv"] + benches
        build = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-TIMESCALEMOD", "--top-module", "tb_reset_tree_bench", f"-GPLANT={plant}",
                 "-Mdir", str(out / "obj"), "-o", "bench", *map(str, sources)]
        command = [str(out / "obj" / "bench")]
    with open(out / "build.log", "w") as log:
        result = subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return False, f"bench build failed, see {out / 'build.log'}"
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return False, "bench time-out after 300 s"
    output = result.stdout + result.stderr
    (out / "run.log").write_text(output)
    return judge(output, result.returncode, expect)


def build_icarus(loopback):
    name = "icarus_loopback" if loopback else "icarus"
    out = BUILD / name
    if loopback:
        inputs = [TB / s for s in LOOPBACK_SOURCES]
        defines = ["-DTB_LOOPBACK"]
    else:
        if not (ROOT / "rtl" / "top" / "csv_top.sv").exists():
            return None, "rtl/top/csv_top.sv does not exist"
        inputs = design_sources() + [TB / s for s in TB_SOURCES] + [TB / "reset_tree_icarus.sv"]
        defines = []
    image = out / "tb.vvp"
    stamp = out / "stamp"
    key = digest(inputs, " ".join(defines))
    if image.exists() and stamp.exists() and stamp.read_text() == key:
        return image, None
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    sources = inputs
    if not loopback:
        design, error = elaborate_for_icarus(out)
        if error:
            return None, error
        sources = design + [TB / s for s in TB_SOURCES]
    command = ["iverilog", "-g2012", "-s", "tb_top", *defines, "-o", str(image), *map(str, sources)]
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not image.exists():
        return None, f"Icarus build failed, see {out / 'build.log'}"
    stamp.write_text(key)
    return image, None


# ---------------------------------------------------------------- vectors
def make_vectors(case):
    case_dir = ROOT / "tests" / "cases" / case
    if not (case_dir / "case.json").exists():
        return None, f"no case {case}"
    out = BUILD / "vectors" / case
    inputs = sorted(case_dir.iterdir()) + sorted((ROOT / "model" / "csvref").glob("*.py"))
    key = digest(inputs)
    stamp = out / "stamp"
    if stamp.exists() and stamp.read_text() == key:
        return out, None
    if out.exists():
        shutil.rmtree(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    result = subprocess.run([sys.executable, "-m", "csvref.vectors", str(case_dir), str(out)],
                            cwd=ROOT, env=env, capture_output=True, text=True)
    if result.returncode != 0:
        return None, f"vector generation failed: {result.stderr.strip().splitlines()[-1:]}"
    for name in ("chunks.memh", "regs.memh", "expected.memh", "meta.txt"):
        if not (out / name).exists():
            return None, f"vector generation wrote no {name}"
    stamp.write_text(key)
    return out, None


def mutate_vectors(source, target, rule):
    """Copies a vector folder and plants one fault in it."""
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    (target / "stamp").unlink(missing_ok=True)
    kind, _, argument = rule.partition(":")
    if kind == "expected_word":
        lines = (target / "expected.memh").read_text().split()
        index = int(argument) % len(lines)
        lines[index] = f"{int(lines[index], 16) ^ 1:016x}"
        (target / "expected.memh").write_text("\n".join(lines) + "\n")
    elif kind == "delete":
        (target / argument).unlink()
    else:
        raise ValueError(f"unknown mutation {rule}")


# ---------------------------------------------------------------- scenarios
def read_scenarios(path):
    runs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 2:
            raise ValueError(f"{path.name}:{number}: need a name and a case")
        runs.append({"name": fields[0], "case": fields[1], "args": fields[2:], "line": number})
    names = [r["name"] for r in runs]
    if len(names) != len(set(names)):
        raise ValueError(f"{path.name}: duplicate scenario names")
    return runs


def judge(output, returncode, expect):
    """Returns (passed, reason) from the simulator output."""
    results, unparsed, failures = [], [], []
    for line in output.splitlines():
        match = RESULT_LINE.match(line)
        if match:
            results.append(match.group(1))
            if match.group(1) == "FAIL":
                failures.append(match.group(2).strip())
        elif not KNOWN_LINE.match(line):
            unparsed.append(line.strip())
    if expect is not None:
        if failures and expect in failures[0]:
            return True, f"failed as expected: {failures[0]}"
        if failures:
            return False, f"failed for another reason: {failures[0]}"
        return False, f"did not fail with '{expect}'"
    if failures:
        return False, failures[0]
    if unparsed:
        return False, f"unparsed output: {unparsed[0][:120]}"
    if results != ["PASS"]:
        return False, f"no single result line (saw {results or 'none'})"
    if returncode != 0:
        return False, f"simulator exit code {returncode}"
    return True, ""


def measures(output):
    found = {}
    for line in output.splitlines():
        if line.startswith("TB MEASURE "):
            for item in line[len("TB MEASURE "):].split():
                key, _, value = item.partition("=")
                found[key] = value
    return found


def run_one(run, simulator, binary, wall_limit, four_state, coverage=False, extra=()):
    vectors, error = make_vectors(run["case"])
    if error:
        return False, error, {}
    plusargs, expect, original = list(extra), None, vectors
    for arg in run["args"]:
        if arg.startswith("@mutate="):
            target = BUILD / "mutated" / run["name"]
            mutate_vectors(vectors, target, arg[len("@mutate="):])
            vectors = target
        elif arg.startswith("@expect="):
            expect = arg[len("@expect="):].replace("~", " ")
        elif arg.startswith("@wall_s="):
            wall_limit = int(arg[len("@wall_s="):])
        elif arg == "@core_75mhz":
            pass
        elif arg.startswith("+"):
            plusargs.append(arg)
        else:
            return False, f"scenarios.txt line {run['line']}: cannot parse '{arg}'", {}
    if vectors != original:
        plusargs.append(f"+loop_vectors={original}")
    plusargs.append(f"+vectors={vectors}")
    if four_state:
        plusargs.append("+xcheck")
    if coverage:
        (BUILD / "coverage").mkdir(parents=True, exist_ok=True)
        plusargs.append(f"+verilator+coverage+file+{BUILD / 'coverage' / (run['name'] + '.dat')}")
    if simulator == "icarus":
        command = ["vvp", "-n", str(binary), *plusargs]
    else:
        command = [str(binary), *plusargs]
    suffix = {"icarus": ".icarus", "gate": ".gate"}.get(simulator, "")
    log_path = BUILD / "logs" / f"{run['name']}{suffix}.log"
    log_path.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=wall_limit)
        output, returncode = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as timeout:
        output = (timeout.stdout or b"").decode(errors="replace") if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
        log_path.write_text(output)
        return False, f"wall-clock time-out after {wall_limit} s", {}
    log_path.write_text(output)
    passed, reason = judge(output, returncode, expect)
    return passed, reason, measures(output)


def main():
    parser = argparse.ArgumentParser(description="Device testbench runner")
    parser.add_argument("--list", choices=["ci", "full"], default="ci",
                        help="ci: scenarios on smoke_ cases; full: every scenario")
    parser.add_argument("--only", nargs="*", default=None, help="scenario names to run")
    parser.add_argument("--loopback", action="store_true", help="run against the stand-in device")
    parser.add_argument("--icarus", action="store_true", help="four-state run under Icarus Verilog")
    parser.add_argument("--scenarios", default=str(TB / "scenarios.txt"))
    parser.add_argument("--wall", type=int, default=900, help="wall-clock limit per run, seconds")
    parser.add_argument("--jobs", type=int, default=1, help="runs side by side")
    parser.add_argument("--coverage", action="store_true", help="line coverage into build/tb/coverage")
    parser.add_argument("--netlist", help="gate-level netlist to run instead of the RTL")
    parser.add_argument("--cells", nargs="+", help="cell models for --netlist")
    parser.add_argument("--reset-branches", choices=["auto", "on"], default="auto",
                        help="fail a device run whose reset tree checker sees no reset_branch: auto when the RTL "
                             "instantiates reset_branch, on always")
    options = parser.parse_args()
    if bool(options.netlist) != bool(options.cells) or options.netlist and (options.icarus or options.loopback):
        parser.error("--netlist needs --cells and runs under Verilator on the device only")

    try:
        runs = read_scenarios(Path(options.scenarios))
    except (OSError, ValueError) as error:
        print(f"cannot read scenarios: {error}")
        print("0 passed, 1 failed")
        return 1
    benches = [b for b in BENCH_RUNS if options.only is not None and b[0] in options.only]
    if options.only is None and not (options.loopback or options.netlist or options.coverage):
        benches = BENCH_RUNS
    if options.only is not None:
        runs = [r for r in runs if r["name"] in options.only]
        missing = set(options.only) - {r["name"] for r in runs} - {b[0] for b in benches}
        if missing:
            print(f"unknown scenarios: {' '.join(sorted(missing))}")
            print("0 passed, 1 failed")
            return 1
    elif options.list == "ci":
        runs = [r for r in runs if r["case"].startswith("smoke_")]
    if not options.loopback:
        runs = [r for r in runs if not any(a.startswith("+loop_") for a in r["args"])]
    if options.only is None and options.icarus and not options.loopback:
        chosen = FOUR_STATE_RUNS + (FOUR_STATE_RELEASE_RUNS if options.list == "full" else [])
        runs = [r for r in runs if r["name"] in chosen]
    elif options.only is None:
        runs = [r for r in runs if r["name"].startswith("icarus_") == options.icarus]

    simulator = "icarus" if options.icarus else "gate" if options.netlist else "verilator"
    extra = []
    if not (options.loopback or options.netlist) and (options.reset_branches == "on" or reset_branch_instances()):
        extra.append("+reset_branches")

    # @core_75mhz runs take a second build with csv_top's CORE_75MHZ set,
    # made beside the first
    def build(core_75):
        started = time.time()
        if options.icarus and core_75:
            made = None, "@core_75mhz needs the Verilator build"
        elif options.icarus:
            made = build_icarus(options.loopback)
        else:
            made = build_verilator(options.loopback, options.coverage, options.netlist, options.cells, core_75)
        return made, time.time() - started

    variants = sorted({"@core_75mhz" in r["args"] for r in runs} or {False})
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        made = dict(zip(variants, pool.map(build, variants)))
    builds = {}
    for core_75, ((binary, error), seconds) in made.items():
        builds[core_75] = binary, error
        print(f"build {simulator} {'loopback' if options.loopback else 'device'}{' 75 MHz' if core_75 else ''}: "
              f"{'ok' if binary else error} ({seconds:.0f} s)", flush=True)

    def attempt(run):
        started = time.time()
        binary, error = builds.get("@core_75mhz" in run.get("args", []), (None, "no build"))
        if "plant" in run:
            ok, reason = run_bench(run["name"], run["plant"], run["expect"], simulator)
            found = {}
        elif binary is None:
            ok, reason, found = False, f"cannot start: {error}", {}
        else:
            ok, reason, found = run_one(run, simulator, binary, options.wall, options.icarus, options.coverage, extra)
        return ok, reason, found, time.time() - started

    # vectors are made once per case before runs go side by side
    for case in sorted({r["case"] for r in runs}):
        make_vectors(case)

    runs = runs + [{"name": name, "case": "reset_tree_bench", "plant": plant, "expect": expect}
                   for name, plant, expect in benches]
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        results = list(pool.map(attempt, runs))
    for run, (ok, reason, found, wall) in zip(runs, results):
        shown = " ".join(f"{k}={found[k]}" for k in ("sim_time_us", "input_MBps", "relock_us") if k in found)
        print(f"{'PASS' if ok else 'FAIL'} {run['name']:<28} {run['case']:<20} {wall:6.1f} s  {shown}  {reason}".rstrip(),
              flush=True)
        passed += ok
        failed += not ok
    if not runs:
        print("no scenario selected")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env bash
# ============================================================================
# run.sh : out-of-context timing of the packer
# ============================================================================
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/ooc-packer}
SEEDS=${SEEDS:-"1 2 3 4"}
TARGET8=${TARGET8:-120}
TARGET7=${TARGET7:-100}
RTL=$ROOT/rtl

fail() { echo "FAIL: $*" >&2; exit 1; }

for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

mkdir -p "$OUT"
rm -f "$OUT"/packer.json "$OUT"/stat.txt "$OUT"/g*_s*.*

# ---------------------------------------------------------------- synthesis
yosys -q -l "$OUT/synth.log" \
  -p "read_slang $RTL/pkg/csv_pkg.sv $RTL/common/reset_branch.sv $RTL/core/packer.sv --top packer" \
  -p "synth_ecp5 -nowidelut -top packer -json $OUT/packer.json" \
  -p "tee -q -o $OUT/stat.txt stat" \
  > /dev/null || fail "yosys, see $OUT/synth.log"
[ -s "$OUT/packer.json" ] || fail "no netlist"

# ---------------------------------------------------------------- place and route
# Targets are a third above 90 and 75 MHz unless TARGET8 and TARGET7 are given.
run_pnr() {
  local grade=$1 target=$2 seed=$3
  local name=$OUT/g${grade}_s${seed}
  printf 'ctx.addClock("clk", %s)\n' "$target" > "$name.py"
  nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --json "$OUT/packer.json" \
    --out-of-context --pre-pack "$name.py" --placer static --seed "$seed" \
    --report "$name.json" > "$name.log" 2>&1
  echo $? > "$name.rc"
}

for grade_target in "8 $TARGET8" "7 $TARGET7"; do
  set -- $grade_target
  for seed in $SEEDS; do
    run_pnr "$1" "$2" "$seed" &
    [ "$(jobs -rp | wc -l)" -ge 4 ] && wait -n
  done
done
wait

# ---------------------------------------------------------------- results
python3 - "$OUT" "$TARGET8" "$TARGET7" $SEEDS << 'PY'
import json, os, re, sys
out, seeds = sys.argv[1], sys.argv[4:]
targets = {"8": float(sys.argv[2]), "7": float(sys.argv[3])}
missed = 0
print(f"{'grade':>5} {'seed':>4} {'clk MHz':>8} {'target':>6} {'comb':>6} {'ff':>6} {'ram':>4}  result")
for grade, target in targets.items():
    for seed in seeds:
        name = os.path.join(out, f"g{grade}_s{seed}")
        try:
            report = json.load(open(name + ".json"))
            achieved = report["fmax"]["clk"]["achieved"]
            log = open(name + ".log").read()
            used = {cell: int(re.findall(rf"{cell}: +(\d+)/", log)[-1])
                    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")}
            rc = int(open(name + ".rc").read())
        except (OSError, KeyError, ValueError, IndexError) as error:
            print(f"{grade:>5} {seed:>4} no figures ({error})")
            missed += 1
            continue
        met = achieved >= target
        result = ("met" if met else "missed") if rc == 0 or not met else f"nextpnr exit {rc}"
        missed += result != "met"
        print(f"{grade:>5} {seed:>4} {achieved:8.2f} {target:6.1f} {used['TRELLIS_COMB']:6d} "
              f"{used['TRELLIS_FF']:6d} {used['DP16KD']:4d}  {result}")
sys.exit(1 if missed else 0)
PY
status=$?
[ $status -eq 0 ] || fail "a target was missed or a run gave no figures"
echo "PASS"

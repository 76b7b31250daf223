#!/usr/bin/env bash
# ============================================================================
# run.sh : out-of-context timing of one parse lane
# ============================================================================
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/ooc-lane}
SEEDS=${SEEDS:-"1 2 3 4"}
RTL=$ROOT/rtl

fail() { echo "FAIL: $*" >&2; exit 1; }

for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

mkdir -p "$OUT"
rm -f "$OUT"/lane.json "$OUT"/stat.txt "$OUT"/g*_s*.*

# ---------------------------------------------------------------- synthesis
# CASTERS may name other caster sources, to time the lane without the casters.
CASTERS=${CASTERS:-"$RTL/core/decimal_cast.sv $RTL/core/date_cast.sv"}
SOURCES="$RTL/pkg/csv_pkg.sv $RTL/core/lane_pkg.sv $RTL/core/lane_fetch.sv
  $RTL/core/lane_tokenizer.sv $RTL/core/lane_compact.sv $RTL/core/lane_queue.sv
  $CASTERS $RTL/core/parse_lane.sv"

yosys -q -l "$OUT/synth.log" \
  -p "read_slang $(echo $SOURCES) --top parse_lane; synth_ecp5 -nowidelut -top parse_lane -json $OUT/lane.json; tee -q -o $OUT/stat.txt stat" \
  > /dev/null || fail "yosys, see $OUT/synth.log"
[ -s "$OUT/lane.json" ] || fail "no netlist"

# Every memory must land in exactly the block RAMs planned for it.
python3 - "$OUT/lane.json" << 'EOF' || fail "block RAM mapping"
import collections, json, sys
cells = json.load(open(sys.argv[1]))["modules"]["parse_lane"]["cells"]
found = collections.Counter(name.rsplit(".", 2)[0] for name, cell in cells.items() if cell["type"] == "DP16KD")
planned = {"u_fetch.window_ram": 16, "u_fetch.tail_ram": 2, "u_queue.queue_ram": 8, "u_compact.column_ram": 1,
           "u_compact.partner_ram": 1}
for memory, count in sorted(found.items()):
    print(f"  {memory:24s} {count:3d} DP16KD")
sys.exit(0 if dict(found) == planned else 1)
EOF

# ---------------------------------------------------------------- place and route
# grade  core clock target  rx_clk target (a third above 90, 75 and 125 MHz)
run_pnr() {
  local grade=$1 core=$2 seed=$3
  local name=$OUT/g${grade}_s${seed}
  printf 'ctx.addClock("clk", %s)\nctx.addClock("rx_clk", 166.7)\n' "$core" > "$name.py"
  nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --json "$OUT/lane.json" \
    --out-of-context --pre-pack "$name.py" --placer static --seed "$seed" \
    --report "$name.json" > "$name.log" 2>&1
  echo $? > "$name.rc"
}

for grade_core in "8 120" "7 100"; do
  set -- $grade_core
  for seed in $SEEDS; do
    run_pnr "$1" "$2" "$seed" &
    # two runs at a time
    [ "$(jobs -rp | wc -l)" -ge 2 ] && wait -n
  done
done
wait

# ---------------------------------------------------------------- results
python3 - "$OUT" $SEEDS << 'EOF'
import json, os, sys
out, seeds = sys.argv[1], sys.argv[2:]
targets = {"8": 120.0, "7": 100.0}
missed = 0
print(f"{'grade':>5} {'seed':>4} {'clk MHz':>8} {'target':>6} {'rx_clk MHz':>10}  result")
for grade, target in targets.items():
    for seed in seeds:
        name = os.path.join(out, f"g{grade}_s{seed}")
        try:
            report = json.load(open(name + ".json"))
            fmax = report["fmax"]
            core = fmax["clk"]["achieved"]
            rx = fmax["rx_clk"]["achieved"]
            rx_target = fmax["rx_clk"]["constraint"]
        except (OSError, KeyError, ValueError) as error:
            print(f"{grade:>5} {seed:>4} no figures ({error})")
            missed += 1
            continue
        log = open(name + ".log").read()
        rc = int(open(name + ".rc").read())
        met = core >= target and rx >= rx_target
        if rc != 0 and met:
            result = f"nextpnr exit {rc}"
        else:
            result = "met" if met else "missed"
        missed += result != "met"
        print(f"{grade:>5} {seed:>4} {core:8.2f} {target:6.1f} {rx:10.2f}  {result}")
sys.exit(1 if missed else 0)
EOF
status=$?
[ $status -eq 0 ] || fail "a target was missed or a run gave no figures"
echo "PASS"

#!/usr/bin/env bash
# ============================================================================
# run.sh : out-of-context timing of the scanner and link receiver
# ============================================================================
#
# Usage: runs/ooc-scanner/run.sh [target MHz]    (default 167, grade 7)
# Results land in build/ooc-scanner/, or in OOC_OUT when it is set. The
# script fails when a tool fails, a figure cannot be read from a log, or a
# figure misses the target.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OOC_OUT:-$root/build/ooc-scanner}
target=${1:-167}
speed=7
mkdir -p "$out"

for tool in yosys nextpnr-ecp5; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

pkg=$root/rtl/pkg/csv_pkg.sv
scanner=$root/rtl/link_rx/chunk_scanner.sv
receiver="$root/rtl/common/reset_branch.sv $root/rtl/link_rx/link_rx.sv"

# ---------------------------------------------------------------- synthesis
yosys -q -l "$out/chunk_scanner.synth.log" -p "read_slang $pkg $scanner --top chunk_scanner; \
  synth_ecp5 -nowidelut -top chunk_scanner -json $out/chunk_scanner.json; stat"
yosys -q -l "$out/link_rx.synth.log" -p "read_slang $pkg $scanner $receiver --top link_rx; \
  synth_ecp5 -nowidelut -top link_rx -json $out/link_rx.json; stat"

# ---------------------------------------------------------------- place and route
place() {
  local rc=0
  nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --json "$out/$1.json" \
    --out-of-context --freq "$target" --placer static --seed "$2" \
    -l "$out/$1.seed$2.log" > /dev/null 2>&1 || rc=$?
  echo "$rc" > "$out/$1.seed$2.rc"
}

rm -f "$out"/*.rc
place chunk_scanner 1 & place chunk_scanner 2 & place chunk_scanner 3 & place chunk_scanner 4 & wait
place link_rx 1 & place link_rx 2 & place link_rx 3 & place link_rx 4 & wait

# ---------------------------------------------------------------- figures
status=0
printf '%-14s %-5s %-9s %-7s %-8s %-6s\n' unit seed fmax_MHz target COMB FF
for run in chunk_scanner:{1..4} link_rx:{1..4}; do
  unit=${run%:*}
  seed=${run#*:}
  log=$out/$unit.seed$seed.log
  rc=$(cat "$out/$unit.seed$seed.rc" 2> /dev/null || echo missing)
  fmax=$(grep -E "Max frequency for clock '[^']+': [0-9.]+ MHz" "$log" 2> /dev/null | tail -n 1 \
         | sed -E "s/.*: ([0-9.]+) MHz.*/\1/" || true)
  comb=$(grep -E "TRELLIS_COMB: +[0-9]+/" "$log" 2> /dev/null | tail -n 1 | sed -E 's/.*: +([0-9]+)\/.*/\1/' || true)
  ff=$(grep -E "TRELLIS_FF: +[0-9]+/" "$log" 2> /dev/null | tail -n 1 | sed -E 's/.*: +([0-9]+)\/.*/\1/' || true)
  printf '%-14s %-5s %-9s %-7s %-8s %-6s\n' "$unit" "$seed" "${fmax:-none}" "$target" "${comb:-none}" "${ff:-none}"
  if [[ -z $fmax || -z $comb || -z $ff ]]; then
    echo "FAIL: $unit seed $seed: figure missing from $log"
    status=1
  elif ! awk -v f="$fmax" -v t="$target" 'BEGIN { exit !(f >= t) }'; then
    echo "FAIL: $unit seed $seed: $fmax MHz is below $target MHz"
    status=1
  elif [[ $rc != 0 ]]; then
    echo "FAIL: $unit seed $seed: nextpnr returned $rc"
    status=1
  fi
done

[[ $status == 0 ]] && echo PASS
exit $status

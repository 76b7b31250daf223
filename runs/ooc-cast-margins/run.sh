#!/bin/bash
# ============================================================================
# run.sh : out-of-context timing of the casters with registered multipliers
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ooc-cast-margins}
seeds=${*:-1 2 3 4}
units=${UNITS:-decimal_cast date_cast timestamp_cast}
freq_8=${FREQ_8:-120}
freq_7=${FREQ_7:-100}
jobs=${JOBS:-4}
wall=${WALL:-3600}

for tool in yosys yosys-config nextpnr-ecp5 timeout; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
mkdir -p "$out"
cd "$out"
rm -f ./*.log ./*.json ./*.rc summary.txt

# ---------------------------------------------------------------- synthesis
# The casters instantiate MULT18X18D, so the cell library is read as in
# flow/synth.tcl.
library=$(yosys-config --datdir)/ecp5
for unit in $units; do
  yosys -q -l $unit.yosys.log \
    -p "read_slang -v $library/cells_sim.v -I $library --allow-lib-module-redef $library/cells_bb.v \
        $root/rtl/pkg/csv_pkg.sv $root/rtl/core/cast_multiply.sv $root/rtl/core/$unit.sv --top $unit" \
    -p "synth_ecp5 -nowidelut -top $unit -json $unit.json" \
    -p "tee -o $unit.stat.txt stat" > /dev/null
done

# ---------------------------------------------------------------- place and route
for unit in $units; do
  for seed in $seeds; do
    echo "$unit 8 $freq_8 $seed"
    echo "$unit 7 $freq_7 $seed"
  done
done > jobs.txt

# Each job leaves its exit code in a .rc file, so a crash cannot pass
# unseen. A run still going after WALL seconds is stopped and fails.
export wall
xargs -P $jobs -L 1 sh -c '
  unit=$0 grade=$1 freq=$2 seed=$3
  name=${unit}_g${grade}_s${seed}
  timeout $wall nextpnr-ecp5 --85k --package CABGA554 --speed $grade --json $unit.json \
    --out-of-context --freq $freq --placer static --seed $seed \
    --report $name.report.json -l $name.log > /dev/null 2>&1
  echo $? > $name.rc
' < jobs.txt || true

# ---------------------------------------------------------------- figures
status=0
printf "%-14s %5s %4s %7s %9s %5s %6s %5s %6s\n" unit grade seed target fmax_mhz rc comb ff mult > summary.txt
while read -r unit grade freq seed; do
  name=${unit}_g${grade}_s${seed}
  rc=$(cat $name.rc 2> /dev/null || echo missing)
  fmax=$(grep "Max frequency for clock 'clk'" $name.log 2> /dev/null | tail -1 | sed -n "s/.*'clk': *\([0-9.]*\) MHz.*/\1/p")
  comb=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' $name.log 2> /dev/null | tail -1)
  ff=$(sed -n 's/.*TRELLIS_FF: *\([0-9]*\)\/.*/\1/p' $name.log 2> /dev/null | tail -1)
  mult=$(sed -n 's/.*MULT18X18D: *\([0-9]*\)\/.*/\1/p' $name.log 2> /dev/null | tail -1)
  printf "%-14s %5s %4s %7s %9s %5s %6s %5s %6s\n" $unit $grade $seed $freq "${fmax:-none}" "$rc" \
    "${comb:-none}" "${ff:-none}" "${mult:-none}" >> summary.txt
  if [ "$rc" != 0 ]; then
    echo "FAIL: $name nextpnr exit code $rc"; status=1
  fi
  if [ -z "$fmax" ] || [ -z "$comb" ] || [ -z "$ff" ] || [ -z "$mult" ]; then
    echo "FAIL: $name figures missing from the log"; status=1
  elif ! awk -v f="$fmax" -v t="$freq" 'BEGIN { exit !(f >= t) }'; then
    echo "FAIL: $name reaches $fmax MHz, target $freq MHz"; status=1
  fi
done < jobs.txt

cat summary.txt
for unit in $units; do
  echo "$unit synthesis:"
  grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|MULT18X18D)$" $unit.stat.txt || { echo "FAIL: no cell counts for $unit"; status=1; }
done
# ---------------------------------------------------------------- timestamp caster budget
# LUTs are LUT4 cells plus two for each CCU2C, as synthesis counts them.
lut_budget=${LUT_BUDGET:-1500}
mult_budget=12
if [[ " $units " == *" timestamp_cast "* ]]; then
  lut4=$(awk '$2 == "LUT4" {print $1}' timestamp_cast.stat.txt)
  ccu2c=$(awk '$2 == "CCU2C" {print $1}' timestamp_cast.stat.txt)
  mult=$(awk '$2 == "MULT18X18D" {print $1}' timestamp_cast.stat.txt)
  if [ -z "$lut4" ] || [ -z "$ccu2c" ] || [ -z "$mult" ]; then
    echo "FAIL: timestamp_cast cell counts missing"; status=1
  else
    luts=$((lut4 + 2 * ccu2c))
    echo "timestamp_cast: $luts LUTs of $lut_budget, $mult MULT18X18D of $mult_budget"
    if [ $luts -gt $lut_budget ] || [ $mult -gt $mult_budget ]; then
      echo "FAIL: timestamp_cast exceeds its budget"; status=1
    fi
  fi
fi

[ $status = 0 ] && echo "PASS: every run met its target" || echo "FAIL"
exit $status

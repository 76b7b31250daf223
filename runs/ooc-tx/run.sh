#!/usr/bin/env bash
# ============================================================================
# run.sh : out-of-context timing of the transmit FIFO and framer
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TX_OOC_OUT:-$root/build/ooc-tx}
seeds=${*:-1 2 3 4}
speed=7
tx_mhz=${TX_MHZ:-167}
core_mhz=${CORE_MHZ:-100}

for tool in yosys yosys-config nextpnr-ecp5; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
mkdir -p "$out"
cd "$out"
rm -f ./*.log ./*.rc ./*.json clocks.py summary.txt

# ---------------------------------------------------------------- synthesis
# The cell blackboxes are read first, as in the full-chip flow. DP16KD is
# declared only in the simulation library, which is read as a library file.
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
library="-v $(yosys-config --datdir)/ecp5/cells_sim.v -I $(yosys-config --datdir)/ecp5 --allow-lib-module-redef"
rtl="$root/rtl/pkg/csv_pkg.sv $root/rtl/common/cdc_sync.sv $root/rtl/common/cdc_reset.sv $root/rtl/common/reset_branch.sv \
     $root/rtl/common/cdc_value.sv $root/rtl/link_tx/tx_fifo.sv $root/rtl/link_tx/link_tx.sv \
     $root/runs/ooc-tx/tx_ooc.sv"
yosys -q -l tx_ooc.yosys.log \
  -p "read_slang $library $cells $rtl --top tx_ooc" \
  -p "synth_ecp5 -nowidelut -top tx_ooc -json tx_ooc.json" \
  -p "tee -o tx_ooc.stat.txt stat" > /dev/null

# ---------------------------------------------------------------- place and route
cat > clocks.py << PY
ctx.addClock("tx_clk", $tx_mhz)
ctx.addClock("core_clk", $core_mhz)
PY

# Each run leaves its exit code in a .rc file, so a crash cannot pass unseen.
for seed in $seeds; do echo $seed; done | xargs -P 2 -I {} sh -c '
  nextpnr-ecp5 --85k --package CABGA554 --speed '$speed' --json tx_ooc.json --out-of-context \
    --pre-pack clocks.py --placer static --seed {} -l seed{}.log > /dev/null 2>&1
  echo $? > seed{}.rc
' || true

# ---------------------------------------------------------------- figures
status=0
printf "%-5s %-6s %-10s %-8s %-12s %-10s %-6s %-6s %-5s\n" seed grade tx_mhz target core_mhz target comb ff rams > summary.txt
for seed in $seeds; do
  log=seed$seed.log
  rc=$(cat seed$seed.rc 2> /dev/null || echo missing)
  tx=$(sed -n "s/.*Max frequency for clock *'tx_clk': *\([0-9.]*\) MHz.*/\1/p" $log 2> /dev/null | tail -1)
  core=$(sed -n "s/.*Max frequency for clock *'core_clk': *\([0-9.]*\) MHz.*/\1/p" $log 2> /dev/null | tail -1)
  comb=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' $log 2> /dev/null | tail -1)
  ff=$(sed -n 's/.*TRELLIS_FF: *\([0-9]*\)\/.*/\1/p' $log 2> /dev/null | tail -1)
  rams=$(sed -n 's/.*DP16KD: *\([0-9]*\)\/.*/\1/p' $log 2> /dev/null | tail -1)
  printf "%-5s %-6s %-10s %-8s %-12s %-10s %-6s %-6s %-5s\n" $seed $speed "${tx:-none}" $tx_mhz \
    "${core:-none}" $core_mhz "${comb:-none}" "${ff:-none}" "${rams:-none}" >> summary.txt

  if [ -z "$tx" ] || [ -z "$core" ] || [ -z "$comb" ] || [ -z "$ff" ] || [ -z "$rams" ]; then
    echo "FAIL: seed $seed: figures missing from $out/$log"; status=1
    continue
  fi
  if ! awk -v f="$tx" -v t="$tx_mhz" 'BEGIN { exit !(f >= t) }'; then
    echo "FAIL: seed $seed: tx_clk reaches $tx MHz, target $tx_mhz MHz"; status=1
  fi
  if ! awk -v f="$core" -v t="$core_mhz" 'BEGIN { exit !(f >= t) }'; then
    echo "FAIL: seed $seed: core_clk reaches $core MHz, target $core_mhz MHz"; status=1
  fi
  if [ "$rc" != 0 ]; then
    echo "FAIL: seed $seed: nextpnr exit code $rc"; status=1
  fi
done

cat summary.txt
[ $status = 0 ] && echo "PASS: every seed met both targets" || echo "FAIL"
exit $status

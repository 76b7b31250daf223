#!/bin/bash
# ============================================================================
# multiplier_check.sh : register timing and packing of cast_multiply
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/ooc-cast-margins/multiplier
multiply=${MULTIPLY:-$root/rtl/core/cast_multiply.sv}

for tool in yosys yosys-config nextpnr-ecp5 ecppack; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
cd "$out"

# ---------------------------------------------------------------- designs
# Each design has exactly one kind of register-to-register path, and only
# if nextpnr takes the block's registers as such: flip-flops into A and B
# (inputs), or P into flip-flops (outputs). Ports are not timed out of
# context, and the whole design is placed with pins for the bitstream.
cat > inputs.sv <<'SV'
module inputs (input logic clk, input logic [17:0] a, b, output logic [35:0] p);
  logic [17:0] a_q, b_q;
  always_ff @(posedge clk) begin a_q <= a; b_q <= b; end
  cast_multiply u_multiply (.clk, .a(a_q), .b(b_q), .product(p));
endmodule
SV
cat > outputs.sv <<'SV'
module outputs (input logic clk, input logic [17:0] a, b, output logic [35:0] p);
  logic [35:0] product;
  always_ff @(posedge clk) p <= product;
  cast_multiply u_multiply (.clk, .a, .b, .product);
endmodule
SV

library=$(yosys-config --datdir)/ecp5
status=0
for top in inputs outputs; do
  yosys -q -l $top.yosys.log \
    -p "read_slang -v $library/cells_sim.v -I $library --allow-lib-module-redef $library/cells_bb.v \
        $multiply $top.sv --top $top" \
    -p "synth_ecp5 -nowidelut -top $top -json $top.json" > /dev/null
  for grade in 8 7; do
    nextpnr-ecp5 --85k --package CABGA554 --speed $grade --json $top.json --out-of-context \
      --freq 120 --seed 1 -l ${top}_g$grade.log > /dev/null 2>&1 || true
    path=$(awk '/Critical path report/ {f = 1} f && /clk-to-q|setup/ {print} /ns logic/ {f = 0}' ${top}_g$grade.log)
    case $top in
      inputs)  expect='setup .* Source u_multiply\.u_multiplier\.[AB][0-9]+$' ;;
      outputs) expect='clk-to-q .* Source u_multiply\.u_multiplier\.P[0-9]+$' ;;
    esac
    if echo "$path" | grep -Eq "$expect"; then
      echo "$top grade $grade: $(echo "$path" | grep -E "$expect" | sed 's/^Info: *//')"
    else
      echo "FAIL: $top grade $grade: no register path at the multiplier's ${top%s}"; status=1
    fi
  done
done

# ---------------------------------------------------------------- bitstream
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json outputs.json --freq 120 --seed 1 \
  --textcfg outputs.config -l outputs_placed.log > /dev/null 2>&1 || { echo "FAIL: outputs placed with pins"; status=1; }
if [ -f outputs.config ] && ecppack --input outputs.config --bit outputs.bit; then
  grep -E "REG_(INPUTA|INPUTB|OUTPUT)_CLK" outputs.config | sed 's/^/packed: /'
  grep -Eq "REG_INPUTA_CLK CLK0" outputs.config && grep -Eq "REG_OUTPUT_CLK CLK0" outputs.config \
    || { echo "FAIL: registers missing from the configuration"; status=1; }
else
  echo "FAIL: ecppack"; status=1
fi

[ $status = 0 ] && echo "PASS: inputs and outputs timed as registers, bitstream packed" || echo "FAIL"
exit $status

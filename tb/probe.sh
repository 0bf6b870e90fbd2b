#!/bin/sh
# tb/probe.sh [RUN...], from the top of the checkout
set -e
out=build/probe
mkdir -p $out

# behavioural clock gate under the kit's cell name, a latch and an AND
cat > $out/clock_gate_cell.sv <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
MODEL

files=$(python3 -c "import json
design = json.load(open('design.json'))
models = [macro['model'] for macro in design['macros'] if macro.get('model')]
print(' '.join(models + design['files'] + design['bench']['files']))")
all=$(python3 -c "import json
print(' '.join(entry.split('=', 1)[1] for entry in json.load(open('design.json'))['bench']['plusargs']))")

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module lfx_tb_probe --Mdir $out/obj -o probe -j 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-groups 4 --output-split-cfuncs 1000 \
  $out/clock_gate_cell.sv $files tb/lfx_tb_probe.sv > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; exit 1; }

status=0
for run in ${*:-$all}; do
  $out/obj/probe +test=$run > $out/$run.log 2>&1 || status=1
  grep -E '^(counters|probe|FIGURE throughput|BENCH)|%Error' $out/$run.log || true
  grep -q '^BENCH PASS' $out/$run.log && grep -q '^probe: .* 0 errors' $out/$run.log \
    && ! grep -q -E '^BENCH FAIL|%Error' $out/$run.log || status=1
done
exit $status

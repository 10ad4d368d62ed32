#!/bin/bash
# Four-state Icarus simulation of the synthesized netlist with the kit's cell models
# Usage: tests/xcheck/run.sh [netlist.v] [vvp plusargs, e.g. +skip_div_sync]
set -euo pipefail
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/results/asap7/craton_gmp/base/1_2_yosys.v}
shift || true
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out/models"
[ -f "$netlist" ] || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }

# Cell models for every Vt flavour, with 10 ps on sequential outputs so that
# a flop behind a deeper clock branch does not take its neighbour's new value
models=()
for file in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
  for flavour in R L SL; do
    copy=$out/models/$(basename "$file" .v)_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' "$file" >"$copy"
    models+=("$copy")
  done
done

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  "${models[@]}" tb/models/fakeregfile_128x64.sv "$netlist" tests/xcheck/xcheck_tb.sv 2>&1 \
  | grep -v "ifnone with an edge-sensitive path" || true
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"

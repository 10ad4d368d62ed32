#!/bin/bash
# Four-state Icarus simulation of the synthesized netlist with the kit's cell models
# Usage: tests/xcheck/run.sh [netlist.v] [vvp plusargs, e.g. +skip_div_sync]
set -euo pipefail
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/results/asap7/craton_gmp/base/1_2_yosys.v}
shift || true
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"
[ -f "$netlist" ] || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }

# Cell models
source tests/kit_models.sh
make_kit_models "$out/models"

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  "${kit_models[@]}" tb/models/fakeregfile_128x64.sv "$netlist" tests/xcheck/xcheck_tb.sv 2>&1 \
  | grep -v "ifnone with an edge-sensitive path" || true
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"

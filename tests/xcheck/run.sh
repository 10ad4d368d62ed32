#!/bin/bash
# Four-state Icarus simulation of the RTL; extra arguments go to vvp (e.g. +skip_div_sync)
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/xcheck
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -gno-assertions -o "$out/xcheck.vvp" -s xcheck_tb \
  $files tb/models/fakeregfile_128x64.sv tb/models/kit_cells.sv tests/xcheck/xcheck_tb.sv 2>&1 \
  | grep -v "constant selects in always_" || true
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"

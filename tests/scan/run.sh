#!/bin/bash
# Scan shift simulation of a placed or final database
# Usage: tests/scan/run.sh [database.odb] [scan_chains.txt]
set -euo pipefail
cd "$(dirname "$0")/../.."
results=build/flow/results/asap7/craton_gmp/eco
odb=${1:-$results/6_final.odb}
chain_file=${2:-$(dirname "$odb")/scan_chains.txt}
out=${SCAN_OUT:-build/scan}
mkdir -p "$out"

# Netlist
SCAN_ODB=$odb SCAN_NETLIST=$out/craton_gmp.v \
  openroad -exit -no_init -threads 2 tests/scan/write_netlist.tcl >"$out/write_netlist.log" 2>&1 \
  || { cat "$out/write_netlist.log"; exit 1; }

# Flops a chain and the parity of their inversions; a lockup latch adds no cycle
awk '!/^#/ && $3 == "SDFH" { flops[$1]++ }
  END { for (chain = 0; chain < 16; chain++) printf "%x %x\n", flops[chain], flops[chain] % 2 }' \
  "$chain_file" >"$out/chains.hex"

# Cell models
source tests/kit_models.sh
make_kit_models "$out/models"

# Compile and run
iverilog -g2012 -o "$out/scan.vvp" -s scan_tb \
  "${kit_models[@]}" tb/models/fakeregfile_128x64.sv "$out/craton_gmp.v" tests/scan/scan_tb.sv
vvp -n "$out/scan.vvp" +chains="$out/chains.hex" | tee "$out/scan.log"

# Any error of the SRAM model (a row read and written at one instant) or of
# the simulator fails the run, whatever the chains gave.
if grep -E "^(ERROR|FATAL)|fakeregfile_128x64 .*read and written" "$out/scan.log" >"$out/errors.log"; then
  echo "SCAN FAIL: $(wc -l <"$out/errors.log") error lines during shift, first: $(head -1 "$out/errors.log")"
  exit 1
fi
grep -q "^SCAN PASS" "$out/scan.log"

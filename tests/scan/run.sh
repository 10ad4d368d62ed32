#!/bin/bash
# Scan shift simulation of a placed or final database
# Usage: tests/scan/run.sh [database.odb] [scan_chains.txt]
set -euo pipefail
cd "$(dirname "$0")/../.."
results=build/flow/results/asap7/craton_gmp/base
odb=${1:-$results/6_final.odb}
chain_file=${2:-$(dirname "$odb")/scan_chains.txt}
out=${SCAN_OUT:-build/scan}
mkdir -p "$out/models"

# Netlist
SCAN_ODB=$odb SCAN_NETLIST=$out/craton_gmp.v \
  openroad -exit -no_init -threads 2 tests/scan/write_netlist.tcl >"$out/write_netlist.log" 2>&1 \
  || { cat "$out/write_netlist.log"; exit 1; }

# Flops a chain and the parity of their inversions; a lockup latch adds no cycle
awk '!/^#/ && $3 == "SDFH" { flops[$1]++ }
  END { for (chain = 0; chain < 16; chain++) printf "%x %x\n", flops[chain], flops[chain] % 2 }' \
  "$chain_file" >"$out/chains.hex"

# Cell models for every Vt flavour. Sequential outputs get 10 ps of delay,
# because in a zero-delay simulation a flop behind a deeper clock branch
# would otherwise take its neighbour's new value.
models=()
for file in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
  for flavour in R L SL; do
    copy=$out/models/$(basename "$file" .v)_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' "$file" >"$copy"
    models+=("$copy")
  done
done

# Compile and run
iverilog -g2012 -o "$out/scan.vvp" -s scan_tb \
  "${models[@]}" tb/models/fakeregfile_128x64.sv "$out/craton_gmp.v" tests/scan/scan_tb.sv
vvp -n "$out/scan.vvp" +chains="$out/chains.hex" | tee "$out/scan.log"
grep -q "^SCAN PASS" "$out/scan.log"

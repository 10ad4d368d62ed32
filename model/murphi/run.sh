#!/bin/sh
# Model-check every Murphi model here with rumur
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../../build/murphi}
mkdir -p "$out"

# Second deskew pipeline configuration: 3 blocks per read on 4 SRAMs
sed -e 's/^  RAMS: 2;/  RAMS: 4;/' -e 's/^  ADAPT: 2;/  ADAPT: 3;/' -e 's/^  ROWS: 6;/  ROWS: 3;/' \
  "$here/deskew_pipeline.m" > "$out/deskew_pipeline_3.m"

# 0 takes every hardware thread
threads=${MURPHI_THREADS:-0}

for model in "$here"/*.m "$out/deskew_pipeline_3.m"; do
  name=$(basename "$model" .m)
  rumur --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$model"
  cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c"
  echo "== $name"
  if ! "$out/$name" > "$out/$name.log" 2>&1; then
    tail -n 40 "$out/$name.log"
    echo "$name: FAIL"
    exit 1
  fi
  grep -q "No error found" "$out/$name.log" || { echo "$name: FAIL"; exit 1; }
  grep -A2 "State Space Explored" "$out/$name.log" | tail -n 1
done
echo "models: PASS"

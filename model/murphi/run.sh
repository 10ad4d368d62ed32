#!/bin/sh
# Model-check the deskew Murphi models with rumur
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../../build/murphi}
mkdir -p "$out"

for model in deskew_protocol deskew_pipeline; do
  rumur --deadlock-detection stuck --output "$out/$model.c" "$here/$model.m"
  cc -O2 -mcx16 -pthread -o "$out/$model" "$out/$model.c"
  echo "== $model"
  if ! "$out/$model" > "$out/$model.log" 2>&1; then
    tail -n 40 "$out/$model.log"
    echo "$model: FAIL"
    exit 1
  fi
  grep -q "No error found" "$out/$model.log" || { echo "$model: FAIL"; exit 1; }
  grep -A2 "State Space Explored" "$out/$model.log" | tail -n 1
done
echo "models: PASS"

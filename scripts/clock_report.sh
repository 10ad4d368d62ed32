#!/usr/bin/env bash
# Clock tree report at both corners in both modes
# Usage: scripts/clock_report.sh [ODB] [SPEF, folder of CORNER.spef, or global_routing]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
odb=${1:-$root/build/flow/results/asap7/craton_gmp/eco/6_final.odb}
spef=${2:-}
out=${CLOCK_REPORT_DIR:-$root/build/clocks}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

if [[ ! -f $odb ]]; then
  echo "CLOCKS FAIL: no database $odb"
  exit 1
fi
# Sign-off names its parasitics by corner (SS, TT, FF). The targets are
# judged at slow and fast in both modes; CLOCK_REPORT_CASES (mode:corner
# words) replaces that list, as func:typical does for the integration
# notes' typical figures.
declare -A corner_file=([slow]=SS [typical]=TT [fast]=FF)
cases=(${CLOCK_REPORT_CASES:-func:slow func:fast shift:slow shift:fast})
for corner in $(printf '%s\n' "${cases[@]#*:}" | sort -u); do
  if [[ -z ${corner_file[$corner]+set} ]]; then
    echo "CLOCKS FAIL: unknown corner $corner (slow, typical or fast)"
    exit 1
  fi
  file=$spef
  [[ -d $spef ]] && file=$spef/${corner_file[$corner]}.spef
  if [[ -n $spef && $spef != global_routing && ! -f $file ]]; then
    echo "CLOCKS FAIL: no parasitics $file"
    exit 1
  fi
done
mkdir -p "$out"

# One session per corner and mode, two at a time
run() {
  local mode=$1 corner=$2 file=$spef
  [[ -d $spef ]] && file=$spef/${corner_file[$corner]}.spef
  ODB=$odb SDC=$root/constraints/$mode.sdc MODE=$mode CORNER=$corner SPEF=$file \
    CLOCK_REPORT=$out/${mode}_$corner.txt \
    openroad -no_init -exit -threads 1 "$root/scripts/clock_report.tcl" \
    >"$out/${mode}_$corner.log" 2>&1
  echo $? >"$out/${mode}_$corner.rc"
}

rm -f "$out"/*.txt "$out"/*.rc
for (( i = 0; i < ${#cases[@]}; i += 2 )); do
  run ${cases[i]/:/ } &
  if (( i + 1 < ${#cases[@]} )); then
    run ${cases[i+1]/:/ } &
  fi
  wait
done

# Summary
status=0
for case in "${cases[@]}"; do
  name=${case/:/_}
  report=$out/$name.txt
  echo "== $name"
  if [[ -f $report && $(cat "$out/$name.rc") == 0 ]] && tail -n 1 "$report" | grep -q '^CLOCKS PASS$'; then
    grep -E '^(clk_|scan_clk|tree|crossing)' "$report"
  elif [[ -f $report ]]; then
    grep -E '^(clk_|scan_clk|tree|crossing|FAIL|CLOCKS)' "$report"
    status=1
  else
    echo "FAIL no report, see $out/$name.log"
    tail -n 5 "$out/$name.log"
    status=1
  fi
done
if (( status )); then
  echo "CLOCKS FAIL"
else
  echo "CLOCKS PASS"
fi
exit $status

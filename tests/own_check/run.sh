#!/usr/bin/env bash
# Test of scripts/own_check.sh on a pending list of its own: each case gives
# the exit status and the first word pair that the script must print
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
printf 'craton_gmp:rtl:registers   tool: a signoff row\nclocks                     clk_h 430.5 ps\n' >"$work/pending"
failures=0
# key, command, expected exit status, expected start of the last line
check() {
  local key=$1 command=$2 want_status=$3 want_text=$4 list=${5:-$work/pending}
  local output status
  output=$(PENDING=$list bash "$root/scripts/own_check.sh" "$key" $command 2>&1)
  status=$?
  if [[ $status == "$want_status" && $(tail -n 1 <<<"$output") == "$want_text"* ]]; then
    echo "PASS $key '$command': exit $status, $(tail -n 1 <<<"$output")"
  else
    echo "FAIL $key '$command': exit $status (want $want_status), '$(tail -n 1 <<<"$output")' (want '$want_text')"
    failures=$((failures + 1))
  fi
}
check clocks false 0 "OWN OPEN clocks"
check clocks true 1 "OWN FAIL clocks: the check passes"
check scan false 1 "OWN FAIL scan (exit 1), not listed"
check scan true 0 "OWN PASS scan"
check registers false 1 "OWN FAIL registers (exit 1), not listed"
check craton_gmp:rtl true 1 "OWN FAIL: key"
check scan true 1 "OWN FAIL scan: no pending list" "$work/missing"
if (( failures )); then
  echo "OWN CHECK TEST FAIL ($failures)"
  exit 1
fi
echo "OWN CHECK TEST PASS"

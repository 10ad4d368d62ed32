#!/usr/bin/env bash
# One of the project's own checks under make signoff, judged against
# signoff/pending
# Usage: scripts/own_check.sh KEY COMMAND [ARGS...]
# KEY is the check's row key in signoff/pending: a key without a colon,
# which the signoff command leaves to the project. The command runs in any
# case. A failure whose key stands in the pending list is open, and passes
# this script; a failure without a row fails it; a row under which the
# check passes fails it too, since such a row must be removed.
# PENDING names another list (tests of this script).
set -u
key=$1
shift
pending=${PENDING:-$(cd "$(dirname "$0")/.." && pwd)/signoff/pending}
if [[ $key == *:* || -z $key ]]; then
  echo "OWN FAIL: key '$key' must be a word without a colon"
  exit 1
fi
if [[ ! -f $pending ]]; then
  echo "OWN FAIL $key: no pending list $pending"
  exit 1
fi
listed=0
if grep -qE "^${key}[[:space:]]" "$pending"; then
  listed=1
fi
"$@"
status=$?
if (( status == 0 && listed )); then
  echo "OWN FAIL $key: the check passes, but signoff/pending still lists it: remove the row"
  exit 1
elif (( status == 0 )); then
  echo "OWN PASS $key"
elif (( listed )); then
  echo "OWN OPEN $key (exit $status), listed in signoff/pending: $(grep -E "^${key}[[:space:]]" "$pending" | head -n 1 | sed -E "s/^${key}[[:space:]]+//")"
else
  echo "OWN FAIL $key (exit $status), not listed in signoff/pending"
  exit 1
fi

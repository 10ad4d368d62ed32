#!/usr/bin/env bash
# Sets every committed, unmodified file of the checkout to the time of the
# last commit that changed it. The flow's make compares times, and a fresh
# checkout gives every file the time of the checkout, so without this a
# build folder kept from an earlier session would be redone from synthesis
# even where no input has changed.
set -eu
cd "$(dirname "$0")/.."
git rev-parse --is-inside-work-tree >/dev/null 2>&1 || exit 0
declare -A modified=()
while IFS= read -r file; do
  modified[$file]=1
done < <(git diff --name-only HEAD)
declare -A seen=()
time=""
while IFS= read -r line; do
  if [[ $line =~ ^@([0-9]+)$ ]]; then
    time=${BASH_REMATCH[1]}
  elif [[ -n $line && -z ${seen[$line]:-} ]]; then
    seen[$line]=1
    if [[ -f $line && -z ${modified[$line]:-} ]]; then
      touch -m -d "@$time" "$line"
    fi
  fi
done < <(git log --format='@%ct' --name-only HEAD)

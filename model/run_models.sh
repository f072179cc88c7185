#!/usr/bin/env bash
# usage: model/run_models.sh [build folder], default build/model
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/model}
mkdir -p "$out"

if ! command -v rumur >/dev/null; then
  echo "rumur not found (apt-get install rumur)" >&2
  exit 1
fi

status=0
for name in messages pipeline; do
  rumur --threads 4 --output "$out/$name.c" "$root/model/$name.m"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  start=$(date +%s)
  if timeout 300 "$out/$name" > "$out/$name.log" 2>&1 && grep -q "No error found" "$out/$name.log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  states=$(grep -E "^[[:space:]]*[0-9]+ states," "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  echo "$name: $result, $states, $(( $(date +%s) - start )) s wall (log $out/$name.log)"
done
exit $status

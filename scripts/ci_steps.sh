#!/bin/bash
# CI: each step runs, and the summary line counts them
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

verdict() {
  # signoff's last line is its verdict; PASS, OPEN and PARTIAL are accepted here
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local code=${PIPESTATUS[0]}
  [ "$code" -eq 0 ] && tail -1 "$log" | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"
}

mkdir -p build/ci
step lock signoff lock
step function verdict build/ci/function.log signoff run signoff/ege_top.toml --only lock,design,bench,goals,mutants --out build/signoff/ci_function
step model_tests python3 -m pytest -q model
step shard_place make shard-place
step shard_floorplan_check make shard-check
step shard_early verdict build/ci/shard_early.log signoff run signoff/ege_shard.toml --early build/ege_shard/3_place.odb --out build/signoff/ci_shard_early
step shard_abstract make shard-abstract-place
step top_synth make top-synth
step top_early verdict build/ci/top_early.log signoff run signoff/ege_top.toml --early build/ege_top/1_2_yosys.v --out build/signoff/ci_top_early

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

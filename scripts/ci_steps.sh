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

mkdir -p build/ci build/signoff
if [ "${1:-ci}" = ci ]; then
  step lock signoff lock
  # the goals wait for the whole runs of make signoff: the die-area goal is measured on the layout
  step function verdict build/ci/function.log signoff run signoff/ege_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
  step reset_enables python3 scripts/reset_enables.py
  step shard_coverage verdict build/ci/shard_coverage.log signoff run signoff/ege_shard.toml --only coverage --out build/signoff/ci_shard_coverage
  step model_tests python3 -m pytest -q model
  step eco_retry bash tests/flow/eco_retry_test.sh
  step shard_place make shard-place
  step shard_floorplan_check make shard-check
  step stage_check_constrained bash tests/flow/check_constrained_test.sh
  step shard_early verdict build/ci/shard_early.log signoff run signoff/ege_shard.toml --early build/ege_shard/3_place.odb --out build/signoff/ci_shard_early
  step shard_abstract make shard-abstract-place
  step top_synth make top-synth
  step top_early verdict build/ci/top_early.log signoff run signoff/ege_top.toml --early build/ege_top/1_2_yosys.v --out build/signoff/ci_top_early
else
  # release: every level to GDS, sign-off at both levels, then the project's own scripts on the results
  step shard_layout make shard-gds shard-abstract
  # the top's layout (hours) runs beside the partition's sign-off run (minutes), which the top's run reads
  ( make top-gds > build/ci/top_layout.log 2>&1; echo $? > build/ci/top_layout.rc ) &
  top_layout=$!
  step shard_signoff verdict build/ci/shard_signoff.log signoff run signoff/ege_shard.toml --record --out build/signoff/ege_shard
  wait $top_layout
  step top_layout grep -qx 0 build/ci/top_layout.rc
  step top_signoff verdict build/ci/top_signoff.log signoff run signoff/ege_top.toml --record --out build/signoff/ege_top
  for corner in SS FF; do
    step flat_timing_$corner python3 scripts/flat_timing.py --top-netlist build/ege_top/6_final.v \
      --shard-netlist build/ege_shard/6_final.v --top-def build/ege_top/6_final.def \
      --top-spef build/signoff/ege_top/parasitics/$corner.spef --shard-spef build/signoff/ege_shard/parasitics/$corner.spef \
      --mode func shift --corner $([ $corner = SS ] && echo slow || echo fast) --out build/signoff/flat_timing_$corner
  done
  # the spine's balance against the partitions' registers in each corner
  for corner in slow fast; do
    step spine_offset_$corner env FLOW_DIR=$PWD/flow FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} CORNER=$corner \
      SHARD_LIB=build/ege_shard/abstract/ege_shard_$corner.lib SHARD_INSERTION=build/ege_shard/abstract/ege_shard_$corner.insertion \
      TOP_ODB=build/ege_top/6_final.odb SDC=constraints/ege_top_func.sdc \
      SPEF=build/signoff/ege_top/parasitics/$([ $corner = slow ] && echo SS || echo FF).spef \
      openroad -no_init -exit scripts/spine_offset.tcl
  done
  for level in ege_shard ege_top; do
    step scan_shift_$level make scan-shift LEVEL=$level
    step fourstate_$level make fourstate LEVEL=$level
  done
  step targets python3 scripts/check_targets.py --shard-odb build/ege_shard/6_final.odb --top-odb build/ege_top/6_final.odb \
    --shard-floorplan-odb build/ege_shard/2_floorplan.odb --top-floorplan-odb build/ege_top/2_floorplan.odb \
    --shard-freeze-odb build/ege_shard/3_place_freeze.odb --top-freeze-odb build/ege_top/3_place_freeze.odb \
    --shard-place-log build/ege_shard/logs/3_place.log --top-place-log build/ege_top/logs/3_place.log \
    --shard-place-odb build/ege_shard/3_place.odb --top-place-odb build/ege_top/3_place.odb \
    --shard-ir build/signoff/ege_shard --top-ir build/signoff/ege_top \
    --shard-lib-slow build/ege_shard/abstract/ege_shard_slow.lib --shard-lib-fast build/ege_shard/abstract/ege_shard_fast.lib \
    --top-sdc constraints/ege_top_func.sdc --top-spef-slow build/signoff/ege_top/parasitics/SS.spef \
    --top-spef-fast build/signoff/ege_top/parasitics/FF.spef --out build/signoff/targets.txt
  # the hand-off views last, from the databases and extraction above; RUN names the run in their manifest
  step views make views
fi

echo "failed steps: ${failures[*]:-none}"
echo "${1:-ci}: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

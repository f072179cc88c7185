#!/bin/bash
# the stage check for unconstrained endpoints on the placed partition: it passes with the partition's
# own constraints and stops on the same constraints without the scan outputs' output delays
set -u
cd "$(dirname "$0")/../.."
odb=build/ege_shard/3_place.odb
[ -f "$odb" ] || { echo "check_constrained_test: $odb is missing"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
grep -v 'set_output_delay.*scan_out' constraints/ege_shard_func.sdc > "$work/no_scan_out.sdc"
cat > "$work/check.tcl" <<'TCL'
source $::env(FLOW_DIR)/common/views.tcl
read_db $::env(ODB)
read_corners
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_DIR)/common/stage_checks.tcl
check_constrained
TCL
failures=0
run() {
  local want=$1 sdc=$2
  env FLOW_DIR=$PWD/flow FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} EGE_SCAN_FREE=1 ODB=$odb CHECK_SDC=$sdc \
    openroad -no_init -exit "$work/check.tcl" > "$work/out.log" 2>&1
  local code=$?
  if [ "$want" = pass ] && [ $code -eq 0 ] && grep -q "stage check: no unconstrained endpoint" "$work/out.log"; then
    echo "check_constrained_test: $sdc passes, as it should"
  elif [ "$want" = stop ] && [ $code -ne 0 ] && grep -q "stage check: unconstrained endpoints" "$work/out.log" \
      && grep -q "scan_out" "$work/out.log"; then
    echo "check_constrained_test: $sdc stops on the scan outputs, as it should"
  else
    echo "check_constrained_test: $sdc gave exit code $code, expected $want"
    tail -20 "$work/out.log"
    failures=$((failures + 1))
  fi
}
run pass constraints/ege_shard_func.sdc
run stop "$work/no_scan_out.sdc"
[ $failures -eq 0 ]

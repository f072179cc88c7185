#!/bin/bash
# flow/common/eco_retry.sh on stand-in commands: a DRT-1231 stop is retried with the pin's net named
# to the next attempt, a repeat at the same pin ends the stage, and any other failure is passed on;
# under the stage runner a stage that passed on a retry passes.
# The stand-in prints the router's line exactly as OpenROAD 26Q2 wrote it in run record top_route_6.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/stand_in.sh" <<'STAND_IN'
#!/bin/bash
# fails on DRT-1231 while fewer than NEED pins are named; MODE=stuck names the same pin each time
echo "pins named: [$ECO_DESTROY_PINS]"
named=$(echo $ECO_DESTROY_PINS | wc -w)
if [ "${MODE:-}" = other ]; then echo '[ERROR GRT-0116] Global routing finished with congestion.'; exit 1; fi
if [ "$named" -lt "$NEED" ]; then
  if [ "${MODE:-}" = stuck ] || [ "$named" -eq 0 ]; then
    echo '[ERROR DRT-1231] Pin u_result_store.entry_lookup\[3151\]$_DFF_P_/D does not have access point'
  else
    echo "[ERROR DRT-1231] Pin u_a\\[$named\\]/B does not have access point"
  fi
  echo 'Error: eco.tcl, 145 DRT-1231'
  exit 1
fi
exit 0
STAND_IN
chmod +x "$work/stand_in.sh"
failures=0
expect() {
  local want=$1 name=$2
  shift 2
  "$@" > "$work/$name.out" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then echo "eco_retry: $name: status $got as expected"
  else echo "eco_retry: $name: status $got, expected $want"; cat "$work/$name.out"; failures=$((failures + 1)); fi
}
expect 0 clean env NEED=0 flow/common/eco_retry.sh "$work/clean" "$work/stand_in.sh"
expect 0 two_pins env NEED=2 flow/common/eco_retry.sh "$work/two" "$work/stand_in.sh"
grep -qF 'pins named: [u_result_store.entry_lookup\[3151\]$_DFF_P_/D u_a\[1\]/B]' "$work/two_pins.out" \
  || { echo "eco_retry: two_pins: the third attempt did not name both pins as the router wrote them"; failures=$((failures + 1)); }
# as the flow runs it, under the stage runner, which stops a stage on any '[ERROR ' line in its log:
# a stage whose ECO passed on a later attempt must pass, and one whose attempts all failed must fail
expect 0 staged_two_pins python3 scripts/run_stage.py --stamp "$work/staged.stamp" --log "$work/staged.log" -- \
  env NEED=2 flow/common/eco_retry.sh "$work/staged" "$work/stand_in.sh"
grep -q '(retried) ERROR DRT-1231' "$work/staged.log" \
  || { echo "eco_retry: staged_two_pins: the retried attempts' lines are not in the stage log"; failures=$((failures + 1)); }
expect 1 staged_too_many python3 scripts/run_stage.py --stamp "$work/staged_many.stamp" --log "$work/staged_many.log" -- \
  env NEED=9 flow/common/eco_retry.sh "$work/staged_many" "$work/stand_in.sh"
expect 1 same_pin env NEED=2 MODE=stuck flow/common/eco_retry.sh "$work/stuck" "$work/stand_in.sh"
expect 1 too_many env NEED=9 flow/common/eco_retry.sh "$work/many" "$work/stand_in.sh"
expect 1 other_error env NEED=0 MODE=other flow/common/eco_retry.sh "$work/other" "$work/stand_in.sh"
[ "$failures" -eq 0 ] && echo "eco_retry: all cases as expected" || echo "eco_retry: $failures cases wrong"
[ "$failures" -eq 0 ]

#!/bin/bash
# runs a routed ECO command (flow/common/eco.tcl) and repeats it when its incremental detailed route
# stops on a pin without access point (DRT-1231, run records top_eco_2 and top_route_6): each new
# attempt starts again from the routed database and also takes up the wires of the net at every pin
# named so far, which the router then routes anew. At most four attempts; any other failure, or a
# DRT-1231 line that can't be read, ends the stage with the command's status. The log of an attempt
# that is retried is copied with its error lines marked '(retried) ERROR', since the stage runner
# stops a stage on any '[ERROR ' line in its log: release_9's ECO passed on its second attempt and
# its stage still failed on the first attempt's line.
# usage: eco_retry.sh LOG_PREFIX COMMAND...
prefix=$1
shift
pins=""
for attempt in 1 2 3 4; do
  log=$prefix.attempt$attempt.log
  echo "eco_retry: attempt $attempt, pins taken up: ${pins:-none}"
  ECO_DESTROY_PINS="$pins" "$@" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    cat "$log"
    echo "eco_retry: attempt $attempt passed"
    exit 0
  fi
  line=$(grep -m1 '^\[ERROR DRT-1231\]' "$log")
  pin=$(printf '%s\n' "$line" | sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p')
  if [ -z "$line" ]; then
    cat "$log"
    echo "eco_retry: attempt $attempt failed with status $status, not on DRT-1231"
    exit $status
  fi
  if [ -z "$pin" ]; then
    cat "$log"
    echo "eco_retry: DRT-1231 line not understood: $line"
    exit 1
  fi
  case " $pins " in
    *" $pin "*) cat "$log"; echo "eco_retry: DRT-1231 again at $pin, whose net was already taken up"; exit 1 ;;
  esac
  if [ $attempt -eq 4 ]; then
    cat "$log"
    break
  fi
  sed 's/^\[ERROR /(retried) ERROR /' "$log"
  pins="$pins $pin"
  pins=${pins# }
done
echo "eco_retry: DRT-1231 after 4 attempts"
exit 1

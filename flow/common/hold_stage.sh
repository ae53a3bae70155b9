#!/bin/sh
# The top's hold stage, in rounds. Each round extracts its routed database
# (hold_extract.tcl), adds hold buffers and routes their nets globally
# (hold_eco.tcl), and routes them in detail (hold_route.tcl), again with
# the nets of the pins that the router reports without an access point
# (DRT-1231), at most four times. The round's result is the next round's
# input; a round whose extraction meets the trigger, or the third, which
# only measures, writes 5_4_hold.odb.
# Arguments: build folder (with a trailing /), settings, OpenROAD command.
build=$1
settings=$2
shift 2
export FLOW_SETTINGS=$settings BUILD_DIR=$build STAGE_REPORTS=${build}reports
mkdir -p ${build}logs
rm -f ${build}5_4_hold_round*.odb
session() {
  "$@" > ${build}logs/$log.log 2>&1 || { tail -40 ${build}logs/$log.log; return 1; }
}
source=5_3_eco.odb
round=1
while :; do
  export HOLD_SOURCE=$source HOLD_ROUND=$round HOLD_LAST=$([ $round -ge 3 ] && echo 1 || echo 0)
  log=5_4_hold_extract_$round; session "$@" flow/common/hold_extract.tcl || exit 1
  log=5_4_hold_$round; session "$@" flow/common/hold_eco.tcl || exit 1
  grep -h "^HOLD:" ${build}logs/5_4_hold_$round.log
  [ -f ${build}5_4_hold_placed.odb ] || exit 0
  pins=
  attempt=1
  while :; do
    log=5_4_hold_route_${round}_$attempt
    if HOLD_REROUTE_PINS="$pins" "$@" flow/common/hold_route.tcl > ${build}logs/$log.log 2>&1; then
      break
    fi
    found=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' ${build}logs/$log.log)
    if [ -z "$found" ] || [ $attempt -ge 4 ]; then
      tail -40 ${build}logs/$log.log
      exit 1
    fi
    echo "hold stage: round $round, route attempt $attempt stopped on DRT-1231 at: $found"
    pins=$(printf '%s\n%s' "$pins" "$found")
    attempt=$((attempt + 1))
  done
  mv ${build}5_4_hold_routed.odb ${build}5_4_hold_round$round.odb
  rm -f ${build}5_4_hold_placed.odb
  source=5_4_hold_round$round.odb
  round=$((round + 1))
done

#!/bin/bash
# Flat timing with one net taken out of the lane's wires
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/checks/flat_timing_bad
rm -rf $work
mkdir -p $work

# Drop the first internal net, one that a cell drives and no port of the lane is on
if ! awk '
  /^\*NAME_MAP/ { mapping = 1 }
  mapping && /^\*[0-9]+ / { names[$1] = $2 }
  /^\*PORTS/ { mapping = 0 }
  /^\*D_NET/ && !done { held = $0 "\n"; name = $2; port = 0; driven = 0; holding = 1; next }
  holding && /^\*P / { port = 1 }
  holding && /^\*I .* O/ { driven = 1 }
  holding && /^\*END/ {
    if (driven && !port) { done = 1; print (name in names ? names[name] : name) > "/dev/stderr" } else { printf "%s", held; print }
    holding = 0; next
  }
  holding { held = held $0 "\n"; next }
  { print }' "$FLAT_LANE_SPEF" > $work/dtl_lane.spef 2> $work/dropped.txt; then
  echo "FAIL: could not read $FLAT_LANE_SPEF"
  exit 1
fi
dropped=$(cat $work/dropped.txt)
if [ -z "$dropped" ]; then
  echo "FAIL: no internal net in $FLAT_LANE_SPEF"
  exit 1
fi
echo "Dropped net $dropped from the lane's wires"

scripts/expect_failure.sh "flat timing on a lane without net $dropped" $work/check.log \
  "^FAIL: slow corner, func mode: no parasitics on the net of u_lane0/" \
  env FLAT_LANE_SPEF=$work/dtl_lane.spef FLAT_BUILD=$work/run FLAT_CORNERS=slow FLAT_MODES=func \
  scripts/flat_timing.sh

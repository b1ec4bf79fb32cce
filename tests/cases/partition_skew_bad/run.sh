#!/bin/bash
# Skew check on a lane with one clock leaf slowed
set -uo pipefail
cd "$(dirname "$0")/../../.."
if [ $# -ne 4 ]; then
  echo "usage: tests/cases/partition_skew_bad/run.sh ODB SPEF LIBERTY LIMIT"
  exit 2
fi
work=${CHECK_BUILD:-build/checks}/partition_skew_bad
rm -rf $work
mkdir -p $work

if ! CHECK_ODB=$1 BAD_LEAF=$work/leaf.txt BAD_SINKS=$work/flops.txt timeout 300 openroad -exit -no_init -no_splash \
    tests/cases/partition_skew_bad/make_bad.tcl > $work/make_bad.log 2>&1; then
  cat $work/make_bad.log
  echo "FAIL: could not find a clock leaf in $1"
  exit 1
fi
leaf=$(cat $work/leaf.txt)

# Put 20 kilohms in series with the leaf's driver, which delays its flops by
# well over the limit
if ! awk -v leaf="$leaf" -v ohms=20000 '
  /^\*R_UNIT/ { unit = $2 * ($3 == "KOHM" ? 1000 : $3 == "MOHM" ? 1e6 : 1) }
  /^\*NAME_MAP/ { mapping = 1 }
  /^\*(PORTS|D_NET)/ { mapping = 0 }
  mapping && $2 == leaf { id = $1 }
  /^\*D_NET/ { inside = ($2 == id || $2 == leaf); section = ""; driver = "" }
  inside && /^\*[A-Z]+$/ { section = $1 }
  inside && section == "*CONN" && $1 == "*I" && $3 == "O" { driver = $2 }
  inside && section == "*RES" && NF == 4 && driver != "" && !done && ($2 == driver || $3 == driver) {
    print "resistor " $1 " from " $2 " to " $3 ", " $4 " made " $4 + ohms / unit > "/dev/stderr"
    $4 += ohms / unit
    done = 1
  }
  { print }
  END { if (!unit || !done) exit 1 }' "$2" > $work/dtl_lane.spef 2> $work/edited.txt; then
  echo "FAIL: no resistor at the driver of $leaf in $2"
  exit 1
fi
echo "Slowed clock leaf $leaf of $(wc -l < $work/flops.txt) flops: $(cat $work/edited.txt)"

scripts/expect_failure.sh "skew check on a lane with a slowed clock leaf" $work/check.log \
  "^FAIL: dtl_lane slow corner: core_clk skew [0-9.]+ ps, above $4 ps" \
  env CHECK_ODB=$1 CHECK_SPEF=$work/dtl_lane.spef CHECK_SDC=flow/constraints/dtl_lane.func.sdc \
  DTL_CONSTRAINTS=$(pwd)/flow/constraints CHECK_CORNER=slow CHECK_LIBERTY="$3" SKEW_LIMIT=$4 \
  openroad -exit -no_init -no_splash -threads 1 scripts/check_partition_skew.tcl || exit 1

# Expect the latest register on the slowed leaf
latest=$(sed -n 's|^Latest [0-9.]* ps at \(.*\)/[^/]*$|\1|p' $work/check.log | tr -d '\\')
if [ -z "$latest" ] || ! tr -d '\\' < $work/flops.txt | grep -qxF "$latest"; then
  echo "FAIL: the latest register, '$latest', is not on $leaf"
  exit 1
fi
echo "PASS: the latest register, $latest, is on $leaf"

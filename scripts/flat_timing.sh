#!/bin/bash
# Flat timing across the hierarchy
set -uo pipefail
cd "$(dirname "$0")/.."

for name in FLAT_BUILD FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF \
    FLAT_DECODE_NETLIST FLAT_DECODE_SPEF FLAT_INSERTION_LIMITS FLAT_SKEW_LIMIT; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL: $name is not set"
    exit 2
  fi
done
FLAT_TOP_ODB=${FLAT_TOP_ODB:-}
FLAT_CORNERS=${FLAT_CORNERS:-slow fast}
FLAT_MODES=${FLAT_MODES:-func shift}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
root=$(pwd)
build=$FLAT_BUILD

fail() {
  echo "FAIL: flat timing: $*"
  exit 1
}

for tool in sta openroad make timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$build"
mkdir -p "$build"

# Read a variable of a level's flow configuration as ORFS sets it
flow_variable() {
  env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$1/config.mk" \
    WORK_HOME="$root/$build/orfs" "print-$2" 2> /dev/null | sed -n "s/^$2: //p"
}

# Drop repeated words, keeping the first
unique() {
  tr ' ' '\n' | awk 'NF && !seen[$0]++' | tr '\n' ' '
}

# Libraries of each corner: the partitions' lists with their SRAMs, and the
# top's standard cells without the partition views
declare -A liberty
for corner in $FLAT_CORNERS; do
  case $corner in
    slow) partition_list=SLOW_LIB_FILES; top_list=WC_NLDM_LIB_FILES ;;
    fast) partition_list=FAST_LIB_FILES; top_list=BC_NLDM_LIB_FILES ;;
    *) fail "unknown corner $corner" ;;
  esac
  files=""
  for level in dtl_lane dtl_decode; do
    list=$(flow_variable $level $partition_list)
    [ -n "$list" ] || fail "ORFS gives no $partition_list for $level"
    files="$files $list"
  done
  list=$(flow_variable dtl_top $top_list)
  [ -n "$list" ] || fail "ORFS gives no $top_list for dtl_top"
  liberty[$corner]=$(echo "$files $list" | unique)
  echo "$corner corner: $(echo ${liberty[$corner]} | wc -w) Liberty files"
done

# Write the top's netlist and wires from a database before routing, with the
# wires estimated from the placement, when one is named
if [ -n "$FLAT_TOP_ODB" ]; then
  [ -r "$FLAT_TOP_ODB" ] || fail "cannot read $FLAT_TOP_ODB"
  echo "== top netlist and estimated wires from $FLAT_TOP_ODB"
  FLAT_TOP_NETLIST=$build/top/dtl_top.v
  FLAT_TOP_SPEF=$build/top/dtl_top.spef
  mkdir -p $build/top
  cat > $build/top/export.tcl <<'EOF'
foreach library $::env(EXPORT_LIBERTY) {
  read_liberty $library
}
read_db $::env(EXPORT_ODB)
if {[file exists $::env(EXPORT_SDC)]} {
  read_sdc $::env(EXPORT_SDC)
}

# Estimate the clock nets too, which the estimate skips while clocks are ideal
set_propagated_clock [all_clocks]
source $::env(EXPORT_RC)
estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)

# Leave out taps, fill and decaps, which have only supply pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
EOF
  rc=$(flow_variable dtl_top LAYER_PARASITICS_FILE)
  [ -n "$rc" ] || rc=$FLOW_HOME/platforms/asap7/setRC.tcl
  EXPORT_LIBERTY="$(flow_variable dtl_top SLOW_LIB_FILES)" EXPORT_ODB=$FLAT_TOP_ODB \
    EXPORT_SDC=${FLAT_TOP_ODB%.odb}.sdc EXPORT_RC=$rc PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
    EXPORT_SPEF=$FLAT_TOP_SPEF EXPORT_NETLIST=$FLAT_TOP_NETLIST \
    timeout 900 openroad -exit -no_init -no_splash -threads 1 $build/top/export.tcl \
    > $build/top/export.log 2>&1 || fail "could not write the top from $FLAT_TOP_ODB, see $build/top/export.log"
  [ -s "$FLAT_TOP_NETLIST" ] && [ -s "$FLAT_TOP_SPEF" ] || fail "no netlist or SPEF from $FLAT_TOP_ODB"
fi

# Time each corner and mode in its own session, all at once on one thread each
declare -A pids
for corner in $FLAT_CORNERS; do
  for mode in $FLAT_MODES; do
    view=${corner}_$mode
    echo "== $(date +%H:%M:%S) $corner corner, $mode mode"
    env -u SCAN_ENABLE_FREE FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_LIBERTY="${liberty[$corner]}" \
      FLAT_SDC=flow/constraints/dtl_top.$mode.sdc DTL_CONSTRAINTS=$root/flow/constraints \
      FLAT_TOP_NETLIST=$FLAT_TOP_NETLIST FLAT_TOP_SPEF=$FLAT_TOP_SPEF \
      FLAT_UNROUTED=$build/$view.unrouted FLAT_REPORT=$build/$view.paths \
      timeout --kill-after=10 1500 sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl \
      > $build/$view.log 2>&1 &
    pids[$view]=$!
  done
done

# Collect the sessions' verdicts and figures
failed=0
figures=()
for corner in $FLAT_CORNERS; do
  for mode in $FLAT_MODES; do
    view=${corner}_$mode
    wait ${pids[$view]}
    status=$?
    echo "== $(date +%H:%M:%S) $corner corner, $mode mode, log $build/$view.log"
    cat $build/$view.log
    line=$(grep "^FIGURES " $build/$view.log)
    if [ $status -eq 124 ] || [ $status -eq 137 ]; then
      echo "FAIL: flat timing, $corner corner, $mode mode timed out"
      failed=1
    elif [ $status -ne 0 ]; then
      echo "FAIL: flat timing, $corner corner, $mode mode, exit status $status"
      failed=1
    elif [ "$(tail -n 1 $build/$view.log)" != "PASS: $corner corner, $mode mode" ]; then
      echo "FAIL: flat timing, $corner corner, $mode mode ended without a PASS line"
      failed=1
    fi
    if [ -n "$line" ]; then
      figures+=("$line")
    else
      echo "FAIL: flat timing, $corner corner, $mode mode gave no figures"
      failed=1
    fi
  done
done

# Print the figures of every session in ps
echo
if [ -n "$FLAT_TOP_ODB" ]; then
  echo "Flat timing in ps, top from $FLAT_TOP_ODB with estimated wires"
else
  echo "Flat timing in ps, routed levels with extracted wires"
fi
printf "%-5s %-5s %7s %7s | %-8s %6s %6s %6s %6s %6s | %-8s %6s %6s %6s %6s %6s\n" \
  corner mode setup hold clock sinks mean min max skew clock sinks mean min max skew
for line in "${figures[@]}"; do
  set -- $line
  shift
  if [ $# -ne 16 ]; then
    echo "FAIL: flat timing: cannot parse '$line'"
    failed=1
    continue
  fi
  printf "%-5s %-5s %7s %7s | %-8s %6s %6s %6s %6s %6s | %-8s %6s %6s %6s %6s %6s\n" "$@"
done
echo "Limits: slack at least 0, insertion (mean) $FLAT_INSERTION_LIMITS, skew $FLAT_SKEW_LIMIT"
if [ $failed -ne 0 ]; then
  echo "FAIL: flat timing"
  exit 1
fi
echo "PASS: flat timing"

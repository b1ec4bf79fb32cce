#!/bin/bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

# Keep abc's temporary files on a short path
export TMPDIR=/tmp
mkdir -p build/ci
failed=()

step() {
  echo "== $(date +%H:%M:%S) $*"
}

# Run one job to its log and note a failure without stopping the others
run() {
  local name=$1
  shift
  step "start $name"
  if "$@" > build/ci/$name.log 2>&1; then
    step "pass $name"
    grep -E "^(PASS|FAIL|ERROR|SIGNOFF|figures)" build/ci/$name.log || true
  else
    step "FAIL $name, see build/ci/$name.log"
    tail -n 40 build/ci/$name.log
    failed+=("$name")
  fi
}

run lock signoff lock

# Patch copies of the RTL and the bench for the guard revision
run guard_sources make guard-sources

# Start the benches, mutants and coverage of every level beside the flow. The
# guard revision changes only the lane, so its top runs the bench alone, and
# the 1,250 MHz grade runs the top's bench at its own period.
declare -A bench_pid
declare -A bench_groups=(
  [dtl_lane]=lock,design,bench,mutants,coverage
  [dtl_decode]=lock,design,bench,mutants,coverage
  [dtl_top]=lock,design,bench,mutants,coverage
  [dtl_lane_guard]=lock,design,bench,mutants,coverage
  [dtl_top_guard]=lock,design,bench
  [dtl_top_1250]=lock,design,bench
)
bench_levels="dtl_lane dtl_decode dtl_top dtl_lane_guard dtl_top_guard dtl_top_1250"
for level in $bench_levels; do
  step "start bench_$level"
  signoff run signoff/$level.toml --only ${bench_groups[$level]} -j 2 \
    --out build/signoff/$level.ci > build/ci/bench_$level.log 2>&1 &
  bench_pid[$level]=$!
done

# Take the lane through the CI gate and then through detailed placement, and
# the decode through placement
step "start lane_place"
{ make ci-lane-place && make lane-place; } > build/ci/lane_place.log 2>&1 &
lane_pid=$!
run decode_place make decode-place
if wait $lane_pid; then
  step "pass lane_place"
  grep -E "^== " build/ci/lane_place.log || true
else
  step "FAIL lane_place, see build/ci/lane_place.log"
  tail -n 40 build/ci/lane_place.log
  failed+=("lane_place")
fi

# Write the placed partitions' views and synthesize the top on them. CI
# routes no partition, so the views come from placement.
placed_views="LANE_STAGE=3_place DECODE_STAGE=3_place"
run abstracts make abstracts $placed_views
run top_synth make top-synth $placed_views
run top_sdc make top-sdc $placed_views

# Hold each level's constraints and taps to its limits
run early_dtl_lane signoff run signoff/dtl_lane.toml -j 4 --out build/signoff/dtl_lane.early \
  --early build/flow/dtl_lane/results/asap7/dtl_lane/base/3_3_place_gp.odb
run early_dtl_decode signoff run signoff/dtl_decode.toml -j 4 --out build/signoff/dtl_decode.early \
  --early build/flow/dtl_decode/results/asap7/dtl_decode/base/3_place.odb
run early_dtl_top signoff run signoff/dtl_top.toml -j 4 --out build/signoff/dtl_top.early \
  --early build/flow/dtl_top/results/asap7/dtl_top/base/1_2_yosys.v

# The same databases under the 1,250 MHz grade's limits
run early_dtl_lane_1250 signoff run signoff/dtl_lane_1250.toml -j 4 --out build/signoff/dtl_lane_1250.early \
  --early build/flow/dtl_lane/results/asap7/dtl_lane/base/3_3_place_gp.odb
run early_dtl_decode_1250 signoff run signoff/dtl_decode_1250.toml -j 4 --out build/signoff/dtl_decode_1250.early \
  --early build/flow/dtl_decode/results/asap7/dtl_decode/base/3_place.odb
run early_dtl_top_1250 signoff run signoff/dtl_top_1250.toml -j 4 --out build/signoff/dtl_top_1250.early \
  --early build/flow/dtl_top/results/asap7/dtl_top/base/1_2_yosys.v

# Run the top-level bench at four pixels a lane as well
run bench_lane_pixels make bench-lane-pixels

# Collect the benches and mutants
for level in $bench_levels; do
  if wait ${bench_pid[$level]}; then
    step "pass bench_$level"
  else
    step "FAIL bench_$level, see build/ci/bench_$level.log"
    failed+=("bench_$level")
  fi
  grep -E "^(PASS|FAIL|ERROR|SIGNOFF|figures)|fail |survivor" build/ci/bench_$level.log || true
done

if [ ${#failed[@]} -gt 0 ]; then
  step "CI FAIL: ${failed[*]}"
  exit 1
fi
step "CI PASS"

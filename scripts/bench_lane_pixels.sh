#!/bin/bash
# Top-level bench at another LANE_PIXELS
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/bench_lane_pixels.sh LANE_PIXELS [PATCH]"
  exit 2
fi
value=$1
patch_file=${2:-}
compile_limit=${BENCH_COMPILE_LIMIT:-900}
run_limit=${BENCH_RUN_LIMIT:-120}

fail() {
  echo "FAIL: bench at LANE_PIXELS $value: $*"
  exit 1
}

elapsed() {
  awk -v start="$1" -v end="$(date +%s.%N)" 'BEGIN { printf "%.2f", end - start }'
}

[[ $value =~ ^[1-9][0-9]*$ ]] || fail "the value must be a positive integer"
for tool in verilator jq patch make timeout prlimit; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in design.json scripts/dtl_kit_cells.v ${patch_file:+"$patch_file"}; do
  [ -r "$file" ] || fail "cannot read $file"
done

work=build/checks/bench_lane_pixels/lane_pixels_$value
if [ -n "$patch_file" ]; then
  work=${work}_$(basename "$patch_file" .patch)
fi
rm -rf "$work"
mkdir -p "$work/src"

# Read the file lists, the bench settings and the clock period
design_patterns=$(jq -r '.files[]' design.json) || fail "cannot read the design files from design.json"
bench_patterns=$(jq -r '.bench.files[]' design.json) || fail "cannot read the bench files from design.json"
bench_top=$(jq -er '.bench.top' design.json) || fail "no bench top in design.json"
timescale=$(jq -er '.bench.timescale' design.json) || fail "no bench timescale in design.json"
period_ns=$(jq -er '.clocks[0].period_ns' design.json) || fail "no clock period in design.json"
mapfile -t tests < <(jq -r '.bench.plusargs[]' design.json | sed -n 's/^+test=//p')
[ ${#tests[@]} -gt 0 ] || fail "no +test= plusargs in design.json"

# Expand the patterns in their listed order
sources=()
for pattern in $design_patterns $bench_patterns rtl/macros/*.v scripts/dtl_kit_cells.v; do
  for file in $pattern; do
    [ -r "$file" ] || fail "no file matches $pattern"
    sources+=("$file")
  done
done
echo "== $(date +%H:%M:%S) ${#sources[@]} source files, ${#tests[@]} tests, work folder $work"

# Copy the sources, so that the value and any patch change only the copies
for file in "${sources[@]}"; do
  mkdir -p "$work/src/$(dirname "$file")"
  cp "$file" "$work/src/$file"
done

# Apply the patch to the copies
if [ -n "$patch_file" ]; then
  echo "== applying $patch_file"
  patch -p1 --batch --forward -d "$work/src" < "$patch_file" > "$work/patch.log" 2>&1
  status=$?
  cat "$work/patch.log"
  [ $status -eq 0 ] || fail "the patch $patch_file does not apply to the sources"
fi

# Set the value in the copied package
package=$work/src/rtl/dtl_pkg.sv
[ -r "$package" ] || fail "rtl/dtl_pkg.sv is not among the design files"
prefix='^[[:space:]]*localparam[[:space:]]+int[[:space:]]+LANE_PIXELS[[:space:]]*=[[:space:]]*'
count=$(grep -cE "${prefix}[0-9]+[[:space:]]*;" "$package")
[ "$count" -eq 1 ] || fail "found $count lines 'localparam int LANE_PIXELS = N;' in rtl/dtl_pkg.sv, expected one"
sed -i -E "s/(${prefix})[0-9]+/\1$value/" "$package"
setting=$(grep -E "${prefix}${value}[[:space:]]*;" "$package") \
  || fail "the package copy does not set LANE_PIXELS to $value"
echo "== $(echo "$setting" | sed "s/^[[:space:]]*//") in $package"

# Verilate with the options of the bench build
include_dirs=()
for folder in tb rtl rtl/lane rtl/decode rtl/top; do
  include_dirs+=("-I$work/src/$folder")
done
copies=()
for file in "${sources[@]}"; do
  copies+=("$work/src/$file")
done
echo "== $(date +%H:%M:%S) verilating $bench_top"
start=$(date +%s.%N)
timeout --kill-after=10 "$compile_limit" verilator --timing --timescale "$timescale" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  "${include_dirs[@]}" "${copies[@]}" > "$work/verilate.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -E "^%Error" "$work/verilate.log" | head -n 20
  tail -n 5 "$work/verilate.log"
  fail "Verilator could not elaborate the design and bench (status $status), see $work/verilate.log"
fi

# Stop on an elaboration $error of the design. The bench build passes
# -Wno-fatal, which leaves it a warning and lets the build go on.
user_errors=$(grep -E "^%Warning-USERERROR" "$work/verilate.log" | sed "s|$work/src/||")
if [ -n "$user_errors" ]; then
  echo "$user_errors"
  fail "the design rejects the value at elaboration: ${user_errors##*: }"
fi

# Build the model on four jobs
echo "== $(date +%H:%M:%S) compiling the model"
timeout --kill-after=10 "$compile_limit" make -s -C "$work/obj" -f Vbench.mk -j 4 \
  OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 20 "$work/compile.log"
  fail "the model did not compile (status $status), see $work/compile.log"
fi
[ -x "$work/obj/bench" ] || fail "no model at $work/obj/bench"
compile_seconds=$(elapsed "$start")
echo "== $(date +%H:%M:%S) model built in $compile_seconds s"

# Run each test and judge it by the bench's own verdict lines
results=()
seconds=()
details=()
failed=0
for test in "${tests[@]}"; do
  log=$work/run.$test.log
  start=$(date +%s.%N)
  timeout --kill-after=10 "$run_limit" prlimit --fsize=50000000 --core=0 \
    "$work/obj/bench" +verilator+seed+1 +test="$test" +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  seconds+=("$(elapsed "$start")")
  failure=$(grep -m 1 -E "^BENCH FAIL" "$log")
  error=$(grep -m 1 -E "^%Error" "$log")
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    result=FAIL
    detail="timed out after $run_limit s"
  elif [ -n "$failure" ]; then
    result=FAIL
    detail=$(echo "$failure" | sed -E 's/^BENCH FAIL \[[0-9]+\] [^:]*: //')
  elif [ -n "$error" ]; then
    result=FAIL
    detail=$error
  elif [ $status -ne 0 ]; then
    result=FAIL
    detail="exit status $status with no BENCH FAIL line"
  elif ! grep -qx "BENCH PASS" "$log"; then
    result=FAIL
    detail="ended without a BENCH PASS line"
  else
    result=PASS
    detail=""
  fi

  # Require the figures of the workload run, with the value actually simulated
  if [ $result = PASS ] && [ "$test" = workload ]; then
    for figure in plane_tile_cycles lane_pixels ds_read_latency; do
      if ! grep -qE "^FIGURE $figure [0-9.]+$" "$log"; then
        result=FAIL
        detail="no FIGURE $figure line"
      fi
    done
    simulated=$(sed -n 's/^FIGURE lane_pixels //p' "$log")
    if [ $result = PASS ] && [ "$simulated" != "$value" ]; then
      result=FAIL
      detail="FIGURE lane_pixels is $simulated"
    fi
  fi

  results+=("$result")
  details+=("$detail")
  if [ $result = PASS ]; then
    echo "== $(date +%H:%M:%S) $test passed in ${seconds[-1]} s"
  else
    failed=$((failed + 1))
    echo "FAIL: $test at LANE_PIXELS $value: $detail"
    grep -E "^BENCH FAIL|^%Error" "$log" | head -n 3
  fi
done

# Print the table of tests and the figures
echo
echo "Bench at LANE_PIXELS $value${patch_file:+ with $patch_file}, model built in $compile_seconds s"
printf "%-18s %-6s %9s  %s\n" test result seconds detail
for index in "${!tests[@]}"; do
  printf "%-18s %-6s %9s  %s\n" "${tests[$index]}" "${results[$index]}" "${seconds[$index]}" "${details[$index]}"
done
echo
figures=$(for test in "${tests[@]}"; do grep -E "^FIGURE " "$work/run.$test.log" | sed "s/^/$test: /"; done)
echo "${figures:-no FIGURE lines}"
echo

if [ $failed -ne 0 ]; then
  fail "$failed of ${#tests[@]} tests failed"
fi
echo "PASS: bench at LANE_PIXELS $value, ${#tests[@]} tests"

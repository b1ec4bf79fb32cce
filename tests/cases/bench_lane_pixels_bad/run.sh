#!/bin/bash
# Bench at four pixels a lane with one bank never written
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/checks/bench_lane_pixels/bad

# Expect the workload to read back a lost pixel of the lower row
scripts/expect_failure.sh "bench at LANE_PIXELS 4 without bank 3 writes" $work/check.log \
  "^FAIL: workload at LANE_PIXELS 4: lane [0-3]: slot [0-3] quad [0-9]+ pixel [23] .* reads 0x[0-9a-f]{8}, expected 0x[0-9a-f]{8}$" \
  scripts/bench_lane_pixels.sh 4 tests/cases/bench_lane_pixels_bad/lost_bank_write.patch

#!/bin/bash
# Power summary of a sign-off run whose report lacks the clock figure
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/checks/power_summary_bad
source=${1:-build/signoff/dtl_lane}

# Copy the run's report, tables and activity, then drop one figure
rm -rf $work
mkdir -p $work/run/power $work/run/activity
for file in report.json power/instances.tsv activity/activity.tcl; do
  if ! cp $source/$file $work/run/$file; then
    echo "FAIL: no $source/$file to copy"
    exit 1
  fi
done
python3 - $work/run/report.json << 'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
del report["figures"]["clock_power_mw"]
json.dump(report, open(sys.argv[1], "w"))
PYTHON

scripts/expect_failure.sh "power summary without the clock figure" $work/check.log "^FAIL: report.json has no clock_power_mw" \
  scripts/power_summary.py $work/run

#!/bin/bash
# Spare check on a lane with one tie cut and one spare flop off the clock tree
set -uo pipefail
cd "$(dirname "$0")/../../.."
if [ $# -ne 1 ]; then
  echo "usage: tests/cases/spares_bad/run.sh ODB"
  exit 2
fi
work=build/checks/spares_bad
rm -rf $work
mkdir -p $work

if ! CHECK_ODB=$1 BAD_ODB=$work/spares.odb timeout 300 openroad -exit -no_init -no_splash \
    tests/cases/spares_bad/make_bad.tcl > $work/make_bad.log 2>&1; then
  echo "FAIL: could not edit the spares of $1"
  exit 1
fi

scripts/expect_failure.sh "spare check with a cut tie and a flop off its leaf" $work/check.log \
  "^FAIL: 2 spare cell faults" \
  env CHECK_ODB=$work/spares.odb openroad -exit -no_init -no_splash scripts/check_spares.tcl

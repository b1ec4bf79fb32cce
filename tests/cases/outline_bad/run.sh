#!/bin/bash
# Outline check on a top with the decode partition moved
set -uo pipefail
cd "$(dirname "$0")/../../.."
if [ $# -ne 5 ]; then
  echo "usage: tests/cases/outline_bad/run.sh ODB RATIO_BAND CHANNEL_LIMIT CENTRE_TOLERANCE PORT_STRIP"
  exit 2
fi
work=build/checks/outline_bad
rm -rf $work
mkdir -p $work

if ! CHECK_ODB=$1 BAD_ODB=$work/moved.odb timeout 300 openroad -exit -no_init -no_splash \
    tests/cases/outline_bad/make_bad.tcl; then
  echo "FAIL: could not move u_decode in $1"
  exit 1
fi

scripts/expect_failure.sh "outline check on a moved partition" $work/check.log "^FAIL: u_decode is [0-9.]+ um east of the centre" \
  env CHECK_ODB=$work/moved.odb OUTLINE_RATIO_BAND="$2" CHANNEL_LIMIT=$3 CENTRE_TOLERANCE=$4 PORT_STRIP=$5 \
  openroad -exit -no_init -no_splash scripts/check_outline.tcl

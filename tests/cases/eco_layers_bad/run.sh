#!/bin/bash
# Layer report of an ECO whose routing names a via that no LEF or DEF defines
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=build/checks/eco_layers_bad
tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Write a base DEF with one routed net and a copy that routes it over VIA99
rm -rf $work
mkdir -p $work
cat > $work/before.def << 'DEF'
VERSION 5.8 ;
DESIGN bad ;
NETS 1 ;
    - net_a ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 900 * )
      NEW M2 ( 900 200 ) VIA23 ;
END NETS
END DESIGN
DEF
sed 's/VIA23/VIA99/' $work/before.def > $work/after.def

scripts/expect_failure.sh "ECO layer report with an unknown via" $work/check.log "^FAIL: eco_layers: unknown via" \
  scripts/eco_layers.py $tech_lef $work/before.def $work/after.def $work/report.txt

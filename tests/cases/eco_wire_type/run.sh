#!/bin/bash
# Fixed wires of the ECO route on a routed database; the argument is the
# database (release 1.0's final top by default, which a make builds)
set -euo pipefail
cd "$(dirname "$0")/../../.."

db=${1:-build/ec_top/8_final.odb}
if [ ! -f "$db" ]; then
  echo "ECO WIRE TYPE FAIL: no $db"
  exit 1
fi
status=0
WIRE_TYPE_DB=$db openroad -no_init -exit tests/cases/eco_wire_type/check.tcl > /tmp/eco_wire_type.$$.log 2>&1 || status=$?
grep "^eco wire type:\|^ECO WIRE TYPE\|^Error" /tmp/eco_wire_type.$$.log || true
result=$(grep "^ECO WIRE TYPE \(PASS\|FAIL\)" /tmp/eco_wire_type.$$.log | tail -1 || true)
rm -f /tmp/eco_wire_type.$$.log
if [ "$result" = "ECO WIRE TYPE PASS" ] && [ $status -eq 0 ]; then
  exit 0
fi
echo "ECO WIRE TYPE FAIL: status $status${result:+, $result}"
exit 1

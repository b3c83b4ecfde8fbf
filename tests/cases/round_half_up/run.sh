#!/bin/bash
# Icarus run of the output stage's rounding; the argument is the RTL folder
set -euo pipefail
cd "$(dirname "$0")/../../.."

rtl=${1:-build/eco/src/rtl}
work=${ROUND_HALF_UP_DIR:-build/round_half_up}/$(echo "$rtl" | tr '/' '_')
mkdir -p $work

if [ ! -f "$rtl/lane/ec_output.sv" ]; then
  echo "ROUND HALF UP FAIL: no $rtl/lane/ec_output.sv"
  exit 1
fi

iverilog -g2012 -o $work/round.vvp -s round_half_up_tb \
  "$rtl/lane/ec_output.sv" tests/cases/round_half_up/round_half_up_tb.sv \
  > $work/build.log 2>&1 || { tail -20 $work/build.log; echo "ROUND HALF UP FAIL: build"; exit 1; }

vvp -n $work/round.vvp | tee $work/run.log
grep -q "^ROUND HALF UP PASS" $work/run.log

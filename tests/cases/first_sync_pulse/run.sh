#!/bin/bash
# Verilator run of the first sync pulse cases; the argument is the RTL folder
set -euo pipefail
cd "$(dirname "$0")/../../.."

rtl=${1:-build/eco/src/rtl}
work=${FIRST_SYNC_PULSE_DIR:-build/first_sync_pulse}/$(echo "$rtl" | tr '/' '_')
mkdir -p $work

if [ ! -f "$rtl/top/ec_top.sv" ]; then
  echo "FIRST SYNC PULSE FAIL: no $rtl/top/ec_top.sv"
  exit 1
fi

verilator --binary --timing --assert -j 4 --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module first_sync_pulse_tb -Mdir $work -o first_sync_pulse \
  $rtl/common/ec_size_pkg.sv tests/cases/first_sync_pulse/first_sync_pulse_tb.sv \
  $rtl/top/*.sv $rtl/lane/*.sv $rtl/common/ec_divider.sv $rtl/common/ec_clock_gate.sv \
  $rtl/models/fakeregfile_64x64.sv $rtl/models/fakeram7_256x32.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > $work/build.log 2>&1 || { tail -20 $work/build.log; echo "FIRST SYNC PULSE FAIL: build"; exit 1; }

# The simulator's own closing lines follow the result, so we print it again last
status=0
$work/first_sync_pulse | tee $work/run.log || status=$?
result=$(grep "^FIRST SYNC PULSE \(PASS\|FAIL\)" $work/run.log | tail -1 || true)
case "$result" in
  "FIRST SYNC PULSE PASS")
    if [ $status -eq 0 ]; then
      echo "$result"
      exit 0
    fi
    echo "FIRST SYNC PULSE FAIL: exit status $status" ;;
  "") echo "FIRST SYNC PULSE FAIL: no result line, exit status $status" ;;
  *) echo "$result" ;;
esac
exit 1

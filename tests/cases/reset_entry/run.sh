#!/bin/bash
# Verilator run of a block reset in mid-traffic; the argument is the RTL folder
set -euo pipefail
cd "$(dirname "$0")/../../.."

rtl=${1:-build/eco/src/rtl}
work=${RESET_ENTRY_DIR:-build/reset_entry}/$(echo "$rtl" | tr '/' '_')
mkdir -p $work

if [ ! -f "$rtl/top/ec_top.sv" ]; then
  echo "RESET ENTRY FAIL: no $rtl/top/ec_top.sv"
  exit 1
fi

verilator --binary --timing --assert -j 4 --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module reset_entry_tb -Mdir $work -o reset_entry \
  $rtl/common/ec_size_pkg.sv tests/cases/reset_entry/reset_entry_tb.sv \
  $rtl/top/*.sv $rtl/lane/*.sv $rtl/common/ec_divider.sv $rtl/common/ec_clock_gate.sv \
  $rtl/models/fakeregfile_64x64.sv $rtl/models/fakeram7_256x32.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > $work/build.log 2>&1 || { tail -20 $work/build.log; echo "RESET ENTRY FAIL: build"; exit 1; }

# The simulator's own closing lines follow the result, so we print it again last
status=0
$work/reset_entry | tee $work/run.log || status=$?
result=$(grep "^RESET ENTRY \(PASS\|FAIL\)" $work/run.log | tail -1 || true)
case "$result" in
  "RESET ENTRY PASS")
    if [ $status -eq 0 ]; then
      echo "$result"
      exit 0
    fi
    echo "RESET ENTRY FAIL: exit status $status" ;;
  "") echo "RESET ENTRY FAIL: no result line, exit status $status" ;;
  *) echo "$result" ;;
esac
exit 1

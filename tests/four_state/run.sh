#!/bin/bash
# Icarus four-state run of ec_top from reset; extra arguments go to vvp.
# RTL_ROOT names the RTL to test (release 1.0's rtl by default).
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=${RTL_ROOT:-rtl}
work=${FOUR_STATE_DIR:-build/four_state}
mkdir -p $work
iverilog -g2012 -o $work/four_state.vvp -s four_state_tb \
  $rtl/common/*.sv $rtl/lane/*.sv $rtl/top/*.sv $rtl/models/*.sv \
  $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tests/four_state/four_state_tb.sv > $work/build.log 2>&1 || { tail -20 $work/build.log; exit 1; }

vvp -n $work/four_state.vvp "$@" | tee $work/run.log
grep -q "^FOUR STATE PASS" $work/run.log

#!/bin/bash
# Nine dividers in phase after reset and after sync realignments; extra arguments go to the simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

# RTL_ROOT names the RTL to test (release 1.0's rtl by default). EARLY_PULSES=1
# adds first pulses at R and R + 1 after reset, which release 1.0 loses.
# SHORT_RESETS=1 adds resets with rst_n low across four clk_mac edges, and
# reports those across two and three.
work=${DIVIDER_PHASE_DIR:-build/divider_phase}
rtl=${RTL_ROOT:-rtl}
early=
if [ "${EARLY_PULSES:-0}" = 1 ]; then
  early=+early_pulses
fi
short=
if [ "${SHORT_RESETS:-0}" = 1 ]; then
  short=+short_resets
fi
mkdir -p $work
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module divider_phase_tb --Mdir $work -o divider_phase_tb \
  $rtl/common/*.sv $rtl/lane/*.sv $rtl/top/*.sv $rtl/models/*.sv \
  $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tests/divider_phase/divider_phase_tb.sv > $work/build.log 2>&1 || { tail -20 $work/build.log; exit 1; }

$work/divider_phase_tb $early $short "$@" | tee $work/run.log
grep -q "^DIVIDER PHASE PASS" $work/run.log

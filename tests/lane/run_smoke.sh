#!/bin/sh
# Builds and runs the lane smoke test; extra arguments go to the simulation.
# RTL_ROOT names the RTL to test (release 1.0's rtl by default). With
# ROUND=half_up the test expects release 1.1's rounding, for the patched
# copy in build/eco/src/rtl.
set -e
cd "$(dirname "$0")/../.."
obj=${LANE_SMOKE_DIR:-build/lane_smoke}
rtl=${RTL_ROOT:-rtl}
case ${ROUND:-down} in
  down) define= ;;
  half_up) define=+define+ROUND_HALF_UP ;;
  *) echo "run_smoke: ROUND is down or half_up, not $ROUND" >&2; exit 2 ;;
esac

# The model's loops are left rolled; unrolled, they make a 100 MB build.
verilator --binary --timing --assert -j 4 --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ec_lane_smoke_tb -Mdir $obj -o smoke $define \
  $rtl/common/ec_size_pkg.sv tests/lane/ec_lane_smoke_tb.sv \
  $rtl/lane/*.sv $rtl/common/ec_divider.sv $rtl/common/ec_clock_gate.sv \
  $rtl/models/fakeregfile_64x64.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
$obj/smoke "$@"

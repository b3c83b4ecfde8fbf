#!/bin/sh
# Builds and runs the top smoke test; extra arguments go to the simulation.
# RTL_ROOT names the RTL to test (release 1.0's rtl by default). With
# REVISION=1 the test expects release 1.1's ID register, for the patched
# copy in build/eco/src/rtl.
set -e
cd "$(dirname "$0")/../.."
obj=${TOP_SMOKE_DIR:-build/top_smoke}
rtl=${RTL_ROOT:-rtl}
case ${REVISION:-0} in
  0) define= ;;
  1) define=+define+ID_REVISION_1 ;;
  *) echo "run_smoke: REVISION is 0 or 1, not $REVISION" >&2; exit 2 ;;
esac

verilator --binary --timing --assert -j 4 --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ec_top_smoke_tb -Mdir $obj -o smoke $define \
  $rtl/common/ec_size_pkg.sv tests/top/ec_top_smoke_tb.sv \
  $rtl/top/*.sv $rtl/lane/*.sv $rtl/common/ec_divider.sv $rtl/common/ec_clock_gate.sv \
  $rtl/models/fakeregfile_64x64.sv $rtl/models/fakeram7_256x32.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
$obj/smoke "$@"

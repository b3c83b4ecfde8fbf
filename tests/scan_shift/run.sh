#!/bin/bash
# Gate-level scan shift through every chain: run.sh lane | run.sh top
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: run.sh lane|top}
lane_db=${LANE_DB:-build/ec_lane/4_place.odb}
top_db=${TOP_DB:-build/ec_top/4_place.odb}
lane_order=${LANE_SCAN_ORDER:-build/ec_lane/4_scan_order.txt}
top_order=${TOP_SCAN_ORDER:-build/ec_top/4_scan_order.txt}
work=${SCAN_SHIFT_DIR:-build/checks/scan_shift}/$level
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $work

# Netlists
write_netlist() {
  DATABASE=$1 NETLIST=$2 openroad -exit -no_init tests/scan_shift/netlist.tcl > $2.log 2>&1 \
    || { tail -20 $2.log; echo "scan shift: no netlist from $1"; exit 1; }
}
case $level in
  lane)
    design=ec_lane
    chains=4
    databases="$lane_db"
    ;;
  top)
    design=ec_top
    chains=36
    databases="$top_db $lane_db"
    ;;
  *)
    echo "usage: run.sh lane|top"
    exit 1
    ;;
esac
: > $work/netlist.v
for database in $databases; do
  [ -f $database ] || { echo "scan shift: $database is missing"; exit 1; }
  echo "scan shift: netlist of $database"
  write_netlist $database $work/part.v
  cat $work/part.v >> $work/netlist.v
done

# The platform models only the RVT flavor, and the flavors share their
# function. Scan flops get the project's race-free model.
sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
  -e 's/\bSDFHx[0-9]_ASAP7_75t_R\b/scan_flop/g' \
  $work/netlist.v > $work/netlist_rvt.v

# Chain lengths
# Lane chain i is top chain 4l + i, and the top's own chains are 32 to 35.
# A chain that the order file leaves out gets length 0 and fails.
[ -f $lane_order ] || { echo "scan shift: $lane_order is missing"; exit 1; }
count_chains() {
  awk -v first=$2 -v count=$3 '{ length_of[$1]++ }
    END { for (chain = first; chain < first + count; chain++) print length_of[chain] + 0 }' $1
}
if [ $level = lane ]; then
  count_chains $lane_order 0 4 > $work/lengths.txt
else
  : > $work/lengths.txt
  for lane in 0 1 2 3 4 5 6 7; do
    count_chains $lane_order 0 4 >> $work/lengths.txt
  done
  if [ -f $top_order ]; then
    count_chains $top_order 32 4 >> $work/lengths.txt
  else
    echo "scan shift: $top_order is missing, so the top's own chains count as absent"
    printf '0\n0\n0\n0\n' >> $work/lengths.txt
  fi
fi

# Build
# The SIMPLE, AO, OA and INVBUF files each repeat the SEQ file's
# primitives, which Verilator accepts.
echo "scan shift: building $design"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -DDESIGN=$design -DCHAINS=$chains --top-module scan_shift_tb --Mdir $work/obj -o scan_shift_tb \
  $work/netlist_rvt.v rtl/models/*.sv \
  $models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $models/asap7sc7p5t_AO_RVT_TT_201020.v \
  $models/asap7sc7p5t_OA_RVT_TT_201020.v $models/empty.v \
  tests/scan_shift/scan_flop.sv tests/scan_shift/scan_shift_tb.sv > $work/build.log 2>&1 \
  || { tail -20 $work/build.log; echo "scan shift: build failed, see $work/build.log"; exit 1; }

# Shift
$work/obj/scan_shift_tb +lengths=$work/lengths.txt | tee $work/run.log
grep -q "^SCAN SHIFT PASS" $work/run.log

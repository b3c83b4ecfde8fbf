#!/bin/bash
# Nine dividers in phase in the final netlists: run_netlist.sh [--skew-lane N] [simulation arguments]
set -euo pipefail
cd "$(dirname "$0")/../.."

top_netlist=${TOP_NETLIST:-build/ec_top/8_final.v}
lane_netlist=${LANE_NETLIST:-build/ec_lane/8_final.v}
work=${DIVIDER_NETLIST_DIR:-build/checks/divider_netlist}
seed=${DIVIDER_SEED:-1}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

skew_lane=
arguments=()
while [ $# -gt 0 ]; do
  case $1 in
    --skew-lane)
      [[ ${2:-} =~ ^[0-7]$ ]] || { echo "divider netlist: --skew-lane takes a lane from 0 to 7"; exit 1; }
      skew_lane=$2
      shift 2
      ;;
    *)
      arguments+=("$1")
      shift
      ;;
  esac
done

for netlist in $top_netlist $lane_netlist; do
  [ -f $netlist ] || { echo "divider netlist: $netlist is missing"; exit 1; }
done
grep -q '^module ec_top ' $top_netlist || { echo "divider netlist: $top_netlist holds no ec_top"; exit 1; }
grep -q '^module ec_lane ' $lane_netlist || { echo "divider netlist: $lane_netlist holds no ec_lane"; exit 1; }
if [ -n "$skew_lane" ]; then
  work=$work/skew_lane$skew_lane
fi
mkdir -p $work
echo "divider netlist: top $top_netlist"
echo "divider netlist: lane $lane_netlist"

# Skewed lane
# One extra flop on the lane's sync_pulse pin, clocked from the lane's own
# clk_mac pin, delays that lane's sync by exactly one clk_mac cycle.
if [ -n "$skew_lane" ]; then
  echo "divider netlist: sync_pulse of u_lane$skew_lane delayed by one clk_mac cycle"
  awk -v lane="u_lane$skew_lane" -v zero="1'b0" '
    $1 == "ec_lane" && $2 == lane { inside = 1; block = "" }
    inside {
      if (match($0, /\.sync_pulse\([^)]*\)/)) {
        sync = substr($0, RSTART + 12, RLENGTH - 13)
        sub(/\.sync_pulse\([^)]*\)/, ".sync_pulse(divider_skew_sync)")
      }
      if (match($0, /\.clk_mac\([^)]*\)/)) {
        clock = substr($0, RSTART + 9, RLENGTH - 10)
      }
      block = block $0 "\n"
      if ($0 ~ /\);$/) {
        inside = 0
        if (sync == "" || clock == "") exit 1
        print " wire divider_skew_sync_n;"
        print " wire divider_skew_sync;"
        print " scan_flop u_divider_skew_flop (.CLK(" clock "), .D(" sync "), .SE(" zero "), .SI(" zero "), .QN(divider_skew_sync_n));"
        print " INVx1_ASAP7_75t_R u_divider_skew_inv (.A(divider_skew_sync_n), .Y(divider_skew_sync));"
        printf "%s", block
        done = 1
      }
      next
    }
    { print }
    END { if (!done) exit 1 }
  ' $top_netlist > $work/top_skewed.v || { echo "divider netlist: no sync_pulse or clk_mac pin on u_lane$skew_lane"; exit 1; }
  top_netlist=$work/top_skewed.v
fi

# Netlist
# The platform models only the RVT flavor, and the flavors share their
# function. Flops get the project's race-free models.
cat $top_netlist $lane_netlist | sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
  -e 's/\bSDFHx[0-9]_ASAP7_75t_R\b/scan_flop/g' \
  -e 's/\bDFFASRHQNx1_ASAP7_75t_R\b/reset_flop/g' > $work/netlist.v.new

# Probes
# Cell type of an instance in a netlist, or nothing
cell_of() {
  NAME=$2 awk '$2 == ENVIRON["NAME"] { print $1; exit }' $1
}

# The first of the given instance names that the netlist holds
first_instance() {
  local netlist=$1
  shift
  for name in "$@"; do
    if [ -n "$(cell_of $netlist "$name")" ]; then
      echo "$name"
      return
    fi
  done
}

# Value of one divider register bit, from its inverted output
# Only scan flops get the race-free model, so any other cell fails here.
register_bit() {
  local netlist=$1 path=$2 name=$3 cell
  cell=$(cell_of $netlist "$name")
  case $cell in
    SDFH*) echo "~$path$name .QN" ;;
    *) echo "divider netlist: $name in $netlist is a $cell, not a scan flop" >&2; exit 1 ;;
  esac
}

# Escaped names end at a space, so every name below is followed by one.
probe_unit() {
  local netlist=$1 path=$2 unit=$3 lane=${4:-} bits=() gate name
  for bit in 0 1; do
    name=$(first_instance $netlist "\\u_clocks.count[$bit]_reg" "\\phase[$bit]_reg" "\\u_clocks.phase[$bit]_reg")
    [ -n "$name" ] || { echo "divider netlist: no divider register bit $bit in $netlist" >&2; exit 1; }
    [ $unit -gt 1 ] || echo "divider netlist: $path$name" >&2
    bits[$bit]=$(register_bit $netlist "$path" "$name")
  done
  echo "  assign phase[$unit] = {${bits[1]}, ${bits[0]}};"
  gate='\u_clocks.u_sym_gate.u_cell'
  [ -n "$(cell_of $netlist "$gate")" ] || { echo "divider netlist: no clk_sym gate in $netlist" >&2; exit 1; }
  echo "  assign sym_gate[$unit] = $path$gate .GCLK;"
  if [ -n "$lane" ]; then
    gate='\u_clocks.u_upd_gate.u_cell'
    [ -n "$(cell_of $netlist "$gate")" ] || { echo "divider netlist: no clk_upd gate in $netlist" >&2; exit 1; }
    echo "  assign upd_gate[$unit] = $path$gate .GCLK;"
  fi
}

lanes=$(awk '$1 == "ec_lane" { print $2 }' $top_netlist | sort -V)
[ $(echo $lanes | wc -w) -eq 8 ] || { echo "divider netlist: $top_netlist places $(echo $lanes | wc -w) lanes, not 8"; exit 1; }
{
  probe_unit $top_netlist dut. 0
  unit=1
  for lane in $lanes; do
    probe_unit $lane_netlist dut.$lane. $unit lane
    unit=$((unit + 1))
  done
} > $work/divider_probes.svh.new

# Build
# The SIMPLE, AO, OA and INVBUF files each repeat the SEQ file's
# primitives, which Verilator accepts. The build is kept while its
# netlist, probes and sources stay the same.
sources="rtl/models/*.sv tests/scan_shift/scan_flop.sv tests/divider_phase/reset_flop.sv tests/divider_phase/divider_netlist_tb.sv"
mv $work/netlist.v.new $work/netlist.v
mv $work/divider_probes.svh.new $work/divider_probes.svh
key=$(cat $work/netlist.v $work/divider_probes.svh $sources tests/divider_phase/run_netlist.sh | sha256sum | cut -c1-64)
if [ "$(cat $work/build.key 2>/dev/null)" != "$key" ] || [ ! -x $work/obj/divider_netlist_tb ]; then
  rm -f $work/build.key
  echo "divider netlist: building"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique \
    --top-module divider_netlist_tb --Mdir $work/obj -o divider_netlist_tb -I$work \
    $work/netlist.v $models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $models/asap7sc7p5t_AO_RVT_TT_201020.v \
    $models/asap7sc7p5t_OA_RVT_TT_201020.v $models/empty.v $sources > $work/build.log 2>&1 \
    || { tail -20 $work/build.log; echo "divider netlist: build failed, see $work/build.log"; exit 1; }
  echo $key > $work/build.key
fi

# Run
# Every register starts from a random value of the given seed, so the
# phase after reset comes from the reset and not from the simulator.
echo "divider netlist: seed $seed"
$work/obj/divider_netlist_tb +verilator+rand+reset+2 +verilator+seed+$seed "${arguments[@]}" | tee $work/run.log
grep -q "^DIVIDER NETLIST PASS" $work/run.log

#!/bin/bash
# Reset entry bounds of release 1.1 (reset_bounds.cpp): builds the block's
# reset and sync path from the given RTL folder with Verilator and runs
# every state and sync_pulse pattern in PARTS processes. Prints the worst
# figure of each kind and fails on a build error, a run that ends badly or
# a figure missing from a part.
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-build/eco/src/rtl}
parts=${RESET_BOUNDS_PARTS:-4}
window=${RESET_BOUNDS_WINDOW:-20}
work=${RESET_BOUNDS_DIR:-build/reset_bounds}
mkdir -p $work

for file in common/ec_divider.sv common/ec_clock_gate.sv top/ec_reset_sync.sv top/ec_clock_pipe.sv top/ec_startup.sv; do
  if [ ! -f "$rtl/$file" ]; then
    echo "RESET BOUNDS FAIL: no $rtl/$file"
    exit 1
  fi
done

verilator --cc --exe --build -O2 -j 4 --public-flat-rw -Wno-fatal -Wno-lint -Wno-style \
  --top-module reset_path -Mdir $work/obj -o reset_bounds \
  scripts/reset_bounds/reset_path.sv $rtl/common/ec_divider.sv $rtl/common/ec_clock_gate.sv \
  $rtl/top/ec_reset_sync.sv $rtl/top/ec_clock_pipe.sv $rtl/top/ec_startup.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  scripts/reset_bounds/reset_bounds.cpp > $work/build.log 2>&1 \
  || { tail -20 $work/build.log; echo "RESET BOUNDS FAIL: build"; exit 1; }

start=$(date +%s)
pids=()
for ((part = 0; part < parts; part++)); do
  $work/obj/reset_bounds entry $part $parts > $work/entry_$part.txt 2>&1 & pids+=($!)
  $work/obj/reset_bounds powerup $window $part $parts > $work/powerup_$part.txt 2>&1 & pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait $pid || status=1
done
if [ $status -ne 0 ]; then
  echo "RESET BOUNDS FAIL: a run ended with an error, see $work"
  exit 1
fi

python3 - "$work" "$parts" "$window" <<'PY'
import re
import sys

work, parts, window = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
worst = {}
runs = {'entry': 0, 'powerup': 0}
failed = False
for mode in ('entry', 'powerup'):
    for part in range(parts):
        seen = set()
        with open(f'{work}/{mode}_{part}.txt') as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 4 and fields[1] in ('outputs', 'edges'):
                    key = (fields[0], fields[1], fields[2])
                    worst[key] = max(worst.get(key, -1), int(fields[3]))
                    seen.add(key)
                elif len(fields) == 4 and fields[1] == 'single':
                    key = (fields[0], 'single', fields[2])
                    worst[key] = max(worst.get(key, -1), int(fields[3]))
                elif len(fields) == 3 and fields[1] == 'runs':
                    runs[mode] += int(fields[2])
                elif 'no_reset' in line:
                    print(f'RESET BOUNDS FAIL: {line.strip()}')
                    failed = True
                else:
                    print(f'RESET BOUNDS FAIL: unparsed line in {mode}_{part}.txt: {line.strip()}')
                    failed = True
        if len(seen) != 8:
            print(f'RESET BOUNDS FAIL: {mode}_{part}.txt has {len(seen)} of 8 figures')
            failed = True
if failed:
    sys.exit(1)
print(f"runs: {runs['entry']} in operation, {runs['powerup']} from power-up (pulses over edges 1 to {window})")
for mode in ('entry', 'powerup'):
    for what in ('outputs', 'edges'):
        print(f'{mode} {what}: ' + ', '.join(
            f'{kind} {worst[(mode, what, kind)]}' for kind in ('no_pulse', 'one_pulse', 'one_grid', 'any')))
singles = sorted((int(k[2]), v) for k, v in worst.items() if k[1] == 'single' and v > 9)
print('entry single pulses beyond 9: ' + ', '.join(f'F{offset:+d} {value}' for offset, value in singles))
# A pulse sampled at S reaches the top's divider in cycle S + 3, so one
# sampled after the latest outputs edge less 3 changes nothing; the pulse
# windows must reach that far
if worst[('powerup', 'outputs', 'any')] - 3 > window:
    print(f'RESET BOUNDS FAIL: power-up pulses end at edge {window}, short of the figures')
    sys.exit(1)
if worst[('entry', 'outputs', 'any')] - 3 > 20:
    print('RESET BOUNDS FAIL: pulses in operation end at F + 20, short of the figures')
    sys.exit(1)
print('RESET BOUNDS DONE')
PY
echo "reset bounds: $(( $(date +%s) - start )) s"

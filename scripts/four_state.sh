#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail
cd "$(dirname "$0")/.."

# build the engine with Icarus
out=build/four_state
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
echo "four_state: building with Icarus"
iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb $files models/fakeram7_128x64.sv \
  models/ICGx1_ASAP7_75t_L.sv tb/four_state_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

# run it and judge the verdict line
echo "four_state: simulating"
timeout 300 vvp -n "$out/sim.vvp" "$@" | tee "$out/run.log"
grep -qx "FOUR-STATE PASS" "$out/run.log"

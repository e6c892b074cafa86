#!/usr/bin/env bash
# Usage: check_reset_x.sh [RTL_DIR]; RTL_DIR defaults to rtl/ and lets a bad copy be checked.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir="${1:-rtl}"
out=build/reset_x
mkdir -p "$out"
stdcells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$stdcells" ] || { echo "RESET X CHECK FAIL: kit cell models not found at $stdcells"; exit 1; }

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl_dir/#g")

# Icarus keeps every register unknown until it is written, so a missing reset shows as X
iverilog -g2012 -o "$out/sim" -s reset_x_tb "$stdcells" tests/reset/icg_lvt.v $files tests/reset/reset_x_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "RESET X CHECK FAIL: compile"; exit 1; }
timeout 600 vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
tail -12 "$out/run.log"
grep -q "^RESET X CHECK PASS" "$out/run.log"

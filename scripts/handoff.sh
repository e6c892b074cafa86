#!/usr/bin/env bash
# Usage: handoff.sh [OUT]; gathers the hand-off views of the routed top and partition into OUT (build/handoff).
set -euo pipefail
cd "$(dirname "$0")/.."

out="${1:-build/handoff}"
top="build/flow/lpf_top/results/asap7/lpf_top/${TOP_VARIANT:-base}"
slice="build/flow/lpf_slice/results/asap7/lpf_slice/${SLICE_VARIANT:-base}"
views="build/flow/lpf_slice/views/${SLICE_VARIANT:-base}"
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"

for file in "$top/6_final.gds" "$top/6_final.v" "$top/6_final.spef" "$slice/6_final.gds" "$slice/6_final.v" \
  "$slice/6_final.spef" "$views/lpf_slice.lef" "$views/lpf_slice_slow.lib" "$views/lpf_slice_typ.lib" \
  "$views/lpf_slice_fast.lib"; do
  [ -f "$file" ] || { echo "HANDOFF FAIL: missing $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/gds" "$out/lef" "$out/lib" "$out/netlist" "$out/spef" "$out/sdc"

# LAYOUT AND PARTITION VIEWS
# The top's GDS already holds the partition's layout, merged by the flow
cp "$top/6_final.gds" "$out/gds/lpf_top.gds"
cp "$slice/6_final.gds" "$out/gds/lpf_slice.gds"
cp "$views/lpf_slice.lef" "$out/lef/"
cp "$views"/lpf_slice_{slow,typ,fast}.lib "$out/lib/"

# NETLISTS
# Both levels as routed, and one flat netlist of the whole design
cp "$top/6_final.v" "$out/netlist/lpf_top.v"
cp "$slice/6_final.v" "$out/netlist/lpf_slice.v"
cells=""
for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_{LVT,SLVT}_TT_*.lib.gz \
  "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{LVT,SLVT}_TT_*.lib "$platform"/lib/NLDM/fake{ram7_256x32,regfile_128x64}.lib; do
  [ -f "$lib" ] || { echo "HANDOFF FAIL: missing $lib"; exit 1; }
  case "$lib" in
    *.gz) zcat "$lib" > "$out/netlist/$(basename "$lib" .gz)"; cells="$cells read_liberty -lib $out/netlist/$(basename "$lib" .gz);" ;;
    *) cells="$cells read_liberty -lib $lib;" ;;
  esac
done
yosys -q -p "$cells read_verilog $out/netlist/lpf_slice.v $out/netlist/lpf_top.v; hierarchy -check -top lpf_top; \
  flatten; write_verilog -noattr $out/netlist/lpf_top_flat.v" > "$out/netlist/flatten.log" 2>&1 \
  || { tail "$out/netlist/flatten.log"; echo "HANDOFF FAIL: flat netlist"; exit 1; }
rm -f "$out"/netlist/*.lib

# PARASITICS AND CONSTRAINTS
# The partition's SPEF is read once for each instance (read_spef -path u_slice_K)
cp "$top/6_final.spef" "$out/spef/lpf_top.spef"
cp "$slice/6_final.spef" "$out/spef/lpf_slice.spef"
cp constraints/lpf_top_func.sdc constraints/lpf_top_shift.sdc "$out/sdc/"
cp constraints/lpf_slice.sdc constraints/lpf_slice_driver.sdc constraints/lpf_slice_func.sdc \
  constraints/lpf_slice_shift.sdc "$out/sdc/"

echo "HANDOFF: views of commit $(git rev-parse --short HEAD) in $out"
ls -R "$out" | grep -v "^$"

#!/usr/bin/env bash
# Usage: check_scan_shift.sh LEVEL DATABASE [CHAINS]; shifts random data through every chain of the netlist.
set -euo pipefail
cd "$(dirname "$0")/.."

level="$1"
odb="$2"
chains="${3:-4}"
out="build/scan_shift/${SCAN_SHIFT_NAME:-$level}"
mkdir -p "$out"
[ -f "$odb" ] || { echo "SCAN SHIFT FAIL: no database at $odb"; exit 1; }

# NETLIST
SCAN_ODB="$odb" SCAN_NETLIST="$out/netlist.v" openroad -no_init -no_splash -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail "$out/netlist.log"; echo "SCAN SHIFT FAIL: netlist not written"; exit 1; }
scan_flops=$(sed -n 's/^SCAN FLOPS //p' "$out/netlist.log")
[ -n "$scan_flops" ] || { echo "SCAN SHIFT FAIL: scan flops not counted"; exit 1; }

# CELL MODELS FROM LIBERTY
# Typical views suffice, since only the function is read; the gating cell has none there and has its own model
libs="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
reads=""
for lib in "$libs"/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,SLVT}_TT_nldm_211120.lib.gz "$libs"/asap7sc7p5t_INVBUF_{LVT,SLVT}_TT_nldm_220122.lib.gz "$libs"/asap7sc7p5t_SEQ_{LVT,SLVT}_TT_nldm_220123.lib; do
  [ -f "$lib" ] || { echo "SCAN SHIFT FAIL: missing $lib"; exit 1; }
  plain="$out/$(basename "$lib" .gz)"
  case "$lib" in
    *.gz) zcat "$lib" > "$plain" ;;
    *) cp "$lib" "$plain" ;;
  esac
  reads="$reads read_liberty -ignore_miss_func $plain;"
done
yosys -q -p "$reads delete ICGx1_ASAP7_75t_L; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { tail "$out/cells.log"; echo "SCAN SHIFT FAIL: cell models"; exit 1; }

# BENCH
ports=$(sed -n "/^module $level/,/);/p" "$out/netlist.v" | tr -d ' ,;()' | grep -v "^module\|^$")
{
  echo "$level dut ("
  first=1
  for port in $ports; do
    case "$port" in
      clk) conn="clk" ;;
      rst_n|ring_rst_n) conn="1'b1" ;;
      ring_clk) conn="clk" ;;
      scan_en) conn="scan_en" ;;
      scan_in) conn="scan_in" ;;
      scan_out) conn="scan_out" ;;
      *) conn="" ;;
    esac
    [ $first -eq 1 ] || echo ","
    printf "  .%s(%s)" "$port" "$conn"
    first=0
  done
  echo ");"
} > "$out/scan_dut.svh"

iverilog -g2012 -o "$out/sim" -s scan_shift_tb -P scan_shift_tb.CHAINS="$chains" -I "$out" "$out/cells.v" tests/scan/icg_model.v \
  sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv "$out/netlist.v" tests/scan/scan_shift_tb.sv > "$out/compile.log" 2>&1 \
  || { tail "$out/compile.log"; echo "SCAN SHIFT FAIL: compile"; exit 1; }
timeout 1200 vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
grep -E "^CHAIN|^SCAN SHIFT" "$out/run.log"

# Every scan flop must lie on a chain that shifts
total=$(awk '/^CHAIN [0-9]+ LENGTH/ {sum += $4} END {print sum + 0}' "$out/run.log")
echo "scan flops in the database: $scan_flops, shifted through the chains: ${total:-0}"
grep -q "^SCAN SHIFT PASS" "$out/run.log" && [ "${total:-0}" -eq "$scan_flops" ]

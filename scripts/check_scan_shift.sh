#!/usr/bin/env bash
# Usage: check_scan_shift.sh LEVEL DATABASE [PARTITION_DATABASE]; shifts random data through every chain of the
# netlist, each partition instance being the partition database's netlist.
set -euo pipefail
cd "$(dirname "$0")/.."

level="$1"
odb="$2"
partition_odb="${3:-}"
out="build/scan_shift/${SCAN_SHIFT_NAME:-$level}"
rm -rf "$out/obj"
mkdir -p "$out"
start=$SECONDS

# NETLISTS AND CHAIN TRACES
write_netlist() {
  local name="$1" database="$2"
  [ -f "$database" ] || { echo "SCAN SHIFT FAIL: no database at $database"; exit 1; }
  SCAN_ODB="$database" SCAN_NETLIST="$out/$name.v" openroad -no_init -no_splash -exit scripts/scan_netlist.tcl \
    > "$out/$name.log" 2>&1 || { tail "$out/$name.log"; echo "SCAN SHIFT FAIL: netlist of $database not written"; exit 1; }
  grep -q "^SCAN FLOPS [0-9]" "$out/$name.log" || { echo "SCAN SHIFT FAIL: scan flops of $database not counted"; exit 1; }
  grep -q "^CHAIN " "$out/$name.log" || { echo "SCAN SHIFT FAIL: no scan_in port in $database"; exit 1; }
}

write_netlist "$level" "$odb"
netlists="$out/$level.v"
instances=$(grep -c "^ *lpf_slice " "$out/$level.v" || true)
partition_log=/dev/null
if [ "$instances" -gt 0 ]; then
  [ -n "$partition_odb" ] || { echo "SCAN SHIFT FAIL: $instances partition instances and no partition database"; exit 1; }
  write_netlist lpf_slice "$partition_odb"
  netlists="$out/lpf_slice.v $netlists"
  partition_log="$out/lpf_slice.log"
fi

# EXPECTED CHAINS
# A chain of the top shifts through its own flops and inverters and through those of every partition chain it enters.
# Each partition chain must leave at the scan_out pin of its own index, on one clock.
awk -v partition_log="$partition_log" '
  BEGIN {
    while ((getline line < partition_log) > 0) {
      split(line, field, " ")
      if (field[1] != "CHAIN") continue
      number = field[2]
      flops[number] = field[4]
      inversions[number] = field[6]
      intact[number] = (field[8] == "clk" && field[10] == "scan_out[" number "]")
    }
  }
  /^CHAIN / {
    chain = $2
    total = $4
    inverted = $6
    problem = ($10 == "scan_out[" chain "]") ? "" : ", ends at " $10
    if ($8 ~ /,|none/) {
      problem = problem ", clocks " $8
    }
    for (k = 13; k <= NF; k++) {
      split($k, hop, ":")
      if (!(hop[2] in intact) || !intact[hop[2]]) {
        problem = problem ", " $k " broken"
      }
      total += flops[hop[2]]
      inverted += inversions[hop[2]]
    }
    print chain, total, inverted % 2, $8, $12, (problem == "" ? "-" : substr(problem, 3))
  }
' "$out/$level.log" > "$out/expected.txt"

chains=$(wc -l < "$out/expected.txt")
longest=$(awk '$2 > max {max = $2} END {print max + 0}' "$out/expected.txt")
ring_chains=$(awk '$4 == "ring_clk" {mask += 2 ^ $1} END {printf "%d", mask}' "$out/expected.txt")
scan_flops=$(sed -n 's/^SCAN FLOPS //p' "$out/$level.log")
if [ "$instances" -gt 0 ]; then
  scan_flops=$((scan_flops + instances * $(sed -n 's/^SCAN FLOPS //p' "$partition_log")))
fi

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
ports=$(sed -n "/^module $level /,/);/p" "$out/$level.v" | sed "1s/^module $level (//" | tr -d ' ,;()' | grep -v "^$")
{
  echo "$level dut ("
  first=1
  for port in $ports; do
    case "$port" in
      clk|ring_clk|scan_en|scan_in|scan_out) conn="$port" ;;
      rst_n|ring_rst_n) conn="1'b1" ;;
      *) conn="" ;;
    esac
    [ $first -eq 1 ] || echo ","
    printf "  .%s(%s)" "$port" "$conn"
    first=0
  done
  echo ");"
} > "$out/scan_dut.svh"

# Icarus needs minutes for one partition, so the netlist is compiled by Verilator. The search for each chain's length
# runs well past the traced length, so that a longer chain is measured rather than reported as broken.
max_length=$((2 * longest + 100))
verilator --binary --timing --timescale 1ns/1ps --build-jobs "${SCAN_THREADS:-4}" --verilate-jobs "${SCAN_THREADS:-4}" \
  -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb --Mdir "$out/obj" -I"$out" \
  -GCHAINS="$chains" -GMAX_LENGTH="$max_length" -GCYCLES=$((max_length + 2000)) -GRING_CHAINS="$ring_chains" \
  "$out/cells.v" tests/scan/icg_model.v sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv $netlists \
  tests/scan/scan_shift_tb.sv > "$out/compile.log" 2>&1 \
  || { grep -m 5 "%Error" "$out/compile.log"; echo "SCAN SHIFT FAIL: compile"; exit 1; }
timeout 1200 "$out/obj/Vscan_shift_tb" > "$out/run.log" 2>&1 || true

# RESULTS
# A chain passes when it repeats every input bit after exactly the traced number of scan flops, with the polarity of
# its inversions, on its own clock
awk '
  NR == FNR {
    flops[$1] = $2
    polarity[$1] = $3
    clock[$1] = $4
    partitions[$1] = $5
    note[$1] = ($6 == "-") ? "" : ", " $6
    for (k = 7; k <= NF; k++) note[$1] = note[$1] " " $k
    next
  }
  /^CHAIN [0-9]+ LENGTH/ {
    shifted[$2] = $4
    inverted[$2] = $6
    bits[$2] = $8
  }
  END {
    format = "%-6s %-9s %-11s %-11s %-8s %-9s %-6s %s\n"
    printf format, "Chain", "Clock", "Partitions", "Scan flops", "Shifted", "Inverted", "Result", "Bits checked"
    misses = 0
    for (c = 0; c in flops; c++) {
      if (!(c in shifted)) {
        note[c] = note[c] ", no length found"
      } else if (inverted[c] != polarity[c]) {
        note[c] = note[c] ", polarity " inverted[c] " where the trace gives " polarity[c]
      }
      pass = (c in shifted) && shifted[c] == flops[c] && note[c] == ""
      misses += !pass
      printf format, c, clock[c], partitions[c], flops[c], (c in shifted) ? shifted[c] : "-", \
        (c in inverted) ? inverted[c] : "-", pass ? "pass" : "MISS", ((c in bits) ? bits[c] : "none") note[c]
      sum += flops[c]
    }
    print "SCAN FLOPS ON CHAINS " sum
    exit misses ? 1 : 0
  }
' "$out/expected.txt" "$out/run.log" | tee "$out/result.txt" || true
grep -E "^SCAN SHIFT|BROKEN" "$out/run.log" || echo "SCAN SHIFT FAIL: the simulation printed no result"

# Every scan flop must lie on a chain that shifts
on_chains=$(sed -n 's/^SCAN FLOPS ON CHAINS //p' "$out/result.txt")
echo "scan flops in the netlist: $scan_flops, on the traced chains: ${on_chains:-0}, run time $((SECONDS - start)) s"
! grep -q " MISS" "$out/result.txt" && grep -q "^SCAN SHIFT PASS" "$out/run.log" && [ "${on_chains:-0}" -eq "$scan_flops" ] \
  && [ "$chains" -gt 0 ]

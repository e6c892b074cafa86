#!/usr/bin/env bash
# Usage: latency_gates.sh TOP_NETLIST PARTITION_NETLIST [BOUND]; runs the bench's latency test on the top's netlist
# with every partition instance as the partition's netlist, and holds each slice to BOUND cycles (11 unless given).
set -euo pipefail
cd "$(dirname "$0")/.."

top_netlist="$1"
partition_netlist="$2"
bound="${3:-11}"
out="${LATENCY_OUT:-build/latency/gates}"
threads="${LATENCY_THREADS:-3}"
mkdir -p "$out"
start=$SECONDS

fail() {
  echo "LATENCY FAIL: $1"
  exit 1
}

# INPUTS
bench_files="model/lpf_model_pkg.sv tb/lpf_top_tb.sv tb/latency_monitor.sv"
for file in "$top_netlist" "$partition_netlist" sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv \
  tests/scan/icg_model.v $bench_files; do
  [ -f "$file" ] || fail "missing $file"
done
[[ "$bound" =~ ^[0-9]+$ ]] || fail "bound $bound is not a number of cycles"
grep -q "^module lpf_top " "$top_netlist" || fail "no module lpf_top in $top_netlist"
grep -q "^module lpf_slice " "$partition_netlist" || fail "no module lpf_slice in $partition_netlist"
instances=$(grep -cE "^ *[A-Za-z_][A-Za-z0-9_]* +u_slice_[0-7] +\(" "$top_netlist" || true)
[ "$instances" -eq 8 ] || fail "$instances partition instances in $top_netlist, 8 expected"

# CELL MODELS FROM LIBERTY
# Only the function is read, so the typical views serve. The gating cell has no function there and takes the model
# of the scan shift check.
libs="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
reads=""
for lib in "$libs"/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,SLVT}_TT_nldm_211120.lib.gz \
  "$libs"/asap7sc7p5t_INVBUF_{LVT,SLVT}_TT_nldm_220122.lib.gz "$libs"/asap7sc7p5t_SEQ_{LVT,SLVT}_TT_nldm_220123.lib; do
  [ -f "$lib" ] || fail "missing $lib"
  plain="$out/$(basename "$lib" .gz)"
  case "$lib" in
    *.gz) zcat "$lib" > "$plain" ;;
    *) cp "$lib" "$plain" ;;
  esac
  reads="$reads read_liberty -ignore_miss_func $plain;"
done
yosys -q -p "$reads delete ICGx1_ASAP7_75t_L; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { tail "$out/cells.log"; fail "cell models"; }

# MODEL
# Cells without delay. The C++ is built at low optimization, because the build takes minutes and the runs seconds. The
# model is built again only when one of its sources has changed.
sources="$out/cells.v tests/scan/icg_model.v sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv $partition_netlist
  $top_netlist $bench_files"
digest=$(cat $sources | sha256sum | cut -d " " -f 1)
if [ -x "$out/obj/Vlpf_top_tb" ] && [ "$(cat "$out/obj/sources.sha256" 2>/dev/null)" = "$digest" ]; then
  echo "model of $top_netlist is up to date"
else
  rm -rf "$out/obj"
  compile_start=$SECONDS
  verilator --binary --timing --timescale 1ns/1ps --build-jobs "$threads" --verilate-jobs "$threads" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style \
    --top-module lpf_top_tb --Mdir "$out/obj" $sources > "$out/compile.log" 2>&1 \
    || { grep -m 5 "%Error" "$out/compile.log"; fail "compile"; }
  echo "$digest" > "$out/obj/sources.sha256"
  echo "model of $top_netlist built in $((SECONDS - compile_start)) s"
fi

# RUNS
# From a start of zeros, and from a random start of every flop, memory word and uninitialized bench variable. The bench
# holds scan enable low throughout.
run_start=$SECONDS
runs=""
for start_state in zero random; do
  case "$start_state" in
    zero) options="+verilator+rand+reset+0" ;;
    random) options="+verilator+rand+reset+2 +verilator+seed+${LATENCY_SEED:-1}" ;;
  esac
  log="$out/run_${start_state}_bound_$bound.log"
  status=0
  timeout "${LATENCY_TIMEOUT:-1800}" "$out/obj/Vlpf_top_tb" +test=latency $options > "$log" 2>&1 || status=$?
  echo "STATUS $status" >> "$log"
  runs="$runs $log"
done

# RESULTS
# Every slice must have its first request measured, within the bound, in both runs. The bench must pass, its worst
# slice must equal the worst measured, and scan enable must not have been asserted.
awk -v bound="$bound" '
  FNR == 1 {
    run = FILENAME
    sub(/.*\/run_/, "", run)
    sub(/_bound_.*/, "", run)
    runs[++run_count] = run
    bench[run] = "no result"
  }
  /^LATENCY SLICE [0-9]+ ROW [0-9]+ REQUESTS [0-9]+ CYCLES / {
    row[$3] = $5
    requests[run, $3] = $7
    cycles[run, $3] = $9
    reported[run]++
  }
  /^FIGURE obs_to_req_cycles [0-9]+$/ { figure[run] = $3 }
  /^BENCH PASS$/ { if (bench[run] == "no result") bench[run] = "BENCH PASS" }
  /^BENCH FAIL/ { bench[run] = $0 }
  /%Error|Assertion failed/ { bench[run] = "error: " $0 }
  /^LATENCY SCAN_EN / { scan[run] = $3 }
  /^STATUS / { status[run] = $2 }
  END {
    misses = 0
    format = "%-6s %-4s %-20s %-20s %-6s %s\n"
    printf format, "Slice", "Row", "Cycles, zero start", "Cycles, random start", "Bound", "Result"
    for (slice = 0; slice < 8; slice++) {
      pass = 1
      for (k = 1; k <= run_count; k++) {
        run = runs[k]
        value = cycles[run, slice]
        if (value !~ /^[0-9]+$/ || requests[run, slice] < 1 || value + 0 > bound) pass = 0
        if (value ~ /^[0-9]+$/ && value + 0 > worst[run]) worst[run] = value + 0
        shown[k] = (value == "") ? "none" : value
      }
      misses += !pass
      printf format, slice, (slice in row) ? row[slice] : "-", shown[1], shown[2], bound, pass ? "pass" : "MISS"
    }
    for (k = 1; k <= run_count; k++) {
      run = runs[k]
      problem = ""
      if (!(run in status) || status[run] != 0) problem = problem ", exit status " status[run]
      if (reported[run] != 8) problem = problem ", " reported[run] + 0 " slices reported"
      if (bench[run] != "BENCH PASS") problem = problem ", the bench did not pass"
      if (!(run in figure)) problem = problem ", no figure"
      else if (figure[run] != worst[run]) problem = problem ", figure " figure[run] " against " worst[run] " measured"
      if (scan[run] != "low") problem = problem ", scan_en " (run in scan ? scan[run] : "not reported")
      misses += (problem != "")
      printf "%s start: %s; FIGURE obs_to_req_cycles %s; worst slice %s cycles: %s\n", run, bench[run], \
        (run in figure) ? figure[run] : "none", worst[run] + 0, (problem == "") ? "pass" : "MISS (" substr(problem, 3) ")"
    }
    if (run_count != 2) misses++
    print "Row 0 (slices 0 and 1) is the farthest from the req_ ports."
    exit misses ? 1 : 0
  }
' $runs | tee "$out/result_bound_$bound.txt" && verdict=0 || verdict=1

echo "bound $bound cycles, runs ${runs# }, run time $((SECONDS - run_start)) s, total $((SECONDS - start)) s"
[ "$verdict" -eq 0 ] || fail "a slice is over $bound cycles or a run did not pass"
echo "LATENCY PASS: every slice within $bound cycles"

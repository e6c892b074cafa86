#!/usr/bin/env bash
# The scan shift check must fail on a top whose chains are cut, and on exactly the chains that are cut.
set -euo pipefail
cd "$(dirname "$0")/../.."

odb="$1"
partition_odb="$2"
bad=build/scan_shift/scan_break_top.odb
mkdir -p build/scan_shift
CASE_ODB="$odb" CASE_OUT="$bad" openroad -no_init -no_splash -exit tests/cases/scan_break_top.tcl \
  > build/scan_shift/scan_break_top.log 2>&1
grep "^Cut " build/scan_shift/scan_break_top.log

if SCAN_SHIFT_NAME=scan_break_top scripts/check_scan_shift.sh lpf_top "$bad" "$partition_odb"; then
  echo "the scan shift check passed a top with cut chains"
  exit 1
fi
misses=$(awk '$7 == "MISS" {print $1}' build/scan_shift/scan_break_top/result.txt | xargs)
echo "chains missed: $misses"
case "$misses" in
  "1 8"|"1 9"|"1 10") echo "the scan shift check failed on the two cut chains alone, as it must" ;;
  *) echo "the scan shift check did not miss exactly chain 1 and one chain of the spine"; exit 1 ;;
esac

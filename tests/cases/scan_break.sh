#!/usr/bin/env bash
# The scan shift check must fail on a partition whose chain is cut at one flop.
set -euo pipefail
cd "$(dirname "$0")/../.."

odb="$1"
bad=build/scan_shift/scan_break.odb
mkdir -p build/scan_shift
CASE_ODB="$odb" CASE_OUT="$bad" openroad -no_init -no_splash -exit tests/cases/scan_break.tcl > build/scan_shift/scan_break.log 2>&1
grep "^Cut the scan input" build/scan_shift/scan_break.log

if SCAN_SHIFT_NAME=scan_break scripts/check_scan_shift.sh lpf_slice "$bad"; then
  echo "the scan shift check passed a cut chain"
  exit 1
fi
echo "the scan shift check failed on the cut chain, as it must"

#!/usr/bin/env bash
# Bad input for the four-state reset check: a copy of the RTL whose request ports lose the reset of req_valid.
set -euo pipefail
cd "$(dirname "$0")/../.."

copy=build/reset_x_bad/rtl
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"
sed -i 's/^      req_valid <= 1.b0;$/      req_data  <= req_data;/' "$copy/lpf_req_port.sv"
if cmp -s rtl/lpf_req_port.sv "$copy/lpf_req_port.sv"; then
  echo "bad input not made: the reset line of req_valid was not found"
  exit 1
fi

if scripts/check_reset_x.sh "$copy"; then
  echo "the four-state reset check passed a design whose req_valid has no reset"
  exit 1
fi
echo "the four-state reset check failed on the bad input, as it must"

#!/bin/sh
set -eu

# RTL_DIR points the check at another copy of the RTL
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${XCHECK_OUT:-$root/build/tb/xcheck}
mkdir -p "$out"

# packages first
files="$(find "$rtl" -name '*_pkg.sv' | sort) $(find "$rtl" -name '*.sv' ! -name '*_pkg.sv' | sort)"
iverilog -g2012 -o "$out/xcheck.vvp" -s huila_tm_xcheck_tb \
  "$root"/sim/models/*.sv $files "$root/tests/xcheck/huila_tm_xcheck_tb.sv"

vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
cat "$out/xcheck.log"
grep -q '^XCHECK PASS$' "$out/xcheck.log"

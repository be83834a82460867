#!/bin/sh
# Four-state simulation of tests/xcheck in Poppy, run from the repository root.
# Usage: tools/xcheck.sh [RTL file list] [bench], rtl/files.f and tests/xcheck/pgd_xcheck_tb.sv by default.

files=${1:-rtl/files.f}
bench=${2:-tests/xcheck/pgd_xcheck_tb.sv}
out=${XCHECK_BUILD:-build/tb/xcheck}
log=$out/xcheck.log

if ! command -v poppy > /dev/null; then
  echo "xcheck: poppy not found" >&2
  exit 2
fi
if [ ! -f "$files" ] || [ ! -f "$bench" ]; then
  echo "xcheck: missing $files or $bench" >&2
  exit 2
fi
mkdir -p "$out"

poppy sim -f "$files" tb/macros/*.sv "$bench" --top pgd_xcheck_tb --seed 1 \
  --timescale 1ns/1ps --threads 4 --build-threads 4 --cache "$out/cache" > "$log" 2>&1
status=$?

# A run that ends without its closing line is a failure too, whatever the exit code.
if [ $status -ne 0 ] || ! grep -q "xcheck: no unknown control output" "$log"; then
  grep -E "Error|error" "$log" | head -20
  echo "xcheck: FAIL (exit $status), see $log"
  exit 1
fi
grep "xcheck:" "$log"
echo "xcheck: PASS"

#!/usr/bin/env bash
# Planted fault: write_ce left out of the SSB input's gate enable must fail the input and engine locksteps
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/gating}/planted
copy=$out/rtl
file=$copy/ssb/pgd_ssb_input.sv

rm -rf "$copy"
mkdir -p "$out"
cp -r "$root/rtl" "$copy"

# Exactly one "| write_ce" term, the one in the gate's enable
pattern='[[:space:]]*\|[[:space:]]*write_ce\b'
matches=$(grep -cE "$pattern" "$file")
if [ "$matches" -ne 1 ]; then
  echo "planted fault: $matches lines of rtl/ssb/pgd_ssb_input.sv match '$pattern', expected 1"
  echo "PLANTED FAULT FAIL"
  exit 1
fi
sed -i -E "s/$pattern//" "$file"
if cmp -s "$file" "$root/rtl/ssb/pgd_ssb_input.sv"; then
  echo "planted fault: the copy is unchanged"
  echo "PLANTED FAULT FAIL"
  exit 1
fi
diff "$root/rtl/ssb/pgd_ssb_input.sv" "$file"

RTL_DIR=$copy BUILD_DIR=$out CYCLES=${CYCLES:-200000} "$root/tests/gating/run.sh" input engine > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"

# Each bench must have run and failed on a mismatch, not on its build or anything else
caught=0
for bench in input engine; do
  log=$out/$bench/run.log
  if [ $status -ne 0 ] && grep -q '^GATING FAIL ' "$log" 2> /dev/null && grep -q '^MISMATCH ' "$log"; then
    echo "planted fault: $bench failed with $(grep -m 1 '^mismatches ' "$log")"
    caught=$((caught + 1))
  else
    echo "planted fault: $bench did not fail on a mismatch"
  fi
done

if [ $caught -eq 2 ]; then
  echo "PLANTED FAULT PASS"
  exit 0
fi
echo "PLANTED FAULT FAIL"
exit 1

#!/usr/bin/env bash
# The job check against release 3.0's (commit 91e1254), exhaustive over TBS, CRC length, zc and set.
# With --planted it runs on a copy whose Kb bound for 8 columns is off by one and must fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${RTL_ROOT:-$root/rtl}" && pwd) || exit 1
out=${OUT:-$root/build/check_equal}
release=91e1254

planted=0
if [ "${1:-}" = "--planted" ]; then
  planted=1
  out=$out/planted
fi
rm -rf "$out"
mkdir -p "$out"

git -C "$root" show "$release:rtl/page/pgd_page_check.sv" | sed -E 's/\bpgd_page_check\b/ref_pgd_page_check/' \
  > "$out/ref_pgd_page_check.sv" || exit 1
cp "$rtl/page/pgd_page_check.sv" "$out/pgd_page_check.sv"
if [ $planted -eq 1 ]; then
  matches=$(grep -c "10'd176" "$out/pgd_page_check.sv")
  if [ "$matches" -ne 1 ]; then
    echo "planted fault: $matches lines hold 10'd176, expected 1"
    exit 1
  fi
  sed -i "s/10'd176/10'd175/" "$out/pgd_page_check.sv"
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_check_equal \
  -Mdir "$out/obj" -o tb_check_equal "$rtl/pgd_pkg.sv" "$out/ref_pgd_page_check.sv" "$out/pgd_page_check.sv" \
  "$root/tests/unit/page/tb_check_equal.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/tb_check_equal" +verilator+seed+1 > "$out/run.log" 2>&1
status=$?
cat "$out/run.log" | grep -v "^- " | tail -8

if [ $planted -eq 1 ]; then
  if [ $status -ne 0 ] && grep -q "^CHECK EQUAL FAIL" "$out/run.log"; then
    echo "PLANTED FAULT PASS"
    exit 0
  fi
  echo "PLANTED FAULT FAIL: the off-by-one bound was not found"
  exit 1
fi
[ $status -eq 0 ] && grep -q "^CHECK EQUAL PASS" "$out/run.log"

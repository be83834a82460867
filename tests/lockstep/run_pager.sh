#!/usr/bin/env bash
# Lockstep bench of pgd_pager against release 3.0, built with Verilator into build/lockstep/pager
# Usage: tests/lockstep/run_pager.sh [plusargs], for example +jobs=80
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/lockstep/pager
rtl=$(cd "${RTL_ROOT:-$root/rtl}" && pwd) || exit 1
out=${BUILD_DIR:-$root/build/lockstep/pager}
seed=${SEED:-1}
jobs=${JOBS:-2}
release=91e1254

mkdir -p "$out"
rm -rf "$out/release30"
mkdir -p "$out/release30"

# Release 3.0 paging side, every module and the package renamed with a ref_ prefix
if ! git -C "$root" archive "$release" rtl/pgd_pkg.sv rtl/common rtl/mem rtl/dec rtl/page | tar -x -C "$out/release30"; then
  echo "LOCKSTEP FAIL pgd_pager (no release 3.0 sources from $release)"
  exit 1
fi
reference=()
for file in "$out"/release30/rtl/pgd_pkg.sv "$out"/release30/rtl/{common,mem,dec,page}/*.sv; do
  sed -i -E 's/\bpgd_/ref_pgd_/g' "$file"
  reference+=("$file")
done

tested=("$rtl/pgd_pkg.sv" "$rtl"/common/*.sv "$rtl"/mem/*.sv "$rtl"/dec/*.sv "$rtl"/page/*.sv)
for file in "${tested[@]}"; do
  if [ ! -f "$file" ]; then
    echo "LOCKSTEP FAIL pgd_pager (missing $file)"
    exit 1
  fi
done
echo "RTL under test: $rtl"

start=$SECONDS
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module tb_lockstep_pager -Mdir "$out/obj" -o tb_lockstep_pager \
    "$root"/tb/macros/*.sv "${reference[@]}" "${tested[@]}" \
    "$here/lockstep_pager_pkg.sv" "$here/lockstep_pager_side.sv" "$here/tb_lockstep_pager.sv" \
    > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "LOCKSTEP FAIL pgd_pager (build failed, $out/build.log)"
  exit 1
fi
echo "built in $((SECONDS - start)) s"

# Flops and memories of both sides start from random values.
start=$SECONDS
timeout "${TIMEOUT:-300}" "$out/obj/tb_lockstep_pager" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  +cases="$root/tests/cases/paging.memh" "$@" > "$out/run.log" 2>&1
status=$?
echo "ran in $((SECONDS - start)) s"

grep -E '^(MISMATCH|  release 3.0|  under test|cycles |resets |FIGURE )' "$out/run.log" | head -20
verdict=$(grep -E '^LOCKSTEP (PASS|FAIL) ' "$out/run.log" | tail -1)
if [ -z "$verdict" ]; then
  tail -5 "$out/run.log"
  echo "LOCKSTEP FAIL pgd_pager (no verdict, exit $status, $out/run.log)"
  exit 1
fi
echo "$verdict"
if [ "$verdict" != "LOCKSTEP PASS pgd_pager" ] || [ $status -ne 0 ]; then
  exit 1
fi
exit 0

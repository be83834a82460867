#!/usr/bin/env bash
# Transaction-level lockstep of the SSB engine under RTL_ROOT against release 3.0
# Usage: tests/lockstep/run_ssb.sh [--self]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/lockstep/ssb
rtl=$(cd "${RTL_ROOT:-$root/rtl}" && pwd) || exit 1
out=${BUILD_DIR:-$root/build/lockstep/ssb}
seed=${SEED:-1}
episodes=${EPISODES:-2000}
jobs=${JOBS:-4}
release=91e1254

self=0
if [ "${1:-}" = "--self" ]; then
  self=1
fi

# The engine's files on both sides: every SSB module, the two macro wrappers and the clock gate
shared_files="mem/pgd_sram_256x128.sv mem/pgd_sram_64x28.sv common/pgd_clock_gate.sv"
release_files="$(git -C "$root" ls-tree --name-only "$release" rtl/ssb/ | sed 's|^rtl/||') $shared_files"
rm -rf "$out/release30" "$out/self"
mkdir -p "$out/release30" "$out/self"

for file in $release_files; do
  git -C "$root" show "$release:rtl/$file" > "$out/self/$(basename "$file")" || exit 1
done
names=$(sed -n -E 's/^module +([A-Za-z0-9_]+).*/\1/p' "$out"/self/*.sv | paste -sd'|')
for file in "$out"/self/*.sv; do
  sed -E "s/\\b($names)\\b/ref_\\1/g" "$file" > "$out/release30/ref_$(basename "$file")"
done

if [ $self -eq 1 ]; then
  under_test=$(ls "$out"/self/*.sv)
  rtl="$out/self (release 3.0)"
else
  under_test="$rtl/ssb/*.sv"
  for file in $shared_files; do
    under_test="$under_test $rtl/$file"
  done
fi
echo "under test: $rtl"

macros=$root/tb/macros
start=$SECONDS
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-assign unique --x-initial unique --top-module tb_lockstep_ssb -Mdir "$out/obj" -o tb_lockstep_ssb \
    "$macros/pgd_cell_models.sv" "$macros/fakeram_256x128.sv" "$macros/fakeram7_64x28.sv" \
    "$out"/release30/*.sv $under_test \
    "$here/lockstep_ssb_pkg.sv" "$here/lockstep_ssb_side.sv" "$here/tb_lockstep_ssb.sv" \
    > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "LOCKSTEP FAIL pgd_ssb_engine: build failed, $out/build.log"
  exit 1
fi
echo "built in $((SECONDS - start)) s"

start=$SECONDS
timeout "${TIMEOUT:-300}" "$out/obj/tb_lockstep_ssb" +cases="$root/tests/cases/ssb.memh" \
  +episodes="$episodes" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/run.log" 2>&1
status=$?
echo "ran in $((SECONDS - start)) s (seed $seed, $episodes episodes)"

grep -E '^(activity|last RE beat|entries compared)' "$out/run.log"
verdict=$(grep -E '^LOCKSTEP (PASS|FAIL) ' "$out/run.log" | tail -1)
if [ -z "$verdict" ]; then
  tail -5 "$out/run.log"
  echo "LOCKSTEP FAIL pgd_ssb_engine: no verdict (exit $status), $out/run.log"
  exit 1
fi
echo "$verdict"
case $verdict in
  "LOCKSTEP PASS "*) [ $status -eq 0 ] || exit 1 ;;
  *) exit 1 ;;
esac

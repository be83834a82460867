#!/usr/bin/env bash
# Planted faults in the gate enables, each of which the named lockstep benches must fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/gating}/planted
verdict=0

# plant NAME FILE PATTERN REPLACEMENT BENCH...
# The pattern (extended regular expression) must match exactly one line of FILE.
plant() {
  local name=$1 file=$2 pattern=$3 replacement=$4
  shift 4
  local benches="$*"
  local dir=$out/$name
  local copy=$dir/rtl

  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$copy"

  local matches
  matches=$(grep -cE "$pattern" "$copy/$file")
  if [ "$matches" -ne 1 ]; then
    echo "planted fault $name: $matches lines of rtl/$file match '$pattern', expected 1"
    verdict=1
    return
  fi
  sed -i -E "s/$pattern/$replacement/" "$copy/$file"
  if cmp -s "$copy/$file" "$root/rtl/$file"; then
    echo "planted fault $name: the copy is unchanged"
    verdict=1
    return
  fi
  diff "$root/rtl/$file" "$copy/$file"

  RTL_DIR=$copy BUILD_DIR=$dir CYCLES=${CYCLES:-200000} "$root/tests/gating/run.sh" $benches > "$dir/run.log" 2>&1
  local status=$?

  # Each bench must have run and failed on a mismatch, not on its build or anything else
  local bench log
  for bench in $benches; do
    log=$dir/$bench/run.log
    if [ $status -ne 0 ] && grep -q '^GATING FAIL ' "$log" 2> /dev/null && grep -q '^MISMATCH ' "$log"; then
      echo "planted fault $name: $bench failed with $(grep -m 1 '^mismatches ' "$log")"
    else
      echo "planted fault $name: $bench did not fail on a mismatch"
      verdict=1
    fi
  done
}

# write_ce left out of the SSB input's control gate, which then leaves it high after an SSB
plant write_ce ssb/pgd_ssb_input.sv '[[:space:]]*\|[[:space:]]*write_ce\b' '' input engine

# The restore's reload of record_* without its gate term, the surviving mutant of sign-off's draw
plant restore_reload apb/pgd_apb_clk_side.sv '\(restore_take & !restored\) \| rst' '(restore_take \& restored) | rst' clk_side

if [ $verdict -eq 0 ]; then
  echo "PLANTED FAULT PASS"
  exit 0
fi
echo "PLANTED FAULT FAIL"
exit 1

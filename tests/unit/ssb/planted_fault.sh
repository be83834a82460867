#!/usr/bin/env bash
# Planted fault for the wait case: word 240 written with the correction accepted at the writer's
# first beat instead of the one carried from the pins, in a scratch copy of the RTL
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${RTL_ROOT:-$root/rtl}" && pwd) || exit 1
out=${BUILD_DIR:-$root/build/ssb}/planted_wait
file=ssb/pgd_ssb_input.sv
line='      write_data <= {64'"'"'d0, beat_correction};'
replacement='      write_data <= {64'"'"'d0, accepted_timing, accepted_freq};'

rm -rf "$out"
mkdir -p "$out"
cp -r "$rtl" "$out/rtl"
copy=$out/rtl/$file

matches=$(grep -cxF -- "$line" "$copy")
if [ "$matches" != 1 ]; then
  echo "planted fault: the line to change occurs $matches times in rtl/$file, expected once"
  echo "PLANTED FAULT FAIL"
  exit 1
fi
pattern=$(printf '%s' "$line" | sed -e 's/[]\/$*.^[]/\\&/g')
sed -i "s/^$pattern\$/${replacement//\//\\/}/" "$copy"
diff "$rtl/$file" "$copy"
if [ $? -ne 1 ]; then
  echo "planted fault: rtl/$file is unchanged after the edit"
  echo "PLANTED FAULT FAIL"
  exit 1
fi

RTL_ROOT=$out/rtl BUILD_DIR=$out/build "$root/tests/unit/ssb/run.sh" --wait > "$out/run.log" 2>&1
status=$?
first=$(grep -m 1 'record mismatch' "$out/run.log")
if [ $status -ne 0 ] && [ -n "$first" ]; then
  echo "${first#*record mismatch, }"
  echo "PLANTED FAULT PASS"
  exit 0
fi
tail -5 "$out/run.log"
echo "planted fault: the wait case did not report a record mismatch"
echo "PLANTED FAULT FAIL"
exit 1

#!/usr/bin/env bash
# Planted fault for the APP read to write-back bound: the write-back moved one cycle later
# (t + 9) in a scratch copy of the RTL, which the decoder core's testbench must reject
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${RTL_ROOT:-$root/rtl}" && pwd) || exit 1
out=${OUT:-$root/build/dec_planted}
file=dec/pgd_dec_sequencer.sv

rm -rf "$out"
mkdir -p "$out"
cp -r "$rtl" "$out/rtl"
copy=$out/rtl/$file

# edit PATTERN REPLACEMENT: the pattern (extended regular expression) must match one line
edit() {
  local matches
  matches=$(grep -cE "$1" "$copy")
  if [ "$matches" -ne 1 ]; then
    echo "planted fault: $matches lines of rtl/$file match '$1', expected 1"
    echo "PLANTED FAULT FAIL"
    exit 1
  fi
  sed -i -E "s/$1/$2/" "$copy"
}

# One more register stage on the APP port's write-back command and column
edit '^( *)logic( +)port_write_q;' '\1logic\2port_write_q;\n\1logic write_late_q;\n\1logic [5:0] column_late_q;'
edit '^( *)port_write_q <= 1.b0;' "\\1port_write_q <= 1'b0;\\n\\1write_late_q <= 1'b0;"
edit '^( *)port_write_q <= add_write_q;' '\1write_late_q <= add_write_q;\n\1port_write_q <= write_late_q;'
edit '^( *)port_column_q <= add_column_q;' '\1column_late_q <= add_column_q;\n\1port_column_q <= column_late_q;'
diff "$rtl/$file" "$copy"

RTL_ROOT=$out/rtl OUT=$out "$root/tests/unit/dec/run.sh" > "$out/result.log" 2>&1
status=$?
first=$(grep -m 1 -E '^ERROR APP write-back of layer [0-9]+ at cycle [0-9]+, [0-9]+ cycles after its last read' \
        "$out/run.log" 2> /dev/null)
if [ $status -ne 0 ] && [ -n "$first" ]; then
  echo "$first"
  echo "PLANTED FAULT PASS"
  exit 0
fi
tail -5 "$out/result.log"
echo "planted fault: the write-back at t + 9 was not reported by the APP bound check"
echo "PLANTED FAULT FAIL"
exit 1

#!/usr/bin/env bash
# Planted faults in scratch copies of the RTL, each of which one check of the pager lockstep
# bench must catch, and one timing-only change that it must pass
# Usage: tests/lockstep/planted_faults_pager.sh [name...]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL_ROOT:-$root/rtl}" && pwd) || exit 1
out=${BUILD_DIR:-$root/build/lockstep/planted}
job_count=${JOB_COUNT:-200}
only=" $* "
verdict=0

# edit NAME FILE PATTERN REPLACEMENT: the pattern (extended regular expression) must match
# exactly one line of the scratch copy
edit() {
  local name=$1 file=$2 pattern=$3 replacement=$4
  local copy=$out/$name/rtl/$file
  local matches
  matches=$(grep -cE "$pattern" "$copy")
  if [ "$matches" -ne 1 ]; then
    echo "planted fault $name: $matches lines of rtl/$file match '$pattern', expected 1"
    return 1
  fi
  sed -i -E "s/$pattern/$replacement/" "$copy"
  if cmp -s "$copy" "$rtl/$file"; then
    echo "planted fault $name: rtl/$file is unchanged"
    return 1
  fi
}

# plant NAME EXPECTED FILE PATTERN REPLACEMENT [FILE PATTERN REPLACEMENT ...]
# EXPECTED is the message (extended regular expression) of the check that must fail first,
# or PASS for a change that the bench must accept.
plant() {
  local name=$1 expected=$2
  shift 2
  if [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; then
    return
  fi
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  cp -r "$rtl" "$out/$name/rtl"
  while [ $# -ge 3 ]; do
    if ! edit "$name" "$1" "$2" "$3"; then
      verdict=1
      return
    fi
    diff "$rtl/$1" "$out/$name/rtl/$1" | sed "s/^/  $name: /"
    shift 3
  done

  RTL_ROOT=$out/$name/rtl BUILD_DIR=$out/$name "$root/tests/lockstep/run_pager.sh" +jobs="$job_count" \
    > "$out/$name/result.log" 2>&1
  local status=$?
  local log=$out/$name/run.log
  local first
  first=$(grep -m 1 '^MISMATCH ' "$log" 2> /dev/null)
  if [ "$expected" = PASS ]; then
    if [ $status -eq 0 ] && grep -q '^LOCKSTEP PASS pgd_pager' "$log"; then
      echo "timing change $name: passed ($(grep -m 1 '^FIGURE ' "$log"))"
    else
      echo "timing change $name: did not pass: ${first:-$(tail -1 "$out/$name/result.log")}"
      verdict=1
    fi
  elif [ $status -ne 0 ] && grep -q '^LOCKSTEP FAIL pgd_pager' "$log" && echo "$first" | grep -qE "$expected"; then
    echo "planted fault $name: failed as expected"
    echo "  $first"
  else
    echo "planted fault $name: did not fail on '$expected': ${first:-$(tail -1 "$out/$name/result.log")}"
    verdict=1
  fi
}

# One dec_data bit toggles in every cycle of a dec_ready stall
plant stall_flip 'output beat not held while dec_ready was low' \
  page/pgd_page_output.sv '^( *)dec_crc_ok <= stage_crc_ok;' \
  '\1dec_crc_ok <= stage_crc_ok;\n    end else if (dec_valid \&\& !dec_ready) begin\n      dec_data[0] <= !dec_data[0];'

# Bit 0 of the last beat of every block inverted
plant last_beat_bit 'output beat differs' \
  page/pgd_page_output.sv '^( *)stage_data <= packer;' "\\1stage_data <= packer ^ {63'd0, !packer_full};"

# The staging register is reloaded while the output register waits, so a beat is lost
plant beat_dropped 'output beat differs|job result differs' \
  page/pgd_page_output.sv '^( *)assign stage_load = !stage_valid & ' '\1assign stage_load = (!stage_valid | !output_free) \& '

# llr_ready rises one cycle late after the input buffer was full
plant llr_ready_late 'at full rate' \
  page/pgd_page_llr_input.sv '\(fill_next != 2.d2\) & !hold_off_next;' $'(fill_next != 2\'d2) \\& (fill != 2\'d2) \\& !hold_off_next;'

# llr_ready no longer held low after the beat with llr_last
plant ready_after_last 'llr_ready high while no job waits for LLRs' \
  page/pgd_page_llr_input.sv '\(fill_next != 2.d2\) & !hold_off_next;' "(fill_next != 2'd2);"

# A long frame reported as exact
plant long_frame_code 'job result differs' \
  page/pgd_pager.sv '^( *)job_llr_code <= derate_llr_code;' "\\1job_llr_code <= (derate_llr_code == 2'd2) ? 2'd0 : derate_llr_code;"

# job_reject also takes the check's stale result in CHECK, before the final one in CHECK_SIZE
plant reject_twice 'job_reject changed a second time' \
  page/pgd_pager.sv '^( *)if \(phase == CHECK_SIZE\) begin' '\1if (phase == CHECK_SIZE || phase == CHECK) begin'

# JOB_CYCLES above the bound of 569
plant cycles_bound 'JOB_CYCLES' \
  page/pgd_pager.sv '^( *)job_iteration_cycles <= core_iteration_cycles;' "\\1job_iteration_cycles <= core_iteration_cycles + 16'd250;"

# Timing only: APP reads also wait for every check-node write, so iterations take up to 594 cycles,
# over the specification's 569
plant slower_reads 'JOB_CYCLES' \
  dec/pgd_dec_sequencer.sv '^( *assign read_issue = running_q & ~reads_done_q & ~port_write_q & ~pending)$' '\1 \& ~cn_write'

if [ $verdict -eq 0 ]; then
  echo "PLANTED FAULT PASS"
  exit 0
fi
echo "PLANTED FAULT FAIL"
exit 1

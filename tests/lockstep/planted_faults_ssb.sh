#!/usr/bin/env bash
# Runs the SSB lockstep on scratch copies of the RTL with one planted change each: every fault
# must fail, and the added cycle of latency must pass
# Usage: tests/lockstep/planted_faults_ssb.sh [name...]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL_ROOT:-$root/rtl}" && pwd) || exit 1
out=${BUILD_DIR:-$root/build/lockstep/planted_ssb}
episodes=${EPISODES:-300}

# name | expected verdict | file | exact line | replacement
plants=(
  "record_bit|FAIL|ssb/pgd_ssb_estimator.sv|  assign record_timing = loop_timing_out;|  assign record_timing = loop_timing_out ^ 32'h0000_0100;"
  "port_bit|FAIL|ssb/pgd_ssb_engine.sv|      fe_corr_timing <= record_timing;|      fe_corr_timing <= record_timing ^ 32'h0000_0100;"
  "metric_bit|FAIL|ssb/pgd_ssb_estimator.sv|            status_metric <= metric;|            status_metric <= metric ^ 32'h0000_0001;"
  "accepted_cleared_by_rst|FAIL|ssb/pgd_ssb_engine.sv|    if (rst_both) begin|    if (rst) begin"
  "ready_extra_cycle|FAIL|ssb/pgd_ssb_input.sv|      ready_q <= restored \& !skid_next;|      ready_q <= restored \& !skid_next \& !complete;"
  "older_record|FAIL|ssb/pgd_ssb_engine.sv|    if (record_load) begin|    if (record_load \& !fe_corr_valid) begin"
  "one_cycle_later|PASS|ssb/pgd_ssb_estimator.sv|          if (drain_count == 3'd6) begin|          if (drain_count == 3'd7) begin"
)

failed=0
ran=0
for plant in "${plants[@]}"; do
  IFS='|' read -r name expected file line replacement <<< "$plant"
  if [ $# -ne 0 ] && ! printf '%s\n' "$@" | grep -qxF "$name"; then
    continue
  fi
  ran=$((ran + 1))
  copy=$out/$name/rtl
  rm -rf "$out/$name"
  mkdir -p "$copy"
  cp -r "$rtl"/. "$copy"/

  matches=$(grep -cxF -- "${line//\\/}" "$copy/$file")
  if [ "$matches" != 1 ]; then
    echo "$name: the line to change occurs $matches times in $file"
    failed=1
    continue
  fi
  pattern=$(printf '%s' "${line//\\/}" | sed -e 's/[]\/$*.^[]/\\&/g')
  sed -i "s/^$pattern\$/${replacement//\//\\/}/" "$copy/$file"
  if cmp -s "$rtl/$file" "$copy/$file"; then
    echo "$name: $file is unchanged after the edit"
    failed=1
    continue
  fi

  RTL_ROOT=$copy BUILD_DIR=$out/$name/build EPISODES=$episodes "$root/tests/lockstep/run_ssb.sh" \
    > "$out/$name/run_ssb.log" 2>&1
  verdict=$(grep -E '^LOCKSTEP (PASS|FAIL) ' "$out/$name/run_ssb.log" | tail -1)
  echo "$name (expect $expected): ${verdict:-no verdict}"
  case $verdict in
    "LOCKSTEP $expected "*)
      if [ "$expected" = FAIL ] && grep -q 'build failed' <<< "$verdict"; then
        failed=1
      fi
      ;;
    *) failed=1 ;;
  esac
done

if [ $ran -eq 0 ]; then
  echo "no planted change named $*"
  failed=1
fi
if [ $failed -eq 0 ]; then
  echo "PLANTED SSB PASS"
else
  echo "PLANTED SSB FAIL"
fi
exit $failed

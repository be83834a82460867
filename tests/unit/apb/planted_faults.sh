#!/usr/bin/env bash
# Runs the pgd_apb testbench on faulty copies of the RTL; every fault must be caught
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/apb}/planted_faults
python=${PYTHON:-python3}

# Each line: file, original text, faulty text, separated by '@'
mutants=$(cat <<'LIST'
apb/pgd_apb_clk_side.sv@assign job_take = !ignore & (job_level != job_seen);@assign job_take = job_level != job_seen;
apb/pgd_apb_clk_side.sv@assign cfg_take = !ignore & (cfg_level != cfg_ack);@assign cfg_take = cfg_level != cfg_ack;
apb/pgd_apb_clk_side.sv@restore_valid <= restore_take & !restored;@restore_valid <= restore_take;
apb/pgd_apb_clk_side.sv@cfg_valid <= cfg_take | restore_take;@cfg_valid <= cfg_take;
apb/pgd_apb_registers.sv@assign job_locked = running | job_unknown;@assign job_locked = running;
apb/pgd_apb_registers.sv@assign done_take = !ignore & (done_level != done_ack);@assign done_take = done_level != done_ack;
apb/pgd_apb_registers.sv@assign ignore = window_clk | window_own;@assign ignore = window_own;
apb/pgd_apb_registers.sv@events <= (events & ~event_clear) | event_set;@events <= (events | event_set) & ~event_clear;
apb/pgd_apb_registers.sv@assign stall = pwrite & listed & ssb_field & ssb_pending;@assign stall = 1'b0;
apb/pgd_apb_registers.sv@end else if (clk_reset) begin@end else if (1'b0) begin
apb/pgd_apb_registers.sv@assign clk_busy = clk_reset | restore_needed;@assign clk_busy = clk_reset;
apb/pgd_apb_registers.sv@(word == SSB_STATUS) | (word == SSB_METRIC)@(word == SSB_STATUS)
apb/pgd_apb_clk_side.sv@assign status_send = (((pending_events != 4'd0) & !ignore) | restore_valid) & !status_in_flight & restored;@assign status_send = (pending_events != 4'd0) & !status_in_flight & restored & !ignore;
apb/pgd_apb_clk_side.sv@assign status_send = (((pending_events != 4'd0) & !ignore) | restore_valid) & !status_in_flight & restored;@assign status_send = ((pending_events != 4'd0) | restore_valid) & !status_in_flight & restored & !ignore;
LIST
)

survivors=0
number=0
while IFS='@' read -r file original faulty; do
  number=$((number + 1))
  copy=$work/$number
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  ORIGINAL="$original" FAULTY="$faulty" "$python" - "$copy/rtl/$file" <<'PY'
import os, sys
path = sys.argv[1]
text = open(path).read()
original = os.environ["ORIGINAL"]
if text.count(original) != 1:
    sys.exit(f"mutant text not found once in {path}: {original}")
open(path, "w").write(text.replace(original, os.environ["FAULTY"]))
PY
  if RTL_DIR=$copy/rtl BUILD_DIR=$copy SEEDS="${SEEDS:-1 2}" "$root/tests/unit/apb/run.sh" > "$copy/result.log" 2>&1; then
    echo "mutant $number survived: $faulty"
    survivors=$((survivors + 1))
  else
    echo "mutant $number caught: $(grep -m 1 -E 'ERROR|Fatal' "$copy/result.log" | cut -c1-110)"
  fi
done <<< "$mutants"

if [ "$survivors" -ne 0 ]; then
  echo "$survivors mutants survived"
  exit 1
fi

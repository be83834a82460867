#!/usr/bin/env bash
# Runs the pgd_apb testbench on faulty copies of the RTL; every fault must be caught by the bench.
# Usage: planted_faults.sh [LIST], where LIST replaces the faults below, one a line in their format.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/apb}/planted_faults
rtl=${RTL_DIR:-$root/rtl}
seeds=${SEEDS:-1 2}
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

if [ $# -gt 0 ]; then
  mutants=$(cat "$1") || exit 1
fi

# Builds and runs the bench on one copy, with a wall-clock limit
run_copy() {
  RTL_DIR=$1/rtl BUILD_DIR=$1 SEEDS="$seeds" timeout 900 "$root/tests/unit/apb/run.sh" > "$1/result.log" 2>&1 < /dev/null
}

# Only the bench's own reports count: fail() lines and its $fatal calls
bench_report() {
  grep -h -m 1 -E '^ERROR [0-9]+: |%Fatal: tb_pgd_apb\.sv:[0-9]+:' "$1"/tb/run_*.log 2>/dev/null | head -1
}

# The unfaulted copy must build and pass, or no fault can be judged
reference=$work/reference
rm -rf "$reference"
mkdir -p "$reference"
cp -r "$rtl" "$reference/rtl"
run_copy "$reference"
status=$?
if [ $status -ne 0 ] || [ ! -x "$reference/tb/tb_pgd_apb" ]; then
  tail -20 "$reference/result.log"
  echo "FAIL: the unfaulted copy does not build or pass (run.sh exit $status, $reference/result.log)"
  exit 1
fi
echo "unfaulted copy: pass on seeds $seeds"

caught=0
survivors=0
number=0
while IFS='@' read -r file original faulty; do
  [ -n "$file" ] || continue
  number=$((number + 1))
  copy=$work/$number
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$rtl" "$copy/rtl"
  if ! ORIGINAL="$original" FAULTY="$faulty" "$python" - "$copy/rtl/$file" <<'PY'
import os, sys
path = sys.argv[1]
text = open(path).read()
original = os.environ["ORIGINAL"]
if text.count(original) != 1:
    sys.exit(f"mutant text not found once in {path}: {original}")
open(path, "w").write(text.replace(original, os.environ["FAULTY"]))
PY
  then
    echo "FAIL: mutant $number could not be planted"
    exit 1
  fi

  run_copy "$copy"
  status=$?
  if [ $status -eq 0 ]; then
    echo "mutant $number survived: $faulty"
    survivors=$((survivors + 1))
    continue
  fi

  # A build failure or a run that ends without the bench's report is not a catch
  if [ ! -x "$copy/tb/tb_pgd_apb" ] || [ $status -eq 2 ]; then
    tail -20 "$copy/result.log"
    echo "FAIL: mutant $number does not build (run.sh exit $status, $copy/result.log)"
    exit 1
  fi
  report=$(bench_report "$copy")
  if [ $status -ne 1 ] || [ -z "$report" ]; then
    tail -20 "$copy/result.log"
    echo "FAIL: mutant $number stopped the run without a report from the bench (run.sh exit $status)"
    exit 1
  fi
  caught=$((caught + 1))
  echo "mutant $number caught: $(echo "$report" | cut -c1-110)"
done <<< "$mutants"

echo "$caught of $number mutants caught"
if [ "$number" -eq 0 ]; then
  echo "FAIL: no mutants listed"
  exit 1
fi
if [ "$survivors" -ne 0 ]; then
  echo "FAIL: $survivors mutants survived"
  exit 1
fi

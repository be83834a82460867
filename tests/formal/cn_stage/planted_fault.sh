#!/bin/sh
# Runs the staging register proof on RTL whose lanes take the staging register in the first
# iteration instead of a zero record; the proof must fail on the record check
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

build=${BUILD_DIR:-build/formal/cn_stage}/planted_fault
python=${PYTHON:-python3}

rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"

"$python" - "$build/rtl/dec/pgd_dec_sequencer.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
original = "assign record_zero = (iteration == 4'd1) & ~tag_final_q[3];"
if text.count(original) != 1:
    sys.exit(f"fault site not found once in {path}")
open(path, "w").write(text.replace(original, "assign record_zero = 1'b0;"))
PY

if RTL_DIR="$build/rtl" BUILD_DIR="$build/proof" tests/formal/cn_stage/run.sh > "$build/result.log" 2>&1; then
  echo "planted fault not caught: the proof passed"
  exit 1
fi
cat "$build/result.log"

# Anything but a counterexample to the record check (a tool error, a time-out, an undecided
# induction) leaves the fault unseen.
if ! grep -q 'DONE (FAIL' "$build/proof/sby.log" || ! grep -q 'failed assertion .*record_clean' "$build/proof/sby.log"; then
  echo "planted fault not caught: no counterexample to the record check"
  exit 1
fi
echo "planted fault caught: $(grep -m 1 'failed assertion' "$build/proof/sby.log" | sed 's/.*summary: *//')"

#!/bin/sh
# Staging register proof by k-induction; passes only when SymbiYosys reports PASS
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-build/formal/cn_stage}
sby=${SBY:-sby}

mkdir -p "$build"
build=$(cd "$build" && pwd)
rm -rf "$build/rtl" "$build/check" "$build/cn_stage" "$build/sby.log"
cp -r "$rtl" "$build/rtl"
mkdir -p "$build/check"
cp tests/formal/cn_stage/cn_stage_check.sv tests/formal/cn_stage/cn_stage_stubs.sv "$build/check/"
cp tests/formal/cn_stage/cn_stage.sby "$build/cn_stage.sby"

# The [files] of the job are found from the working folder.
status=0
(cd "$build" && "$sby" -f -d cn_stage cn_stage.sby) > "$build/sby.log" 2>&1 || status=$?
grep -E 'summary|DONE' "$build/sby.log" || true

if [ "$status" -ne 0 ] || ! grep -q 'DONE (PASS' "$build/sby.log"; then
  echo "cn_stage proof did not pass (sby exit $status), see $build/sby.log"
  exit 1
fi

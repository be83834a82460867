#!/bin/sh
# Decoder core unit test: model vectors, then the testbench in Verilator from a random start state
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${RTL_ROOT:-$root/rtl}" && pwd)
model=$(cd "${MODEL_ROOT:-$root/model}" && pwd)
out="${OUT:-$root/build/dec}"
python="${PYTHON:-$root/build/venv/bin/python}"
export MODEL_ROOT="$model"
mkdir -p "$out"

"$python" "$model/gen_bg2_rom.py" --check
"$python" "$model/ldpc.py" --proof --study
"$python" "$root/tests/unit/dec/gen_vectors.py" --out "$out"
"$python" "$root/tests/unit/dec/gen_vectors.py" --out "$out" --lanes 48 --name vectors48

# build LANES
build() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --timescale 1ns/1ps \
    --top-module tb_dec_core -GLANES="$1" -Mdir "$out/obj$1" -o tb_dec_core \
    "$rtl/pgd_pkg.sv" \
    "$rtl/common/pgd_clock_gate.sv" \
    "$rtl/mem/pgd_sram_64x256.sv" \
    "$rtl/mem/pgd_sram_256x128.sv" \
    "$root"/tb/macros/*.sv \
    "$rtl"/dec/*.sv \
    "$root/tests/unit/dec/tb_dec_core.sv" > "$out/build$1.log"
}

build 64
build 48

cd "$out"
"$out/obj64/tb_dec_core" +verilator+rand+reset+2 +verilator+seed+${SEED:-7} +vectors="$out/vectors.memh" +layers="$out/layers.memh" $TRACE | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
"$out/obj48/tb_dec_core" +verilator+rand+reset+2 +verilator+seed+${SEED:-7} +vectors="$out/vectors48.memh" +layers="$out/layers.memh" | tee "$out/run48.log"
grep -q '^PASS' "$out/run48.log"

# The bench must also catch a wrong answer: flip one expected hard decision and expect a failure.
"$python" - "$out/vectors.memh" "$out/vectors_broken.memh" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split()
index = 1 + 53
lines[index] = f"{int(lines[index], 16) ^ 1:0128x}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
if "$out/obj64/tb_dec_core" +verilator+rand+reset+2 +vectors="$out/vectors_broken.memh" +layers="$out/layers.memh" > "$out/run_broken.log" 2>&1; then
  echo "the bench passed a broken vector file"
  exit 1
fi
grep -m1 ERROR "$out/run_broken.log"
echo "broken vector file rejected"

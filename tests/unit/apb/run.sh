#!/usr/bin/env bash
# Builds and runs the pgd_apb unit testbench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/apb}/tb
rtl=${RTL_DIR:-$root/rtl}
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
mkdir -p "$out"

# Without --output-split-cfuncs 0 Verilator 5.046 splits the long initial process
# across C++ files and loses a fork's join variable, so the build fails.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --output-split-cfuncs 0 --timescale 1ps/1ps --x-assign unique --x-initial unique -Wno-ZERODLY \
  --top-module tb_pgd_apb -Mdir "$out" -o tb_pgd_apb \
  "$root/tb/macros/pgd_cell_models.sv" \
  "$rtl/common/pgd_clock_gate.sv" \
  "$rtl/common/pgd_sync.sv" \
  "$rtl/common/pgd_reset_sync.sv" \
  "$rtl/apb/pgd_apb_window.sv" \
  "$rtl/apb/pgd_apb_clk_side.sv" \
  "$rtl/apb/pgd_apb_registers.sv" \
  "$rtl/apb/pgd_apb.sv" \
  "$root/tests/unit/apb/tb_pgd_apb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "BUILD FAILED: see $out/build.log"; exit 2; }

# Each seed gives another random start state
for seed in $seeds; do
  "$out/tb_pgd_apb" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/run_$seed.log" 2>&1 || true
  if grep -q '^PASS' "$out/run_$seed.log"; then
    echo "seed $seed: pass"
  else
    grep -m 5 -E 'ERROR|Fatal' "$out/run_$seed.log" || true
    echo "seed $seed: FAIL"
    exit 1
  fi
done

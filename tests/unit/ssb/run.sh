#!/bin/sh
# Builds and runs the SSB engine unit testbench from a random start state
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/ssb}/unit
cases=${1:-$root/tests/cases/ssb.memh}
seed=${SEED:-1}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal --x-assign unique --x-initial unique \
  --top-module tb_ssb_engine -Mdir "$build" -o tb_ssb_engine \
  "$root"/tb/macros/pgd_cell_models.sv "$root"/tb/macros/fakeram_256x128.sv \
  "$root"/tb/macros/fakeram7_64x28.sv "$root"/rtl/common/pgd_clock_gate.sv \
  "$root"/rtl/mem/pgd_sram_256x128.sv "$root"/rtl/mem/pgd_sram_64x28.sv \
  "$root"/rtl/ssb/*.sv "$root"/tests/unit/ssb/tb_ssb_engine.sv > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

"$build/tb_ssb_engine" +cases="$cases" +verilator+rand+reset+2 +verilator+seed+"$seed" +verilator+error+limit+1000 $PLUSARGS

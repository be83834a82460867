#!/bin/sh
# Builds and runs the SSB engine unit testbenches from a random start state
# Usage: tests/unit/ssb/run.sh [--wait] [cases file]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${RTL_ROOT:-$root/rtl}" && pwd)
build=${BUILD_DIR:-$root/build/ssb}/unit
seed=${SEED:-1}

wait_only=0
if [ "${1:-}" = "--wait" ]; then
  wait_only=1
  shift
fi
cases=${1:-$root/tests/cases/ssb.memh}

# build BENCH DIR
build() {
  mkdir -p "$2"
  verilator --binary --timing -j 4 -Wno-fatal --x-assign unique --x-initial unique \
    --top-module "$1" -Mdir "$2" -o "$1" \
    "$root"/tb/macros/pgd_cell_models.sv "$root"/tb/macros/fakeram_256x128.sv \
    "$root"/tb/macros/fakeram7_64x28.sv "$rtl"/common/pgd_clock_gate.sv \
    "$rtl"/mem/pgd_sram_256x128.sv "$rtl"/mem/pgd_sram_64x28.sv \
    "$rtl"/ssb/*.sv "$root/tests/unit/ssb/$1.sv" > "$2/build.log" 2>&1 \
    || { tail -40 "$2/build.log"; exit 1; }
}

# Both benches run, and the script fails if either does.
status=0
if [ $wait_only -eq 0 ]; then
  build tb_ssb_engine "$build"
  "$build/tb_ssb_engine" +cases="$cases" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +verilator+error+limit+1000 $PLUSARGS || status=1
fi

build tb_ssb_wait "${build}_wait"
"${build}_wait/tb_ssb_wait" +cases="$root/tests/cases/ssb_wait.memh" +verilator+rand+reset+2 \
  +verilator+seed+"$seed" +verilator+error+limit+1000 $PLUSARGS || status=1
exit $status

#!/bin/bash
# Unit testbench of the pager: builds with Verilator into build/page (or BUILD_DIR) and replays the paging vectors.
# Usage: tests/unit/page/run.sh [--standin] [plusargs], for example +gaps=0 or +verilator+seed+7
set -euo pipefail
cd "$(dirname "$0")/../../.."

core="rtl/common/pgd_sync.sv rtl/mem/pgd_sram_256x128.sv rtl/mem/pgd_sram_64x256.sv rtl/mem/pgd_sram_64x28.sv rtl/dec/*.sv"
obj=${BUILD_DIR:-build/page}/unit
vectors=()
if [ "${1:-}" = "--standin" ]; then
  shift
  core=tests/unit/page/pgd_dec_core.sv
  obj=${BUILD_DIR:-build/page}/unit_standin

  # The stand-in decodes nothing, so it is checked against vectors and APP images that the model
  # makes with the stand-in core. The committed vectors hold the real decoder's results.
  mkdir -p "$obj"
  "${PYTHON:-build/venv/bin/python}" model/gen_paging_cases.py --standin --out "$obj/paging_standin.memh" \
    --summary "$obj/paging_standin.txt" --app "$obj/app_standin.memh" > "$obj/cases.log"
  vectors=(+cases="$obj/paging_standin.memh" +app="$obj/app_standin.memh")
fi

mkdir -p "$obj"
verilator --binary --timing -j 4 -Wno-fatal --x-assign unique --x-initial unique --top-module tb_pager -Mdir "$obj" -o tb_pager \
  rtl/pgd_pkg.sv rtl/common/pgd_clock_gate.sv tb/macros/*.sv rtl/page/*.sv $core \
  tests/unit/page/tb_pager.sv > "$obj/build.log" 2>&1 || { tail -40 "$obj/build.log"; exit 1; }

# Flops and memories start from random values.
timeout 300 "$obj/tb_pager" +verilator+rand+reset+2 "$@" "${vectors[@]}"

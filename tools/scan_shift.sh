#!/bin/sh
# Scan shift simulation of a routed netlist in Poppy: tools/scan_shift.sh NETLIST BUILD_DIR
set -eu

netlist=$1
build=$2
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${TOOL_THREADS:-4}

# Specify blocks stay off, so the netlist runs without delays from an unknown state.
set --
for model in "$models"/asap7sc7p5t_*_RVT_*.v; do
  set -- "$@" -v "$model"
done

poppy sim --top pgd_scan_shift_tb -nospecify --seed 1 \
  --threads "$threads" --build-threads "$threads" \
  -I "$build" "$@" "$build/cells.v" tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x256.sv \
  tb/macros/fakeram7_64x28.sv "$netlist" tests/scan/pgd_scan_shift_tb.sv

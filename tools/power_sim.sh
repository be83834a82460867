#!/bin/sh
# Gate-level run of one bench test on a routed netlist in Poppy, with its power window dumped:
# tools/power_sim.sh NETLIST BUILD_DIR TEST [+PLUSARG ...]
set -eu

netlist=$1
build=$2
test=$3
shift 3
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${TOOL_THREADS:-4}

libraries=""
for model in "$models"/asap7sc7p5t_*_RVT_*.v; do
  libraries="$libraries -v $model"
done

# Specify blocks stay off; the cell wrappers delay register outputs, which keeps the
# zero-delay clock tree free of races.
# shellcheck disable=SC2086
poppy sim --top pgd_tb --top pgd_power_dump -nospecify --seed 1 --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" --cache "$build/cache" \
  -I tb $libraries "$build/cells.v" tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x256.sv \
  tb/macros/fakeram7_64x28.sv "$netlist" tb/pgd_tb.sv tests/power/pgd_power_dump.sv \
  +test="$test" +vcd="$build/$test.vcd" "$@"

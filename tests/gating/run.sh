#!/usr/bin/env bash
# Lockstep benches of the gated modules against release 1.2, built with Verilator into build/gating
# Usage: tests/gating/run.sh [--self] [input engine clk_side registers pager]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/gating
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/gating}
cycles=${CYCLES:-2000000}
seed=${SEED:-1}
jobs=${JOBS:-3}
release=ae24b2f
shared_release=91e1254

self=0
if [ "${1:-}" = "--self" ]; then
  self=1
  shift
fi
benches=${*:-input engine clk_side registers pager}

changed_names='pgd_ssb_input|pgd_ssb_engine|pgd_apb_clk_side|pgd_apb_registers|pgd_pager|pgd_page_check|pgd_page_derate'
mkdir -p "$out/release12" "$out/self"

# Shared sub-modules come from release 3.0, so that later changes to them reach neither side.
rm -rf "$out/release30"
mkdir -p "$out/release30"
git -C "$root" archive "$shared_release" rtl | tar -x -C "$out/release30" || exit 1
shared_rtl=$out/release30/rtl

# Release 1.2 versions of the changed modules, renamed with a ref_ prefix
for module in ssb/pgd_ssb_input ssb/pgd_ssb_engine apb/pgd_apb_clk_side apb/pgd_apb_registers page/pgd_pager \
    page/pgd_page_check page/pgd_page_derate; do
  name=$(basename "$module")
  git -C "$root" show "$release:rtl/$module.sv" > "$out/self/$name.sv" || exit 1
  sed -E "s/\\b($changed_names)\\b/ref_\\1/g" "$out/self/$name.sv" > "$out/release12/ref_$name.sv"
done

cells=$root/tb/macros/pgd_cell_models.sv
failed=0
built=()

for bench in $benches; do
  case $bench in
    input)
      changed="ssb/pgd_ssb_input"
      shared="common/pgd_clock_gate.sv"
      support="$cells"
      plusargs=""
      ;;
    engine)
      changed="ssb/pgd_ssb_input ssb/pgd_ssb_engine"
      shared="common/pgd_clock_gate.sv mem/pgd_sram_256x128.sv mem/pgd_sram_64x28.sv ssb/pgd_ssb_cordic.sv
              ssb/pgd_ssb_correlator.sv ssb/pgd_ssb_divider.sv ssb/pgd_ssb_estimator.sv ssb/pgd_ssb_gold.sv
              ssb/pgd_ssb_loop.sv"
      support="$cells $root/tb/macros/fakeram_256x128.sv $root/tb/macros/fakeram7_64x28.sv"
      plusargs="+cases=$root/tests/cases/ssb.memh"
      ;;
    clk_side)
      changed="apb/pgd_apb_clk_side"
      shared="common/pgd_clock_gate.sv common/pgd_sync.sv apb/pgd_apb_window.sv"
      support="$cells"
      plusargs=""
      ;;
    registers)
      changed="apb/pgd_apb_registers"
      shared="common/pgd_clock_gate.sv common/pgd_sync.sv apb/pgd_apb_window.sv"
      support="$cells"
      plusargs=""
      ;;
    pager)
      # Release 4.0 retimes the job check and the de-rate matcher inside their cycles, so they
      # are compared with release 1.2's cycle by cycle together with the pager.
      changed="page/pgd_page_check page/pgd_page_derate page/pgd_pager"
      shared="pgd_pkg.sv common/pgd_clock_gate.sv page/pgd_page_divider.sv page/pgd_page_llr_input.sv
              page/pgd_page_output.sv"
      support="$cells $root/tests/unit/page/pgd_dec_core.sv"
      plusargs="+cases=$root/tests/cases/paging.memh"
      ;;
    *)
      echo "unknown bench $bench"
      exit 2
      ;;
  esac
  dir=$out/$bench
  mkdir -p "$dir"

  # A shared module must be release 1.2's, or both sides would run the changed one.
  stale=0
  for file in $shared; do
    if ! git -C "$root" show "$release:rtl/$file" | cmp -s - "$shared_rtl/$file"; then
      echo "$bench: rtl/$file of release 3.0 differs from release 1.2 but is shared by both sides"
      stale=1
    fi
  done
  if [ $stale -ne 0 ]; then
    echo "GATING FAIL $bench (shared module changed)"
    failed=1
    continue
  fi

  # With --self both sides are release 1.2, which checks the bench itself.
  references=""
  gated=""
  for module in $changed; do
    name=$(basename "$module")
    references="$references $out/release12/ref_$name.sv"
    if [ $self -eq 1 ]; then
      gated="$gated $out/self/$name.sv"
    else
      gated="$gated $rtl/$module.sv"
    fi
  done
  top_file=${gated##* }

  # Ports added for the gates are tied to 0 in the bench.
  defines=""
  if sed -n '/^module/,/);/p' "$top_file" | grep -qw scan_en; then
    defines="-DGATED_SCAN_EN"
  fi

  shared_paths=""
  for file in $shared; do
    shared_paths="$shared_paths $shared_rtl/$file"
  done

  start=$SECONDS
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --x-assign 0 --x-initial 0 $defines --top-module "tb_gating_$bench" -Mdir "$dir" -o "tb_gating_$bench" \
      $support $here/gating_check.sv $shared_paths $references $gated "$here/tb_gating_$bench.sv" \
      > "$dir/build.log" 2>&1; then
    tail -30 "$dir/build.log"
    echo "GATING FAIL $bench (build failed, $dir/build.log)"
    failed=1
    continue
  fi
  echo "$bench: built in $((SECONDS - start)) s"
  built+=("$bench:$plusargs")
done

# The benches run side by side, one core each.
self_arg=""
if [ $self -eq 1 ]; then
  self_arg="+self"
fi
start=$SECONDS
for entry in "${built[@]}"; do
  bench=${entry%%:*}
  plusargs=${entry#*:}
  timeout "${TIMEOUT:-600}" "$out/$bench/tb_gating_$bench" +cycles="$cycles" +verilator+seed+"$seed" \
    $self_arg $plusargs > "$out/$bench/run.log" 2>&1 &
done
wait
echo "runs took $((SECONDS - start)) s"

for entry in "${built[@]}"; do
  bench=${entry%%:*}
  log=$out/$bench/run.log
  echo "== $bench"
  grep -E '^(GATE |MISMATCH|cycles |mismatches|  cycle|inputs of)' "$log" | head -40
  verdict=$(grep -E '^GATING (PASS|FAIL) ' "$log" | tail -1)
  if [ -z "$verdict" ]; then
    tail -5 "$log"
    echo "GATING FAIL $bench (no verdict, $log)"
    failed=1
  else
    echo "$verdict"
    case $verdict in
      "GATING PASS "*) ;;
      *) failed=1 ;;
    esac
  fi
done

exit $failed

#!/bin/sh
# Compare the results of two builds of one commit, file by file
# Usage: flow/compare_builds.sh BUILD_A BUILD_B
# A GDS is compared with its record dates set to zero, and an SPEF without its *DATE line.

a=${1:?first build folder}
b=${2:?second build folder}
here=$(dirname "$0")
status=0

digest() {
  case $1 in
    *.gds) python3 "$here/gds_digest.py" "$1" | cut -c1-16 ;;
    *.spef) grep -v '^\*DATE' "$1" | sha256sum | cut -c1-16 ;;
    *) sha256sum < "$1" | cut -c1-16 ;;
  esac
}

for result in \
  flow/first_pass/synth/pgd_top.v \
  flow/synth_floorplan.def \
  flow/synth/pgd_top.v \
  flow/orfs/results/asap7/pgd/base/3_5_place_dp.def \
  flow/orfs/results/asap7/pgd/base/3_place.odb \
  back/orfs/results/asap7/pgd/back/4_cts.def \
  back/orfs/results/asap7/pgd/back/5_route.def \
  back/final/pgd_top.def \
  back/final/pgd_top.v \
  back/orfs/results/asap7/pgd/back/6_final.spef \
  back/final/pgd_top.gds \
  back/views/pgd_top.lef \
  back/views/pgd_top_func_ss.lib \
  back/views/pgd_top_func_ff.lib \
  back/views/pgd_top_shift_ss.lib \
  back/views/pgd_top_shift_ff.lib \
  back/views/pgd_top_rc_nominal.spef
do
  if [ ! -f "$a/$result" ] || [ ! -f "$b/$result" ]; then
    echo "missing  $result"
    status=1
    continue
  fi
  sum_a=$(digest "$a/$result")
  sum_b=$(digest "$b/$result")
  if [ -z "$sum_a" ] || [ -z "$sum_b" ]; then
    echo "unread   $result"
    status=1
  elif [ "$sum_a" = "$sum_b" ]; then
    echo "same     $sum_a  $result"
  else
    echo "differ   $sum_a $sum_b  $result"
    status=1
  fi
done

exit $status

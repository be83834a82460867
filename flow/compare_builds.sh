#!/bin/sh
# Compare the results of two builds of one commit, file by file
# Usage: flow/compare_builds.sh BUILD_A BUILD_B

a=${1:?first build folder}
b=${2:?second build folder}
status=0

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
  back/final/pgd_top.gds
do
  if [ ! -f "$a/$result" ] || [ ! -f "$b/$result" ]; then
    echo "missing  $result"
    status=1
    continue
  fi
  sum_a=$(sha256sum < "$a/$result" | cut -c1-16)
  sum_b=$(sha256sum < "$b/$result" | cut -c1-16)
  if [ "$sum_a" = "$sum_b" ]; then
    echo "same     $sum_a  $result"
  else
    echo "differ   $sum_a $sum_b  $result"
    status=1
  fi
done

exit $status

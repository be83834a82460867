#!/usr/bin/env bash
# Landing checks, run by `make ci`; each step is counted and the run fails if any step fails
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  echo "== ${name}"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass (${name}, $((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL (${name}, $((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/   | /'
  fi
}


mkdir -p build/ci
make -s venv > build/ci/venv.log 2>&1 || { echo "venv failed"; tail build/ci/venv.log; exit 1; }

step generated make -s generated-check
step model make -s model-check
step unit_dec tests/unit/dec/run.sh
step unit_page tests/unit/page/run.sh
step unit_page_check tests/unit/page/check_equal.sh
step unit_page_check_fault tests/unit/page/check_equal.sh --planted
step unit_ssb tests/unit/ssb/run.sh
step unit_ssb_wait_fault tests/unit/ssb/planted_fault.sh
step unit_apb tests/unit/apb/run.sh
step xcheck make -s xcheck
step gating tests/gating/run.sh
step gating_fault tests/gating/planted_fault.sh
step unit_dec_bound_fault tests/unit/dec/planted_fault.sh
step lockstep_unchanged tests/lockstep/check_unchanged.sh
step lockstep_pager tests/lockstep/run_pager.sh
step lockstep_pager_faults tests/lockstep/planted_faults_pager.sh
step lockstep_ssb tests/lockstep/run_ssb.sh
step lockstep_ssb_faults tests/lockstep/planted_faults_ssb.sh
step formal_cn_stage tests/formal/cn_stage/run.sh
step formal_cn_stage_fault tests/formal/cn_stage/planted_fault.sh
step signoff_function bash -c 'signoff run signoff/pgd_fast.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function | tee build/ci/signoff_function.out; grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" build/ci/signoff_function.out'
step layout make -s place check_floorplan check_floorplan_fails
step equivalence make -s equiv
step signoff_early bash -c 'signoff run signoff/pgd_fast.toml --early build/flow/orfs/results/asap7/pgd/base/3_5_place_dp.def --out build/signoff/ci-early | tee build/ci/signoff_early.out; grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" build/ci/signoff_early.out'
# Releases 2.1 and 3.0 are laid out only by make release_rebuild, so CI exports their commits and
# holds each level's design file, RTL list, bench settings and constraints to its limits.
step released_levels bash -c 'make -s release_sources RELEASE=2.1 && make -s release_sources RELEASE=3.0 && for level in pgd pgd_compact; do signoff run signoff/$level.toml --only lock,design --out build/signoff/ci-$level | tee build/ci/signoff_$level.out; grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" build/ci/signoff_$level.out || exit 1; done'

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ $failed -eq 0 ]

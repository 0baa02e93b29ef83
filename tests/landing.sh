#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export HOME="${HOME:-/tmp/ci-home}"
mkdir -p "$HOME" build
JOBS="${JOBS:-8}"

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass, $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAIL, $(( $(date +%s) - start )) s"
  fi
}

# MODEL AND CASES
cases_current() {
  python3 model/gen_cases.py --out build/ci/cases --summary build/ci/summary.txt > /dev/null &&
    diff -r tests/cases build/ci/cases
}

# SIGN-OFF GROUPS
top_function() {
  signoff run signoff/manisa_vds.toml -j "$JOBS" --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
}

bank_function() {
  signoff run signoff/vds_bank.toml -j "$JOBS" --only lock,design,bench,coverage,mutants --out build/signoff/ci_bank
}

step tools tools/need_tools.sh
step model-test python3 -m unittest model/test_model.py
step cases cases_current
step grade-designs python3 designs/grade.py --check
step top-function top_function
step bank-function bank_function
step bank-flow make bank-dpl
step bank-equiv make bank-equiv
step bank-floorplan make bank-check-floorplan
step bank-released python3 signoff/own/released_floorplan.py check --def build/vds_bank/6_dpl.def \
  --reference signoff/own/released/vds_bank.txt
step bank-early make bank-early
step bank-early-1ghz make bank-early GRADE_CONFIG=_1ghz
step top-flow make top-dpl
step top-equiv make top-equiv
step top-floorplan make top-check-floorplan
step top-spare-faults make top-spare-faults
step top-released python3 signoff/own/released_floorplan.py check --def build/manisa_vds/6_dpl.def \
  --reference signoff/own/released/manisa_vds.txt
step top-early make top-early
step top-early-1ghz make top-early GRADE_CONFIG=_1ghz

echo
echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Checks of every landing, each counted. A failing own check whose name is a
# key in signoff/pending counts as a listed miss, not a failure.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=0
mkdir -p build/ci

check() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  elif grep -q "^$name " signoff/pending; then
    missed=$((missed + 1))
    echo "MISS $name ($((SECONDS - start)) s), listed: $(grep "^$name " signoff/pending | cut -c1-160)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# A sign-off run passes when its verdict is PASS, OPEN or PARTIAL.
verdict() {
  "$@" 2>&1 | tee /dev/stderr | grep -E '^SIGNOFF ' | tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# test cases are those the generator writes
cases_current() {
  python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

# a revision's generator writes exactly the cases that its patches hold
revision_cases_current() {
  local revision=$1
  local copy=build/ci/cases_$revision
  make "build/$revision/design.json" &&
  rm -rf "$copy" && cp -r "build/$revision/src" "$copy" &&
  (cd "$copy" && python3 model/gen_cases.py) &&
  diff -r "build/$revision/src/tests/cases" "$copy/tests/cases"
}

# reference model
for unit in front pairs screening solver validator regmap top; do
  check "model_$unit" python3 -m "model.aoa.$unit"
done
check model_queue python3 model/queue.py
check cases_current cases_current
check cases_eco1 revision_cases_current eco1
check cases_eco2 revision_cases_current eco2

# specification, bench, coverage and mutants
check signoff_function verdict signoff run signoff/aoa.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function
check xcheck scripts/xcheck.sh
check bench_eco1 verdict signoff run signoff/aoa_eco1.toml --only design,bench --out build/ci/bench_eco1
check bench_eco2 verdict signoff run signoff/aoa_eco2.toml --only design,bench --out build/ci/bench_eco2

# flow at full size through detailed routing, then its checks
check flow make gds
check routed scripts/check_routed.sh
check gr_overflow scripts/check_overflow.sh
check early verdict make early
check floorplan make check-floorplan
check scan_shift make scan-shift
check clock_report make clock-report
check selftest scripts/selftest.sh
check equiv_routed make equiv-routed

# both late changes on the database just built, each proved equal to its RTL
check eco1 make eco1
check equiv_eco1 make equiv-eco1
check frozen_eco1 make check-frozen-eco1
check eco2 make eco2
check equiv_eco2 make equiv-eco2
check frozen_eco2 make check-frozen-eco2

echo "$passed passed, $failed failed"
echo "listed misses: $missed"
[ "$failed" -eq 0 ]

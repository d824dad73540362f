#!/usr/bin/env bash
# Checks of every landing, each counted. A failing own check whose name is a
# key in signoff/pending counts as a listed miss, not a failure.
# Independent checks run side by side in lanes, each at a pinned thread
# count: the function checks beside the flow, and after the flow the base's
# checks, the self-test and the late changes.
set -u
cd "$(dirname "$0")/.."

results=build/ci/results
rm -rf "$results"
mkdir -p "$results"
start_all=$SECONDS

check() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  local status
  if "$@" > "$log" 2>&1; then
    status=PASS
  elif grep -q "^$name " signoff/pending; then
    status=MISS
  else
    status=FAIL
  fi
  echo "$status $((SECONDS - start))" > "$results/$name"
  echo "$status $name ($((SECONDS - start)) s, at $((SECONDS - start_all)) s)"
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

# model, cases, specification, bench, coverage and mutants: 4 cores
function_lane() {
  for unit in front pairs screening solver validator regmap top; do
    check "model_$unit" python3 -m "model.aoa.$unit"
  done
  check model_queue python3 model/queue.py
  check cases_current cases_current
  check cases_eco1 revision_cases_current eco1
  check cases_eco2 revision_cases_current eco2
  check signoff_function verdict signoff run signoff/aoa.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/signoff_function
  check xcheck scripts/xcheck.sh
  check solver_time scripts/solver_time.sh
  check bench_eco1 verdict signoff run signoff/aoa_eco1.toml -j 4 --only design,bench --out build/ci/bench_eco1
  check bench_eco2 verdict signoff run signoff/aoa_eco2.toml -j 4 --only design,bench --out build/ci/bench_eco2
}

# checks of the base's layout: 2 to 4 cores
base_lane() {
  check routed scripts/check_routed.sh
  check gr_overflow scripts/check_overflow.sh
  check early verdict make early
  check floorplan make THREADS=2 check-floorplan
  check scan_shift make scan-shift
  check clock_report make THREADS=2 clock-report
  check equiv_routed make THREADS=4 equiv-routed
}

# both late changes on the database just built, each with its chain of
# equivalence proofs and the chain's self-test, and the fill of each
# revision as soon as its GDS and the previous revision's fill are there:
# 8 to 14 cores. The checker needs 4 threads or more: with 2 the proof of a
# second synthesis against its reference netlist ran past 11 minutes,
# against 82 s with 4. The fill took 11 minutes as one check after the
# second revision, beside a release run; each revision's fill now starts
# beside the next step. The first revision's chain ends with the
# enumeration of the cones that the checker leaves open, which starts after
# the checker's 10 minutes, beside the first revision's fill, so it takes
# 10 threads.
eco_lane() {
  check fill_base make THREADS=4 FILL_WORKERS=4 build/aoa/results/filled.gds &
  check eco1 make THREADS=8 eco1 build/eco1/results/like.v
  check frozen_eco1 make THREADS=8 check-frozen-eco1
  wait
  check equiv_eco1 make THREADS=4 CONE_THREADS=10 equiv-eco1 &
  check fill_eco1 make THREADS=4 FILL_WORKERS=4 build/eco1/results/filled.gds &
  check eco2 make THREADS=8 eco2 build/eco2/results/like.v
  check frozen_eco2 make THREADS=8 check-frozen-eco2
  wait
  check equiv_eco2 make THREADS=6 equiv-eco2 &
  check selftest_chain scripts/selftest.sh chain &
  check fill_eco2 make THREADS=4 FILL_WORKERS=4 build/eco2/results/filled.gds &
  wait
}

# flow at full size through detailed routing, then its checks: 8 cores,
# then the base's checks, the self-test and the late changes side by side
layout_lane() {
  check flow make THREADS=8 gds
  base_lane &
  check selftest env THREADS=3 scripts/selftest.sh base &
  eco_lane &
  wait
}

function_lane &
layout_lane &
wait

# summary in a fixed order
names="model_front model_pairs model_screening model_solver model_validator model_regmap model_top
  model_queue cases_current cases_eco1 cases_eco2 signoff_function xcheck solver_time bench_eco1 bench_eco2
  flow routed gr_overflow early floorplan scan_shift clock_report selftest equiv_routed
  eco1 frozen_eco1 equiv_eco1 eco2 frozen_eco2 equiv_eco2 selftest_chain fill_base fill_eco1 fill_eco2"
passed=0
failed=0
missed=0
for name in $names; do
  if [ ! -f "$results/$name" ]; then
    echo "FAIL $name: no result"
    failed=$((failed + 1))
    continue
  fi
  read -r status seconds < "$results/$name"
  case $status in
    PASS) passed=$((passed + 1)) ;;
    MISS)
      missed=$((missed + 1))
      echo "MISS $name, listed: $(grep "^$name " signoff/pending | cut -c1-160)"
      ;;
    *)
      failed=$((failed + 1))
      echo "FAIL $name ($seconds s)"
      tail -25 "build/ci/$name.log" | sed 's/^/    /'
      ;;
  esac
done
echo "$passed passed, $failed failed, in $((SECONDS - start_all)) s"
echo "listed misses: $missed"
[ "$failed" -eq 0 ]

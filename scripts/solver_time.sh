#!/usr/bin/env bash
# The solver's time from rep_taken to dir_valid with owed calibration updates.
# usage: scripts/solver_time.sh [DESIGN_ROOT]
# DESIGN_ROOT holds design.json and the RTL that it lists (default: this
# checkout). Runs the bench, with a probe on the solver, on the cases that
# tests/solver_time/cases.py writes, and prints for the reply that owes the
# updates (tag 7) the number owed at its take and its cycles from rep_taken to
# dir_valid. These must be the figures of the specification (Solver, Sequence
# and cycle budget): 239 cycles for up to two owed updates and 191 + 20 n for
# n from three on. Prints SOLVER TIME PASS or SOLVER TIME FAIL and exits
# non-zero on a failure, or when a case cannot be written, a run fails or a
# figure is missing from its log.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
design=$(cd "${1:-$root}" 2>/dev/null && pwd) || { echo "SOLVER TIME FAIL: no design folder ${1:-}"; exit 1; }
cd "$root"
work=${SOLVER_TIME_WORK:-build/checks/solver_time}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "SOLVER TIME FAIL: $*"
  exit 1
}

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)

python3 tests/solver_time/cases.py "$work/cases" > "$work/cases.log" 2>&1 ||
  { tail -5 "$work/cases.log"; fail "the cases could not be written"; }

python3 - "$design" "$root" > "$work/sources.txt" <<'PY' || fail "cannot read $design/design.json"
import json, os, sys
design_root, root = sys.argv[1:]
design = json.load(open(os.path.join(design_root, "design.json")))
for name in design["files"]:
    path = os.path.join(design_root, name)
    if not os.path.isfile(path):
        sys.exit(f"{path} is missing")
    print(path)
for name in design["bench"]["files"]:
    print(os.path.join(root, name))
print(os.path.join(root, "tests", "solver_time", "probe.sv"))
PY

cat > "$work/models.txt" <<MODELS
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MODELS
while read -r model; do
  [ -f "$model" ] || fail "kit model $model is missing"
done < "$work/models.txt"

status=0
printf '%-8s %6s %8s %20s\n' case owed running "rep_taken to dir_valid"
for name in owed1 owed2 owed3 owed4 owed5; do
  { cat "$work/sources.txt"; echo "+test=$name"; echo "+cases=$work/cases"; } > "$work/sources_$name.txt"
  tools/simulate.sh "$work/sim_$name" solver_time_tb "$work/sources_$name.txt" "$work/models.txt" FUNCTIONAL \
    > "$work/$name.log" 2>&1
  sim=$?
  if [ $sim -ne 0 ] || ! grep -q '^BENCH PASS' "$work/$name.log"; then
    echo "$name: bench run failed (exit $sim, log $work/$name.log)"
    status=1
    continue
  fi
  line=$(python3 - "$work/$name.log" <<'PY'
import re, sys
take = load = None
for text in open(sys.argv[1]):
    m = re.match(r"SOLVER take cycle (\d+) tag 7 owed (\d+) running (\d+) overrun 0$", text.strip())
    if m:
        take = tuple(int(x) for x in m.groups())
    m = re.match(r"SOLVER load cycle (\d+) tag 7$", text.strip())
    if m and take:
        load = int(m.group(1))
if take is None or load is None:
    sys.exit(1)
# dir_valid rises in the cycle after the load
print(take[1], take[2], load + 1 - take[0])
PY
) || { echo "$name: no take or load of tag 7 in $work/$name.log"; status=1; continue; }
  read -r owed running cycles <<< "$line"
  expected=$((191 + 20 * owed))
  [ $expected -ge 239 ] || expected=239
  printf '%-8s %6s %8s %20s' "$name" "$owed" "$running" "$cycles"
  if [ "$running" != 0 ] || [ "$cycles" != "$expected" ]; then
    printf '   specification: %s with none running\n' "$expected"
    status=1
  else
    echo
  fi
done
[ $status -eq 0 ] || fail "see above"
echo "SOLVER TIME PASS"

#!/usr/bin/env bash
# Four-state check of the RTL after reset.
# usage: scripts/xcheck.sh [DESIGN_ROOT]
# DESIGN_ROOT holds design.json and the RTL that it lists (default: this
# checkout). Prints XCHECK PASS or XCHECK FAIL and exits non-zero on a failure
# or when the check cannot run.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
design=$(cd "${1:-$root}" 2>/dev/null && pwd) || { echo "XCHECK FAIL: no design folder ${1:-}"; exit 1; }
work=${XCHECK_WORK:-$root/build/checks/xcheck}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# RTL in the order of design.json, then the testbench
python3 - "$design" > "$work/sources.txt" <<'EOF' || fail "cannot read $design/design.json"
import json, os, sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, "design.json")))
for name in design["files"]:
    path = os.path.join(root, name)
    if not os.path.isfile(path):
        sys.exit(f"{path} is missing")
    print(path)
EOF
echo "$root/tests/xcheck/xcheck_tb.sv" >> "$work/sources.txt"

# The clock gate cells and the macro come from the kit's own models; the
# macro's behavioural view needs FUNCTIONAL.
cat > "$work/models.txt" <<EOF
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
EOF
while read -r model; do
  [ -f "$model" ] || fail "kit model $model is missing"
done < "$work/models.txt"

"$root/tools/simulate.sh" "$work/sim" xcheck_tb "$work/sources.txt" "$work/models.txt" FUNCTIONAL \
  > "$work/sim.log" 2>&1
status=$?

grep -E "^((core|fabric) reset released|ID reads|UNKNOWN|unknown)" "$work/sim.log"
result=$(grep -E '^XCHECK (PASS|FAIL)' "$work/sim.log" | tail -1)
if [ $status -eq 0 ] && [[ $result == "XCHECK PASS"* ]]; then
  echo "$result"
  exit 0
fi
grep -v -E "^((core|fabric) reset released|ID reads|UNKNOWN|unknown|XCHECK)" "$work/sim.log" | tail -10
fail "${result#XCHECK FAIL: }${result:+, }simulation exit status $status (log $work/sim.log)"

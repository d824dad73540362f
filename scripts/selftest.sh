#!/usr/bin/env bash
# Runs each of the project's own checks once on a deliberately bad input.
# Passes only when every check fails there, and for the fault put in.
# usage: scripts/selftest.sh [base|chain]; base takes the base's layout,
# chain the second revision's netlists, and with no word both run.
set -u
part=${1:-all}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export RESULTS=${RESULTS:-build/aoa/results}
export KIT=${KIT:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
work=build/checks/selftest_$part
export REPORTS=$work/reports

rm -rf "$work"
mkdir -p "$REPORTS"

passed=0
failed=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero and its
# output must name the fault (PATTERN, an extended regular expression).
expect() {
  local name=$1
  local pattern=$2
  shift 2
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL $name: passed on its bad input"
    failed=$((failed + 1))
  elif ! grep -Eq "$pattern" "$log"; then
    echo "FAIL $name: exit status $status, but the output does not show the fault ($pattern)"
    tail -5 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  else
    echo "PASS $name: failed as it should, $(grep -E "$pattern" "$log" | head -1)"
    passed=$((passed + 1))
  fi
}

if [ "$part" != chain ]; then

# Four-state check on a copy of the RTL whose report queue keeps its valid
# bits through reset.
mkdir -p "$work/rtl_copy"
cp -r rtl design.json "$work/rtl_copy/"
python3 - "$work/rtl_copy/rtl/report_queue.sv" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"(if \(!rst_n\) begin\s*entry_valid <= )'0;", r"\1entry_valid;", text)
if count != 1:
    sys.exit(f"the reset of entry_valid is not found in {path}")
open(path, "w").write(text)
EOF
if [ $? -eq 0 ]; then
  expect xcheck "^unknown rpt_valid" env XCHECK_WORK="$work/xcheck" scripts/xcheck.sh "$work/rtl_copy"
else
  echo "FAIL xcheck: the bad RTL could not be made"
  failed=$((failed + 1))
fi

# The solver's time with owed updates, on a copy of the RTL whose solver
# waits one more cycle between two calibration updates.
mkdir -p "$work/solver_copy"
cp -r rtl design.json "$work/solver_copy/"
python3 - "$work/solver_copy/rtl/solver.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
old = "  assign upd_start = !upd_active && !issue_active && queue_count"
if text.count(old) != 1:
    sys.exit(f"the start of an update is not found in {path}")
text = text.replace(old, "  logic pop_q;\n  always_ff @(posedge clk) pop_q <= pop;\n"
                    "  assign upd_start = !upd_active && !issue_active && !pop_q && queue_count")
open(path, "w").write(text)
EOF
if [ $? -eq 0 ]; then
  expect solver_time "^owed3 .* specification: 251" env SOLVER_TIME_WORK="$work/solver_time" scripts/solver_time.sh "$work/solver_copy"
else
  echo "FAIL solver_time: the bad RTL could not be made"
  failed=$((failed + 1))
fi

# Scan shift on a copy of the netlist in which chain 5 is cut in the middle.
netlist=$(tests/scan/netlist.sh "$RESULTS" "$work/netlist")
if [ -n "$netlist" ] && python3 tests/scan/chains.py "$netlist" --cut 5 --output "$work/cut.v" > "$work/cut.log" 2>&1; then
  expect scan_shift "^chain 5: [1-9][0-9]* mismatches" env SCAN_WORK="$work/scan_shift" scripts/scan_shift.sh "$work/cut.v"
else
  cat "$work/cut.log" 2>/dev/null
  echo "FAIL scan_shift: no netlist to cut"
  failed=$((failed + 1))
fi

# Clock checks on the placed database, which has no clock tree yet.
if [ -f "$RESULTS/placed.odb" ]; then
  expect clock_report "^FAIL leaf core_clk has a fanout of [0-9]+, over 8" \
    env CHECK_DB="$RESULTS/placed.odb" tools/layout_run.sh scripts/clock_report.tcl
else
  echo "FAIL clock_report: $RESULTS/placed.odb is missing"
  failed=$((failed + 1))
fi

# Routed-layout check on copies of the reports with wiring faults and a
# negative setup slack that no pending row lists.
bad_reports="$work/routed_reports"
mkdir -p "$bad_reports"
: > "$bad_reports/route_drc.rpt"
: > "$bad_reports/route_antennas.rpt"
echo "wiring faults 3" > "$bad_reports/final_wiring.txt"
printf 'worst slack max -0.12\ntns max -0.50\nworst slack min 0.05\ntns min 0.00\n' > "$bad_reports/final_slack.txt"
expect check_routed "^routed: 3 wiring faults" scripts/check_routed.sh "$bad_reports" /dev/null

# Overflow check on a congestion report with one marker.
printf 'violation type: Vertical congestion\n\tsrcs: net:a net:b\n\tcomment: capacity:9 usage:10 congestion:1\n\tbbox = (1.0, 2.0) - (3.0, 4.0) on Layer -\n' > "$bad_reports/congestion.rpt"
expect gr_overflow "^OVERFLOW FAIL: 1 congestion markers" scripts/check_overflow.sh "$bad_reports/congestion.rpt"

# Floorplan check on a copy of the placed database with one macro turned
# from R0 to MX.
if [ -f "$RESULTS/placed.odb" ] && BAD_DB="$work/flipped.odb" tools/layout_run.sh tests/floorplan/flip_macro.tcl > "$work/flip.log" 2>&1; then
  expect check_floorplan "^FAIL (west|east) bank slot [0-9]+ is MX, not R0" \
    env CHECK_DB="$work/flipped.odb" tools/layout_run.sh scripts/check_floorplan.tcl
else
  tail -5 "$work/flip.log" 2>/dev/null
  echo "FAIL check_floorplan: no placed database to change"
  failed=$((failed + 1))
fi

# Equivalence of the routed netlist with the synthesized one, on a copy of
# the routed netlist in which the buffers of rpt_data[0] and rpt_data[1]
# have their inputs swapped.
if [ -f "$RESULTS/synth.v" ] && [ -f "$RESULTS/final.v" ] && \
   python3 tests/equiv/swap_outputs.py "$RESULTS/final.v" "$work/swapped.v" > "$work/swap.log" 2>&1; then
  expect equiv_gates "rpt_data\[0\] differs" \
    env THREADS=4 SEARCH_SECONDS=60 tools/equiv_gates.sh "$work/equiv_gates" "$RESULTS/synth.v" "$work/swapped.v"
else
  cat "$work/swap.log" 2>/dev/null
  echo "FAIL equiv_gates: no netlists to compare"
  failed=$((failed + 1))
fi

# frozen-layout check on a copy of the final database with one macro moved by one site
if [ -f "$RESULTS/final.odb" ] && BAD_DB="$work/shifted.odb" tools/layout_run.sh tests/eco/shift_macro.tcl > "$work/shift.log" 2>&1; then
  expect check_frozen "^macro +[0-9]+ objects, 1 only in the start" \
    env FROZEN_START="$RESULTS/final.odb" FROZEN_FINAL="$work/shifted.odb" tools/layout_run.sh scripts/check_frozen.tcl
else
  tail -5 "$work/shift.log" 2>/dev/null
  echo "FAIL check_frozen: no final database to change"
  failed=$((failed + 1))
fi

# Timing with fill on a slack report whose setup at the slow corner is
# negative (a first fill that kept no further from the critical wires).
expect fill_slack "^fill_slack: setup_slack_func_slow_1p08V_125C_ns is -0.086 ns" \
  python3 scripts/fill_slack.py tests/fill/negative_slack.json

# Filler width and spacing on a GDS whose Metal2 fill has two squares meeting
# at a corner and a third 0.3 um beside them.
"${PYTHON_EXE:-python3}" tests/fill/bad_fill.py "$work/bad_fill.gds"
expect fill_rules "^fill_rules: Metal2: [0-9]+ places narrower than 1.00 um" \
  "${PYTHON_EXE:-python3}" scripts/fill_rules.py "$work/bad_fill.gds"

# Metal density in the kit's windows on the same GDS, whose few squares leave
# every window nearly empty.
expect fill_density "^fill_density: Metal1: window \(0, 0\) at 0\.[0-9]+%" \
  "${PYTHON_EXE:-python3}" scripts/fill_density.py "$work/bad_fill.gds"

fi

if [ "$part" != base ]; then

# The chain of equivalence proofs of the second revision, on two copies of
# its reference netlist: one with a bit of a screening product inverted, one
# with a gate of the revision's edits changed from AND to OR. The proof of
# the second synthesis against the reference must fail on both. The two run
# side by side, since each ends only when the checker's search has used its
# share.
# The enumeration of cones that the checker leaves open, on a copy of the
# first revision's reference netlist in which the gate that drives bit 20 of
# engine 0's c_x_re is given the cell of its dual.
first=build/eco1/results
if [ -f "$first/like.v" ] && [ -f "$first/synth.v" ] &&
   python3 tests/equiv/bad_reference.py "$first/synth.v" "$work/bad_cone.v" \
     --swap-driver 'g_screen[0].u_engine.c_x_re[20]$_DFF_P_' > "$work/bad_cone.txt" 2>&1; then
  echo 'g_screen[0].u_engine.c_x_re[20]$_DFF_P_' > "$work/cone_points.txt"
  expect cone_enum 'c_x_re\[20\]\$_DFF_P_ differs' \
    scripts/cone_enum.py "$work/cone_enum" "$first/like.v" "$work/bad_cone.v" "$work/cone_points.txt" --threads 4
else
  cat "$work/bad_cone.txt" 2>/dev/null
  echo "FAIL cone_enum: no netlists of the first revision to change"
  failed=$((failed + 1))
fi

revision=build/eco2/results
if [ -f "$revision/like.v" ] && [ -f "$revision/synth.v" ] &&
   python3 tests/equiv/bad_reference.py "$revision/synth.v" "$work/bad_product.v" \
     --invert-d 'g_screen[1].u_engine.c_x_re[12]$_DFF_P_' > "$work/bad_product.txt" 2>&1 &&
   python3 tests/equiv/bad_reference.py "$revision/synth.v" "$work/bad_gate.v" \
     --cell eco2_weight_3 sg13g2_or2_1 > "$work/bad_gate.txt" 2>&1; then
  expect chain_product 'c_x_re\[12\]\$_DFF_P_@1 differs' \
    env THREADS=4 SEARCH_SECONDS=60 tools/equiv_gates.sh "$work/chain_product" "$revision/like.v" "$work/bad_product.v" \
    > "$work/chain_product.result" &
  expect chain_edit 'weight_reg\[3\]\$_DFF_P_@1 differs' \
    env THREADS=4 SEARCH_SECONDS=60 tools/equiv_gates.sh "$work/chain_edit" "$revision/like.v" "$work/bad_gate.v" \
    > "$work/chain_edit.result" &
  wait
  # the counts of the two runs in the background
  for result in "$work/chain_product.result" "$work/chain_edit.result"; do
    cat "$result"
    if grep -q '^PASS ' "$result"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
else
  cat "$work"/bad_*.txt 2>/dev/null
  echo "FAIL chain: no netlists of the second revision to change"
  failed=$((failed + 1))
fi

fi

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "SELFTEST FAIL"
  exit 1
fi
echo "SELFTEST PASS: every check fails on its bad input"

#!/usr/bin/env bash
# Scan shift simulation of the stitched gate netlist.
# usage: scripts/scan_shift.sh [NETLIST]
# Without NETLIST it takes the flow's final netlist, or one written from the
# latest stitched database when that is newer. Prints SCAN PASS or SCAN FAIL
# and exits non-zero on a failure or when the check cannot run.
set -u
netlist=${1:+$(realpath -m "$1")}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
results=${RESULTS:-build/aoa/results}
work=${SCAN_WORK:-build/checks/scan_shift}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# netlist
if [ -z "$netlist" ]; then
  netlist=$(tests/scan/netlist.sh "$results" "$work") || fail "no stitched netlist"
fi
[ -f "$netlist" ] || fail "netlist $netlist is missing"
echo "netlist: $netlist"

# chains in the netlist
python3 tests/scan/chains.py "$netlist" --json "$work/traced.json" > "$work/trace.txt" 2>&1
trace_status=$?
grep -E "broken|scan flops|Error|error" "$work/trace.txt"
[ -f "$work/traced.json" ] || fail "the netlist could not be traced"
cycles=$(python3 -c 'import json, sys; print(max([c["length"] for c in json.load(open(sys.argv[1]))["chains"]] + [100]) + 200)' "$work/traced.json")

# shift
cat > "$work/sources.txt" <<EOF
$(realpath "$netlist")
$root/tests/scan/scan_shift_tb.sv
EOF
cat > "$work/models.txt" <<EOF
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
EOF
while read -r model; do
  [ -f "$model" ] || fail "kit model $model is missing"
done < "$work/models.txt"
tools/simulate.sh "$work/sim" scan_shift_tb "$work/sources.txt" "$work/models.txt" FUNCTIONAL SHIFT_CYCLES=$cycles \
  > "$work/sim.log" 2>&1
sim_status=$?
grep -q "^shift simulation done" "$work/sim.log" || { tail -10 "$work/sim.log"; fail "the shift simulation did not finish (exit status $sim_status)"; }

# Each chain must shift exactly its traced length, keep its traced polarity
# and follow the pattern, and the core chains must be within 10% of each other.
python3 - "$work/traced.json" "$work/sim.log" "$trace_status" "$sim_status" > "$work/result.txt" 2>&1 <<'EOF'
import json, re, sys
traced = json.load(open(sys.argv[1]))
log = open(sys.argv[2]).read()
trace_status, sim_status = int(sys.argv[3]), int(sys.argv[4])
failures = []
simulated = {}
for line in log.splitlines():
    found = re.match(r"chain (\d+): length (\d+), (upright|inverted), (\d+) mismatches in (\d+) checks$", line)
    if found:
        simulated[int(found[1])] = (int(found[2]), found[3] == "inverted", int(found[4]), int(found[5]))
    elif re.match(r"chain (\d+): scan_out never known", line):
        simulated[int(line.split()[1].rstrip(":"))] = None

print("chain  traced  simulated  checks  mismatches")
lengths = []
for number, chain in enumerate(traced["chains"]):
    result = simulated.get(number, "missing")
    if result == "missing":
        failures.append(f"chain {number} has no result in the simulation log")
        continue
    if result is None:
        print(f"{number:5d}  {chain['length']:6d}  {'never':>9}")
        failures.append(f"chain {number}: scan_out never showed a known bit")
        continue
    length, inverted, mismatches, checks = result
    print(f"{number:5d}  {chain['length']:6d}  {length:9d}  {checks:6d}  {mismatches:10d}")
    if chain["error"]:
        failures.append(f"chain {number} is broken in the netlist: {chain['error']}")
    elif length != chain["length"]:
        failures.append(f"chain {number} shifts in {length} edges, but {chain['length']} flops are traced")
    elif inverted != chain["inverted"]:
        failures.append(f"chain {number} polarity differs from the trace")
    if mismatches or checks == 0:
        failures.append(f"chain {number}: {mismatches} mismatches in {checks} checks")
    if number > 0:
        lengths.append(length)

if traced["chained"] != traced["flops"]:
    failures.append(f"{traced['flops'] - traced['chained']} of {traced['flops']} scan flops are in no whole chain")
if len(lengths) == 15 and min(lengths) > 0:
    spread = max(lengths) / min(lengths) - 1
    print(f"core chains 1 to 15: {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart")
    if spread > 0.10:
        failures.append(f"core chains differ by {100 * spread:.1f}%, over 10%")
if trace_status and not failures:
    failures.append("the trace of the netlist failed")
if sim_status:
    failures.append(f"the simulator exited with status {sim_status}")

for failure in failures:
    print(failure)
if failures:
    print(f"SCAN FAIL: {len(failures)} failures")
    sys.exit(1)
print(f"SCAN PASS: 16 chains, {traced['flops']} scan flops, every chain shifts its traced length")
EOF
cat "$work/result.txt"
grep -q "^SCAN PASS" "$work/result.txt" && exit 0
grep -q "^SCAN FAIL" "$work/result.txt" || fail "the comparison of trace and simulation did not finish"
exit 1

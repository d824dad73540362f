#!/usr/bin/env bash
# Holds the routed layout to what every landing needs: no router DRC
# marker, no antenna fault, no wiring fault, and no negative slack that
# signoff/pending does not list.
# usage: scripts/check_routed.sh [REPORTS] [PENDING]
set -u
reports="${1:-build/aoa/reports}"
pending="${2:-signoff/pending}"
faults=0

fail() {
  echo "routed: $1"
  faults=$((faults + 1))
}

for file in route_drc.rpt route_antennas.rpt final_wiring.txt final_slack.txt; do
  [ -f "$reports/$file" ] || fail "missing report $reports/$file"
done

if [ -f "$reports/route_drc.rpt" ] && [ -s "$reports/route_drc.rpt" ]; then
  markers=$(grep -c "violation" "$reports/route_drc.rpt")
  fail "router DRC report has $markers markers"
fi

if [ -f "$reports/route_antennas.rpt" ] && [ -s "$reports/route_antennas.rpt" ]; then
  fail "antenna report is not empty"
fi

if [ -f "$reports/final_wiring.txt" ]; then
  count=$(sed -n 's/^wiring faults \([0-9][0-9]*\)$/\1/p' "$reports/final_wiring.txt")
  if [ -z "$count" ]; then
    fail "unparsed wiring report"
  elif [ "$count" -ne 0 ]; then
    fail "$count wiring faults (opens, dead ends or rings)"
  fi
fi

# worst slack, setup then hold
if [ -f "$reports/final_slack.txt" ]; then
  setup=$(sed -n 's/^worst slack max \(-\{0,1\}[0-9.]*\)$/\1/p' "$reports/final_slack.txt")
  hold=$(sed -n 's/^worst slack min \(-\{0,1\}[0-9.]*\)$/\1/p' "$reports/final_slack.txt")
  if [ -z "$setup" ] || [ -z "$hold" ]; then
    fail "unparsed slack report"
  else
    if awk "BEGIN { exit !($setup < 0) }"; then
      grep -q "^aoa:slack:setup" "$pending" 2>/dev/null || fail "setup slack $setup ns, not listed as pending"
    fi
    if awk "BEGIN { exit !($hold < 0) }"; then
      grep -q "^aoa:slack:hold" "$pending" 2>/dev/null || fail "hold slack $hold ns, not listed as pending"
    fi
    echo "routed: setup $setup ns, hold $hold ns"
  fi
fi

if [ "$faults" -ne 0 ]; then
  echo "ROUTED FAIL ($faults)"
  exit 1
fi
echo "ROUTED PASS"

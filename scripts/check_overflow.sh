#!/usr/bin/env bash
# Global routing's overflow before detailed routing: the gcell edges over the
# adjusted capacity, counted from the congestion markers that the last global
# route of the flow wrote. Passes only with none.
# usage: scripts/check_overflow.sh [REPORT]
set -u
report="${1:-build/aoa/reports/global_route_congestion.rpt}"
if [ ! -f "$report" ]; then
  echo "OVERFLOW FAIL: missing report $report"
  exit 1
fi
markers=$(grep -c "^violation type:" "$report")
if [ "$markers" -ne 0 ]; then
  grep -A3 "^violation type:" "$report" | grep -E "bbox|comment" | paste - - | head -10 | sed 's/^/  /'
  echo "OVERFLOW FAIL: $markers congestion markers in $report"
  exit 1
fi
echo "OVERFLOW PASS: no congestion marker in $report"

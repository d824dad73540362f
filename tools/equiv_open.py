#!/usr/bin/env python3
"""Registers whose compare points eqcheck left undecided, from its report.

usage: tools/equiv_open.py WORK OUT

WORK is the folder of a run of tools/equiv_gates.sh. Writes to OUT the
register instances of the undecided compare points, one a line, for
scripts/cone_enum.py. Exits non-zero, writing nothing, unless the run ended
INCONCLUSIVE only because its budget ran out, with no failing, suspect or
unmatched point, and the report names every undecided point.
"""

import json
import os
import re
import sys


def fail(message):
    print(f"equiv_open: {message}")
    sys.exit(1)


def main(argv):
    if len(argv) != 2:
        print(__doc__)
        return 1
    work, out = argv
    path = os.path.join(work, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    verdict = report.get("verdict")
    if verdict != "INCONCLUSIVE":
        fail(f"verdict {verdict}, not INCONCLUSIVE")
    codes = sorted({r.get("code") for r in report.get("reasons", [])})
    if codes != ["budget-exhausted"]:
        fail(f"reasons {codes}, not the budget alone")
    diagnosis = report.get("diagnosis")
    if not isinstance(diagnosis, dict):
        fail("the report has no diagnosis")
    for key in ("failing", "suspects", "unmatched"):
        if key not in diagnosis:
            fail(f"the diagnosis has no {key} list")
        if diagnosis[key]:
            fail(f"{len(diagnosis[key])} {key} points")
    if diagnosis.get("failing_found") != 0:
        fail(f"failing_found is {diagnosis.get('failing_found')}")
    comparison = report.get("comparison", {})
    if comparison.get("differences_found", 0) != 0:
        fail(f"{comparison.get('differences_found')} differences found")
    undecided = diagnosis.get("undecided")
    if not isinstance(undecided, int) or undecided <= 0:
        fail(f"undecided count {undecided!r}")

    # The diagnosis lists the open points with their cones, and the reason
    # names them too; each list may be cut short, so both are read.
    names = set()
    for item in diagnosis.get("open", []):
        point = item.get("point", "")
        if not point.endswith(":data"):
            fail(f"open point {point!r} is not a register's data input")
        names.add(point[:-len(":data")])
    for reason in report.get("reasons", []):
        detail = reason.get("detail", "")
        head = f"{undecided} compare points are not decided: "
        if not detail.startswith(head):
            fail(f"reason detail {detail[:80]!r} does not give the count {undecided}")
        for entry in detail[len(head):].split(", "):
            entry = entry.strip()
            m = re.fullmatch(r"(\S+)@1", entry)
            if m:
                names.add(m.group(1))
    if len(names) != undecided:
        fail(f"the report names {len(names)} of its {undecided} undecided points")
    with open(out, "w") as f:
        f.write("".join(f"{name}\n" for name in sorted(names)))
    print(f"equiv_open: {undecided} undecided points written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

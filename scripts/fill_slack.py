#!/usr/bin/env python3
"""Setup and hold with the fill's capacitance, beside sign-off's own.

usage: fill_slack.py FILL_REPORT [SIGNOFF_REPORT]

FILL_REPORT is the report.json of sign-off's slack check on the layout whose
fill is drawn as a grounded net (make fill-timing-REVISION); SIGNOFF_REPORT,
if given and present, that of the revision's sign-off run. Prints setup and
hold of both modes at every corner, and fails unless the slack check ran on
a fill_timing DEF, passed, and every figure is there and at least zero.
"""

import json
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"fill_slack: cannot read {path}: {error}")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    report = load(sys.argv[1])
    faults = []
    if not any(path.endswith("/fill_timing.def") for path in report.get("inputs", {})):
        faults.append("the run read no fill_timing.def")
    slack = report.get("checks", {}).get("slack")
    if not isinstance(slack, dict):
        faults.append("the report holds no slack check")
    elif slack.get("status") != "pass":
        faults.append(f"the slack check's status is {slack.get('status')}")
    reference = None
    if len(sys.argv) == 3 and Path(sys.argv[2]).is_file():
        reference = load(sys.argv[2]).get("figures", {})

    figures = report.get("figures", {})
    print(f"# {'mode':<6} {'corner':<16} {'setup with fill':>16} {'sign-off':>9} {'hold with fill':>15} {'sign-off':>9}")
    for mode in MODES:
        for corner in CORNERS:
            row = [f"  {mode:<6} {corner:<16}"]
            for kind, width in (("setup", 16), ("hold", 15)):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                value = figures.get(key)
                if not isinstance(value, (int, float)):
                    faults.append(f"no figure {key}")
                    row.append(f"{'missing':>{width}}")
                else:
                    if value < 0:
                        faults.append(f"{key} is {value:+.3f} ns")
                    row.append(f"{value:>+{width}.3f}")
                before = reference.get(key) if reference else None
                row.append(f"{before:>+9.3f}" if isinstance(before, (int, float)) else f"{'-':>9}")
            print(" ".join(row))
    if faults:
        for fault in faults:
            print(f"fill_slack: {fault}")
        sys.exit(1)
    print("fill_slack: every setup and hold slack with fill is at least zero")


if __name__ == "__main__":
    main()

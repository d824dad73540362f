#!/usr/bin/env python3
"""Writes the IR-drop report of the hand-off views from a sign-off run.

usage: views_ir.py REPORT_JSON DEF OUT

The figures are copied only if the run read this DEF, so that the views
never carry another layout's drop."""

import hashlib
import json
import sys

report_path, def_path, out_path = sys.argv[1:4]
report = json.load(open(report_path))
digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
if report.get("inputs", {}).get(def_path) != digest:
    sys.exit(f"views_ir: {report_path} was not run on this {def_path}")
check = report["checks"].get("ir")
if not check or check.get("status") != "pass":
    sys.exit(f"views_ir: the IR-drop check of {report_path} did not pass")

lines = [f"static IR drop of {report['name']}, from the sign-off run (verdict {report['verdict']})", ""]
lines += [f"{item['name']}: {item['text']}" for item in check["items"]]
lines += [""] + [f"note: {note}" for note in check.get("notes", [])]
power = report["figures"].get("power_mw")
if power is not None:
    lines.append(f"power on the workload: {power} mW")
with open(out_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"views_ir: wrote {out_path}")

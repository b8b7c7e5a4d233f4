import json
import sys

FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]

if len(sys.argv) != 2:
    sys.exit("usage: frozen_summary.py REPORT_JSON")
with open(sys.argv[1]) as handle:
    report = json.load(handle)

check = report.get("checks", {}).get("frozen")
if check is None:
    sys.exit("frozen summary: the report has no frozen check")
print(f"frozen: {check.get('status')} (verdict {report.get('verdict')})")

figures = dict(report.get("figures", {}))
figures.update(check.get("figures", {}))
missing = [name for name in FIGURES if name not in figures]
for name in FIGURES:
    if name in figures:
        value = figures[name]
        if isinstance(value, dict):
            value = value.get("value")
        print(f"frozen figure {name}: {value}")
for item in check.get("items", []):
    text = f": {item['text']}" if item.get("text") else ""
    print(f"frozen item {item.get('name')}: {item.get('status')}{text}")
for note in check.get("notes", []):
    print(f"frozen note: {note}")

if missing:
    sys.exit(f"frozen summary: figures missing from the report: {', '.join(missing)}")
if check.get("status") != "pass":
    sys.exit(f"frozen summary: the check ended {check.get('status')}")

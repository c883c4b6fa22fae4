#!/usr/bin/env python3
"""Lists each check's verdict of sign-off runs from their report.json files."""
import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="the build's sign-off folder")
parser.add_argument("--runs", nargs="+", required=True)
parser.add_argument("--figures-of", help="a run whose goal figures are listed")
parser.add_argument("--figures", nargs="*", default=[])
args = parser.parse_args()

for run in args.runs:
    report = json.loads((Path(args.folder) / run / "report.json").read_text())
    print(f"{run}: {report['verdict']}")
    checks = report["checks"]
    items = checks.items() if isinstance(checks, dict) else [(check.get("name"), check) for check in checks]
    for name, check in items:
        status = check.get("status", check.get("verdict", "?")) if isinstance(check, dict) else check
        print(f"  {str(status):5} {name}")
    print()

if args.figures_of:
    figures = json.loads((Path(args.folder) / args.figures_of / "report.json").read_text())["figures"]
    print(f"{args.figures_of} figures:")
    for name in args.figures:
        print(f"  {name} {figures.get(name)}")

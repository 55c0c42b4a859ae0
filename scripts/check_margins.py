"""Sign-off's worst slack against the timing margins of flow/margins.tcl.

Usage: check_margins.py REPORT_JSON

REPORT_JSON is the report.json of a whole sign-off run. Setup at SS and hold at FF in each mode must keep the margins,
and hold at SS and TT must be met. Every figure is printed. The script exits with status 1 if a margin or a hold figure
is missed, or if the report or a figure is missing.
"""
import json
import os
import re
import sys

MODES = ("func", "shift")


def margins():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "margins.tcl")
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(setup_margin|hold_margin)\s+([0-9.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    if set(values) != {"setup_margin", "hold_margin"}:
        raise SystemExit(f"check_margins: {path} does not set both margins")
    return values


def main(report_path):
    limits = margins()
    try:
        figures = json.load(open(report_path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"check_margins: no figures in {report_path} ({error})")
    rules = []
    for mode in MODES:
        rules.append((f"setup_slack_{mode}_SS_ns", limits["setup_margin"]))
        rules.append((f"hold_slack_{mode}_FF_ns", limits["hold_margin"]))
        rules.append((f"hold_slack_{mode}_SS_ns", 0.0))
        rules.append((f"hold_slack_{mode}_TT_ns", 0.0))
    failed = 0
    for name, limit in rules:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            print(f"FAIL {name}: missing")
            failed += 1
            continue
        slack = value * 1000.0
        verdict = "pass" if slack >= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {name}: {slack:+.1f} ps (at least {limit:.1f})")
    print(f"margins: {'FAILED' if failed else 'PASSED'}, {failed} of {len(rules)} figures short")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_margins.py REPORT_JSON")
    sys.exit(main(sys.argv[1]))

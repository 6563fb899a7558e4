#!/usr/bin/env python3
"""Hold a routed level's figures to zero router violations and slew misses, and no negative slack."""

import argparse
import pathlib
import sys

# Figures that must be exactly zero, and the pending key that may excuse them.
# The slew counts are the flow timer's, on extracted wires at both corners,
# against the long-life limits. They hold clock pins to the 0.35 ns clock
# limit, which sign-off's timer does not apply.
ZERO_FIGURES = {
    "router_violations": "drc",
    "wiring_faults": "drc",
    "antenna_violations": "drc",
    "scan_chain_faults": "scan",
    "max_slew_violations": "slew",
    "max_slew_violations_test_nets_free": "slew",
}

# Slack figures that must not be negative
SLACK_FIGURES = {
    "setup_wns_slow": "slack",
    "setup_wns_fast": "slack",
    "hold_wns_slow": "slack",
    "hold_wns_fast": "slack",
}


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            sys.exit(f"route_gate: {path}:{number}: cannot read '{line}'")
        name, value = fields
        if name == "stage":
            figures[name] = value
            continue
        try:
            figures[name] = float(value)
        except ValueError:
            sys.exit(f"route_gate: {path}:{number}: '{value}' is not a number")
    return figures


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--figures", help="figures report (default build/LEVEL/reports/final_figures.rpt)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures_path = pathlib.Path(args.figures or f"build/{args.level}/reports/final_figures.rpt")
    if not figures_path.exists():
        sys.exit(f"route_gate: {figures_path} is missing")
    figures = read_figures(figures_path)
    pending = read_pending(pathlib.Path(args.pending))

    needed = list(ZERO_FIGURES) + list(SLACK_FIGURES)
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit(f"route_gate: {figures_path} lacks {', '.join(missing)}")

    failures = 0
    for name, group in list(ZERO_FIGURES.items()) + list(SLACK_FIGURES.items()):
        value = figures[name]
        unit = " ns" if name in SLACK_FIGURES else ""
        bad = value < 0 if name in SLACK_FIGURES else value != 0
        key = f"route-{args.level}-{group}"
        if not bad:
            print(f"pass    {name} = {value:g}{unit}")
            continue
        excused = key in pending
        print(f"{'listed' if excused else 'FAIL'}  {name} = {value:g}{unit} ({key})")
        failures += not excused

    verdict = "fails" if failures else "passes"
    print(f"route gate {args.level} {verdict}: {failures} unlisted")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

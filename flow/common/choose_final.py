#!/usr/bin/env python3
"""Take the ECO's layout as a level's final one unless it is worse.

The incremental route of an ECO can detour a net that the repairs had judged,
and once left a path at the top 3 ns short; the ECO now keeps the wires of
every net with little setup slack. The ECO's and the routed layout's figures,
both on extracted wires, are compared: router violations and wiring faults,
then the sum of the worst setup miss at the slow corner and the worst hold
miss at the fast corner, then the slew misses. A kept net's slack still moves
by up to 0.013 ns as the ECO routes its neighbours anew, so misses that differ
by less than the tolerance count as equal. The chosen layout's files are
copied over the level's final views.
"""

import argparse
import pathlib
import shutil
import sys

TOLERANCE_NS = 0.02

FILES = ["final.odb", "final.def", "final.v", "final_pg.v", "final.sdc",
         "final.spef", "final_slow.spef", "final_typ.spef", "final_fast.spef"]


def figures(folder):
    path = folder / "reports" / "final_figures.rpt"
    values = {}
    try:
        text = path.read_text()
    except OSError as error:
        sys.exit(f"choose_final: cannot read {path}: {error}")
    for line in text.splitlines():
        parts = line.split()
        if len(parts) == 2:
            try:
                values[parts[0]] = float(parts[1])
            except ValueError:
                pass
    needed = ["setup_wns_slow", "hold_wns_fast", "max_slew_violations", "router_violations", "wiring_faults"]
    missing = [name for name in needed if name not in values]
    if missing:
        sys.exit(f"choose_final: {path} lacks {', '.join(missing)}")
    return values


def misses(values):
    return min(values["setup_wns_slow"], 0.0) + min(values["hold_wns_fast"], 0.0)


def eco_is_worse(eco, routed):
    clean = [values["router_violations"] + values["wiring_faults"] == 0 for values in (eco, routed)]
    if clean[0] != clean[1]:
        return clean[1]
    if abs(misses(eco) - misses(routed)) >= TOLERANCE_NS:
        return misses(eco) < misses(routed)
    return eco["max_slew_violations"] > routed["max_slew_violations"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", type=pathlib.Path)
    parser.add_argument("eco", type=pathlib.Path)
    parser.add_argument("final", type=pathlib.Path)
    args = parser.parse_args()

    routed = figures(args.routed)
    eco = figures(args.eco)
    chosen = args.routed if eco_is_worse(eco, routed) else args.eco
    for name in FILES:
        source = chosen / name
        if not source.exists():
            sys.exit(f"choose_final: {source} is missing")
        shutil.copyfile(source, args.final / name)
    reports = args.final / "reports"
    reports.mkdir(exist_ok=True)
    for source in (chosen / "reports").glob("final*"):
        shutil.copyfile(source, reports / source.name)
    for label, values in (("routed", routed), ("eco", eco)):
        print(f"choose_final: {label} setup {values['setup_wns_slow']:.2f} hold {values['hold_wns_fast']:.2f} "
              f"slew {int(values['max_slew_violations'])} router {int(values['router_violations'])}")
    print(f"choose_final: {chosen.name} taken as final")


if __name__ == "__main__":
    main()

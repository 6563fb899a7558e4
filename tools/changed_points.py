#!/usr/bin/env python3
"""Register inputs and outputs that differ between two synthesized netlists of one top, with eqcheck."""

import argparse
import json
import os
import pathlib
import shlex
import shutil
import subprocess
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def point(name):
    """A compare point as {name, kind}: a register or cell and what of it, or an output port"""
    if ":" in name:
        owner, kind = name.rsplit(":", 1)
        return {"name": owner, "kind": kind}
    return {"name": name, "kind": "output"}


def leaves(witness):
    """A witness's inputs: ports by name, registers by name with the value of their output"""
    ports = {}
    registers = {}
    for name, value in witness.items():
        if name.endswith(":q"):
            registers[name[:-2]] = value
        elif ":" not in name and "." not in name:
            ports[name] = value
    return {"ports": ports, "registers": registers}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eqcheck", default="eqcheck", help="command line of the checker")
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget-s", type=int, default=900)
    parser.add_argument("--work", required=True, help="folder of the job; resolved, inputs go one level below")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # eqcheck refuses a path through a link and inputs in its own folder.
    work = pathlib.Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    (work / "inputs").mkdir(parents=True)
    shutil.copy(args.golden, work / "inputs" / "golden.v")
    shutil.copy(args.candidate, work / "inputs" / "candidate.v")
    libs = [os.path.realpath(lib) for lib in args.lib]
    job = [
        "input_paths: ['inputs/golden.v', 'inputs/candidate.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "registers: paired",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        "max_reported_differences: 100000",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget_s}",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    with open(work / "run.log", "w") as log:
        status = subprocess.run(shlex.split(args.eqcheck) + ["--config", "job.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT).returncode

    # Exit 0 is no difference and 1 a list of them; anything else is no answer.
    if status not in (0, 1):
        sys.exit(f"changed_points: eqcheck ended with {status}, see {work / 'run.log'}")
    report = json.loads((work / "report.json").read_text())
    comparison = report.get("comparison", {})
    if comparison.get("differences_truncated"):
        sys.exit("changed_points: the list of differences was cut short")
    undecided = report.get("diagnosis", {}).get("undecided", 0)
    if undecided:
        sys.exit(f"changed_points: {undecided} points left undecided")
    points = []
    vectors = []
    for difference in comparison.get("differences", []):
        if difference["golden"] != difference["candidate"]:
            sys.exit(f"changed_points: {difference['golden']} is paired with {difference['candidate']}")
        points.append(point(difference["golden"]))
        vectors.append(leaves(difference.get("witness", {})))
    if status == 1 and not points:
        sys.exit("changed_points: the netlists differ but no point is named")
    result = {"golden": args.golden, "candidate": args.candidate, "points": points, "vectors": vectors}
    pathlib.Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"changed_points: {len(points)} points differ")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^register\s+x\s+y\s+loads\s+loads x\s+setup SS\s+setup FF\s+hold SS\s+hold FF$")
REGISTER = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
LOAD = re.compile(r"^    \S+/\w+( \(inverted\))?$")
SUMMARY = re.compile(r"^clones (\d+), worst setup slack (\S+) ps, worst hold slack (\S+) ps$")
SLACKS = ("setup SS", "setup FF", "hold SS", "hold FF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, nargs="?", default=Path("build/flow/clones.rpt"))
    parser.add_argument("--span", type=float, required=True, help="CLONE_SPAN of the flow, in um")
    parser.add_argument("--slack", type=float, required=True, help="CLONE_SLACK of the flow, in ps")
    arguments = parser.parse_args()

    if not arguments.report.is_file():
        print(f"FAIL: missing {arguments.report}")
        return 1
    lines = arguments.report.read_text().splitlines()
    problems = []
    if not lines or not HEADER.match(lines[0]):
        problems.append("no header line")
    registers = {}
    summary = None
    current = None
    for number, line in enumerate(lines[1:], start=2):
        if match := REGISTER.match(line):
            name, _, _, loads, reach, *slacks = match.groups()
            current = registers[name] = {"loads": int(loads), "listed": 0}
            ends = reach.split("-")
            try:
                span = float(ends[1]) - float(ends[0])
                setup = float(slacks[0])
            except (IndexError, ValueError):
                problems.append(f"{name}: loads x {reach!r} or setup SS {slacks[0]!r} not understood")
            else:
                # a bit that the flow should have cloned and did not
                if span > arguments.span and setup < arguments.slack:
                    problems.append(f"{name}: loads over {span:.1f} um at {setup} ps of setup slack, not cloned")
            for kind, value in zip(SLACKS, slacks):
                try:
                    slack = float(value)
                except ValueError:
                    problems.append(f"{name}: no {kind} slack ({value})")
                    continue
                if slack < 0:
                    problems.append(f"{name}: {kind} slack {slack} ps")
        elif LOAD.match(line) and current is not None:
            current["listed"] += 1
        elif match := SUMMARY.match(line):
            summary = int(match.group(1))
        else:
            problems.append(f"line {number} not understood: {line!r}")

    if summary is None:
        problems.append("no summary line")
    if not registers:
        problems.append("no register listed")
    for name, entry in registers.items():
        if entry["loads"] == 0 or entry["listed"] != entry["loads"]:
            problems.append(f"{name}: {entry['loads']} loads counted, {entry['listed']} listed")

    for problem in problems:
        print(f"  {problem}")
    print(f"check_clones: {len(registers)} registers, {summary} clones, {'FAIL' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Binner view checks on bad inputs."""
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--cases", required=True, help="tests/cases/views")
args = parser.parse_args()

compare = os.path.join(args.cases, "compare")
check = os.path.join(args.cases, "check")


def compare_case(revb):
    return [sys.executable, os.path.join(HERE, "compare_revisions.py"), "--base-lef", os.path.join(compare, "base.lef"),
            "--revb-lef", os.path.join(compare, revb), "--base-area", os.path.join(compare, "cell_area.txt")]


def check_case(lef):
    return [sys.executable, os.path.join(HERE, "check_views.py"), "--lef", os.path.join(check, lef),
            "--liberty", os.path.join(check, "binner_slow.lib"), "--netlist", os.path.join(check, "binner.v"),
            "--power-netlist", os.path.join(check, "binner_power.v"), "--die", os.path.join(check, "die.def")]


# Each case: name, command, and the failures it must give (none for a good input)
CASES = [
    ("compare: good revision B", compare_case("revb.lef"), []),
    ("compare: one west pin moved", compare_case("revb_west_moved.lef"), ["west: all"]),
    ("compare: two north pins swapped", compare_case("revb_north_swapped.lef"),
     ["north: pins keep their order", "north: pins keep their layers"]),
    ("compare: revision B one row taller than 55% allows", compare_case("revb_412_rows.lef"), ["starting utilization"]),
    ("check: good views", check_case("binner.lef"), []),
    ("check: one pin turned in the abstract", check_case("binner_turned.lef"), ["with another direction"]),
    ("check: abstract smaller than the die", check_case("binner_outline.lef"), ["matches the die"]),
]

missed = []
for name, command, expected in CASES:
    result = subprocess.run(command, capture_output=True, text=True)
    failures = [line.split("FAIL", 1)[1].strip() for line in result.stdout.splitlines() if line.lstrip().startswith("FAIL")]
    unexpected = [line for line in failures if not any(text in line for text in expected)]
    absent = [text for text in expected if not any(text in line for line in failures)]
    status_right = (result.returncode == 1) if expected else (result.returncode == 0)
    passed = status_right and not unexpected and not absent
    print(f"{'ok  ' if passed else 'MISS'}  {name}: exit {result.returncode}, {len(failures)} failures")
    for line in failures:
        print(f"        FAIL {line}")
    if not passed:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        missed.append(name)

if missed:
    print(f"selftest: {len(missed)} of {len(CASES)} cases missed: {', '.join(missed)}")
    sys.exit(1)
print(f"selftest: all {len(CASES)} cases gave the expected verdict")

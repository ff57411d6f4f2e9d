#!/usr/bin/env python3
"""Binner outline from the scan netlist's cell area."""
import argparse
import math
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN = 10.0
ASPECT = 1.5
REVB_UTILIZATION = 0.55

# The core starts on the first site and row at least 10 um inside the die
CORE_LEFT = math.ceil(MARGIN / SITE_WIDTH - 1e-9) * SITE_WIDTH
CORE_BOTTOM = math.ceil(MARGIN / ROW_HEIGHT - 1e-9) * ROW_HEIGHT

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("area_file", help="cell area of the scan netlist in um2, macros included")
parser.add_argument("revision", choices=["base", "revb"])
parser.add_argument("output", help="make include to write")
args = parser.parse_args()

try:
    with open(args.area_file) as handle:
        area = float(handle.read().split()[0])
except (OSError, ValueError, IndexError) as error:
    sys.exit(f"outline: cannot read the cell area from {args.area_file}: {error}")

# Base die: frozen at RTL freeze (commit 55fb63a), where 462 whole rows gave
# that scan netlist 49% with the die 1.5 times as wide as tall. Later RTL
# keeps this outline and reports its own starting utilization.
FROZEN_ROWS = 462
rows = FROZEN_ROWS
die_width = ASPECT * (CORE_BOTTOM + rows * ROW_HEIGHT + MARGIN)
core_right = CORE_LEFT + math.floor((die_width - MARGIN - CORE_LEFT) / SITE_WIDTH + 1e-9) * SITE_WIDTH


def row_utilization(count):
    return area / ((core_right - CORE_LEFT) * count * ROW_HEIGHT)


# Revision B: the same width, and the whole number of rows whose starting
# utilization lies nearest 55%
if args.revision == "revb":
    rows = min(range(1, FROZEN_ROWS + 1), key=lambda count: abs(row_utilization(count) - REVB_UTILIZATION))

die_height = CORE_BOTTOM + rows * ROW_HEIGHT + MARGIN
core_top = die_height - MARGIN
utilization = area / ((core_right - CORE_LEFT) * (core_top - CORE_BOTTOM))
print(f"outline {args.revision}: cell area {area:.0f} um2, die {die_width:.2f} x {die_height:.2f} um, "
      f"{rows} rows, core {core_right - CORE_LEFT:.2f} x {core_top - CORE_BOTTOM:.2f} um, "
      f"utilization {100 * utilization:.2f}%")

with open(args.output, "w") as handle:
    handle.write(f"# Written by flow/outline.py from {args.area_file}\n")
    handle.write(f"# cell area {area:.3f} um2, utilization {100 * utilization:.3f}%\n")
    handle.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
    handle.write(f"export CORE_AREA = {CORE_LEFT:.3f} {CORE_BOTTOM:.3f} {core_right:.3f} {core_top:.3f}\n")
    handle.write(f"export BINNER_CELL_AREA = {area:.3f}\n")

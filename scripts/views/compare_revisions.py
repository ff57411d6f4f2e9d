#!/usr/bin/env python3
"""Binner outline revisions compared."""
import argparse
import math
import sys

from abstract import SIDES, LefError, read_lef, signal_pins_by_side

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN = 10.0
BASE_TARGET = 49.0
BASE_TOLERANCE = 0.5
REVB_TARGET = 55.0
TOLERANCE = 1e-3

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--base-lef", required=True)
parser.add_argument("--revb-lef", required=True)
parser.add_argument("--base-area", required=True, help="cell area of the netlist that the base places, in um2")
parser.add_argument("--revb-area", help="the same for revision B (default: the base's)")
args = parser.parse_args()

failures = []


def check(condition, message):
    print(("  ok    " if condition else "  FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_area(path):
    try:
        with open(path) as handle:
            return float(handle.read().split()[0])
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"compare_revisions: cannot read the cell area from {path}: {error}")


def core_of(width, height):
    """Core box and row count that flow/outline.py derives from a die."""
    left = math.ceil(MARGIN / SITE_WIDTH - 1e-9) * SITE_WIDTH
    bottom = math.ceil(MARGIN / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
    right = left + math.floor((width - MARGIN - left) / SITE_WIDTH + 1e-9) * SITE_WIDTH
    top = height - MARGIN
    rows = (top - bottom) / ROW_HEIGHT
    return (left, bottom, right, top), rows


def utilization(area, core_width, rows):
    return 100.0 * area / (core_width * rows * ROW_HEIGHT)


def shape_text(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"


# Read both abstracts
try:
    base = read_lef(args.base_lef)
    revb = read_lef(args.revb_lef)
except LefError as error:
    sys.exit(f"compare_revisions: {error}")
base_area = read_area(args.base_area)
revb_area = read_area(args.revb_area or args.base_area)
print(f"compare_revisions: base {args.base_lef}")
print(f"compare_revisions: revb {args.revb_lef}")

# Outlines
outlines = {}
for name, macro, area in (("base", base, base_area), ("revb", revb, revb_area)):
    core, rows = core_of(macro["width"], macro["height"])
    core_width = core[2] - core[0]
    outlines[name] = {"macro": macro, "area": area, "core": core, "rows": rows, "core_width": core_width,
                      "utilization": utilization(area, core_width, round(rows))}
print()
print(f"  {'revision':9s} {'die (um)':>20s} {'core (um)':>20s} {'rows':>5s} {'cell area (um2)':>16s} {'utilization':>12s}")
for name, outline in outlines.items():
    macro, core = outline["macro"], outline["core"]
    print(f"  {name:9s} {macro['width']:9.2f} x {macro['height']:8.2f} {core[2] - core[0]:9.2f} x {core[3] - core[1]:8.2f} "
          f"{outline['rows']:5.0f} {outline['area']:16.0f} {outline['utilization']:11.2f}%")
print()

print("Outline")
for name, outline in outlines.items():
    check(abs(outline["rows"] - round(outline["rows"])) < TOLERANCE,
          f"{name} core holds whole rows ({outline['rows']:.3f} rows of {ROW_HEIGHT} um)")
check(abs(base["width"] - revb["width"]) < TOLERANCE,
      f"die width is the same ({base['width']:.2f} and {revb['width']:.2f} um)")
check(revb["height"] < base["height"] - TOLERANCE,
      f"only the north edge moves: height {base['height']:.2f} to {revb['height']:.2f} um, "
      f"the strip is {base['height'] - revb['height']:.2f} um deep")
base_utilization = outlines["base"]["utilization"]
check(abs(base_utilization - BASE_TARGET) <= BASE_TOLERANCE,
      f"base starting utilization {base_utilization:.2f}% is within {BASE_TOLERANCE} of {BASE_TARGET}%")
revb_rows = round(outlines["revb"]["rows"])
core_width = outlines["revb"]["core_width"]
candidates = range(1, round(outlines["base"]["rows"]) + 1)
best_rows = min(candidates, key=lambda rows: (abs(utilization(revb_area, core_width, rows) - REVB_TARGET), -rows))
best = utilization(revb_area, core_width, best_rows)
revb_utilization = outlines["revb"]["utilization"]
check(revb_rows == best_rows,
      f"revision B starting utilization {revb_utilization:.2f}% ({revb_rows} rows) is the nearest to "
      f"{REVB_TARGET}% on the row grid ({best:.2f}% at {best_rows} rows)")

# Pins
base_sides, base_inside = signal_pins_by_side(base)
revb_sides, revb_inside = signal_pins_by_side(revb)
print("Pins")
check(not base_inside and not revb_inside,
      f"every signal pin is one shape on a die edge ({len(base_inside)} in base, {len(revb_inside)} in revb are not)")
base_names = {name for pins in base_sides.values() for name, _, _ in pins}
revb_names = {name for pins in revb_sides.values() for name, _, _ in pins}
check(base_names == revb_names,
      f"the same {len(base_names)} signal pins ({len(base_names - revb_names)} only in base, "
      f"{len(revb_names - base_names)} only in revb)")
base_side_of = {name: side for side, pins in base_sides.items() for name, _, _ in pins}
revb_side_of = {name: side for side, pins in revb_sides.items() for name, _, _ in pins}

print()
print(f"  {'side':6s} {'base':>5s} {'revb':>5s} {'same place':>11s} {'same layer':>11s} {'moved':>6s}  layers")
differences = []
moved_by_side = {}
for side in SIDES:
    base_pins = {name: (pin, shape) for name, pin, shape in base_sides[side]}
    revb_pins = {name: (pin, shape) for name, pin, shape in revb_sides[side]}
    same_place = same_layer = 0
    moved = []
    for name, (pin, shape) in base_pins.items():
        if name not in revb_pins:
            moved.append(name)
            differences.append(f"{name}: {side} in base, {revb_side_of.get(name, 'missing')} in revb")
            continue
        other = revb_pins[name][1]
        layer_same = other[0] == shape[0]
        same_layer += layer_same
        if side == "north":
            place_same = abs(other[1] - shape[1]) < TOLERANCE and abs(other[3] - shape[3]) < TOLERANCE
        else:
            place_same = all(abs(a - b) < TOLERANCE for a, b in zip(other[1:], shape[1:]))
        same_place += place_same
        if not (layer_same and place_same):
            moved.append(name)
            differences.append(f"{name}: {shape_text(shape)} in base, {shape_text(other)} in revb")
    moved_by_side[side] = moved
    layers = ", ".join(sorted({shape[0] for _, _, shape in base_sides[side]}))
    print(f"  {side:6s} {len(base_pins):5d} {len(revb_pins):5d} {same_place:11d} {same_layer:11d} {len(moved):6d}  {layers}")
print()
for line in differences[:20]:
    print(f"    {line}")
if len(differences) > 20:
    print(f"    ... {len(differences) - 20} more")

for side in ("west", "east", "south"):
    count = len(base_sides[side])
    check(not moved_by_side[side] and len(revb_sides[side]) == count,
          f"{side}: all {count} pins keep position, size and layer ({len(moved_by_side[side])} differ, "
          f"{len(revb_sides[side])} in revb)")
check(all(revb["pins"][name]["direction"] == base["pins"][name]["direction"] for name in base_names & revb_names),
      "every pin keeps its direction")

base_north = [(name, shape) for name, _, shape in base_sides["north"]]
revb_north = [(name, shape) for name, _, shape in revb_sides["north"]]
check([name for name, _ in base_north] == [name for name, _ in revb_north],
      "north: pins keep their order west to east (" + " ".join(name for name, _ in revb_north) + ")")
revb_layers = {name: shape[0] for name, shape in revb_north}
check(all(revb_layers.get(name) == shape[0] for name, shape in base_north),
      "north: pins keep their layers (" + " ".join(f"{name}:{shape[0]}" for name, shape in revb_north) + ")")
check(bool(revb_north) and all(abs(shape[4] - revb["height"]) < TOLERANCE for _, shape in revb_north),
      f"north: every pin lies on the new north edge at y = {revb['height']:.2f} um")
kept_x = sum(1 for (_, a), (_, b) in zip(base_north, revb_north) if abs(a[1] - b[1]) < TOLERANCE)
print(f"  note  north: {kept_x} of {len(base_north)} pins keep their x position")

if failures:
    print(f"compare_revisions: {len(failures)} failures")
    sys.exit(1)
print("compare_revisions: all checks passed")

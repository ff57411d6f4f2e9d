#!/usr/bin/env python3
"""Binner abstract for the hand-off."""
import argparse
import os
import sys

from abstract import SIDES, LefError, read_lef, signal_pins_by_side

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
TOLERANCE = 1e-3

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--raw", required=True, help="LEF from write_abstract_lef -bloat_occupied_layers")
parser.add_argument("--straps", required=True, help="supply straps on TopMetal1: net use x0 y0 x1 y1")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", required=True, help="abstract to write")
parser.add_argument("--pins", required=True, help="folder for the pin-order tables")
args = parser.parse_args()


def fail(message):
    sys.exit(f"abstract_lef: {message}")


def read_pitches(path):
    pitches = {}
    layer = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                    layer = words[1]
                elif len(words) >= 2 and words[0] == "PITCH" and layer:
                    pitches[layer] = float(words[1].rstrip(";"))
                elif words[:1] == ["END"] and words[1:2] == [layer]:
                    layer = None
    except (OSError, ValueError) as error:
        fail(f"cannot read the pitches from {path}: {error}")
    return pitches


def subtract(die, holes):
    """Rectangles that cover die and none of holes, in vertical slabs."""
    x0, y0, x1, y1 = die
    cuts = sorted({x0, x1} | {x for hole in holes for x in (hole[0], hole[2]) if x0 < x < x1})
    slabs = []
    for left, right in zip(cuts, cuts[1:]):
        covered = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and hole[2] > left)
        free = []
        bottom = y0
        for low, high in covered:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            free.append((bottom, y1))
        if slabs and slabs[-1][2] == free:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def clip(box, die):
    return (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# Read the raw abstract and the straps
try:
    macro = read_lef(args.raw)
except LefError as error:
    fail(str(error))
pitches = read_pitches(args.tech_lef)
die = (0.0, 0.0, macro["width"], macro["height"])
print(f"abstract_lef: {macro['name']} {number(macro['width'])} x {number(macro['height'])} um, "
      f"{len(macro['pins'])} pins, obstructions on {', '.join(macro['obstructions'])}")
straps = []
try:
    with open(args.straps) as handle:
        for line in handle:
            net, use, *box = line.split()
            straps.append((net, use, tuple(float(value) for value in box)))
except (OSError, ValueError) as error:
    fail(f"cannot read {args.straps}: {error}")
if not straps:
    fail(f"no supply straps on {SUPPLY_LAYER} in {args.straps}")

# Add any strap that the abstract leaves out of its supply pin
added = 0
for net, use, box in straps:
    pin = macro["pins"].setdefault(net, {"name": net, "direction": "INOUT", "use": use, "shapes": []})
    if pin["use"] != use:
        fail(f"supply pin {net} is USE {pin['use']}, its net is {use}")
    if not any(shape[0] == SUPPLY_LAYER and all(abs(a - b) <= TOLERANCE for a, b in zip(shape[1:], box))
               for shape in pin["shapes"]):
        pin["shapes"].append((SUPPLY_LAYER,) + box)
        added += 1
supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
for name, pin in supplies.items():
    layers = {shape[0] for shape in pin["shapes"]}
    if layers != {SUPPLY_LAYER}:
        fail(f"supply pin {name} is on {', '.join(sorted(layers)) or 'no layer'}, expected {SUPPLY_LAYER} alone")
counts = ", ".join(f"{name} {len(pin['shapes'])} straps" for name, pin in sorted(supplies.items()))
print(f"abstract_lef: supply pins {counts}, {added} straps added from the layout")

# Obstruct every routing layer of the block, open one pitch round each pin
extra = sorted(set(macro["obstructions"]) - set(OBSTRUCTED))
if extra:
    fail(f"obstructions on {', '.join(extra)}, which the block must leave to the chip")
obstructions = {}
for layer in OBSTRUCTED:
    if layer not in pitches:
        fail(f"no pitch for {layer} in {args.tech_lef}")
    margin = pitches[layer]
    holes = [clip((x0 - margin, y0 - margin, x1 + margin, y1 + margin), die)
             for pin in macro["pins"].values() for name, x0, y0, x1, y1 in pin["shapes"] if name == layer]
    obstructions[layer] = subtract(die, holes)
    print(f"  {layer:9s} {len(holes):4d} pin openings, {len(obstructions[layer]):4d} obstruction rectangles")

# Write the abstract
with open(args.raw) as handle:
    header = handle.read().split(f"MACRO {macro['name']}")[0]
out = [header.rstrip("\n"), "", f"MACRO {macro['name']}", f"  FOREIGN {macro['name']} 0 0 ;", "  CLASS BLOCK ;",
       f"  SIZE {number(macro['width'])} BY {number(macro['height'])} ;"]
for name, pin in macro["pins"].items():
    out += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
    out.append("    PORT")
    for layer in dict.fromkeys(shape[0] for shape in pin["shapes"]):
        out.append(f"      LAYER {layer} ;")
        out += [f"        RECT {' '.join(number(value) for value in shape[1:])} ;"
                for shape in pin["shapes"] if shape[0] == layer]
    out += ["    END", f"  END {name}"]
out.append("  OBS")
for layer, boxes in obstructions.items():
    out.append(f"    LAYER {layer} ;")
    out += [f"      RECT {' '.join(number(value) for value in box)} ;" for box in boxes]
out += ["  END", f"END {macro['name']}", "END LIBRARY", ""]
with open(args.lef, "w") as handle:
    handle.write("\n".join(out))
print(f"abstract_lef: wrote {args.lef}")

# Write the pin order of each side
sides, inside = signal_pins_by_side(macro)
if inside:
    fail(f"{len(inside)} signal pins on no die edge: {', '.join(sorted(inside)[:10])}")
os.makedirs(args.pins, exist_ok=True)
for side in SIDES:
    path = os.path.join(args.pins, f"pins_{side}.csv")
    with open(path, "w") as handle:
        handle.write("order,pin,direction,layer,x_um,y_um,width_um,depth_um\n")
        for order, (name, pin, (layer, x0, y0, x1, y1)) in enumerate(sides[side], 1):
            across, depth = (y1 - y0, x1 - x0) if side in ("west", "east") else (x1 - x0, y1 - y0)
            handle.write(f"{order},{name},{pin['direction']},{layer},{(x0 + x1) / 2:.3f},{(y0 + y1) / 2:.3f},"
                         f"{across:.3f},{depth:.3f}\n")
    print(f"  {side:5s} {len(sides[side]):3d} pins in {path}")

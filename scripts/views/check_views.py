#!/usr/bin/env python3
"""Binner hand-off views read back."""
import argparse
import re
import sys

from abstract import LefError, read_lef

TOLERANCE = 1e-3

parser = argparse.ArgumentParser(description=__doc__,
                                 epilog="Run it with 'openroad -python -exit' to read the die from a database.")
parser.add_argument("--lef", required=True)
parser.add_argument("--liberty", required=True, action="append")
parser.add_argument("--netlist", required=True, help="netlist without supply connections")
parser.add_argument("--power-netlist", required=True, help="netlist with supply connections")
parser.add_argument("--die", required=True, help="database (.odb) or DEF that holds the die")
parser.add_argument("--tech-lef", help="technology LEF, to read the abstract into OpenROAD as well")
parser.add_argument("--top", default="binner")
args = parser.parse_args()

failures = []


def check(condition, message):
    print(("  ok    " if condition else "  FAIL  ") + message)
    if not condition:
        failures.append(message)


def fail(message):
    sys.exit(f"check_views: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_die(path):
    if path.endswith(".odb"):
        try:
            import odb
        except ImportError:
            fail("reading a database needs 'openroad -python'")
        db = odb.dbDatabase.create()
        if odb.read_db(db, path) is None or db.getChip() is None:
            fail(f"cannot read {path}")
        block = db.getChip().getBlock()
        box, scale = block.getDieArea(), block.getDbUnitsPerMicron()
        return tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not area:
        fail(f"no UNITS or rectangular DIEAREA in {path}")
    return tuple(int(value) / int(units.group(1)) for value in area.groups())


def read_liberty(path, top):
    """{pin: direction} of the cell named top, and its supply pins {name: pg_type}."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\}|\b(direction|pg_type)\s*:\s*"?(\w+)"?\s*;')
    stack = []
    pins = {}
    buses = {}
    supplies = {}
    for match in token.finditer(text):
        if match.group(0) == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group(1):
            stack.append((match.group(1), match.group(2)))
        elif stack and any(group == ("cell", top) for group in stack):
            kind, name = stack[-1]
            attribute, value = match.group(3), match.group(4).lower()
            if kind == "pin" and attribute == "direction":
                pins[name] = value
            elif kind == "bus" and attribute == "direction":
                buses[name] = value
            elif kind == "pg_pin" and attribute == "pg_type":
                supplies[name] = value
    if stack:
        fail(f"{path}: unbalanced braces")
    if not pins:
        fail(f"{path}: no cell {top} with pins")
    for bus, direction in buses.items():
        members = [name for name in pins if name.startswith(bus + "[")]
        if not members:
            fail(f"{path}: bus {bus} lists no pins")
        if any(pins[name] != direction for name in members):
            check(False, f"{path}: bus {bus} is {direction}, some of its pins are not")
    return pins, supplies


def read_netlist(path, top):
    """{port: direction} of module top."""
    text = read_text(path)
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        fail(f"{path}: no module {top}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                             module.group(1), re.M):
        direction, ranged, high, low = match.group(1), match.group(2), match.group(3), match.group(4)
        for name in (part.strip() for part in match.group(5).split(",")):
            name = name.lstrip("\\").strip()
            if not ranged:
                ports[name] = direction
                continue
            high, low = int(high), int(low)
            for index in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{index}]"] = direction
    if not ports:
        fail(f"{path}: module {top} has no ports")
    return ports


def compare(name, expected, actual):
    missing = sorted(set(expected) - set(actual))
    extra = sorted(set(actual) - set(expected))
    turned = sorted(pin for pin in set(expected) & set(actual) if expected[pin] != actual[pin])
    for pin in turned[:10]:
        print(f"    {pin}: {expected[pin]} in the abstract, {actual[pin]} in {name}")
    for pin in missing[:10]:
        print(f"    {pin}: missing from {name}")
    for pin in extra[:10]:
        print(f"    {pin}: only in {name}")
    check(not missing and not extra and not turned,
          f"{name}: {len(actual)} pins, {len(missing)} missing, {len(extra)} extra, {len(turned)} with another direction")


# Read the views
try:
    import openroad
    reader = openroad.Tech()
except ImportError:
    reader = None
try:
    macro = read_lef(args.lef)
except LefError as error:
    fail(str(error))
die = read_die(args.die)
print(f"check_views: {args.lef}, die from {args.die}")

print("Outline")
check(macro["name"] == args.top, f"abstract macro is {macro['name']}")
check(abs(die[0]) < TOLERANCE and abs(die[1]) < TOLERANCE, f"die starts at ({die[0]:.3f}, {die[1]:.3f})")
check(abs(macro["width"] - (die[2] - die[0])) < TOLERANCE and abs(macro["height"] - (die[3] - die[1])) < TOLERANCE,
      f"abstract {macro['width']:.3f} x {macro['height']:.3f} um matches the die "
      f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

if reader is not None and args.tech_lef:
    try:
        reader.readLef(args.tech_lef)
        reader.readLef(args.lef)
        master = reader.getDB().findMaster(args.top)
        check(master is not None and len(master.getMTerms()) == len(macro["pins"]),
              f"abstract reads into OpenROAD with {len(master.getMTerms()) if master else 0} pins")
    except Exception as error:
        check(False, f"abstract reads into OpenROAD ({error})")

print("Pins")
signals = {name: pin["direction"].lower() for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
supplies = {name: pin["direction"].lower() for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
check(all(direction in ("input", "output", "inout") for direction in signals.values()),
      f"abstract: {len(signals)} signal pins with a direction, supply pins {', '.join(sorted(supplies)) or 'none'}")
check(len(supplies) >= 2, "abstract has its power and ground pins")
kinds = {name: "primary_power" if macro["pins"][name]["use"] == "POWER" else "primary_ground" for name in supplies}
for path in args.liberty:
    pins, pg_pins = read_liberty(path, args.top)
    compare(path, signals, pins)
    check(pg_pins == kinds, f"{path}: supply pins {', '.join(f'{name} {kind}' for name, kind in sorted(pg_pins.items())) or 'none'}")
    if reader is not None:
        try:
            reader.readLiberty(path)
            check(True, f"{path} reads into OpenSTA")
        except Exception as error:
            check(False, f"{path} reads into OpenSTA ({error})")
compare(args.netlist, signals, read_netlist(args.netlist, args.top))
compare(args.power_netlist, {**signals, **supplies}, read_netlist(args.power_netlist, args.top))

if failures:
    print(f"check_views: {len(failures)} failures")
    sys.exit(1)
print("check_views: all checks passed")

#!/usr/bin/env python3
"""Binner port constraints for the hand-off."""
import argparse
import re
import sys

REFERENCE = re.compile(r"\s+-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")
DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(-?[0-9.]+)\s")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--sdc", required=True, help="write_sdc output of the mode at one corner")
parser.add_argument("--arrival", required=True, help="clock arrival at each reference pin: 'pin late early' in ns")
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--source", required=True, help="constraint file and database named in the header")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"port_sdc: {message}")


arrivals = {}
try:
    with open(args.arrival) as handle:
        for line in handle:
            name, late, early = line.split()
            arrivals[name] = {"-max": float(late), "-min": float(early)}
    with open(args.sdc) as handle:
        lines = handle.read().splitlines()
except (OSError, ValueError) as error:
    fail(f"cannot read the inputs: {error}")

# Move each budget from its reference register to the clock port: an input
# launches that much later, an output is required that much later. -max
# delays count from the register's late clock arrival, -min from its early one.
out = [f"# Binner port constraints, mode {args.mode}, {args.corner} corner",
       f"# Written by scripts/views/port_sdc.py from {args.source}.",
       "# Port delays count from the clock edge at the clock port. The clock arrival at the reference",
       "# register of the budgets is added to input delays and taken from output delays:"]
out += [f"#   {name}: late {times['-max']:.4f} ns (-max), early {times['-min']:.4f} ns (-min)"
        for name, times in sorted(arrivals.items())]
out.append("# Driving cells are left to the chip.")
moved = 0
for number, line in enumerate(lines, 1):
    if line.startswith("#") or not line.strip():
        continue
    if "-reference_pin" in line:
        match = DELAY.match(line)
        reference = REFERENCE.search(line)
        sides = [side for side in ("-max", "-min") if f" {side} " in line]
        if not match or not reference or reference.group(1) not in arrivals or len(sides) != 1:
            fail(f"{args.sdc}:{number}: cannot move '{line[:100]}'")
        arrival = arrivals[reference.group(1)][sides[0]]
        value = float(match.group(2))
        value = value + arrival if match.group(1) == "set_input_delay" else value - arrival
        line = f"{match.group(1)} {value:.4f} " + REFERENCE.sub("", line[match.end():])
        moved += 1
    if re.search(r"get_pins|get_cells|get_nets|reference_pin", line):
        fail(f"{args.sdc}:{number}: not a port constraint: '{line[:80]}'")
    out.append(line)
if moved == 0:
    fail(f"no port delay in {args.sdc} counts from a register clock pin")
with open(args.output, "w") as handle:
    handle.write("\n".join(out) + "\n")
print(f"port_sdc: {args.output}: {moved} port delays moved to the clock port")

#!/usr/bin/env python3
"""Binner timing model for the hand-off."""
import argparse
import re
import sys

from abstract import LefError, read_lef

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--raw", required=True, help="write_timing_model output")
parser.add_argument("--lef", required=True, help="abstract, for the supply pin names")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"model_liberty: {message}")


try:
    supplies = {name: pin["use"] for name, pin in read_lef(args.lef)["pins"].items()
                if pin["use"] in ("POWER", "GROUND")}
    with open(args.raw) as handle:
        text = handle.read()
except (LefError, OSError) as error:
    fail(str(error))
voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
if not voltage or not supplies:
    fail(f"no nom_voltage in {args.raw} or no supply pins in {args.lef}")

# Close the area attribute, which write_timing_model leaves without its semicolon
text, count = re.subn(r"^(\s*area\s*:\s*[0-9.]+)\s*$", r"\1;", text, flags=re.M)
print(f"model_liberty: {count} area attribute closed")

# Turn the supply pins, written as plain inputs, into supply pins of their own
text = text.replace(voltage.group(0), voltage.group(0) + "".join(
    f"\n  voltage_map ({name}, {voltage.group(1) if use == 'POWER' else '0.0'});" for name, use in sorted(supplies.items())))
for name, use in sorted(supplies.items()):
    pattern = re.compile(rf'^(\s*)pin\("?{re.escape(name)}"?\)\s*\{{[^{{}}]*\}}', re.M)
    kind = "primary_power" if use == "POWER" else "primary_ground"
    text, count = pattern.subn(lambda match: f"{match.group(1)}pg_pin(\"{name}\") {{\n"
                                             f"{match.group(1)}  voltage_name : {name};\n"
                                             f"{match.group(1)}  pg_type : {kind};\n{match.group(1)}}}", text)
    if count != 1:
        fail(f"supply pin {name} found {count} times as a plain pin in {args.raw}")
    print(f"model_liberty: {name} is a {kind} pin")
with open(args.output, "w") as handle:
    handle.write(text)
print(f"model_liberty: wrote {args.output}")

"""Block abstract reader."""
import re

SIDES = ("west", "east", "south", "north")
TOLERANCE = 1e-3


class LefError(Exception):
    pass


def read_lef(path):
    """Return the first macro of a LEF file as a dict.

    Keys: name, width, height, pins ({name: {direction, use, shapes}}), obstructions ({layer: [rect]}).
    A shape is (layer, x0, y0, x1, y1) in microns.
    """
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")
    macro = None
    pin = None
    layer = None
    in_port = in_obs = False
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"{path}:{number}"
        if macro is None:
            if keyword == "MACRO":
                macro = {"name": words[1], "width": None, "height": None, "pins": {}, "obstructions": {}}
            continue
        if keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
            break
        if in_port or in_obs:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    raise LefError(f"{where}: RECT before LAYER")
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise LefError(f"{where}: cannot read '{raw.strip()}'")
                if in_port:
                    pin["shapes"].append((layer,) + box)
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif keyword == "END":
                if in_port:
                    in_port = False
                else:
                    in_obs = False
                layer = None
            elif keyword not in ("WIDTH", "CLASS"):
                raise LefError(f"{where}: unexpected '{raw.strip()}'")
            continue
        if pin is not None:
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                in_port = True
            elif keyword == "END":
                if words[1:2] != [pin["name"]]:
                    raise LefError(f"{where}: END {words[1:2]} inside pin {pin['name']}")
                macro["pins"][pin["name"]] = pin
                pin = None
            elif keyword not in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                                 "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
                raise LefError(f"{where}: unexpected '{raw.strip()}' in pin {pin['name']}")
            continue
        if keyword == "SIZE":
            match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", raw)
            if not match:
                raise LefError(f"{where}: cannot read '{raw.strip()}'")
            macro["width"], macro["height"] = float(match.group(1)), float(match.group(2))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif keyword == "OBS":
            in_obs = True
        elif keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
            if keyword in ("FOREIGN", "ORIGIN") and any(abs(float(value)) > TOLERANCE for value in words[2:4]
                                                       if re.match(r"^-?[0-9.]+$", value)):
                raise LefError(f"{where}: the origin must be 0 0")
        else:
            raise LefError(f"{where}: unexpected '{raw.strip()}'")
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if macro["width"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    if pin is not None or in_port or in_obs:
        raise LefError(f"{path}: macro {macro['name']} ends inside a block")
    return macro


def side_of(shape, width, height):
    """The die edge that a pin shape touches, or None."""
    _, x0, y0, x1, y1 = shape
    if x0 <= TOLERANCE:
        return "west"
    if x1 >= width - TOLERANCE:
        return "east"
    if y0 <= TOLERANCE:
        return "south"
    if y1 >= height - TOLERANCE:
        return "north"
    return None


def signal_pins_by_side(macro):
    """{side: [(name, pin, shape)]} in order along each edge, and the pins on no edge."""
    sides = {side: [] for side in SIDES}
    inside = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            inside.append(name)
            continue
        shape = pin["shapes"][0]
        side = side_of(shape, macro["width"], macro["height"])
        if side is None:
            inside.append(name)
        else:
            sides[side].append((name, pin, shape))
    for side, pins in sides.items():
        along = 2 if side in ("west", "east") else 1
        pins.sort(key=lambda item: ((item[2][along] + item[2][along + 2]) / 2, item[0]))
    return sides, inside

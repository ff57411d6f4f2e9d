"""Binner floorplan and scan check."""
import argparse
import fnmatch
import re
import sys

try:
    import odb
except ImportError:
    sys.exit("check_floorplan: run this script with 'openroad -python'")

TARGET_UTILIZATION = {"base": 49.0, "revb": 55.0}
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.5
CORE_MARGIN = 10.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MACRO_SPACING = 40.0
ROW_GAP = 120.0
HALO = 10.0
CORRIDOR = 180.0
CLOCK_GAP = 60.0
CHAINS = 8
ROWS = {
    "N": (["seg_store_0", "link_0", "row_table_0"], "R0"),
    "M": (["seg_store_1", "link_1", "row_table_1"], "MX"),
    "S": (["active_0", "active_1"], "MX"),
}
MASTERS = {
    "seg_store": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "active": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "link": "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "row_table": "RM_IHPSG13_2P_256x32_c2_bm_bist",
}
UNIT_ORDER = [
    ["u_reset*", "u_ingress*"],
    ["u_edge_table*", "seg_store_*", "link_*", "row_table_*"],
    ["u_entry_sort*"],
    ["u_merge*", "active_*"],
    ["gen_lane*"],
    ["u_piece_sort*"],
    ["u_strip_emitter*"],
    ["u_memory_test*", "u_status*", "*"],
]
EDGE_LAYERS = {"west": {"Metal3"}, "east": {"Metal3"}, "north": {"Metal2", "Metal4"}, "south": {"Metal2", "Metal4"}}
WEST_PINS = (220.0, 600.0)
EAST_PINS = (230.0, 560.0)

parser = argparse.ArgumentParser(description=__doc__, epilog="Run it with 'openroad -python -exit'.")
parser.add_argument("--odb", required=True)
parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
parser.add_argument("--revision", required=True, choices=sorted(TARGET_UTILIZATION))
parser.add_argument("--chains", required=True, help="chain order written by the scan stage")
parser.add_argument("--cell-area", required=True, help="scan netlist cell area in um2, macros included")
parser.add_argument("--base-odb", help="base revision's placed database, to compare the pins with")
parser.add_argument("--expect-orient", action="append", default=[], metavar="ROW=ORIENT",
                    help="expect another orientation for a macro row (N, M or S)")
args = parser.parse_args()

failures = []


def check(condition, message):
    print(("  ok    " if condition else "  FAIL  ") + message)
    if not condition:
        failures.append(message)


def section(title):
    print(title)


def um(value):
    return value / block.getDbUnitsPerMicron()


def name_of(obj):
    return obj.getName().replace("\\", "")


def finish():
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: all checks passed")
    sys.exit(0)


# Read the inputs
for item in args.expect_orient:
    row, _, orient = item.partition("=")
    if row not in ROWS or not orient:
        sys.exit(f"check_floorplan: bad --expect-orient {item}")
    ROWS[row] = (ROWS[row][0], orient)

try:
    with open(args.config) as handle:
        config = handle.read()
    with open(args.cell_area) as handle:
        cell_area = float(handle.read().split()[0])
    with open(args.chains) as handle:
        chain_lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
except (OSError, ValueError, IndexError) as error:
    sys.exit(f"check_floorplan: cannot read an input: {error}")

db = odb.dbDatabase.create()
if odb.read_db(db, args.odb) is None or db.getChip() is None:
    sys.exit(f"check_floorplan: cannot read {args.odb}")
block = db.getChip().getBlock()
tech = db.getTech()
print(f"check_floorplan: {args.odb}, revision {args.revision}")

die = block.getDieArea()
core = block.getCoreArea()
die_width, die_height = um(die.xMax() - die.xMin()), um(die.yMax() - die.yMin())
core_left, core_bottom, core_right, core_top = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
core_width, core_height = core_right - core_left, core_top - core_bottom

# Outline and utilization
section("Outline")
print(f"  die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
margins = {"west": core_left - um(die.xMin()), "south": core_bottom - um(die.yMin()),
           "east": um(die.xMax()) - core_right, "north": um(die.yMax()) - core_top}
for side, margin in margins.items():
    step = SITE_WIDTH if side in ("west", "east") else ROW_HEIGHT
    check(CORE_MARGIN - 1e-3 <= margin < CORE_MARGIN + step, f"core {margin:.2f} um inside the die on the {side}")
if args.revision == "base":
    check(abs(die_width / die_height - ASPECT) < 1e-4, f"die width over height {die_width / die_height:.4f} is {ASPECT}")
else:
    # Whole rows whose starting utilization lies nearest 55%
    rows = round(core_height / ROW_HEIGHT)
    nearest = min(range(rows - 2, rows + 3),
                  key=lambda count: abs(100.0 * cell_area / (core_width * count * ROW_HEIGHT) - TARGET_UTILIZATION["revb"]))
    check(nearest == rows, f"core of {rows} rows is the row count nearest {TARGET_UTILIZATION['revb']}% ({nearest} rows)")
utilization = 100.0 * cell_area / (core_width * core_height)
target = TARGET_UTILIZATION[args.revision]
check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
      f"utilization {utilization:.2f}% (scan netlist {cell_area:.0f} um2 over the core) is {target}% within {UTILIZATION_TOLERANCE}")

# Macros by row
section("Macros")
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros[name_of(inst).split(".")[0]] = inst
check(len(macros) == 8, f"8 macros found ({', '.join(sorted(macros))})")
boxes = {}
for wrapper, inst in macros.items():
    box = inst.getBBox()
    boxes[wrapper] = (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
    kind = wrapper.rsplit("_", 1)[0]
    check(inst.getMaster().getName() == MASTERS.get(kind), f"{wrapper} is {inst.getMaster().getName()}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{wrapper} is fixed ({inst.getPlacementStatus()})")

for row, (names, orient) in ROWS.items():
    for wrapper in names:
        if wrapper not in macros:
            check(False, f"row {row} has {wrapper}")
            continue
        actual = macros[wrapper].getOrient()
        check(actual == orient, f"row {row}: {wrapper} is {actual}, expected {orient}")
    present = [boxes[name] for name in names if name in boxes]
    if not present:
        continue
    if row == "N":
        check(all(abs(box[3] - core_top) < 1e-3 for box in present), "row N is flush with the north core edge")
    if row == "S":
        check(all(abs(box[1] - core_bottom) < 1e-3 for box in present), "row S is flush with the south core edge")
    if row in ("N", "M"):
        check(abs(present[0][0] - core_left - CORRIDOR) < 1e-3, f"row {row} starts {CORRIDOR} um from the west core edge")
if "active_0" in boxes and "active_1" in boxes:
    gap = boxes["active_1"][0] - boxes["active_0"][2]
    middle = (boxes["active_1"][0] + boxes["active_0"][2]) / 2
    check(abs(gap - CLOCK_GAP) < 0.01, f"active_0 and active_1 are {gap:.2f} um apart")
    check(abs(middle - (um(die.xMin()) + die_width / 2)) < 0.01, f"their gap is centred on the south edge ({middle:.2f} um)")
if "seg_store_1" in boxes and "link_1" in boxes:
    gap = boxes["link_1"][0] - boxes["seg_store_1"][2]
    check(abs(gap - ROW_GAP) < 0.01, f"gap between seg_store_1 and link_1 is {gap:.2f} um")

# Keep-outs
section("Keep-outs")
names = sorted(boxes)
closest = None
for index, first in enumerate(names):
    for second in names[index + 1:]:
        a, b = boxes[first], boxes[second]
        distance = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
        if closest is None or distance < closest[0]:
            closest = (distance, first, second)
if closest:
    check(closest[0] >= MACRO_SPACING - 1e-3,
          f"macros at least {MACRO_SPACING} um apart (closest {closest[1]} and {closest[2]}, {closest[0]:.2f} um)")
hard = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
for wrapper, box in sorted(boxes.items()):
    covered = any(um(h.xMin()) <= box[0] - HALO + 1e-3 and um(h.yMin()) <= box[1] - HALO + 1e-3 and
                  um(h.xMax()) >= box[2] + HALO - 1e-3 and um(h.yMax()) >= box[3] + HALO - 1e-3 for h in hard)
    check(covered, f"{wrapper} has a {HALO} um halo")
check(len(soft) > 0, f"{len(soft)} soft blockages over the narrow channels")

# Pins by side and layer
section("Pins")
west_top = core_bottom + core_height / 2
row_s_end = boxes.get("active_1", (0, 0, die_width, 0))[2]
gap_left = boxes.get("active_0", (0, 0, 0, 0))[2]
gap_right = boxes.get("active_1", (die_width, 0, 0, 0))[0]
misplaced = {}
counts = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(layers == {"TopMetal1"}, f"supply pin {bterm.getName()} on {', '.join(sorted(layers))}")
        continue
    name = bterm.getName()
    shapes = [(box.getTechLayer().getName(), um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
              for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not shapes:
        misplaced[name] = "not placed"
        continue
    layer, x0, y0, x1, y1 = shapes[0]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    side = ("west" if x0 <= um(die.xMin()) + 1e-3 else "east" if x1 >= um(die.xMax()) - 1e-3 else
            "south" if y0 <= um(die.yMin()) + 1e-3 else "north" if y1 >= um(die.yMax()) - 1e-3 else "inside")
    if fnmatch.fnmatch(name, "s_axis_*"):
        expected, where = "west", core_bottom <= y <= west_top and WEST_PINS[0] - 1 <= y <= WEST_PINS[1] + 1
    elif fnmatch.fnmatch(name, "m_axis_*"):
        expected, where = "east", EAST_PINS[0] - 1 <= y <= EAST_PINS[1] + 1
    elif fnmatch.fnmatch(name, "status_*"):
        expected, where = "north", core_left <= x <= core_left + CORRIDOR
    elif name in ("clk", "rst_n"):
        expected, where = "south", gap_left < x < gap_right
    else:
        expected, where = "south", x > row_s_end
    counts[expected] = counts.get(expected, 0) + 1
    if side != expected:
        misplaced[name] = f"on the {side} edge, expected {expected}"
    elif layer not in EDGE_LAYERS[expected]:
        misplaced[name] = f"on {layer}"
    elif not where:
        misplaced[name] = f"at ({x:.2f}, {y:.2f}), outside its planned range"
    elif name == "clk":
        check(abs(x - (um(die.xMin()) + die_width / 2)) < 1.0, f"clk enters at the middle of the south edge ({x:.2f} um)")
for name, problem in sorted(misplaced.items())[:20]:
    print(f"    {name}: {problem}")
check(not misplaced, f"{sum(counts.values())} signal pins on their sides and layers "
      f"({', '.join(f'{side} {count}' for side, count in sorted(counts.items()))}), {len(misplaced)} misplaced")

# Pins against the base revision
def pin_shapes(chip_block):
    scale = chip_block.getDbUnitsPerMicron()
    shapes = {}
    for bterm in chip_block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                shapes[bterm.getName()] = (box.getTechLayer().getName(), box.xMin() / scale, box.yMin() / scale,
                                           box.xMax() / scale, box.yMax() / scale)
    return shapes


if args.base_odb:
    section("Pins against the base revision")
    base_db = odb.dbDatabase.create()
    if odb.read_db(base_db, args.base_odb) is None or base_db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {args.base_odb}")
    base_block = base_db.getChip().getBlock()
    base_top = base_block.getDieArea().yMax() / base_block.getDbUnitsPerMicron()
    shift = die_height - base_top
    base_pins, pins = pin_shapes(base_block), pin_shapes(block)
    moved = []
    for name, base_shape in sorted(base_pins.items()):
        shape = pins.get(name)
        if fnmatch.fnmatch(name, "status_*"):
            base_shape = base_shape[:2] + (base_shape[2] + shift,) + base_shape[3:4] + (base_shape[4] + shift,)
        if shape is None or shape[0] != base_shape[0] or any(abs(a - b) > 1e-3 for a, b in zip(shape[1:], base_shape[1:])):
            moved.append(name)
    for name in moved[:20]:
        print(f"    {name}: {base_pins[name]} in the base revision, {pins.get(name)} here")
    check(not moved and len(pins) == len(base_pins),
          f"west, east and south pins unchanged, north pins moved {shift:.2f} um with the edge ({len(moved)} differ)")

# Routing layers
section("Routing layers")
setting = re.search(r"^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.M)
check(setting is not None and setting.group(1) == "Metal5",
      f"MAX_ROUTING_LAYER is {setting.group(1) if setting else 'not set'}")
top_layers = {"TopMetal1", "TopMetal2"}
signal_on_top = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in top_layers:
                signal_on_top.append(net.getName())
                break
check(not signal_on_top, f"no signal net on TopMetal1 or TopMetal2 ({len(signal_on_top)} found)")
supply_on_top2 = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2":
                supply_on_top2.append(net.getName())
                break
check(not supply_on_top2, "no supply wire on TopMetal2")

# Scan chains
section("Scan chains")
chains = {}
try:
    for fields in chain_lines:
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
except (ValueError, IndexError):
    check(False, "chain file lines read as 'chain position instance cell'")
check(sorted(chains) == list(range(CHAINS)), f"{len(chains)} chains, numbered 0 to {CHAINS - 1}")
lengths = [len(chains.get(index, [])) for index in range(CHAINS)]
check(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by at most one")

instances = {name_of(inst): inst for inst in block.getInsts()}


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


def net_source(net):
    """Driver of a net, past any buffers."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return ("port", ports[0].getName()) if ports else ("none", net.getName())
        inst = drivers[0].getInst()
        if not is_buffer(inst):
            return ("pin", f"{name_of(inst)}/{drivers[0].getMTerm().getName()}")
        net = inst.findITerm("A").getNet()
    return ("none", "")


def source(iterm):
    return net_source(iterm.getNet())


flops = {name for name, inst in instances.items() if inst.getMaster().findMTerm("SCD") is not None}
listed = [name for index in range(CHAINS) for _, name in sorted(chains.get(index, []))]
check(set(listed) == flops and len(listed) == len(flops),
      f"every scan flop is on exactly one chain ({len(flops)} flops, {len(listed)} listed)")
unit_index = []
for name in listed:
    for order, patterns in enumerate(UNIT_ORDER):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            unit_index.append(order)
            break
check(all(a <= b for a, b in zip(unit_index, unit_index[1:])), "chains follow the units along the data flow")

broken = []
enable_broken = []
for index in range(CHAINS):
    previous = ("port", f"scan_in[{index}]")
    for _, name in sorted(chains.get(index, [])):
        inst = instances.get(name)
        if inst is None:
            broken.append(f"{name} is missing")
            break
        if source(inst.findITerm("SCD")) != previous:
            broken.append(f"chain {index}: {name}/SCD is not driven by {previous[1]}")
        if source(inst.findITerm("SCE")) != ("port", "scan_en"):
            enable_broken.append(name)
        previous = ("pin", f"{name}/Q")
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        broken.append(f"scan_out[{index}] is missing")
        continue
    if net_source(port.getNet()) != previous:
        broken.append(f"scan_out[{index}] is not driven by {previous[1]}")
for problem in broken[:20]:
    print(f"    {problem}")
check(not broken, f"chains run from scan_in to scan_out through SCD and Q ({len(broken)} breaks)")
check(not enable_broken, f"scan_en drives every SE pin ({len(enable_broken)} flops without it)")

finish()

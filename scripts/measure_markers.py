# Marker geometry in the database

import json
import math
import sys

import odb

REACH = 1000
BIN = 20000


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def gap(a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    overlap_x = min(a[2], b[2]) - max(a[0], b[0])
    overlap_y = min(a[3], b[3]) - max(a[1], b[1])
    prl = overlap_x if dy > 0 and dx == 0 else overlap_y if dx > 0 and dy == 0 else -1
    return dx, dy, math.hypot(dx, dy), prl


def width(box):
    return min(box[2] - box[0], box[3] - box[1])


def via_boxes(via, origin, layer_name):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == layer_name:
            boxes.append((box.xMin() + origin[0], box.yMin() + origin[1], box.xMax() + origin[0], box.yMax() + origin[1]))
    return boxes


def wire_shapes(net, layer_name, window):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        rule = path.rule.getName() if path.rule is not None else ""
        shape = odb.dbWirePathShape()
        while iterator.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                for box in via_boxes(via, item.getViaXY(), layer_name):
                    if touches(box, window):
                        shapes.append({"box": box, "what": f"via {via.getName()}", "rule": rule})
            elif item.getTechLayer().getName() == layer_name:
                box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                if touches(box, window):
                    shapes.append({"box": box, "what": "wire", "rule": rule})
    return shapes


def special_shapes(net, layer_name, window):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                for rect in via_boxes(via, box.getViaXY(), layer_name):
                    if touches(rect, window):
                        shapes.append({"box": rect, "what": f"supply via {via.getName()}", "rule": ""})
                continue
            if box.getTechLayer().getName() != layer_name:
                continue
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if touches(rect, window):
                shapes.append({"box": rect, "what": f"supply {box.getWireShapeType()}", "rule": ""})
    return shapes


def place(inst, x0, y0, x1, y1):
    # Standard cells only: R0, MX, MY and R180 about the cell's own box
    bbox = inst.getBBox()
    master = inst.getMaster()
    cell_width = master.getWidth()
    cell_height = master.getHeight()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x0, x1 = cell_width - x1, cell_width - x0
    if orient in ("MX", "R180"):
        y0, y1 = cell_height - y1, cell_height - y0
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"measure_markers: orientation {orient} of {inst.getName()}")
    return (bbox.xMin() + x0, bbox.yMin() + y0, bbox.xMin() + x1, bbox.yMin() + y1)


def master_shapes(inst, layer_name, window, nets_only=None):
    shapes = []
    for mterm in inst.getMaster().getMTerms():
        iterm = inst.findITerm(mterm.getName())
        net = iterm.getNet() if iterm is not None else None
        if nets_only is not None and (net is None or net.getName() != nets_only):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != layer_name:
                    continue
                rect = place(inst, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if touches(rect, window):
                    what = f"pin {inst.getName()}/{mterm.getName()}"
                    shapes.append({"box": rect, "what": what, "rule": "", "net": net.getName() if net else ""})
    if nets_only is None:
        for obstruction in inst.getMaster().getObstructions():
            if obstruction.getTechLayer() is None or obstruction.getTechLayer().getName() != layer_name:
                continue
            rect = place(inst, obstruction.xMin(), obstruction.yMin(), obstruction.xMax(), obstruction.yMax())
            if touches(rect, window):
                shapes.append({"box": rect, "what": f"obstruction {inst.getName()}", "rule": ""})
    return shapes


def net_pin_shapes(block, net, layer_name, window):
    shapes = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        box = inst.getBBox()
        if not touches((box.xMin(), box.yMin(), box.xMax(), box.yMax()), window):
            continue
        shapes.extend(master_shapes(inst, layer_name, window, net.getName()))
    return shapes


def source_shapes(block, grid, source, layer_name, window):
    kind, _, name = source.partition(":")
    if kind == "inst":
        inst = block.findInst(name.replace("\\", ""))
        return master_shapes(inst, layer_name, window)
    net = block.findNet(name) or block.findNet(name.replace("\\", ""))
    if net.isSpecial():
        return special_shapes(net, layer_name, window) + supply_pin_shapes(grid, net, layer_name, window)
    return wire_shapes(net, layer_name, window) + net_pin_shapes(block, net, layer_name, window)


def gap_box(a, b):
    # The region between two shapes, as the router draws a spacing marker
    xs = sorted([a[0], a[2], b[0], b[2]])
    ys = sorted([a[1], a[3], b[1], b[3]])
    return (xs[1], ys[1], xs[2], ys[2])


def closest(first, second, marker_box):
    best = None
    for a in first:
        for b in second:
            if a is b:
                continue
            dx, dy, distance, prl = gap(a["box"], b["box"])
            if distance == 0:
                continue
            between = gap_box(a["box"], b["box"])
            error = max(abs(u - v) for u, v in zip(between, marker_box))
            if best is None or (error, distance) < (best[0], best[1]):
                best = (error, distance, dx, dy, prl, a, b)
    return best


def inst_grid(block):
    grid = {}
    for inst in block.getInsts():
        if inst.getMaster().isFiller():
            continue
        box = inst.getBBox()
        for bx in range(box.xMin() // BIN, box.xMax() // BIN + 1):
            for by in range(box.yMin() // BIN, box.yMax() // BIN + 1):
                grid.setdefault((bx, by), []).append(inst)
    return grid


def supply_pin_shapes(grid, net, layer_name, window):
    shapes = []
    seen = set()
    for bx in range(window[0] // BIN, window[2] // BIN + 1):
        for by in range(window[1] // BIN, window[3] // BIN + 1):
            for inst in grid.get((bx, by), []):
                if inst.getName() in seen:
                    continue
                seen.add(inst.getName())
                box = inst.getBBox()
                if not touches((box.xMin(), box.yMin(), box.xMax(), box.yMax()), window):
                    continue
                shapes.extend(master_shapes(inst, layer_name, window, net.getName()))
    return shapes


def kit_rule(layer, first, second, prl, units):
    wide = max(width(first), width(second)) / units
    if layer == "Metal1":
        return ("M1.e", 0.22) if wide > 0.30 and prl / units > 1.0 else ("M1.b", 0.18)
    number = layer[-1]
    return (f"M{number}.e", 0.24) if wide > 0.39 and prl / units > 1.0 else (f"M{number}.b", 0.21)


def source_rule(source_block, net_name, layer, shape):
    # The rule that the source round wrote for the same shape of the same net
    if source_block is None or not shape["what"].startswith(("via", "wire")):
        return None
    net = source_block.findNet(net_name) or source_block.findNet(net_name.replace("\\", ""))
    if net is None:
        return "net missing"
    for other in wire_shapes(net, layer, shape["box"]):
        if other["box"] == shape["box"] and other["what"] == shape["what"]:
            return other["rule"] or "tapered"
    return "shape missing"


def main():
    database_path, markers_path, label, output = sys.argv[1:5]
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    source_block = None
    if len(sys.argv) > 5:
        source = odb.dbDatabase.create()
        odb.read_db(source, sys.argv[5])
        source_block = source.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    markers = json.load(open(markers_path))[label]
    print(f"{label}: measuring {len(markers)} markers", flush=True)
    grid = inst_grid(block)

    results = []
    for index, marker in enumerate(markers):
        box = tuple(round(value * units) for value in marker["box"])
        window = grow(box, REACH)
        layer = marker["layer"]
        sources = marker["sources"]
        shapes = [source_shapes(block, grid, source, layer, window) for source in sources]
        if len(sources) == 2:
            found = closest(shapes[0], shapes[1], box)
        else:
            found = closest(shapes[0], shapes[0], box)
        entry = {"index": index, "layer": layer, "pair": marker["pair"], "box": marker["box"], "sources": sources}
        if found is None:
            entry["found"] = False
        else:
            error, distance, dx, dy, prl, a, b = found
            rule_name, rule_value = kit_rule(layer, a["box"], b["box"], prl, units)
            nearest = min((gap(x["box"], y["box"])[2] for x in shapes[0] for y in shapes[-1]
                           if x is not y and (len(sources) == 2 or gap(x["box"], y["box"])[2] > 0)), default=None)
            names = [source.partition(":")[2] for source in sources]
            entry.update({
                "kit_rule": rule_name, "kit_value": rule_value,
                "nearest": nearest / units if nearest is not None else None,
                "a_source_rule": source_rule(source_block, names[0], layer, a) if sources[0].startswith("net:") else None,
                "b_source_rule": source_rule(source_block, names[-1], layer, b) if sources[-1].startswith("net:") else None,
                "found": True, "match_error": error / units,
                "spacing": distance / units, "dx": dx / units, "dy": dy / units, "prl": prl / units,
                "a": a["what"], "a_rule": a["rule"], "a_box": [v / units for v in a["box"]], "a_width": width(a["box"]) / units,
                "b": b["what"], "b_rule": b["rule"], "b_box": [v / units for v in b["box"]], "b_width": width(b["box"]) / units,
            })
        results.append(entry)
    json.dump(results, open(output, "w"), indent=1)
    print(f"{label}: written {output}")


main()

# Marker windows in the GDS

import json
import sys

import klayout.db as kdb

LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0)}
KIT = {"Metal1": 0.18, "Metal2": 0.21, "Metal3": 0.21}
WIDE = {"Metal1": (0.30, 0.22), "Metal2": (0.39, 0.24), "Metal3": (0.39, 0.24)}

gds_path, markers_path, label, output = sys.argv[1:5]
print(f"{label}: reading {gds_path}", flush=True)
layout = kdb.Layout()
layout.read(gds_path)
top = layout.top_cell()
units = layout.dbu
markers = json.load(open(markers_path))[label]

results = []
for index, marker in enumerate(markers):
    layer_name = marker["layer"]
    layer = layout.find_layer(*LAYERS[layer_name])
    x0, y0, x1, y1 = marker["box"]
    box = kdb.DBox(x0, y0, x1, y1).to_itype(units)
    window = box.enlarged(kdb.Point(600, 600))

    # Whole shapes near the marker, merged as the deck sees them
    iterator = kdb.RecursiveShapeIterator(layout, top, layer, window, True)
    region = kdb.Region(iterator)
    region.merge()

    # Check spacing and notch at the kit value
    kit = region.space_check(round(KIT[layer_name] / units), False, kdb.Metrics.Euclidian)
    kit_here = [pair for pair in kit.each() if pair.bbox().touches(box.enlarged(kdb.Point(5, 5)))]

    # Check wide metal with a parallel run over 1 um (M1.e, Mn.e)
    wide_width, wide_value = WIDE[layer_name]
    half = round(wide_width / 2 / units)
    wide = region.sized(-half).sized(half)
    wide_pairs = region.separation_check(wide, round(wide_value / units), False, kdb.Metrics.Projection,
                                         None, round(1.001 / units), None)
    wide_here = [pair for pair in wide_pairs.each() if pair.bbox().touches(box.enlarged(kdb.Point(5, 5)))]

    # Measure the smallest gap across the marker
    near = region.space_check(round(0.5 / units), False, kdb.Metrics.Euclidian)
    across = [pair for pair in near.each() if pair.bbox().touches(box.enlarged(kdb.Point(5, 5)))]
    smallest = min((pair.distance() for pair in across), default=None)
    results.append({
        "index": index, "layer": layer_name, "box": marker["box"], "pair": marker["pair"],
        "shapes": region.count(),
        "kit_violations": len(kit_here),
        "wide_violations": len(wide_here),
        "smallest_across": smallest * units if smallest is not None else None,
    })
json.dump(results, open(output, "w"), indent=1)
print(f"{label}: {sum(1 for r in results if r['kit_violations'] or r['wide_violations'])} of {len(results)} windows with a spacing below M1.b, Mn.b, M1.e or Mn.e at the marker")

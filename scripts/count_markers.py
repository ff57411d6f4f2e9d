# Router marker counts

import argparse
import collections
import json
import re
import sys

import odb

# Cells that pass the clock on, by master name and input pin
CLOCK_PASS = [
    (re.compile(r"sg13g2_(buf|inv|dlygate|dlyb|dlyc)"), {"A"}),
    (re.compile(r"sg13g2_.*lgcp"), {"CLK"}),
]

MARKER = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")


def read_report(path):
    markers = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("violation type:"):
                markers.append({"type": line.split(":", 1)[1].strip(), "sources": []})
            elif line.startswith("srcs:"):
                markers[-1]["sources"] = line.split()[1:]
            else:
                match = MARKER.match(line)
                if match:
                    markers[-1]["box"] = [float(value) for value in match.groups()[:4]]
                    markers[-1]["layer"] = match.group(5)
    for marker in markers:
        if "box" not in marker:
            sys.exit(f"count_markers: a marker in {path} has no box")
    return markers


def clock_network(block):
    # Walk from the clock port through buffers, inverters, delay cells and
    # clock gates; registers and SRAM clock pins end the walk
    start = block.findBTerm("clk").getNet()
    seen = {start.getName()}
    queue = [start]
    while queue:
        net = queue.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal() and iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if not any(pattern.match(master) and pin in pins for pattern, pins in CLOCK_PASS):
                continue
            for output in inst.getITerms():
                if output.getIoType() != "OUTPUT" or output.getNet() is None:
                    continue
                name = output.getNet().getName()
                if name not in seen:
                    seen.add(name)
                    queue.append(output.getNet())
    return seen


def net_kind(block, name, clock_nets, cache):
    if name in cache:
        return cache[name]
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("\\", ""))
    if net is None:
        sys.exit(f"count_markers: marker net {name} not in the database")
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        kind = "supply"
    elif net.getSigType() == "CLOCK" or net.getName() in clock_nets:
        kind = "clock"
    else:
        kind = "signal"
    rule = net.getNonDefaultRule()
    info = {
        "net": net.getName(),
        "kind": kind,
        "sigtype": net.getSigType(),
        "in_clock_network": net.getName() in clock_nets,
        "ndr": rule.getName() if rule is not None else "",
    }
    cache[name] = info
    return info


def classify(block, marker, clock_nets, cache):
    nets = []
    kinds = []
    for source in marker["sources"]:
        kind, _, name = source.partition(":")
        if kind == "net":
            info = net_kind(block, name, clock_nets, cache)
            nets.append(info)
            kinds.append(info["kind"])
        elif kind == "inst":
            nets.append({"net": "", "inst": name, "kind": "cell shape", "ndr": ""})
            kinds.append("cell shape")
        else:
            kinds.append(kind)
    if len(kinds) == 1:
        pair = kinds[0] + " alone"
    else:
        order = ["clock", "signal", "supply", "cell shape"]
        pair = " - ".join(sorted(kinds, key=lambda value: order.index(value) if value in order else 9))
    marker["nets"] = nets
    marker["pair"] = pair
    marker["ndr"] = any(net.get("ndr") for net in nets)
    return marker


def table(title, counts):
    print(f"\n{title}")
    for key, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {count:5d}  {key}")
    print(f"  {sum(counts.values()):5d}  all")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", help="write every marker with its nets here")
    parser.add_argument("pairs", nargs="+", help="label=ODB:REPORT for each outline")
    args = parser.parse_args()
    everything = {}
    for pair in args.pairs:
        label, _, paths = pair.partition("=")
        odb_path, report_path = paths.split(":")

        # Read the database and the report
        print(f"{label}: reading {odb_path}", flush=True)
        database = odb.dbDatabase.create()
        odb.read_db(database, odb_path)
        block = database.getChip().getBlock()
        markers = read_report(report_path)
        print(f"{label}: {len(markers)} markers in {report_path}", flush=True)

        # Trace the clock network
        clock_nets = clock_network(block)
        clock_typed = sum(1 for net in block.getNets() if net.getSigType() == "CLOCK")
        print(f"{label}: {len(clock_nets)} nets in the clock network of clk, {clock_typed} nets of type CLOCK")

        # Classify every marker
        cache = {}
        for marker in markers:
            classify(block, marker, clock_nets, cache)
        mismatched = [info["net"] for info in cache.values()
                      if info.get("kind") == "clock" and (info["sigtype"] != "CLOCK" or not info["in_clock_network"])]
        if mismatched:
            print(f"{label}: clock nets by one test only: {' '.join(mismatched)}")

        # Count by rule, layer and kind of net
        table(f"{label}: by rule and layer", collections.Counter((m["type"], m["layer"]) for m in markers))
        table(f"{label}: by layer and nets", collections.Counter((m["layer"], m["pair"]) for m in markers))
        table(f"{label}: by layer, nets and clock rule",
              collections.Counter((m["layer"], m["pair"], "NDR" if m["ndr"] else "default") for m in markers))
        marked = collections.Counter(info["kind"] for info in cache.values())
        print(f"\n{label}: {len(cache)} nets in markers: "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(marked.items())))
        everything[label] = markers

    # Write the markers for reading
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(everything, stream, indent=1)
        print(f"\nmarkers written to {args.json}")


main()

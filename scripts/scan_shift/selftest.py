#!/usr/bin/env python3
# Scan shift check on broken chains

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCAN_SHIFT = ROOT / "scripts" / "scan_shift.py"
CHAIN_LINE = re.compile(r"^Chain (\d+): (\d+) flops, (\d+) mismatches$")


def log(message):
    print(message, flush=True)


def chain_members(path):
    members = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name, _ = line.split()
        members.setdefault(int(chain), {})[int(position)] = name
    return members


def scan_data_pin(text, name):
    start = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not start:
        raise SystemExit(f"{name} is not in the netlist")
    end = text.index(";", start.end())
    pin = re.compile(r"\.SCD\(([^)]*)\)").search(text, start.end(), end)
    if not pin:
        raise SystemExit(f"{name} has no SCD connection")
    return pin


def reconnect(text, changes):
    # Apply from the end of the file so that earlier offsets stay valid
    pins = sorted(((scan_data_pin(text, name), net) for name, net in changes.items()),
                  key=lambda item: item[0].start(), reverse=True)
    for pin, net in pins:
        text = text[:pin.start(1)] + net + text[pin.end(1):]
    return text


def main():
    parser = argparse.ArgumentParser(description="Break chains in a copy of the netlist and the chain file, "
                                                 "and require the scan shift check to find each break.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--swap-chain", type=int, default=2)
    parser.add_argument("--cut-chain", type=int, default=5)
    parser.add_argument("--short-chain", type=int, default=7)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    members = chain_members(args.chains)
    text = Path(args.netlist).read_text()

    # Swap two flops two places apart, which a 0101 pattern alone cannot see
    swap = members[args.swap_chain]
    middle = len(swap) // 2
    flops = [swap[middle + offset] for offset in range(4)]
    into = [scan_data_pin(text, name).group(1) for name in flops]
    changes = {flops[2]: into[0], flops[1]: into[3], flops[0]: into[2], flops[3]: into[1]}
    log(f"Chain {args.swap_chain}: {flops[0]} and {flops[2]} (positions {middle} and {middle + 2}) swapped")

    # Cut one link, leaving the scan data pin open
    cut = members[args.cut_chain][len(members[args.cut_chain]) // 3]
    changes[cut] = ""
    log(f"Chain {args.cut_chain}: scan data pin of {cut} left open")
    broken_netlist = work / "binner_broken.v"
    broken_netlist.write_text(reconnect(text, changes))

    # Drop the last flop of one chain from the chain file
    short = members[args.short_chain]
    dropped = f"{args.short_chain} {len(short) - 1} {short[len(short) - 1]} "
    lines = Path(args.chains).read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith(dropped)]
    if len(kept) != len(lines) - 1:
        raise SystemExit(f"could not drop the last flop of chain {args.short_chain} from {args.chains}")
    broken_chains = work / "scan_chains_broken.txt"
    broken_chains.write_text("".join(kept))
    log(f"Chain {args.short_chain}: chain file one flop short ({len(short) - 1} instead of {len(short)})")

    # Run the check, which must fail on exactly the broken chains
    log("Running the scan shift check on the broken netlist and chain file")
    result = subprocess.run([sys.executable, str(SCAN_SHIFT), "--simulator", args.simulator,
                             "--netlist", str(broken_netlist), "--chains", str(broken_chains),
                             "--work", str(work / "run")],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / "selftest.log").write_text(output)
    for line in result.stdout.splitlines():
        if not line.startswith("Chain ") or "mismatches" in line:
            log("  " + line)
    failing = set()
    reported = set()
    for line in result.stdout.splitlines():
        found = CHAIN_LINE.match(line)
        if found:
            reported.add(int(found.group(1)))
            if int(found.group(3)) > 0:
                failing.add(int(found.group(1)))
    expected = {args.swap_chain, args.cut_chain, args.short_chain}
    if result.returncode == 0:
        log("SCAN SHIFT SELFTEST FAIL: the check passed on broken chains")
        return 1
    if len(reported) != 8 or failing != expected:
        log(f"SCAN SHIFT SELFTEST FAIL: chains {sorted(failing)} failed, expected {sorted(expected)}")
        return 1
    log(f"SCAN SHIFT SELFTEST PASS: the check failed on chains {sorted(failing)} and passed the other five")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Scan shift check on broken copies

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCAN_SHIFT = ROOT / "scripts" / "scan_shift.py"
CHAIN_LINE = re.compile(r"^Chain (\d+): (\d+) flops, (\d+) mismatches$")
SCAN_MODE_PIN = re.compile(r"(\.\w+\(\s*)scan_mode(\s*\))")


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


def move_scan_mode_pins(text):
    # Rewire every pin on the scan_mode port net, which only the port drives, to scan_en
    pins = SCAN_MODE_PIN.findall(text)
    if not pins:
        raise SystemExit("SCAN SHIFT SELFTEST FAIL: no instance pin is on the scan_mode net")
    if re.search(r"\bassign\s[^;]*(?<![\w$.\\/])scan_mode(?![\w$\[])", text):
        raise SystemExit("SCAN SHIFT SELFTEST FAIL: scan_mode appears in an assign, which this copy cannot rewire")
    return SCAN_MODE_PIN.sub(r"\1scan_en\2", text), len(pins)


def run_check(args, netlist, chains, work):
    result = subprocess.run([sys.executable, str(SCAN_SHIFT), "--simulator", args.simulator,
                             "--netlist", str(netlist), "--chains", str(chains), "--work", str(work / "run")],
                            capture_output=True, text=True)
    (work / "selftest.log").write_text(result.stdout + result.stderr)
    return result


def chain_report(lines):
    failing = set()
    reported = set()
    for line in lines:
        found = CHAIN_LINE.match(line)
        if found:
            reported.add(int(found.group(1)))
            if int(found.group(3)) > 0:
                failing.add(int(found.group(1)))
    return reported, failing


def chain_case(args, work, members, text):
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
    result = run_check(args, broken_netlist, broken_chains, work)
    for line in result.stdout.splitlines():
        if not line.startswith("Chain ") or "mismatches" in line:
            log("  " + line)
    reported, failing = chain_report(result.stdout.splitlines())
    expected = {args.swap_chain, args.cut_chain, args.short_chain}
    if result.returncode == 0:
        log("Broken chains: FAIL, the check passed on broken chains")
        return False
    if len(reported) != 8 or failing != expected:
        log(f"Broken chains: FAIL, chains {sorted(failing)} failed, expected {sorted(expected)}")
        return False
    log(f"Broken chains: caught, the check failed on chains {sorted(failing)} and passed the other five")
    return True


def capture_case(args, work, broken_netlist):
    log("Running the scan shift check on the netlist whose internal reset follows scan_en")
    result = run_check(args, broken_netlist, args.chains, work)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("CAPTURE", "Capture", "Reset", "SCAN SHIFT")) or "mismatches" in line:
            log("  " + line)
    reported, failing = chain_report(lines)
    reset_lines = [line for line in lines if line.startswith("CAPTURE RESET:")]
    if result.returncode == 0:
        log("Capture: FAIL, the check passed with the internal reset following scan_en")
        return False
    if not reset_lines or not any(line.startswith("CAPTURE CHECK FAIL") for line in lines):
        log("Capture: FAIL, the check failed without the capture check's reset message")
        return False
    if len(reported) != 8 or failing:
        log(f"Capture: FAIL, shift should pass on every chain, but chains {sorted(failing)} failed")
        return False
    log("Capture: caught, the internal reset was active at capture and every chain shifted cleanly")
    return True


def main():
    parser = argparse.ArgumentParser(description="Break chains in a copy of the netlist and the chain file, "
                                                 "and the internal reset's hold in another copy, "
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

    # Tie the internal reset's hold to scan_en instead of scan_mode, so that shift passes and capture clears
    capture_work = work / "capture"
    capture_work.mkdir(parents=True, exist_ok=True)
    capture_netlist = capture_work / "binner_scan_en_hold.v"
    capture_text, count = move_scan_mode_pins(text)
    capture_netlist.write_text(capture_text)
    log(f"Capture: {count} pins on scan_mode moved to scan_en")

    chains_caught = chain_case(args, work, members, text)
    capture_caught = capture_case(args, capture_work, capture_netlist)
    if not (chains_caught and capture_caught):
        log("SCAN SHIFT SELFTEST FAIL: a broken copy passed or failed for the wrong reason")
        return 1
    log("SCAN SHIFT SELFTEST PASS: the check caught the broken chains and the capture reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())

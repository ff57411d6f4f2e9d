#!/usr/bin/env python3
# Scan shift simulation of a gate netlist

import argparse
import hashlib
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
MAX_LENGTH = 4096
NO_CHAIN = 0xFFFF
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([\w$]+)\s*;")
RESET_REGISTER = re.compile(r"u_reset[./]rst_q(?![A-Za-z0-9])")


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def escaped(name):
    return "\\" + name + " "


def pdk_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    path = Path(root, "ihp-sg13g2", "libs.ref", *parts)
    if not path.exists():
        raise CheckError(f"{path} is missing")
    return path


def read_chains(path):
    chains = {chain: {} for chain in range(CHAINS)}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: unreadable line: {line}")
        chain, position = int(fields[0]), int(fields[1])
        if chain not in chains:
            raise CheckError(f"{path}:{number}: chain {chain} is out of range")
        if position in chains[chain]:
            raise CheckError(f"{path}:{number}: chain {chain} position {position} appears twice")
        chains[chain][position] = fields[2]

    ordered = {}
    for chain, places in chains.items():
        length = len(places)
        if length == 0:
            raise CheckError(f"{path}: chain {chain} is empty")
        if length > MAX_LENGTH:
            raise CheckError(f"{path}: chain {chain} has {length} flops, more than the testbench takes")
        if sorted(places) != list(range(length)):
            raise CheckError(f"{path}: chain {chain} positions are not 0 to {length - 1}")
        ordered[chain] = [places[position] for position in range(length)]
    return ordered


def read_netlist(path, top):
    instances = []
    masters = {}
    module = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                module = found.group(1)
                continue
            if module != top:
                continue
            found = INSTANCE.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            master, name, rest = found.groups()
            name = name[1:] if name.startswith("\\") else name
            instances.append((name, master))
            connected = masters.setdefault(master, False)
            masters[master] = connected or not rest.lstrip().startswith(")")
    if not instances:
        raise CheckError(f"{path}: no instances in module {top}")
    return instances, masters


def module_ports(text):
    ports = {}
    module = None
    for line in text.splitlines():
        found = MODULE.match(line)
        if found:
            module = found.group(1)
            ports[module] = {}
            continue
        found = PORT.match(line)
        if found and module:
            ports[module][found.group(2)] = found.group(1)
    return ports


def run(command, log_path, timeout):
    with open(log_path, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the compiler jobs that the tool started too
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")


def write_models(work, masters, yosys_timeout):
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)

    # Import the standard cells from Liberty
    liberty = pdk_path("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = models / "sg13g2_cells.v"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"
    if run(["yosys", "-q", "-p", script], models / "yosys_cells.log", yosys_timeout) != 0:
        raise CheckError(f"yosys could not import {liberty}, see {models / 'yosys_cells.log'}")
    files = [cells, ROOT / "scripts" / "scan_shift" / "sg13g2_slgcp_1.v"]
    ports = module_ports(cells.read_text())
    ports.update(module_ports(files[1].read_text()))

    # Stub the SRAM macros, which hold no scan flop
    macros = sorted(master for master in masters if master.startswith("RM_IHPSG13_"))
    if macros:
        libraries = [str(pdk_path("sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib")) for macro in macros]
        blackboxes = models / "sram_ports.v"
        script = f"read_liberty -lib {' '.join(libraries)}; write_verilog -noattr -blackboxes {blackboxes}"
        if run(["yosys", "-q", "-p", script], models / "yosys_sram.log", yosys_timeout) != 0:
            raise CheckError(f"yosys could not read the SRAM Liberty files, see {models / 'yosys_sram.log'}")
        stubs = []
        for line in blackboxes.read_text().splitlines():
            if line.startswith("endmodule"):
                stubs.extend(f"  assign {name} = '0;" for name in outputs)
            elif MODULE.match(line):
                outputs = []
            found = PORT.match(line)
            if found and found.group(1) == "output":
                outputs.append(found.group(2))
            stubs.append(line)
        stub_file = models / "sram_stubs.v"
        stub_file.write_text("\n".join(stubs) + "\n")
        files.append(stub_file)
        ports.update(module_ports(stub_file.read_text()))

    # Give cells without pins an empty module, and stop on any other unknown cell
    physical = sorted(master for master, connected in masters.items() if master not in ports and not connected)
    unknown = sorted(master for master, connected in masters.items() if master not in ports and connected)
    if unknown:
        raise CheckError("no model for cell " + ", ".join(unknown))
    if physical:
        empty = models / "physical_cells.v"
        empty.write_text("".join(f"module {master} ();\nendmodule\n" for master in physical))
        files.append(empty)
        log(f"Empty modules for cells without pins: {', '.join(physical)}")
    return files, ports


def write_flop_table(work, flops, reset_pins):
    # Keep the name tables out of line, because Verilator copies a function into every call
    lines = [f"localparam int FLOPS = {len(flops)};", "logic flop_state [FLOPS];", ""]
    lines += ["function automatic void sample_flops();"]
    lines += [f"  flop_state[{index}] = dut.{escaped(name)}.Q;" for index, name in enumerate(flops)]
    lines += ["endfunction", "", "function automatic string flop_name(int index);", "  /*verilator no_inline_task*/"]
    lines += ["  case (index)"]
    lines += [f'    {index}: return "{name}";' for index, name in enumerate(flops)]
    lines += ['    default: return "?";', "  endcase", "endfunction", ""]

    # Sample the asynchronous reset and set pins in the same way
    lines += [f"localparam int RESET_PINS = {len(reset_pins)};", "logic reset_pin_state [RESET_PINS];", ""]
    lines += ["function automatic void sample_reset_pins();"]
    lines += [f"  reset_pin_state[{index}] = dut.{escaped(name)}.{pin};" for index, (name, pin) in enumerate(reset_pins)]
    lines += ["endfunction", "", "function automatic string reset_pin_name(int index);", "  /*verilator no_inline_task*/"]
    lines += ["  case (index)"]
    lines += [f'    {index}: return "{pin} of {name}";' for index, (name, pin) in enumerate(reset_pins)]
    lines += ['    default: return "?";', "  endcase", "endfunction", ""]
    path = work / "scan_flops.svh"
    text = "\n".join(lines)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)
    return path


def write_chain_table(work, chains, flops):
    problems = []
    index_of = {name: index for index, name in enumerate(flops)}
    places = [NO_CHAIN << 16] * len(flops)
    for chain, names in chains.items():
        for position, name in enumerate(names):
            if name not in index_of:
                problems.append(f"chain {chain} position {position}: {name} is not a scan flop of the netlist")
                continue
            places[index_of[name]] = (chain << 16) | position
    for index, name in enumerate(flops):
        if places[index] >> 16 == NO_CHAIN:
            problems.append(f"scan flop {name} is in no chain of the chain file")

    lengths_path = work / "lengths.mem"
    lengths_path.write_text("".join(f"{len(chains[chain]):08x}\n" for chain in range(CHAINS)))
    places_path = work / "places.mem"
    places_path.write_text("".join(f"{place:08x}\n" for place in places))
    return lengths_path, places_path, problems


def fingerprint(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        digest.update(str(path).encode())
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a gate netlist in shift mode, "
                                                 "then capture once with scan_mode high and unload.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file written by scan insertion")
    parser.add_argument("--work", required=True, help="build folder for models, simulator and logs")
    parser.add_argument("--top", default="binner")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=0, help="default 600 s for Verilator, 3600 s for Icarus")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="Icarus is four-state but takes about 25 minutes at 70,000 cells")
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    for path in (netlist, Path(args.chains)):
        if not path.is_file():
            raise CheckError(f"{path} is missing")

    # Read the chain file and the netlist
    chains = read_chains(args.chains)
    for chain in range(CHAINS):
        log(f"Chain {chain}: {len(chains[chain])} flops in the chain file")
    instances, masters = read_netlist(netlist, args.top)
    log(f"Netlist {netlist}: {len(instances)} instances of {len(masters)} cells")

    # Model the cells and list the scan flops
    files, ports = write_models(work, masters, 300)
    scan_flops = [(name, master) for name, master in instances if "SCD" in ports[master] and "Q" in ports[master]]
    flops = [name for name, _ in scan_flops]
    if not flops:
        raise CheckError("the netlist has no scan flops")

    # Find the reset register, which the capture cycle loads with 0
    reset_registers = [index for index, name in enumerate(flops) if RESET_REGISTER.match(name)]
    if len(reset_registers) != 1:
        found = ", ".join(flops[index] for index in reset_registers) or "none"
        raise CheckError(f"expected exactly one scan flop named u_reset.rst_q, found {len(reset_registers)}: {found}")
    reset_register = reset_registers[0]
    log(f"Reset register: {flops[reset_register]}")

    # List the asynchronous reset and set pins of the scan flops
    reset_pins = [(name, pin) for name, master in scan_flops for pin in ("RESET_B", "SET_B")
                  if ports[master].get(pin) == "input"]
    if not reset_pins:
        raise CheckError("no scan flop has a RESET_B or SET_B pin, so the capture cycle has nothing to check")
    log(f"Reset and set pins on scan flops: {len(reset_pins)}")
    flop_table = write_flop_table(work, flops, reset_pins)
    lengths, places, problems = write_chain_table(work, chains, flops)
    for problem in problems[:20]:
        log(f"CHAIN FILE: {problem}")
    if len(problems) > 20:
        log(f"CHAIN FILE: {len(problems) - 20} more problems")

    # Build the simulator unless the same inputs built it before
    testbench = ROOT / "tb" / "scan_shift_tb.sv"
    sources = [*files, netlist, testbench]
    if args.simulator == "verilator":
        binary = work / "obj" / "scan_shift_sim"
        command = [
            "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
            "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.jobs),
            "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
            "-Mdir", str(work / "obj"), "-I" + str(work), "-o", "scan_shift_sim", *map(str, sources),
        ]
        simulation = [
            str(binary), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2",
        ]
    else:
        binary = work / "scan_shift.vvp"
        command = [
            "iverilog", "-g2012", "-s", "scan_shift_tb", "-I", str(work), "-o", str(binary), *map(str, sources),
        ]
        simulation = ["vvp", "-n", str(binary)]
    simulation += [f"+lengths={lengths}", f"+places={places}", f"+reset_flop={reset_register}", f"+seed={args.seed}"]

    # Load each bit of the position number too, so that any two flops out of order differ in some load.
    # Icarus leaves these out, because each load costs it about two minutes.
    longest = max(len(names) for names in chains.values())
    if args.simulator == "verilator":
        simulation.append(f"+position_loads={max(0, (longest - 1).bit_length() - 1)}")
    stamp = work / f"{args.simulator}.stamp"
    key = fingerprint([*sources, flop_table], " ".join(command))
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        log("Simulator is up to date")
    else:
        log(f"Building the simulator with {args.simulator} ({len(flops)} scan flops)")
        build_start = time.monotonic()
        stamp.unlink(missing_ok=True)
        build_log = work / f"build_{args.simulator}.log"
        if run(command, build_log, args.build_timeout) != 0 or not binary.exists():
            raise CheckError(f"{args.simulator} build failed, see {build_log}")
        stamp.write_text(key)
        log(f"Built in {time.monotonic() - build_start:.0f} s")

    # Shift from an unknown start, which is X in Icarus and random values of every flop and latch in Verilator
    run_start = time.monotonic()
    run_timeout = args.run_timeout or (600 if args.simulator == "verilator" else 3600)
    sim_log = work / f"simulation_{args.simulator}.log"
    try:
        result = subprocess.run(simulation, capture_output=True, text=True, timeout=run_timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation timed out after {run_timeout} s")
    sim_log.write_text(result.stdout + result.stderr)

    # Print up to the verdict, and leave the simulator's own closing lines in the log
    lines = []
    for line in result.stdout.splitlines():
        if line.startswith("- ") or "$finish called" in line:
            continue
        lines.append(line)
        log(line)
        if line.startswith("SCAN SHIFT "):
            break
    log(f"Simulated in {time.monotonic() - run_start:.0f} s, {time.monotonic() - start:.0f} s in all")

    passed = result.returncode == 0 and lines and lines[-1] == "SCAN SHIFT PASS"
    if not passed and not any(line.startswith("SCAN SHIFT FAIL") for line in lines):
        raise CheckError(f"simulation ended without a verdict (exit {result.returncode}), see {sim_log}")
    if problems:
        raise CheckError(f"{len(problems)} differences between the chain file and the netlist")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        log(f"SCAN SHIFT FAIL: {error}")
        status = 1
    sys.exit(status)

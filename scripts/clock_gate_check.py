#!/usr/bin/env python3
# Clock gate check of the RTL

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

from reset_x_check import CheckError, kit_models, log

ROOT = Path(__file__).resolve().parent.parent
MESSAGE = "at an edge after which status_busy is low"

# Each mutant holds one gate enable high and must be caught
MUTANTS = [
    ("ingress_enable", "rtl/ingress.sv",
     "assign ingress_clock_enable = (count_q != 2'd0) | core_occupied | bank_swap;",
     "assign ingress_clock_enable = 1'b1;"),
    ("edge_table_enable", "rtl/edge_table.sv",
     "assign edge_table_clock_enable = clearing_q | sweep_active_q | fill_done;",
     "assign edge_table_clock_enable = 1'b1;"),
    ("sweep_enable", "rtl/binner.sv",
     "assign sweep_gate_enable = sweep_active | in_reset;",
     "assign sweep_gate_enable = 1'b1;"),
]


def build(design, rtl_files, work, jobs):
    work.mkdir(parents=True, exist_ok=True)
    bench = design["bench"]

    # Build the testbench with its clock gate probes
    command = [
        "verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "-DFUNCTIONAL", "-DCLOCK_GATE_CHECK", "--x-initial", "unique", "--x-assign", "unique",
        "-j", str(jobs), "--Mdir", str(work / "obj"), "--top-module", bench["top"], "-o", "bench",
        *map(str, kit_models(design["macros"])), *map(str, rtl_files), *(str(ROOT / name) for name in bench["files"]),
    ]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"Verilator could not build the testbench, see {work / 'build.log'}")
    log(f"Built {bench['top']} with the clock gate probes in {work}")
    return work / "obj" / "bench"


def run_all(design, binary, work, timeout, stop_at_failure):
    """Run every testbench run; return the first failure line, or None."""
    period = design["clocks"][0]["period_ns"]
    first_failure = None
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        try:
            result = subprocess.run([str(binary), *plusargs.split(), f"+period_ns={period}"], capture_output=True,
                                    text=True, timeout=timeout, cwd=ROOT)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = f"timed out after {timeout} s"
        (work / f"run.{name}.log").write_text(output)
        lines = [line for line in output.splitlines() if not line.startswith("- ")]
        checked = [line for line in lines if "clock gates closed in" in line]
        if lines and lines[-1] == "BENCH PASS" and checked:
            log(f"{name}: pass, {checked[-1].split(': ', 1)[1]}")
            continue
        failure = next((line for line in lines if "BENCH FAIL" not in line and ": cycle " in line), output.strip()[-200:])
        log(f"{name}: FAIL: {failure}")
        first_failure = first_failure or failure
        if stop_at_failure:
            break
    return first_failure


def main():
    parser = argparse.ArgumentParser(description="Check that no gated clock rises while the block is idle.")
    parser.add_argument("--work", required=True, help="build folder for the simulator and logs")
    parser.add_argument("--selftest", action="store_true", help="run the gate enable mutants, each of which must fail")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    files = design["files"]
    work = Path(args.work).resolve()

    if not args.selftest:
        binary = build(design, [ROOT / name for name in files], work, args.jobs)
        failure = run_all(design, binary, work, args.timeout, stop_at_failure=False)
        log("CLOCK GATE FAIL" if failure else "CLOCK GATE PASS")
        return 1 if failure else 0

    # Copy the RTL, hold one enable high, and expect a run to fail on the gate probes
    missed = 0
    for name, target, text, replacement in MUTANTS:
        log(f"Mutant {name}: {target} with '{replacement}'")
        copy = work / name
        shutil.rmtree(copy, ignore_errors=True)
        (copy / "rtl").mkdir(parents=True)
        for source in files:
            shutil.copy(ROOT / source, copy / source)
        mutated = (copy / target).read_text()
        if mutated.count(text) != 1:
            raise CheckError(f"mutant {name}: '{text}' is not in {target} once")
        (copy / target).write_text(mutated.replace(text, replacement))
        binary = build(design, [copy / source for source in files], copy / "sim", args.jobs)
        failure = run_all(design, binary, copy / "sim", args.timeout, stop_at_failure=True)
        if failure and MESSAGE in failure:
            log(f"Mutant {name} caught")
        else:
            log(f"Mutant {name} MISSED: no run reported a gated clock {MESSAGE}")
            missed += 1
    log(f"CLOCK GATE SELFTEST {'FAIL' if missed else 'PASS'}: {len(MUTANTS) - missed} of {len(MUTANTS)} mutants caught")
    return 1 if missed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        log(f"CLOCK GATE FAIL: {error}")
        sys.exit(1)

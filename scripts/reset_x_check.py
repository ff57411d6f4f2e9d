#!/usr/bin/env python3
# Four-state reset check of the RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "reset_x_tb.sv"

# Each mutant drops the reset of one control register and must be caught
MUTANTS = [
    ("tvalid_reset", "rtl/strip_emitter.sv", "      m_axis_tvalid <= 1'b0;\n", "UNKNOWN m_axis_tvalid"),
    ("config_error_reset", "rtl/status.sv", "      status_config_error <= 1'b0;\n", "UNKNOWN status_config_error"),
]


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def kit_models(macros):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    sram = Path(root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    cells = Path(root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    models = [sram / f"{macro}.v" for macro in macros]
    models += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models += [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    for model in models:
        if not model.is_file():
            raise CheckError(f"{model} is missing")
    return models


def skipped_assertions(sources):
    notes = []
    for source in sources:
        for number, line in enumerate(source.read_text().splitlines(), 1):
            if re.search(r"\bassert\s+property\b", line):
                notes.append(f"{source.relative_to(source.parents[1])}:{number}")
    return notes


def run_check(rtl_files, macros, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    models = kit_models(macros)

    # Compile the RTL with the kit's SRAM and clock gate models
    for note in skipped_assertions(rtl_files):
        log(f"note: Icarus does not support the concurrent assertion at {note}, so it is left out")
    binary = work / "reset_x.vvp"
    command = [
        "iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", str(binary),
        *map(str, rtl_files), *map(str, models), str(TESTBENCH),
    ]
    compile_log = work / "compile.log"
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        for line in errors[:20]:
            log(line)
        raise CheckError(f"Icarus could not compile the RTL, see {compile_log}")
    log(f"Compiled {len(rtl_files)} RTL files with Icarus")

    # Simulate and read the verdict
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation timed out after {timeout} s")
    output = result.stdout + result.stderr
    (work / "simulation.log").write_text(output)
    lines = [line for line in result.stdout.splitlines() if "$finish called" not in line]
    for line in lines:
        log(line)
    verdicts = [line for line in lines if line.startswith("RESET X ")]
    if result.returncode != 0 or not verdicts:
        raise CheckError(f"simulation ended without a verdict (exit {result.returncode}), see {work / 'simulation.log'}")
    return verdicts[-1] == "RESET X PASS", output


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of the RTL is X or Z after reset.")
    parser.add_argument("--work", required=True, help="build folder for the simulator and logs")
    parser.add_argument("--selftest", action="store_true", help="run the reset mutants, each of which must fail")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    files = design["files"]
    macros = design["macros"]
    work = Path(args.work).resolve()

    if not args.selftest:
        passed, _ = run_check([ROOT / name for name in files], macros, work, args.timeout)
        return 0 if passed else 1

    # Copy the RTL, drop one reset, and expect the check to fail on that output
    missed = 0
    for name, target, text, expected in MUTANTS:
        log(f"Mutant {name}: {target} without '{text.strip()}'")
        copy = work / name
        shutil.rmtree(copy, ignore_errors=True)
        (copy / "rtl").mkdir(parents=True)
        for source in files:
            shutil.copy(ROOT / source, copy / source)
        mutated = (copy / target).read_text()
        if mutated.count(text) < 1:
            raise CheckError(f"mutant {name}: '{text.strip()}' is not in {target}")
        (copy / target).write_text(mutated.replace(text, "", 1))
        passed, output = run_check([copy / source for source in files], macros, copy / "sim", args.timeout)
        if passed or expected not in output:
            log(f"Mutant {name} MISSED: the check did not report {expected}")
            missed += 1
        else:
            log(f"Mutant {name} caught: the check reported {expected}")
    if missed:
        log(f"RESET X SELFTEST FAIL: {missed} of {len(MUTANTS)} mutants missed")
        return 1
    log(f"RESET X SELFTEST PASS: {len(MUTANTS)} of {len(MUTANTS)} mutants caught")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (CheckError, subprocess.TimeoutExpired) as error:
        log(f"RESET X FAIL: {error}")
        status = 1
    sys.exit(status)

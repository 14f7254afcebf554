#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import glob
import os
import re
import subprocess
import sys
import time

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
THREADS = os.environ.get("CHECKS_CORES", "2")

CHAINS = 8

# Bits compared beyond the longest chain
WINDOW = 256


def cannot_run(reason):
    print(f"FAIL scan_shift - cannot run: {reason}")
    sys.exit(1)


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def read_chains(path):
    chains = []
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) < 4:
                cannot_run(f"unparsed line in {path}")
            chain, length, inverters, latches = (int(field) for field in fields[:4])
            chains.append({"chain": chain, "length": length, "inverters": inverters,
                           "latches": latches, "order": fields[4:]})
    return chains


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The platform ships RVT models only. LVT and SLVT cells have the same
# functions, so the simulation netlist names their RVT twins. Its sequential
# models are built on UDPs, whose outputs Verilator updates in no fixed
# order at a clock edge, so the flops and the lockup latch come from the
# project's own models and the clock gate from the bench's.
def model_files():
    files = sorted(path for path in glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v"))
                   if "_SEQ_" not in path)
    files.append(os.path.join(CELL_MODELS, "empty.v"))
    files += sorted(glob.glob(os.path.join(PROJECT, "tests", "cases", "scan_shift", "cells", "*.sv")))
    files.append(os.path.join(PROJECT, "tb", "ICGx1_ASAP7_75t_L.sv"))
    files += sorted(glob.glob(os.path.join(PROJECT, "rtl", "macros", "*.sv")))
    return files


def defined_modules(files):
    modules = set()
    for path in files:
        with open(path, errors="replace") as source:
            modules.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.MULTILINE))
    return modules


def rename_cells(netlist_path, simulation_path, modules):
    cell = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(L|SL|R)(\s)", re.MULTILINE)
    missing = set()

    def twin(match):
        indent, base, flavour, space = match.groups()
        name = f"{base}_ASAP7_75t_{flavour}"
        if name in modules:
            return match.group(0)
        if f"{base}_ASAP7_75t_R" in modules:
            return f"{indent}{base}_ASAP7_75t_R{space}"
        missing.add(name)
        return match.group(0)

    with open(netlist_path) as source:
        text = cell.sub(twin, source.read())
    with open(simulation_path, "w") as target:
        target.write(text)
    return sorted(missing)


# ----------------------------------------------------------------------------
# Measured length of each chain
# ----------------------------------------------------------------------------
# The smallest delay d and polarity for which every bit seen at scan_out
# from cycle d on is the bit driven d cycles earlier
def measure(driven, seen):
    cycles = len(driven)
    for delay in range(cycles - WINDOW + 1):
        for inverted in (0, 1):
            if all(seen[cycle] == driven[cycle - delay] ^ inverted
                   for cycle in range(delay, cycles)):
                return delay, inverted
    return None, None


def main():
    if len(sys.argv) != 3:
        cannot_run("usage: scan_shift.py DATABASE FOLDER")
    database, folder = sys.argv[1], os.path.abspath(sys.argv[2])
    if not os.path.isfile(database):
        cannot_run(f"no database {database}")
    os.makedirs(folder, exist_ok=True)
    started = time.time()

    # Chains and netlist from the database
    for stale in ("chains.txt", "netlist.v", "shift.txt"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    environment = dict(os.environ, CHECK_ODB=os.path.abspath(database), CHECK_DIR=folder)
    with open(os.path.join(folder, "scan_chains.log"), "w") as log:
        status = subprocess.run(
            ["openroad", "-no_splash", "-no_init", "-exit", "-threads", THREADS,
             os.path.join(PROJECT, "scripts", "checks", "scan_chains.tcl")],
            stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    with open(os.path.join(folder, "scan_chains.log")) as log:
        for line in log:
            if line.startswith("FAIL"):
                print(line.rstrip())
    if status != 0 or not os.path.isfile(os.path.join(folder, "chains.txt")):
        cannot_run(f"scan_chains.tcl exited with {status}, see {folder}/scan_chains.log")
    chains = read_chains(os.path.join(folder, "chains.txt"))
    if len(chains) != CHAINS:
        print(f"FAIL scan_shift {len(chains)} chains - the specification has {CHAINS}")
        return 1

    files = model_files()
    missing = rename_cells(os.path.join(folder, "netlist.v"),
                           os.path.join(folder, "simulation.v"), defined_modules(files))
    if missing:
        cannot_run(f"no cell model for {', '.join(missing)}")

    # Build and run
    build = ["verilator", "--binary", "--timing", "-j", THREADS,
             "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
             "--Mdir", os.path.join(folder, "obj_dir"), "-o", "scan_shift",
             os.path.join(PROJECT, "scripts", "checks", "scan_shift_tb.sv"),
             os.path.join(folder, "simulation.v")] + files
    if run(build, os.path.join(folder, "verilator.log")) != 0:
        cannot_run(f"verilator failed, see {folder}/verilator.log")
    built = time.time()

    cycles = max(chain["length"] for chain in chains) + WINDOW
    simulation = [os.path.join(folder, "obj_dir", "scan_shift"), f"+cycles={cycles}"]
    if run(simulation, os.path.join(folder, "simulation.log"), cwd=folder) != 0:
        cannot_run(f"simulation failed, see {folder}/simulation.log")

    driven = {chain["chain"]: [] for chain in chains}
    seen = {chain["chain"]: [] for chain in chains}
    with open(os.path.join(folder, "shift.txt")) as record:
        for line in record:
            inputs, outputs = line.split()
            for index in driven:
                driven[index].append(int(inputs[-1 - index]))
                seen[index].append(int(outputs[-1 - index]))
    if any(len(bits) != cycles for bits in driven.values()):
        cannot_run("the simulation record is short")

    # One line a chain: the flop count must be the measured delay, and the
    # output must be inverted once for every flop
    failed = 0
    for chain in chains:
        index, length = chain["chain"], chain["length"]
        expected = length % 2
        sense = "inverted" if expected else "true"
        delay, inverted = measure(driven[index], seen[index])
        name = f"scan_shift_{index}"
        if delay is None:
            tail = set(seen[index][-WINDOW:])
            stuck = f", scan_out stuck at {tail.pop()}" if len(tail) == 1 else ""
            print(f"FAIL {name} - no delay up to {cycles - WINDOW} cycles brings scan_in "
                  f"to scan_out{stuck} ({length} flops)")
            failed += 1
        elif delay != length:
            print(f"FAIL {name} {delay} cycles, the database chain holds {length} flops")
            failed += 1
        elif inverted != expected:
            print(f"FAIL {name} {delay} cycles, {'inverted' if inverted else 'true'} where "
                  f"{length} flops give {sense} ({chain['inverters']} inverters on the path)")
            failed += 1
        else:
            latches = f", {chain['latches']} lockup latch" if chain["latches"] else ""
            print(f"PASS {name} {delay} cycles, {sense}{latches}")

    print(f"scan_shift: {len(chains)} chains, {cycles} cycles, build {built - started:.0f} s, "
          f"simulation {time.time() - built:.0f} s", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

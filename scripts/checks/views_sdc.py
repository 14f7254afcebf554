#!/usr/bin/env python3
# ============================================================================
# views_sdc.py : hand-off constraints against the project's own
# ============================================================================
# Each session leaves its log, its slacks at the ports and the timer's own
# copy of the constraints (write_sdc). The hand-off file must read without a
# warning or an empty match, hold the same clocks and the same other
# constraints, and give the same slack at every port.

import csv
import re
import sys

TOLERANCE = 0.01
CHECKS = ("read", "clocks", "constraints", "port_delays", "port_budgets")
CLOCKING = re.compile(r"^(create_clock|create_generated_clock|set_clock_uncertainty|set_propagated_clock|set_clock_latency)\b")
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)\[get_ports \{([^}]+)\}\]$")


def cannot(name, message):
    for check in CHECKS:
        print(f"FAIL views_sdc_{name}_{check} - cannot run: {message}")
    sys.exit(1)


def read_text(name, path):
    try:
        return open(path).read()
    except OSError:
        cannot(name, f"no file {path}")


def read_slacks(name, prefix):
    try:
        rows = list(csv.DictReader(open(prefix + ".tsv"), delimiter="\t"))
    except OSError:
        lines = read_text(name, prefix + ".log").splitlines()
        cannot(name, f"no slacks from the session: {lines[-1] if lines else 'empty log'} ({prefix}.log)")
    return {row["port"]: row for row in rows}


def read_constraints(name, path):
    # write_sdc breaks long commands over lines ending in a backslash
    text = read_text(name, path).replace("\\\n", " ")
    commands = [re.sub(r"\s+", " ", line).strip() for line in text.splitlines()]
    return [command for command in commands if command and not command.startswith("#")]


def main():
    if len(sys.argv) != 4:
        print("FAIL views_sdc - cannot run: usage: views_sdc.py NAME FLOW_PREFIX HANDOFF_PREFIX")
        return 1
    name, flow, handoff = sys.argv[1:]
    flow_slacks = read_slacks(name, flow)
    handoff_slacks = read_slacks(name, handoff)
    flow_constraints = read_constraints(name, flow + ".sdc")
    handoff_constraints = read_constraints(name, handoff + ".sdc")
    log = read_text(name, handoff + ".log").splitlines()
    failed = 0

    def verdict(check, problems, figure):
        nonlocal failed
        if problems:
            shown = "; ".join(problems[:5]) + (f"; and {len(problems) - 5} more" if len(problems) > 5 else "")
            print(f"FAIL views_sdc_{name}_{check} {len(problems)} faults: {shown}")
            failed += 1
        else:
            print(f"PASS views_sdc_{name}_{check} {figure}")

    # Read alone: nothing between the markers but silence
    if "check: constraints begin" not in log or "check: constraints end" not in log:
        problems = ["the session stopped while reading: " + (log[-1] if log else "empty log")]
    else:
        reading = log[log.index("check: constraints begin") + 1:log.index("check: constraints end")]
        problems = [line.strip() for line in reading if line.strip()]
    verdict("read", problems, "read by sta with the netlist alone: no warning, no empty match")

    # Clocks
    flow_clocks = sorted(command for command in flow_constraints if CLOCKING.match(command))
    handoff_clocks = sorted(command for command in handoff_constraints if CLOCKING.match(command))
    problems = [f"only in the project's: {command}" for command in flow_clocks if command not in handoff_clocks]
    problems += [f"only in the hand-off: {command}" for command in handoff_clocks if command not in flow_clocks]
    if not flow_clocks:
        problems.append("the project's constraints define no clock")
    created = [command.split()[2] for command in flow_clocks if command.startswith("create_clock")]
    verdict("clocks", problems, f"{', '.join(created)} alike in period, source, uncertainty and propagation")

    # Everything else but the port delays: derates, case analysis,
    # exceptions, loads and drivers
    def others(commands):
        return sorted(command for command in commands if not CLOCKING.match(command)
                      and not DELAY.match(command) and not command.startswith("current_design"))
    flow_others, handoff_others = others(flow_constraints), others(handoff_constraints)
    problems = [f"only in the project's: {command}" for command in flow_others if command not in handoff_others]
    problems += [f"only in the hand-off: {command}" for command in handoff_others if command not in flow_others]
    verdict("constraints", problems, f"{len(flow_others)} derates, case analysis, exceptions, loads and drivers alike")

    # Port delays: the same ports, clocks and sides, without a reference pin
    def delays(commands, reference):
        keys = {}
        for command in commands:
            found = DELAY.match(command)
            if not found:
                if command.startswith(("set_input_delay", "set_output_delay")):
                    cannot(name, f"unparsed port delay: {command}")
                continue
            options = re.sub(r"-reference_pin \[get_pins \{[^}]+\}\]|-add_delay", "", found.group(3)).split()
            if "-reference_pin" in found.group(3) and not reference:
                problems.append(f"a reference pin remains: {command}")
            # A delay written without -min or -max holds for both sides
            sides = [[]] if "-min" in options or "-max" in options else [["-min"], ["-max"]]
            for side in sides:
                keys[(found.group(1), found.group(4), " ".join(options + side))] = float(found.group(2))
        return keys
    problems = []
    flow_delays = delays(flow_constraints, True)
    handoff_delays = delays(handoff_constraints, False)
    problems += [f"only in the project's: {key}" for key in flow_delays if key not in handoff_delays]
    problems += [f"only in the hand-off: {key}" for key in handoff_delays if key not in flow_delays]
    verdict("port_delays", problems, f"{len(flow_delays)} port delays on the same ports, clocks and sides, as plain numbers")

    # Port budgets: the same slack at every port
    problems = []
    worst = (0.0, "-")
    if set(flow_slacks) != set(handoff_slacks):
        problems.append("the two sessions list different ports")
    for port, row in sorted(flow_slacks.items()):
        other = handoff_slacks.get(port)
        if other is None:
            continue
        for key in ("max_rise", "max_fall", "min_rise", "min_fall"):
            try:
                first, second = float(row[key]), float(other[key])
            except (TypeError, ValueError):
                cannot(name, f"unparsed slack of {port}: {row[key]}, {other[key]}")
            if first == second:
                continue
            gap = abs(second - first)
            if gap != gap or gap > TOLERANCE:
                problems.append(f"{port} {key}: project {first}, hand-off {second}")
            elif gap > worst[0]:
                worst = (gap, f"{port} {key}")
    verdict("port_budgets", problems, f"{len(flow_slacks)} ports with the same setup and hold slack "
            f"(largest difference {worst[0]:.4f} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

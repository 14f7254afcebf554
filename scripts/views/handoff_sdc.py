#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py : constraints with port delays resolved to numbers
# ============================================================================
# Port budgets of the project's constraints count from a reference register
# near the mean clock arrival. Here each one becomes a plain delay from the
# clock source, with that register's late arrival in a -max delay and its
# early arrival in a -min one, as the timer applies them. Inputs add the
# arrival, outputs subtract it.

import argparse
import re
import sys

SETTER = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(
    r"^(?P<head>\s*set_(?P<kind>input|output)_delay\s+)\{\*\}\$(?P<var>\w+)(?P<gap>\s+)"
    r"-(?P<side>max|min)(?P<space>\s+)(?P<value>-?[\d.]+)(?P<tail>\s.*)$")
CLOCKING = re.compile(r"^(create_clock|create_generated_clock|set_clock_uncertainty|set_clock_latency)\b")
LEFTOVER = re.compile(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$")


def fail(message):
    print(f"views: {message}")
    sys.exit(1)


def read_arrivals(path):
    arrivals = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read arrivals: {error}")
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"unparsed arrival line '{line}' in {path}")
        clock, pin, late, early = fields
        arrivals[clock] = (pin, float(late), float(early))
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", help="copy for write_timing_model and for timing its view")
    options = parser.parse_args()

    arrivals = read_arrivals(options.arrivals)
    try:
        lines = open(options.sdc).read().splitlines()
    except OSError as error:
        fail(f"cannot read {options.sdc}: {error}")

    # The source's own banner is replaced by the view's
    if len(lines) < 3 or not lines[0].startswith("# ===") or not lines[2].startswith("# ==="):
        fail(f"{options.sdc} opens with no ruled banner")
    name = options.out.rsplit("/", 1)[-1]
    output = [
        lines[0],
        f"# {name} : {options.title}",
        lines[2],
        f"# Port delays count from the clock source with the built tree's latency",
        f"# at the {options.corner} corner, as measured on the final database.",
    ]

    clocks = {}
    for number, line in enumerate(lines[3:], start=4):
        if line.strip() == "source /opt/signoff/sdc.tcl":
            continue
        setter = SETTER.match(line)
        if setter:
            variable, clock = setter.groups()
            if clock not in arrivals:
                fail(f"line {number}: no measured arrival for clock {clock}")
            clocks[variable] = clock
            continue
        delay = DELAY.match(line)
        if delay:
            variable = delay["var"]
            if variable not in clocks:
                fail(f"line {number}: ${variable} is not set from at_mean_arrival")
            clock = clocks[variable]
            pin, late, early = arrivals[clock]
            arrival = late if delay["side"] == "max" else early
            value = float(delay["value"]) + (arrival if delay["kind"] == "input" else -arrival)
            line = (f"{delay['head']}-clock {clock}{delay['gap']}-{delay['side']}{delay['space']}"
                    f"{value:<9.3f} {delay['tail'].lstrip()}")
        if LEFTOVER.search(line):
            fail(f"line {number} is not resolved: {line.strip()}")
        output.append(line)

    # The clocks are propagated, right after their definitions
    defined = [index for index, line in enumerate(output) if CLOCKING.match(line)]
    if not defined:
        fail(f"{options.sdc} defines no clock")
    output.insert(defined[-1] + 1, "set_propagated_clock [all_clocks]")

    if not clocks:
        fail(f"{options.sdc} takes no port budget from at_mean_arrival")
    with open(options.out, "w") as target:
        target.write("\n".join(output) + "\n")
    print(f"views: wrote {options.out}, " + ", ".join(
        f"{clock} from {arrivals[clock][0]} (late {arrivals[clock][1]:.3f}, early {arrivals[clock][2]:.3f})"
        for clock in sorted(set(clocks.values()))))

    # write_timing_model counts a clock port's driving cell into every arc,
    # so the copy has none. A view's arcs count from its clock pin, so a bound
    # that ignores the clock latency cannot be held in it, and the copy
    # counts the reset and crossing bounds from the clock like other paths.
    if options.model:
        model = []
        for line in output:
            if line.lstrip().startswith("set_driving_cell"):
                continue
            if line.lstrip().startswith("set_max_delay"):
                line = line.replace(" -ignore_clock_latency", "")
            model.append(line)
        if len(model) == len(output):
            fail(f"{options.sdc} sets no driving cell to leave out")
        with open(options.model, "w") as target:
            target.write("\n".join(model) + "\n")
        print(f"views: wrote {options.model} without set_driving_cell, bounds counted from the clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())

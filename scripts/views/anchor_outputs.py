#!/usr/bin/env python3
# ============================================================================
# anchor_outputs.py : clock-to-output tables exact at the budgeted load
# ============================================================================
# The view's delays are annotated with the constraints' output loads in
# place, and write_timing_model adds the output buffer's table on top of
# them from the pin's own capacitance. Each clock-to-output table is moved
# so that at the pin's capacitance plus its budgeted load it gives the
# annotated delay. Elsewhere it keeps the buffer's slope. Combinational arcs
# are moved the same way.

import re
import sys

LOAD = re.compile(r"^set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]$")
NUMBERS = re.compile(r'^(\s*)(index_1|values)\("([^"]*)"\);\s*$')
# Clock-to-output arcs, and the combinational arc from rst_n to
# m_axis_tvalid, which carries the same output buffer
ARCS = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")


def fail(message):
    print(f"views: {message}")
    sys.exit(1)


def interpolate(axis, values, point):
    if len(axis) != len(values) or len(axis) < 2:
        fail(f"table of {len(axis)} indices and {len(values)} values")
    below = max([index for index in range(len(axis) - 1) if axis[index] <= point] or [0])
    below = min(below, len(axis) - 2)
    left, right = axis[below], axis[below + 1]
    return values[below] + (values[below + 1] - values[below]) * (point - left) / (right - left)


def main():
    if len(sys.argv) != 3:
        fail("usage: anchor_outputs.py EVALUATED_SDC LIBERTY")
    evaluated, liberty = sys.argv[1:]
    loads = {}
    for line in open(evaluated).read().splitlines():
        found = LOAD.match(line)
        if found:
            loads[found.group(2)] = float(found.group(1))
        elif line.startswith("set_load"):
            fail(f"load not handled: {line}")
    if not loads:
        fail(f"{evaluated} sets no output load")

    lines = open(liberty).read().splitlines()
    pin = capacitance = timing_type = table = axis = None
    moved = {}
    for number, line in enumerate(lines):
        stripped = line.strip()
        found = re.match(r'pin\("([^"]+)"\)', stripped)
        if found:
            pin, capacitance = found.group(1), None
            continue
        found = re.match(r"capacitance : ([\d.]+);", stripped)
        if found and pin:
            capacitance = float(found.group(1))
            continue
        found = re.match(r"timing_type : (\w+);", stripped)
        if found:
            timing_type = found.group(1)
            continue
        found = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(", stripped)
        if found:
            table, axis = found.group(1), None
            continue
        found = NUMBERS.match(line)
        if not found or table not in ("cell_rise", "cell_fall") or timing_type not in ARCS:
            continue
        numbers = [float(value) for value in found.group(3).split(",")]
        if found.group(2) == "index_1":
            axis = numbers
            continue
        if pin not in loads or not loads[pin]:
            continue
        if capacitance is None or axis is None:
            fail(f"line {number + 1}: {pin} table without capacitance or index")
        shift = interpolate(axis, numbers, capacitance + loads[pin]) - interpolate(axis, numbers, capacitance)
        lines[number] = f'{found.group(1)}values("' + ",".join(f"{value - shift:.5f}" for value in numbers) + '");'
        moved[pin] = max(moved.get(pin, 0.0), shift)

    if not moved:
        fail(f"{liberty} holds no clock-to-output table at a loaded port")
    with open(liberty, "w") as target:
        target.write("\n".join(lines) + "\n")
    worst = max(moved, key=moved.get)
    print(f"views: {len(moved)} clock-to-output pins anchored at their budgeted load, "
          f"largest move {moved[worst]:.2f} ps at {worst}")


if __name__ == "__main__":
    main()

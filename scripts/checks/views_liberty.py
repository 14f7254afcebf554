#!/usr/bin/env python3
# ============================================================================
# views_liberty.py : Liberty view against flat timing, port by port
# ============================================================================
# Usage: views_liberty.py CORNER FLAT MODEL FLAT_LOG MODEL_LOG [min]
# Both sessions time the same constraints, so the view's slack at a port
# equals the flat slack where its arc is right. Inputs are judged on setup
# and hold. A view holds one clock-to-output table an edge: the corner's
# view the late one (write_timing_model keeps no early one), judged on
# output setup, and the minimum view (min) the early one, judged on output
# hold. The other output slacks are printed and not judged. An input whose
# only timed path is a combinational arc to an output (rst_n, through the
# gate on m_axis_tvalid) is judged like an output: on setup in the
# corner's view, whose arc is the late one, and on hold in the minimum
# view, whose arc is the early one.

import csv
import sys

BOUND = 3.0
CLOCKS = ("clk", "ring_clk")
COMBINATIONAL = ("rst_n",)
JUDGED = {
    "setup": ("input", ("max_rise", "max_fall")),
    "hold": ("input", ("min_rise", "min_fall")),
    "clock_to_output": ("output", ("max_rise", "max_fall")),
    "combinational": ("combinational", ("max_rise", "max_fall")),
}
JUDGED_MIN = dict(JUDGED, clock_to_output=("output", ("min_rise", "min_fall")),
                  combinational=("combinational", ("min_rise", "min_fall")))


def cannot(corner, message):
    for name in list(JUDGED) + ["ports"]:
        print(f"FAIL views_liberty_{corner}_{name} - cannot run: {message}")
    sys.exit(1)


def read(corner, path, log):
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError:
        lines = open(log).read().splitlines() if log else []
        cannot(corner, f"no slacks in {path}; " + (lines[-1] if lines else f"see {log}"))
    slacks = {}
    for row in rows:
        try:
            slacks[row["port"]] = (row["direction"], {key: float(row[key]) for key in
                                                      ("max_rise", "max_fall", "min_rise", "min_fall")})
        except (KeyError, TypeError, ValueError):
            cannot(corner, f"unparsed line in {path}: {row}")
    if not slacks:
        cannot(corner, f"{path} holds no port")
    return slacks


def main():
    if len(sys.argv) not in (6, 7) or (len(sys.argv) == 7 and sys.argv[6] != "min"):
        print("FAIL views_liberty - cannot run: usage: views_liberty.py CORNER FLAT MODEL FLAT_LOG MODEL_LOG [min]")
        return 1
    corner, flat_path, model_path, flat_log, model_log = sys.argv[1:6]
    minimum = len(sys.argv) == 7
    judged = JUDGED_MIN if minimum else JUDGED
    if minimum:
        corner = f"{corner}_min"
    flat = read(corner, flat_path, flat_log)
    model = read(corner, model_path, model_log)
    failed = 0

    problems = [f"{port} only in the flat timing" for port in flat if port not in model]
    problems += [f"{port} only in the view" for port in model if port not in flat]
    if problems:
        print(f"FAIL views_liberty_{corner}_ports {'; '.join(problems[:5])}")
        failed += 1
    else:
        print(f"PASS views_liberty_{corner}_ports {len(flat)} ports in both")

    missing = [port for port in COMBINATIONAL if flat.get(port, ("",))[0] != "input"]
    if missing:
        cannot(corner, f"no input {', '.join(missing)} in {flat_path}")
    for name, (direction, keys) in judged.items():
        gaps = []
        faults = []
        for port, (kind, slacks) in sorted(flat.items()):
            if port in COMBINATIONAL:
                kind = "combinational"
            if kind != direction or port in CLOCKS or port not in model:
                continue
            for key in keys:
                first, second = slacks[key], model[port][1][key]
                edge = key.split("_")[1]
                if first == float("inf") and second == float("inf"):
                    continue
                if first == float("inf") or second == float("inf"):
                    faults.append(f"{port} {edge}: flat {first}, view {second}")
                    continue
                gap = second - first
                gaps.append((abs(gap), gap, port, edge))
                if abs(gap) > BOUND:
                    faults.append(f"{port} {edge} {gap:+.2f} ps")
        if not gaps:
            print(f"FAIL views_liberty_{corner}_{name} - no constrained {direction} port")
            failed += 1
            continue
        worst = max(gaps)
        figure = f"{len(gaps)} arcs, worst gap {worst[1]:+.2f} ps at {worst[2]} {worst[3]} (view slack minus flat)"
        if faults:
            shown = "; ".join(faults[:5]) + (f"; and {len(faults) - 5} more" if len(faults) > 5 else "")
            print(f"FAIL views_liberty_{corner}_{name} {figure}, over {BOUND} ps: {shown}")
            failed += 1
        else:
            print(f"PASS views_liberty_{corner}_{name} {figure}")

    # The output slacks of the other edge, printed only
    other, which = (("max_rise", "max_fall"), "setup") if minimum else (("min_rise", "min_fall"), "hold")
    gaps = [(abs(model[port][1][key] - slacks[key]), model[port][1][key] - slacks[key], port, key.split("_")[1])
            for port, (kind, slacks) in flat.items() if (kind == "output" or port in COMBINATIONAL) and port in model
            for key in other if slacks[key] != float("inf")]
    if gaps:
        worst = max(gaps)
        edge = "early" if minimum else "late"
        print(f"NOTE views_liberty_{corner}_output_{which} view slack minus flat up to {worst[1]:+.2f} ps "
              f"at {worst[2]} {worst[3]}, not judged, since this view's clock-to-output and combinational "
              f"arcs are the {edge} ones")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
